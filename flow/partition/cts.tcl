source flow/common/corners.tcl
source flow/common/straps.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# tree wires are priced as M5, which has about a third of the platform's
# estimated clock resistance
set_wire_rc -clock -layer M5

# the srams leave the clock net while the tree is built; the builder would
# otherwise give them a macro tree of their own, far from the registers'
# arrival, and hold repair would pay for the difference. An sram behind a
# clock gate keeps its place.
set clock_net [[$block findBTerm core_clk] getNet]
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pins {}
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[sta::is_clock $pin] && [[$iterm getNet] getId] == [$clock_net getId]} {
            lappend clock_pins $iterm
        }
    }
    if {![llength $clock_pins]} continue
    foreach iterm $clock_pins {
        $iterm disconnect
    }
    lappend srams [list $inst $clock_pins]
}
puts "cts: [llength $srams] srams off the clock net [$clock_net getName]"

set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set max_skew 25
set max_slew 60
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
    -max_skew $max_skew -max_slew $max_slew -no_inverters

# register clock pins; clock gates are latches and stay out
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_pins [[sta::sta_to_db_pin $pin] getId] 1
}

# the ungated tree, from the clock port down through buffers alone
set tree_nets [list $clock_net]
set leaf_drivers {}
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
                lappend leaf_drivers [$iterm getInst]
            }
        }
    }
}
puts "cts: [llength $tree_nets] nets in the ungated tree, [llength $leaf_drivers] of them drive registers"

# each sram hangs on the tree beside the registers: a buffer of the leaf
# level, fed by the net that feeds the nearest leaf buffer. The buffer
# stands under the nearest M5 strap, since the rows beside the sram pins
# have none and a leaf buffer there raised the static drop to 0.64%.
# The eight-bank derivative's srams take at least a BUFx8: through a leaf
# BUFx6f a regfile's read clock came to 61.4 ps at TT, over the clock-tree
# check's 60 ps; the four-bank layout keeps the leaf master (59.3 ps), as
# released
set bank_srams 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        incr bank_srams
    }
}
set smallest_sram_buffer [dict get {4 {} 8 BUFx8_ASAP7_75t_L} $bank_srams]
set hung 0
foreach sram $srams {
    lassign $sram inst clock_pins
    set box [[lindex $clock_pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set nearest_distance 0
    foreach driver $leaf_drivers {
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $driver
            set nearest_distance $distance
        }
    }
    foreach iterm [$nearest getITerms] {
        if {[$iterm isInputSignal]} {
            set feed [$iterm getNet]
        }
    }
    foreach iterm $clock_pins {
        $iterm connect $feed
    }
    set load_pins [lmap iterm $clock_pins { sta::db_to_sta_pin $iterm }]
    set x [nearest_strap $x $y]
    set buffer_cell [[$nearest getMaster] getName]
    if {$smallest_sram_buffer ne "" &&
        [lsearch $clock_buffers $buffer_cell] < [lsearch $clock_buffers $smallest_sram_buffer]} {
        set buffer_cell $smallest_sram_buffer
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins $load_pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name sram_clock_buffer -net_name sram_clock
    incr hung
}
puts "cts: $hung srams hung on the register tree"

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

# port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
foreach corner $::env(CORNERS) {
    puts "cts: mean register arrival at $corner [format %.1f [mean_clock_arrival core_clk $corner]]"
}
foreach sram $srams {
    foreach iterm [lindex $sram 1] {
        set pin [sta::db_to_sta_pin $iterm]
        puts "cts: [get_full_name $pin]"
        report_arrival -scene slow -digits 1 $pin
    }
}

# repair: setup at the slow corner, hold at both; the sram inputs ask
# 50 ps of hold, which their views already state. The hold margin covers
# the few ps by which flat timing at the top reads a block's hold worse.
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
report_clock_skew -digits 1
report_clock_latency -digits 1
source flow/common/report.tcl
report_corners

save_stage
