source flow/common/corners.tcl
source flow/cluster/clock_tree.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock trunks are routed, and priced, on M5 and M6
set_routing_layers -clock M5-M6

# the srams leave the clock net while the tree is built, or the builder
# gives them a macro tree of its own, far from the registers' arrival; the
# partitions stay on it, since their views state their own insertion and
# the builder balances their registers against the top's
set clock_net [[$block findBTerm core_clk] getNet]
set srams {}
foreach pin [get_pins -of_objects [get_cells -filter is_memory *] -filter is_clock] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getNet] getId] == [$clock_net getId]} {
        $iterm disconnect
        lappend srams $iterm
    }
}
puts "cts: [llength $srams] sram clock pins off [$clock_net getName]"

set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set max_skew 30
set max_slew 60
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
    -max_skew $max_skew -max_slew $max_slew -no_inverters

# leaf buffers of the ungated core tree: buffers reached from the port
# through buffers alone that drive register clock pins
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_pins [[sta::sta_to_db_pin $pin] getId] 1
}
set tree_nets [list $clock_net]
set leaf_buffers {}
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
    set net [lindex $tree_nets $index]
    set drives_registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend tree_nets [$output getNet]
                }
            }
        } elseif {[dict exists $register_pins [$iterm getId]]} {
            set drives_registers 1
        }
    }
    if {$drives_registers && $index > 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend leaf_buffers [$iterm getInst]
            }
        }
    }
}
puts "cts: [llength $leaf_buffers] leaf buffers in the ungated core tree"

# each sram clock pin loads as much as a leaf's registers together, so it
# gets a leaf of its own: the strongest buffer of the tree near the pin,
# fed by a copy of the buffer that feeds the nearest leaf, which is placed
# halfway and takes the same input, so the tree's own nets keep their load
# but for one input pin
set core_top [[$block getCoreArea] yMax]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set edge_rows 8
set hung {}
foreach iterm $srams {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach buffer $leaf_buffers {
        lassign [$buffer getLocation] buffer_x buffer_y
        set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $buffer
            set nearest_distance $distance
        }
    }
    set feed_driver ""
    foreach other [[[$nearest findITerm A] getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set feed_driver [$other getInst]
        }
    }
    if {$feed_driver eq "" || ![string match BUF* [[$feed_driver getMaster] getName]]} {
        set feed_driver $nearest
    }
    lassign [$feed_driver getLocation] driver_x driver_y

    # a clock buffer this strong draws enough through the thin M1 rails to
    # raise the static drop by several millivolts a few microns from a
    # strap, so it stands under the nearest M5 strap, below the rails along
    # the north edge
    set y [expr {min($y, $core_top - $edge_rows * $row_height)}]
    set x [nearest_strap $x $y]

    $iterm connect [[$feed_driver findITerm A] getNet]
    set pin [sta::db_to_sta_pin $iterm]
    lappend hung [insert_buffer -buffer_cell [[$feed_driver getMaster] getName] -load_pins $pin \
        -location [list [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}]] \
        -buffer_name sram_clock_feed -net_name sram_clock_feed]
    lappend hung [insert_buffer -buffer_cell [lindex $clock_buffers end] -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name sram_clock_buffer -net_name sram_clock]
}
puts "cts: [llength $srams] sram clock pins hung on the register tree"

# the axi domain's tree begins at the test clock mux, whose core_clk input
# the core tree already reaches at the depth that balances the registers
# behind it; a chain of buffers ahead of the axi_clk input brings that
# input to the same arrival, so that the registers that pass data between
# the clocks on coincident edges are clocked together in func as in shift
estimate_parasitics -placement
set axi_net [[$block findBTerm axi_clk] getNet]
while {1} {
    set loads {}
    foreach iterm [$axi_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$inst getMaster] getName]]} break
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
            set axi_net [$output getNet]
        }
    }
}
if {[llength $loads] != 1} {
    error "cts: axi_clk reaches [llength $loads] cells ahead of its tree, not the test clock mux alone"
}
set axi_input [sta::db_to_sta_pin [lindex $loads 0]]
set mux [get_cells -of_objects $axi_input]
set core_input ""
foreach pin [get_pins -of_objects $mux -filter "direction == input"] {
    if {[clock_arrival $pin core_clk slow] ne ""} {
        set core_input $pin
    }
}
if {$core_input eq ""} {
    error "cts: core_clk does not reach the test clock mux [get_full_name $mux]"
}
lassign [[sta::sta_to_db_inst $mux] getLocation] mux_x mux_y
set mux_location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]]

set delay_buffers [delay_pin $axi_input axi_clk [clock_arrival $core_input core_clk slow] axi_clock_delay $mux_location]
foreach corner $::env(CORNERS) {
    set line_input [get_pins -of_objects [lindex $delay_buffers 0] -filter "direction == input"]
    puts [format "cts: %d delay buffers ahead of %s, arrival %.1f ps, %.1f ps of it in the buffers, %.1f ps behind %s at %s" \
        [llength $delay_buffers] [get_full_name $axi_input] [clock_arrival $axi_input axi_clk $corner] \
        [expr {[clock_arrival $axi_input axi_clk $corner] - [clock_arrival $line_input axi_clk $corner]}] \
        [expr {[clock_arrival $axi_input axi_clk $corner] - [clock_arrival $core_input core_clk $corner]}] \
        [get_full_name $core_input] $corner]
}

# the builder balances the partitions by the insertion that their views
# state, but only roughly; a partition whose registers come early is
# delayed at its clock pin
set register_mean [mean [register_arrivals core_clk slow]]
set partition_view [lindex [lsearch -all -inline $::env(LIBS_slow) *mps_partition_*] 0]
set insertion [block_insertion $partition_view]
foreach cell [get_cells -filter "is_macro && !is_memory" *] {
    set pin [get_pins -of_objects $cell -filter is_clock]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu + 1.0}]]
    set buffers [delay_pin $pin core_clk [expr {$register_mean - $insertion}] partition_clock_delay $location]
    lappend delay_buffers {*}$buffers
    puts [format "cts: %d delay buffers ahead of %s, its registers %.1f ps from the top's mean at slow" \
        [llength $buffers] [get_full_name $pin] [expr {[clock_arrival $pin core_clk slow] + $insertion - $register_mean}]]
}

# chains take the flops of each clock net in a row, now that the tree
# has made the nets
source flow/common/scan_order.tcl
set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        lappend chains $chain
    }
}
scan_order [lsort -integer $chains]

# repairs must keep the hand-made parts of the tree, and the buffer that
# placement put on each input port, which sign-off asks for; repair would
# take out those that cost time
set port_buffers {}
foreach port [all_inputs] {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {[llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} {
        lappend port_buffers [get_cells -of_objects $loads]
    }
}
puts "cts: [llength $port_buffers] input ports keep their buffers"
set_dont_touch [concat $hung $delay_buffers $port_buffers]

# port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

estimate_parasitics -placement
report_clock_groups cts

# repair: setup at the slow corner, hold at both; the sram inputs ask
# 50 ps of hold, which their views already state
set hold_margin 6
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement

global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

estimate_parasitics -placement
report_clock_groups repaired
source flow/cluster/report.tcl
report_corners

save_stage
