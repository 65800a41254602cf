set ::clock_tree_built 1
source flow/common/corners.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the netlist difference: new registers, the changed endpoints, the gates
# of their new cones, and where each net into the cones comes from
set registers {}
set register_pins {}
set sources {}
set gates {}
set endpoints {}
set difference [open $::env(ECO_DIFFERENCE)]
while {[gets $difference line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        register { lappend registers [lrange $fields 1 end] }
        register_pin { lappend register_pins [lrange $fields 1 end] }
        source { dict set sources [lindex $fields 1] [lrange $fields 2 end] }
        gate { lappend gates [lrange $fields 1 end] }
        endpoint { lappend endpoints [lrange $fields 1 end] }
        default { error "eco: unread line in $::env(ECO_DIFFERENCE): $line" }
    }
}
close $difference
puts "eco: [llength $registers] new registers, [llength $endpoints] endpoints, [llength $gates] gates, [dict size $sources] nets into the cones"

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst $name]
    }
    if {$inst eq "NULL"} {
        error "eco: $name is not in the database"
    }
    return $inst
}

proc output_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin drives no net"
    }
    return $net
}

# the start: every cell but the fill, its place and status, and every
# net's pins
remove_fillers
global_route -start_incremental
set start_insts {}
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [$inst getPlacementStatus]
}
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
set start_nets {}
set start_held {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] [net_pins $net]
    if {[$net isDoNotTouch]} {
        lappend start_held [$net getName]
    }
}

# new registers take the scan twin of their flop, as the scan swap gives it
set new_insts {}
foreach register $registers {
    lassign $register name cell clock_inst clock_pin
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $cell -> drive flavor]} {
        error "eco: $name is a $cell, which has no scan twin here"
    }
    # bus bits in names are escaped, as the database holds the netlist's
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$flavor] [string map {[ \\[ ] \\]} $name]]
    lappend new_insts $inst
}

# nets of the new cones; nets into them are the start's
set nets {}
dict for {net source} $sources {
    lassign $source kind name pin
    switch $kind {
        instance {
            dict set nets $net [output_net [find_inst $name] $pin]
        }
        new_register {
            dict set nets $net [odb::dbNet_create $block eco_$net]
        }
        default {
            error "eco: a net from a $kind ($net) is not taken"
        }
    }
}
foreach gate $gates {
    lassign $gate name cell connections
    set inst [odb::dbInst_create $block [$db findMaster $cell] eco_$name]
    if {$inst eq "NULL"} {
        error "eco: eco_$name could not be made"
    }
    lappend new_insts $inst
    foreach connection $connections {
        lassign [split $connection =] pin net
        if {![dict exists $nets $net]} {
            dict set nets $net [odb::dbNet_create $block eco_$net]
        }
        [$inst findITerm $pin] connect [dict get $nets $net]
    }
}
foreach register_pin $register_pins {
    lassign $register_pin name pin net
    [[find_inst $name] findITerm $pin] connect [dict get $nets $net]
}

# the changed registers take their new cones; what fed the old ones is
# swept below
set old_nets {}
foreach endpoint $endpoints {
    lassign $endpoint name pin net kind
    if {$kind ne "changed"} continue
    set iterm [[find_inst $name] findITerm $pin]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [dict get $nets $net]
}

# sweep: a gate or buffer whose outputs drive nothing goes, and then the
# gates that fed only it
set removed {}
while {[llength $old_nets]} {
    set net [$block findNet [lindex $old_nets 0]]
    set old_nets [lrange $old_nets 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || $driver eq ""} continue
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential]} continue
    set outputs 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    if {$outputs != 1} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    lappend removed [list [$driver getName] [$master getName]]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        lappend old_nets $input
    }
}
puts "eco: [llength $removed] cells swept"

# first places: each new cell at the mean of the cells that it connects
# to, nets of many pins by their driver alone, settled over a few passes
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set core [$block getCoreArea]
set places {}
foreach inst $new_insts {
    dict set places [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set others [$net getITerms]
            foreach other $others {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[llength $others] > 20 && ![$other isOutputSignal]} continue
                if {[dict exists $places [$neighbour getName]]} {
                    lassign [dict get $places [$neighbour getName]] x y
                } else {
                    lassign [inst_center $neighbour] x y
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set places [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}

# clock: each new register joins the leaf of its clock gate's tree whose
# registers lie nearest, and moves halfway towards them
proc leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set registers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[$master isSequential]} {
                lappend registers [$iterm getInst]
            }
        }
        if {[llength $registers]} {
            lappend leaves [list $net $registers]
        }
    }
    return $leaves
}

