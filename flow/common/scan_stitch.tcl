proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc port_x {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

# the scan output is tied low in the netlist, through buffers or straight
# from a tie cell; the chain takes the input of the buffer next to the
# port, or the port itself, and what then drives nothing is removed
proc drive_port {name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    set driver NULL
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set inputs {}
    if {$driver ne "NULL"} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
    }
    if {[llength $inputs] == 1} {
        set dead [[lindex $inputs 0] getNet]
        [lindex $inputs 0] disconnect
        [lindex $inputs 0] connect $net
    } else {
        set dead $old
        $bterm disconnect
        $bterm connect $net
    }
    while {$dead ne "NULL" && [llength [$dead getITerms]] == 1 && [llength [$dead getBTerms]] == 0} {
        set inst [[lindex [$dead getITerms] 0] getInst]
        set next NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $dead
        set dead $next
    }
}

# chains by location: the scan flops are cut into as many vertical strips
# as there are chains, equal in count, and each chain runs down one half of
# its strip and back up the other, so that it starts and ends at the edge
# that holds the scan ports; strips go to the chains whose ports lie above
# them, in order along the edge
proc scan_stitch {chains in_port out_port} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst]} {
            lappend flops [list {*}[location $inst] $inst]
        }
    }
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]

    set order {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend order [list [expr {([port_x $in_port\[$chain\]] + [port_x $out_port\[$chain\]]) / 2}] $chain]
    }
    set order [lsort -integer -index 0 $order]

    set first 0
    for {set strip 0} {$strip < $chains} {incr strip} {
        set chain [lindex $order $strip 1]
        set last [expr {($strip + 1) * $total / $chains}]
        set members [lrange $flops $first [expr {$last - 1}]]
        set first $last

        set half [expr {[llength $members] / 2}]
        set down [lrange $members 0 [expr {$half - 1}]]
        set up [lrange $members $half end]
        if {[port_x $in_port\[$chain\]] > [port_x $out_port\[$chain\]]} {
            lassign [list $up $down] down up
        }
        set path [concat [lsort -integer -decreasing -index 1 $down] [lsort -integer -increasing -index 1 $up]]

        set previous [port_net $in_port\[$chain\]]
        foreach entry $path {
            set inst [lindex $entry 2]
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
        }
        drive_port $out_port\[$chain\] $previous
        puts "scan: chain $chain has [llength $path] flops"
    }
}

# each chain traced from its scan input through the scan flops' SI and QN
# pins; a spare on a chain, or a chain that does not reach its scan output,
# stops the stage
proc check_chains {chains in_port out_port} {
    set block [ord::get_db_block]
    set total 0
    foreach chain $chains {
        set net [port_net $in_port\[$chain\]]
        set length 0
        set spares {}
        while 1 {
            set next ""
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                    set next [$iterm getInst]
                }
            }
            if {$next eq ""} break
            incr length
            if {[is_spare $next]} {
                lappend spares [$next getName]
            }
            set net [[$next findITerm QN] getNet]
            if {$net eq "NULL" || $length > 100000} {
                error "scan: chain $chain breaks after [$next getName]"
            }
        }
        set out [[$block findBTerm $out_port\[$chain\]] getNet]
        set reaches [expr {$net eq $out}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] &&
                [[$inst findITerm Y] getNet] eq $out} {
                set reaches 1
            }
        }
        if {!$reaches} {
            error "scan: chain $chain ends after $length flops short of $out_port\[$chain\]"
        }
        if {[llength $spares]} {
            error "scan: chain $chain takes [llength $spares] spare flops: [lrange $spares 0 4]"
        }
        incr total $length
    }
    set spare_flops 0
    foreach inst [$block getInsts] {
        if {[is_spare $inst] && [[$inst getMaster] isSequential]} {
            incr spare_flops
        }
    }
    puts "scan: [llength $chains] chains hold $total flops; $spare_flops spare flops stay out of them"
}
