# loads of a net, through buffers and inverters, with the count of
# inverters passed
proc scan_loads {net {inversions 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] -> kind]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet] [expr {$inversions + ($kind eq "INV")}]]
                }
            }
        } else {
            lappend found [list $iterm $inversions]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found [list $bterm $inversions]
    }
    return $found
}

# the pin where the way to a scan output leaves the logic: back from the
# port over buffers that drive nothing else, so that moving the pin moves
# no functional load
proc scan_tail {out} {
    set pin $out
    set net [$out getNet]
    while {[llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
        set pin [$driver findITerm A]
        set net [$pin getNet]
    }
    return [list $pin $net]
}

# whether a net is, or feeds through buffers or pairs of inverters,
# another net; repair can put an inverter pair of the logic between a
# chain's last flop and its port buffer
proc scan_reaches {net target {inversions 0}} {
    if {[$net getName] eq [$target getName]} {
        return [expr {$inversions % 2 == 0}]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] -> kind]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [scan_reaches $output $target [expr {$inversions + ($kind eq "INV")}]]} {
            return 1
        }
    }
    return 0
}

# a chain as the net that feeds its first flop, its flops in order and the
# pin that takes the last flop's output towards the scan output; nothing
# for a chain that only passes through to a partition
proc scan_chain {chain} {
    set block [ord::get_db_block]
    set out [$block findBTerm scan_out\[$chain\]]
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    while {1} {
        set loads [$net getITerms]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm Y] getNet]
    }
    set head $net
    set flops {}
    while {1} {
        set next {}
        foreach entry [scan_loads $net] {
            lassign $entry pin inversions
            if {[string match *dbITerm* $pin] && [[$pin getMTerm] getName] eq "SI"} {
                if {$inversions % 2} {
                    error "scan order: an odd number of inverters ahead of [[$pin getInst] getName]/SI"
                }
                lappend next [$pin getInst]
            }
        }
        if {[llength $next] == 0} break
        if {[llength $next] > 1 || [llength $flops] > 100000} {
            error "scan order: chain $chain forks after [llength $flops] flops"
        }
        lappend flops [lindex $next 0]
        set net [[[lindex $next 0] findITerm QN] getNet]
    }
    if {![llength $flops]} {
        return {}
    }
    lassign [scan_tail $out] tail tail_net
    if {[scan_reaches $net $tail_net] == 0} {
        error "scan order: chain $chain does not end at [$out getName]"
    }
    list $head $flops $tail
}

# buffers and inverters left driving nothing
proc scan_sweep {} {
    set removed 0
    while {1} {
        set dead {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
                lappend dead $inst $net
            }
        }
        if {![llength $dead]} break
        foreach {inst net} $dead {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
        }
    }
    return $removed
}

# the clock nets from the root down to a clock net, through buffers,
# inverters and clock gates
proc scan_clock_path {net} {
    set path [list [$net getName]]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|ICG)} [[$driver getMaster] getName] -> kind]} break
        set input [$driver findITerm [expr {$kind eq "ICG" ? "CLK" : "A"}]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
        set path [linsert $path 0 [$net getName]]
    }
    return $path
}

proc scan_shared {path other} {
    set shared 0
    foreach a $path b $other {
        if {$a ne $b} break
        incr shared
    }
    return $shared
}

# each chain keeps its flops and its course, but within a short reach it
# takes the flops of one clock net one after another, and between clock
# nets it takes the net that shares most of the tree with the last one. A
# scan hop has no logic between its flops, so the clock skew between them,
# and the derates on the part of the tree that they don't share, must be
# made up with hold buffers. The reach bounds how much longer the chain's
# wires get.
proc scan_order {chains {reach 24}} {
    set hops 0
    set stitched 0
    set paths [dict create]
    foreach chain $chains {
        set found [scan_chain $chain]
        if {![llength $found]} continue
        lassign $found head flops tail
        set clocks {}
        foreach inst $flops {
            set net [[$inst findITerm CLK] getNet]
            if {![dict exists $paths [$net getName]]} {
                dict set paths [$net getName] [scan_clock_path $net]
            }
            lappend clocks [$net getName]
        }
        for {set index 1} {$index < [llength $flops]} {incr index} {
            if {[lindex $clocks $index] ne [lindex $clocks [expr {$index - 1}]]} {
                incr stitched
            }
        }

        set visited [lrepeat [llength $flops] 0]
        set order {}
        set first 0
        set clock ""
        while {[llength $order] < [llength $flops]} {
            while {[lindex $visited $first]} {
                incr first
            }
            set pick $first
            set best -1
            set seen 0
            for {set index $first} {$index < [llength $flops] && $seen < $reach} {incr index} {
                if {[lindex $visited $index]} continue
                incr seen
                set candidate [lindex $clocks $index]
                if {$candidate eq $clock} {
                    set pick $index
                    break
                }
                if {$clock ne ""} {
                    set shared [scan_shared [dict get $paths $clock] [dict get $paths $candidate]]
                    if {$shared > $best} {
                        set best $shared
                        set pick $index
                    }
                }
            }
            if {[lindex $clocks $pick] ne $clock && $clock ne ""} {
                incr hops
            }
            set clock [lindex $clocks $pick]
            lset visited $pick 1
            lappend order [lindex $flops $pick]
        }

        set previous $head
        foreach inst $order {
            set si [$inst findITerm SI]
            if {[$si getNet] ne $previous} {
                $si disconnect
                $si connect $previous
            }
            set previous [[$inst findITerm QN] getNet]
        }
        if {[$tail getNet] ne $previous} {
            $tail disconnect
            $tail connect $previous
        }
        puts "scan order: chain $chain, [llength $order] flops"
    }
    puts "scan order: $hops hops between clock nets, $stitched as stitched, [scan_sweep] buffers removed"
}
