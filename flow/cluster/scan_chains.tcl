# scan flops behind a clock net, through clock gates, buffers and inverters
proc scan_flops_on {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend found $inst
            }
        } elseif {[regexp {^(ICG|BUF|INV|HB)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[scan_flops_on [$out getNet]]
                }
            }
        }
    }
    return $found
}

proc port_y {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}

# chains by location for ports on the west edge: the flops are cut into as
# many horizontal bands as there are chains, equal in count, and each chain
# runs east along the lower half of its band and back west along the upper
# half; bands go to the chains in the order of their ports along the edge
proc stitch_west {flops chains} {
    set placed {}
    foreach inst $flops {
        lappend placed [list {*}[location $inst] $inst]
    }
    set placed [lsort -integer -index 1 $placed]
    set total [llength $placed]

    set order {}
    foreach chain $chains {
        lappend order [list [expr {([port_y scan_in\[$chain\]] + [port_y scan_out\[$chain\]]) / 2}] $chain]
    }
    set order [lsort -integer -index 0 $order]

    set first 0
    for {set band 0} {$band < [llength $chains]} {incr band} {
        set chain [lindex $order $band 1]
        set last [expr {($band + 1) * $total / [llength $chains]}]
        set members [lrange $placed $first [expr {$last - 1}]]
        set first $last

        set half [expr {[llength $members] / 2}]
        set east [lsort -integer -increasing -index 0 [lrange $members 0 [expr {$half - 1}]]]
        set west [lsort -integer -decreasing -index 0 [lrange $members $half end]]

        set previous [port_net scan_in\[$chain\]]
        foreach entry [concat $east $west] {
            set inst [lindex $entry 2]
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
        }
        drive_port scan_out\[$chain\] $previous
        puts "scan: chain $chain has [llength $members] flops"
    }
}