# scan chains as they stand, traced from each scan_in port through
# buffers, inverters and delay cells
proc chain_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[chain_sinks [$output getNet]]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        }
    }
    return $found
}
set chain_of {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set next [chain_sinks $net]
        if {[llength $next] != 1 || [dict exists $chain_of [[lindex $next 0] getName]]} break
        dict set chain_of [[lindex $next 0] getName] $chain
        set net [[[lindex $next 0] findITerm QN] getNet]
    }
}
puts "eco: [dict size $chain_of] scan registers on the chains"

# clock and scan: each new register goes into a chain of its own, just
# ahead of a scan register of its clock gate's tree, and joins that
# register's leaf net. The leaf whose registers lie nearest is taken first.
# The hop into the new register is then the hop that the chain already had,
# and the hop out stays within one leaf.
set scan_links {}
set chains_taken {}
foreach register $registers {
    lassign $register name cell clock_inst clock_pin
    set inst [find_inst $name]
    set name [$inst getName]
    set root [output_net [find_inst $clock_inst] $clock_pin]
    lassign [dict get $places $name] x y
    set leaves {}
    foreach leaf [leaf_nets $root] {
        lassign $leaf net sinks
        set xs {}
        set ys {}
        foreach sink $sinks {
            lassign [inst_center $sink] sink_x sink_y
            lappend xs $sink_x
            lappend ys $sink_y
        }
        set leaf_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set leaf_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        lappend leaves [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $net $sinks $leaf_x $leaf_y]
    }
    if {![llength $leaves]} {
        error "eco: the clock of $name, $clock_inst/$clock_pin, reaches no register"
    }
    set next ""
    foreach leaf [lsort -real -index 0 $leaves] {
        lassign $leaf distance leaf_net sinks leaf_x leaf_y
        foreach sink $sinks {
            set sink_name [$sink getName]
            if {![dict exists $chain_of $sink_name] || [dict exists $chains_taken [dict get $chain_of $sink_name]]} continue
            lassign [inst_center $sink] sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$next eq "" || $distance < $next_distance} {
                set next $sink
                set next_distance $distance
            }
        }
        if {$next ne ""} break
    }
    if {$next eq ""} {
        error "eco: no scan register of a chain without a new register is on the clock tree of $name"
    }
    set chain [dict get $chain_of [$next getName]]
    dict set chains_taken $chain 1

    [$inst findITerm CLK] connect $leaf_net
    set x [expr {($x + $leaf_x) / 2}]
    set y [expr {($y + $leaf_y) / 2}]
    dict set places $name [list $x $y]

    set scan_in [$next findITerm SI]
    set previous [$scan_in getNet]
    set enable [[$next findITerm SE] getNet]
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $enable
    $scan_in disconnect
    $scan_in connect [output_net $inst QN]
    lappend scan_links [list $name [$next getName] [$leaf_net getName] $chain]
    puts "eco: $name on clock net [$leaf_net getName], in scan chain $chain ahead of [$next getName]"
}

# legalise the new cells alone: every start cell is locked in its place
proc place_new {} {
    global start_insts
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_insts $name]} {
            $inst setPlacementStatus [dict get $start_insts $name]
        }
    }
    check_placement
}
foreach inst $new_insts {
    lassign [dict get $places [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
place_new
global_connect
global_route -end_incremental

# repair on the global routes. Cells and nets of the start are held, so
# repair may only size the new cells and buffer the new nets, and no path
# of the start changes.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {[dict exists $start_nets $name]} {
        $net setDoNotTouch 1
    }
}
set hold_margin 6
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
place_new
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# nets whose pins changed lose their wires and are routed again
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]]} {
        lappend added [list [$inst getName] [[$inst getMaster] getName]]
    }
}
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} continue
    lappend rerouted $name
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $rerouted] nets with new pins"
set changes [open $results/eco.changes.tsv w]
foreach cell $added {
    puts $changes "added\t[join $cell \t]"
}
foreach cell $removed {
    puts $changes "removed\t[join $cell \t]"
}
foreach link $scan_links {
    puts $changes "scan\t[join $link \t]"
}
foreach net $rerouted {
    puts $changes "net\t$net"
}
close $changes

detailed_route -output_drc $results/eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

# fill as the release's final stage has it
filler_placement {DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect
check_placement
foreach net {VDD VSS} {
    check_power_grid -net $net
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        $net setDoNotTouch 0
    }
}
foreach name $start_held {
    [$block findNet $name] setDoNotTouch 1
}

write_verilog $results/final.v
set stage final
save_stage

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_clock_skew -digits 1
report_clock_latency -digits 1
source flow/common/report.tcl
report_corners
