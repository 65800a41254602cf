source flow/common/setup.tcl
source flow/common/scan_stitch.tcl
source flow/cluster/scan_chains.tcl

set density 0.55

# first placement, to find where the scan flops lie
global_placement -timing_driven -density $density

# the axi domain gets a chain of its own, apart from the core domain's
set block [ord::get_db_block]
set axi_clock [[[$block findInst u_axi_clock_mux.u_mux] findITerm Y] getNet]
set axi_flops [scan_flops_on $axi_clock]
set core_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $axi_flops} {
        lappend core_flops $inst
    }
}
puts "scan: [llength $axi_flops] flops in the axi domain, [llength $core_flops] in the core domain"
stitch_west $axi_flops {32}
stitch_west $core_flops {33 34 35}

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
