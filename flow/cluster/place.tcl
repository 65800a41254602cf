source flow/common/setup.tcl
source flow/common/scan_stitch.tcl
source flow/cluster/scan_chains.tcl
source flow/common/spares.tcl

set density 0.55

# first placement, to find where the scan flops lie
global_placement -timing_driven -density $density

# spares on a grid of at most 17.2 um over the strip above the partitions
# (Implementation plan, Spare grid), before the stitch, which leaves them out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_y0 [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mps_partition"} {
        set strip_y0 [expr {max($strip_y0, [[$inst getBBox] yMax])}]
    }
}
set strip [list [expr {double([$core xMin]) / $dbu}] [expr {double($strip_y0) / $dbu}] \
    [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
place_spares [list $strip] 17.2 [[$block findBTerm core_clk] getNet]

# the axi domain gets a chain of its own, apart from the core domain's
set axi_clock [[[$block findInst u_axi_clock_mux.u_mux] findITerm Y] getNet]
set axi_flops [scan_flops_on $axi_clock]
set core_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $axi_flops && ![is_spare $inst]} {
        lappend core_flops $inst
    }
}
puts "scan: [llength $axi_flops] flops in the axi domain, [llength $core_flops] in the core domain"
stitch_west $axi_flops {32}
stitch_west $core_flops {33 34 35}
check_chains {32 33 34 35} scan_in scan_out

buffer_ports -inputs -outputs

# the repair below may rebuffer a port's net and drop its buffer, which left
# the reset synchronizer's first stage on core_rst_n itself; sign-off asks
# for a buffer on every input port
set port_buffers {}
foreach port [all_inputs] {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {[llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} {
        lappend port_buffers [get_cells -of_objects $loads]
    }
}
puts "place: [llength $port_buffers] input ports keep their buffers"
set_dont_touch $port_buffers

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

# each revision bit's pair on free sites beside the cell that takes it
place_revision_cells *u_revision.*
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
