set ::clock_tree_built 1
source flow/common/corners.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set hold_margin $::env(HOLD_MARGIN_PS)

# parasitics of the routed wires, which no swap changes
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(SPEF)
}

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# every endpoint's setup slack before any swap, to compare with sign-off's
if {[info exists ::env(ENDPOINTS)]} {
    set out [open $::env(ENDPOINTS) w]
    foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 300] {
        puts $out [format "%s\t%.3f" [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    }
    close $out
    exit
}

# the margin that every path through a swapped cell keeps, in this
# session's timing (Implementation plan, Release 3.1, Margin)
set margin $::env(MARGIN_PS)

# the srams have a typical view alone, which the constraints derate. In a
# second timing their late arcs slow at SS as the kit's logic does, and
# there too every path keeps one step above that timing's worst slack, or
# where it stood if it was under that already, so that the recovery spends
# no slack that a slower sram would need
proc sram_derate {derate} {
    set_timing_derate -late -cell_delay $derate [get_lib_cells $::env(SRAM_CELLS)]
}

# boundary pins timed as the flat cluster times them, where that is later
# than the partition's own budget; their paths are the top's in its own
# sign-off, so they keep the boundary margin
proc boundary_constraints {file} {
    set budgets $::results/$::stage.budgets.sdc
    write_sdc -no_timestamp $budgets
    set delays [dict create]
    set handle [open $budgets]
    foreach line [split [read $handle] \n] {
        if {[regexp {^set_(input|output)_delay (\S+) (.* -max .*) \[get_ports \{(\S+)\}\]$} $line -> kind value options port]} {
            dict set delays $port [list $kind $value $options]
        }
    }
    close $handle

    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources [get_full_name $source]
        }
    }

    set handle [open $file]
    gets $handle
    set adjusted 0
    set sdc {}
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] port direction flat copy
        if {$flat eq "INF" || $port in $sources} continue
        set own [get_property [get_ports $port] slack_max]
        if {$own eq "INF"} continue
        if {![dict exists $delays $port]} {
            error "recovery: $port has flat slack $flat ps but no port delay"
        }
        set shift [expr {$own - $flat + $::env(BOUNDARY_MARGIN_PS) - $::margin}]
        if {$shift <= 0} continue
        lassign [dict get $delays $port] kind value options
        lappend sdc "set_${kind}_delay [format %.3f [expr {$value + $shift}]] $options \[get_ports \{$port\}\]"
        incr adjusted
    }
    close $handle
    set out [open $::results/$::stage.boundary.sdc w]
    puts $out [join $sdc \n]
    close $out
    foreach line $sdc {
        eval $line
    }
    puts [format "recovery: %d boundary pins timed from the flat cluster, with a margin of %.1f ps" \
        $adjusted $::env(BOUNDARY_MARGIN_PS)]
}

if {[info exists ::env(BOUNDARY)]} {
    boundary_constraints $::env(BOUNDARY)
}

# flavours of one footprint, from the lowest threshold voltage up
proc next_master {name} {
    if {![regexp {^(.*)_(SL|L)$} $name -> base flavour]} {
        return ""
    }
    set next [dict get {SL L L R} $flavour]
    set master [$::db findMaster ${base}_$next]
    if {$master eq "NULL" || [get_lib_cells -quiet */${base}_$next] eq ""} {
        return ""
    }
    return $master
}

proc signal_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        lappend pins [sta::db_to_sta_pin $iterm]
    }
    return $pins
}

proc worst_slack_of {pins} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# the pins whose slack a swap can move: its own, and those of the cells that
# drive its inputs, whose load it changes
proc touched_pins {inst} {
    set pins [signal_pins $inst]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                lappend pins [sta::db_to_sta_pin $other]
            }
        }
    }
    return $pins
}

# the top holds the buffer on each input port against removal by repair; a
# swap keeps it
proc is_port_buffer {inst} {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
            return 1
        }
    }
    return 0
}

proc set_master {inst master} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $held
}

