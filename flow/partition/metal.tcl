set ::clock_tree_built 1
source flow/common/corners.tcl
source flow/common/spares.tcl

set block [ord::get_db_block]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst $name]
    }
    if {$inst eq "NULL"} {
        error "metal: $name is not in the database"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "metal: [$inst getName]/$pin is on no net"
    }
    return $net
}

proc center {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# the ends of the patch, as the equivalence checker and the netlists give
# them: the register whose next state changed, and the registers that the
# new term reads, bit by bit
set changed [dict create]
set reads [dict create]
set ends [open $::env(METAL_ENDS)]
while {[gets $ends line] >= 0} {
    lassign [split $line \t] kind lane name pin bit
    switch $kind {
        changed { dict set changed $lane [list $name $pin] }
        reads { dict set reads $lane $bit [list $name $pin] }
        default { error "metal: unread line in $::env(METAL_ENDS): $line" }
    }
}
close $ends
puts "metal: [dict size $changed] changed registers"

# every net's pins before the change
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] [net_pins $net]
}

# a free spare has every output open
proc spare_is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# the cluster nearest the point whose free spares hold the whole patch of
# a lane, so that a lane's gates stand together
proc nearest_cluster {point needed} {
    lassign $point x y
    set clusters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^${::spare_prefix}(c\\d+)_(\\w+)_\\d+\$" [$inst getName] -> cluster kind]} continue
        if {$inst in $::used || ![spare_is_free $inst]} continue
        dict lappend clusters $cluster $kind $inst
    }
    set best ""
    dict for {cluster members} $clusters {
        set counts [dict create]
        set sum_x 0
        set sum_y 0
        foreach {kind inst} $members {
            dict incr counts $kind
            set box [$inst getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set complete 1
        dict for {kind count} $needed {
            if {![dict exists $counts $kind] || [dict get $counts $kind] < $count} {
                set complete 0
            }
        }
        if {!$complete} continue
        set members_count [expr {[llength $members] / 2}]
        set distance [expr {abs($sum_x / $members_count - $x) + abs($sum_y / $members_count - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $cluster]
        }
    }
    if {$best eq ""} {
        error "metal: no cluster has the free spares $needed"
    }
    puts [format "metal: cluster %s at %.1f um" [lindex $best 1] [expr {[lindex $best 0] / 1000.0}]]
    return [lindex $best 1]
}

set used {}
set held_nets {}
proc take_spare {kind point {cluster c*}} {
    global used
    lassign $point x y
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ${::spare_prefix}${cluster}_${kind}_* [$inst getName]]} continue
        if {$inst in $used || ![spare_is_free $inst]} continue
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    if {$best eq ""} {
        error "metal: no free spare $kind is left"
    }
    set inst [lindex $best 1]
    lappend used $inst
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend ::held_nets $net
        }
    }
    puts [format "metal: %s at %.1f um from the ends" [$inst getName] [expr {[lindex $best 0] / 1000.0}]]
    return $inst
}

proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

# each lane: three OR4 over the latency's inverted nibbles, an OR3 that is
# low only for a latency of all ones, and an AND2 of that with the old
# next state
global_route -start_incremental
dict for {lane register} $changed {
    lassign $register name pin
    set qualify [find_inst $name]
    set old_next [pin_net $qualify $pin]
    set latency {}
    set insts [list $qualify]
    for {set bit 0} {$bit < 12} {incr bit} {
        lassign [dict get $reads $lane $bit] read_name read_pin
        set inst [find_inst $read_name]
        lappend latency [pin_net $inst $read_pin]
        lappend insts $inst
    }
    # the spares nearest the changed register, whose old path is the one
    # that the patch makes longer
    set point [center [list $qualify]]
    set cluster [nearest_cluster $point {or4 3 or3 1 and2 1}]

    set nibbles {}
    for {set nibble 0} {$nibble < 3} {incr nibble} {
        set gate [take_spare or4 $point $cluster]
        foreach input {A B C D} bit [lrange $latency [expr {4 * $nibble}] [expr {4 * $nibble + 3}]] {
            rewire $gate $input $bit
        }
        set net [odb::dbNet_create $block metal_${lane}_nibble$nibble]
        [$gate findITerm Y] connect $net
        lappend nibbles $net
    }
    set gate [take_spare or3 $point $cluster]
    foreach input {A B C} net $nibbles {
        rewire $gate $input $net
    }
    set unsaturated [odb::dbNet_create $block metal_${lane}_unsaturated]
    [$gate findITerm Y] connect $unsaturated

    set gate [take_spare and2 $point $cluster]
    rewire $gate A $old_next
    rewire $gate B $unsaturated
    set next [odb::dbNet_create $block metal_${lane}_next]
    [$gate findITerm Y] connect $next
    rewire $qualify $pin $next
}
foreach inst $used {
    $inst setDoNotTouch 1
}
foreach net [lsort -unique $held_nets] {
    $net setDoNotTouch 1
}

# nets whose pins changed lose their wires and are routed again
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} continue
    lappend rerouted $net
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "metal: [llength $used] spares used, [llength $rerouted] nets with new pins"

set changes [open $results/metal.changes.tsv w]
foreach inst $used {
    set box [$inst getBBox]
    puts $changes "spare\t[$inst getName]\t[[$inst getMaster] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
foreach net $rerouted {
    puts $changes "net\t[$net getName]"
}
close $changes

# the patched paths on their global routes; repair, if one needed it, would
# take spare buffers and inverters alone
estimate_parasitics -global_routing
foreach lane [dict keys $changed] {
    report_checks -through [get_nets metal_${lane}_next] -path_delay max -digits 1 -format end
    report_checks -through [get_nets metal_${lane}_next] -path_delay min -digits 1 -format end
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

detailed_route -output_drc $results/metal.drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
global_connect
check_placement
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_verilog $results/final.v
set stage final
save_stage

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_clock_skew -digits 1
report_clock_latency -digits 1
source flow/common/report.tcl
report_corners
