source flow/common/setup.tcl
source flow/common/scan_stitch.tcl
source flow/common/spares.tcl

set density 0.58

# first placement, to find where the scan flops lie
global_placement -timing_driven -density $density

# spares on a grid of at most 17.2 um over the core (Implementation plan,
# Spare grid), before the stitch, which leaves them out
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    expr {double($value) / [$block getDbUnitsPerMicron]}
}]
place_spares [list $core_box] 17.2 [[$block findBTerm core_clk] getNet]

scan_stitch 8 scan_in scan_out
check_chains {0 1 2 3 4 5 6 7} scan_in scan_out

buffer_ports -inputs -outputs

# settle the chain wires and place the port buffers
global_placement -timing_driven -incremental -density $density

# scan enable gets its buffer tree here, with the slew and load repairs
estimate_parasitics -placement
repair_design

# the room beside the sram pins has served its purpose in the placer; the
# legalizer and check_placement take no partial blockage over taps
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

detailed_placement
check_placement

# new buffers and ties take their supplies here
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

estimate_parasitics -placement
source flow/common/report.tcl

write_verilog $results/$stage.v
save_stage