# never swapped: the clock tree and clock gates (any cell that drives a
# clock), spares, held cells such as the revision ties, ties, macros and
# cells without a view
proc candidate {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || ([$inst isDoNotTouch] && ![is_port_buffer $inst])} {
        return 0
    }
    set name [$master getName]
    if {[string match TIE* $name] || [string match $::spare_prefix* [$inst getName]]} {
        return 0
    }
    # the reset synchronizers' flip-flops keep their flavour, since a slower
    # stage resolves metastability later, which no timing shows
    if {[regexp {^(DFF|DHL|DLL|ICG)} $name]} {
        return 0
    }
    if {[next_master $name] eq ""} {
        return 0
    }
    if {[dict exists $::reset_trees [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
            return 0
        }
    }
    return 1
}
set spare_prefix spare_

# in shift mode test_mode bypasses the reset synchronizers, so the reset
# ports drive the reset trees under the shift bound, while this session
# times functional mode, where the trees start at the synchronizers' flops
# with slack to spare. The buffers and inverters from the ports to the
# bypass cells and from those to the first gate of logic keep their flavour
# (Design review, L16)
proc buffer_tree {nets} {
    set tree {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {![$load isInputSignal] || [$inst getName] in $tree} continue
                if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
                lappend tree [$inst getName]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $tree
}

set reset_trees [dict create]
if {[info exists ::env(RESET_PORTS)]} {
    set roots {}
    foreach port $::env(RESET_PORTS) {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "recovery: no net on the reset port $port"
        }
        lappend roots [$bterm getNet]
    }
    foreach name $::env(RESET_BYPASSES) {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "recovery: no reset bypass cell $name"
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend roots [$output getNet]
            }
        }
    }
    foreach name [buffer_tree $roots] {
        dict set reset_trees $name 1
    }
    puts "recovery: [dict size $reset_trees] buffers and inverters of the reset trees kept"
}

# endpoints under a slack threshold, with their slack
proc endpoints_below {delay threshold} {
    set found [dict create]
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                     -slack_max [expr {$threshold - 1e-3}]] {
        dict set found [get_full_name [get_property $end endpoint]] [get_property $end slack]
    }
    return $found
}

proc limit_violations {} {
    list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}

set baseline_setup [endpoints_below max $margin]
set baseline_hold [endpoints_below min $hold_margin]
set baseline_limits [limit_violations]
set start_setup [worst_slack -max]
set start_hold [worst_slack -min]
sram_derate $::env(SRAM_STRESS_DERATE)
set start_stress [worst_slack -max]
set stress_margin [expr {$start_stress + $::env(STEP_PS)}]
set baseline_stress [endpoints_below max $stress_margin]
sram_derate $::env(SRAM_DERATE)
if {abs([worst_slack -max] - $start_setup) > 1e-3} {
    error "recovery: the constraints' sram derate is not $::env(SRAM_DERATE)"
}
puts [format "recovery: with the srams at the logic's SS ratio, worst setup slack %.1f ps, margin %.1f ps" \
    $start_stress $stress_margin]
puts [format "recovery: start setup %.1f ps, hold %.1f ps, %d endpoints under %.1f ps, limits %s" \
    $start_setup $start_hold [dict size $baseline_setup] $margin $baseline_limits]

# endpoints that a round took under the margin, or below their start where
# they were under it already; one that stood more than 5 ps above the worst
# slack may lose a tenth of a picosecond, and none may fall below the worst
proc new_misses {delay baseline threshold worst} {
    set misses {}
    dict for {pin slack} [endpoints_below $delay $threshold] {
        set floor $threshold
        if {[dict exists $baseline $pin]} {
            set start [dict get $baseline $pin]
            set floor [expr {$start > $worst + 5.0 ? max($start - 0.1, $worst) : $start}]
        }
        if {$slack < $floor - 1e-3} {
            lappend misses $pin
        }
    }
    return $misses
}

# each swapped cell: its masters from the start, and the round of its last
# swap
set swapped [dict create]
set round 0

# a cell goes back one flavour, and only where this round swapped it, since
# the rounds before ended clean
proc undo {inst} {
    global swapped round
    set name [$inst getName]
    if {![dict exists $swapped $name] || [dict get $swapped $name round] != $round} {
        return 0
    }
    set masters [dict get $swapped $name masters]
    set_master $inst [$::db findMaster [lindex $masters end-1]]
    if {[llength $masters] == 2} {
        dict unset swapped $name
    } else {
        dict set swapped $name masters [lrange $masters 0 end-1]
        dict set swapped $name round -1
    }
    return 1
}

# the swapped cells on an endpoint's worst path are put back, with those on
# the nets that it crosses: drivers of side inputs, whose slew it takes, and
# other loads, whose capacitance sets its drive. Where none of those were
# swapped, every swapped cell in the endpoint's fan-in goes back
proc undo_path {delay pin} {
    set undone 0
    set path [lindex [find_timing_paths -path_delay $delay -to [sta::find_pin $pin] -endpoint_path_count 1] 0]
    foreach point [get_property $path points] {
        # a port on the path has no cell
        set db_pin [sta::sta_to_db_pin [get_property $point pin]]
        if {$db_pin eq "NULL"} continue
        set inst [$db_pin getInst]
        if {$inst eq "NULL"} continue
        incr undone [undo $inst]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            foreach other [[$iterm getNet] getITerms] {
                incr undone [undo [$other getInst]]
            }
        }
    }
    if {$undone == 0} {
        foreach cell [get_fanin -to [sta::find_pin $pin] -only_cells] {
            set inst [sta::sta_to_db_inst $cell]
            if {$inst ne "NULL"} {
                incr undone [undo $inst]
            }
        }
    }
    return $undone
}

proc repair_round {} {
    global baseline_setup baseline_hold baseline_limits margin hold_margin
    for {set pass 1} {$pass <= 10} {incr pass} {
        set setup [new_misses max $baseline_setup $margin $::start_setup]
        set hold [new_misses min $baseline_hold $hold_margin $::start_hold]
        set undone 0
        foreach pin $setup {
            incr undone [undo_path max $pin]
        }
        foreach pin $hold {
            incr undone [undo_path min $pin]
        }
        sram_derate $::env(SRAM_STRESS_DERATE)
        set stress [new_misses max $::baseline_stress $::stress_margin $::start_stress]
        foreach pin $stress {
            incr undone [undo_path max $pin]
        }
        sram_derate $::env(SRAM_DERATE)
        if {![llength $setup] && ![llength $hold] && ![llength $stress]} {
            return
        }
        puts "recovery: [llength $setup] setup, [llength $hold] hold and [llength $stress] sram-ratio endpoints under their floor, $undone swaps undone"
        if {$undone == 0} {
            error "recovery: endpoints under their floor with no swap to undo: [lrange [concat $setup $hold $stress] 0 4]"
        }
    }
    error "recovery: endpoints still under their floor after 10 passes"
}

# the cells whose timing a swap moves besides its own: those that drive its
# inputs, whose load it changes, and those that it drives, which take its
# slew. Their output pins carry every path that the swap can slow or speed up
proc neighbour_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst} continue
            if {[$iterm isInputSignal] && [$other isOutputSignal]} {
                lappend pins [sta::db_to_sta_pin $other]
            } elseif {[$iterm isOutputSignal] && [$other isInputSignal]} {
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pins [sta::db_to_sta_pin $output]
                    }
                }
            }
        }
    }
    return $pins
}

proc slacks_of {pins delay} {
    lmap pin $pins {
        set slack [get_property $pin slack_$delay]
        expr {$slack eq "INF" ? 1e9 : $slack}
    }
}

# a swap is kept where every path through the cell keeps the margin, and
# no path through its neighbours falls under the margin, or below where it
# stood if it was under it already; hold likewise against the hold margin
proc swap_kept {own neighbours own_setup near_setup near_hold} {
    global margin hold_margin
    foreach slack [slacks_of $own max] {
        if {$slack < $margin} {
            return 0
        }
    }
    foreach before $near_setup after [slacks_of $neighbours max] {
        if {$after < min($before, $margin) - 1e-3} {
            return 0
        }
    }
    foreach before $near_hold after [slacks_of [concat $own $neighbours] min] {
        if {$after < min($before, $hold_margin) - 1e-3} {
            return 0
        }
    }
    return 1
}

proc swap_round {label filter} {
    global swapped margin block
    incr ::round
    set ranked {}
    foreach inst [$block getInsts] {
        if {![candidate $inst] || ![{*}$filter $inst]} continue
        set slack [worst_slack_of [touched_pins $inst]]
        if {$slack < $margin} continue
        lappend ranked [list $slack $inst]
    }
    set kept 0
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
        lassign $entry before inst
        set own [signal_pins $inst]
        set neighbours [neighbour_pins $inst]
        set near_setup [slacks_of $neighbours max]
        set near_hold [slacks_of [concat $own $neighbours] min]
        set from [[$inst getMaster] getName]
        set to [next_master $from]
        set_master $inst $to
        if {![swap_kept $own $neighbours $before $near_setup $near_hold]} {
            set_master $inst [$::db findMaster $from]
            continue
        }
        set name [$inst getName]
        if {[dict exists $swapped $name]} {
            dict set swapped $name masters [concat [dict get $swapped $name masters] [$to getName]]
        } else {
            dict set swapped $name masters [list $from [$to getName]]
        }
        dict set swapped $name round $::round
        dict set swapped $name before $before
        incr kept
    }
    puts "recovery: $label, [llength $ranked] cells with the margin, $kept swapped"
    repair_round
    set limits [limit_violations]
    if {$limits ne $::baseline_limits} {
        error "recovery: $label changed the slew, capacitance and fanout violations from $::baseline_limits to $limits"
    }
}

proc is_flop {inst} {
    string match SDF* [[$inst getMaster] getName]
}
proc is_low {inst} {
    expr {![is_flop $inst] && [string match *_SL [[$inst getMaster] getName]]}
}
proc is_lvt {inst} {
    expr {![is_flop $inst] && [string match *_L [[$inst getMaster] getName]]}
}
proc is_lvt_flop {inst} {
    expr {[is_flop $inst] && [string match *_L [[$inst getMaster] getName]]}
}

swap_round "SLVT to LVT" is_low
swap_round "LVT to RVT" is_lvt
swap_round "flip-flops to RVT" is_lvt_flop
swap_round "LVT to RVT, second round" is_lvt

set end_setup [worst_slack -max]
set end_hold [worst_slack -min]
puts [format "recovery: end setup %.1f ps, hold %.1f ps, %d cells swapped, limits %s" \
    $end_setup $end_hold [dict size $swapped] [limit_violations]]
sram_derate $::env(SRAM_STRESS_DERATE)
set end_stress [worst_slack -max]
sram_derate $::env(SRAM_DERATE)
puts [format "recovery: with the srams at the logic's SS ratio, worst setup slack %.1f ps, at the start %.1f ps" \
    $end_stress $start_stress]
if {$end_setup < $start_setup - 1e-3 || $end_hold < $start_hold - 1e-3 || $end_stress < $start_stress - 1e-3} {
    error "recovery: worst slack fell"
}

# the swaps with the slack through each cell before its last swap and at
# the end
set out [open $::env(SWAPS) w]
puts $out "instance\tfrom\tto\tslack_before_ps\tslack_after_ps"
dict for {name entry} $swapped {
    set masters [dict get $entry masters]
    set inst [$block findInst $name]
    puts $out [format "%s\t%s\t%s\t%.1f\t%.1f" $name [lindex $masters 0] [lindex $masters end] \
        [dict get $entry before] [worst_slack_of [signal_pins $inst]]]
}
close $out

write_verilog $results/$stage.v
save_stage
