set ::clock_tree_built 1
source flow/common/corners.tcl
source flow/cluster/clock_tree.tcl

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

# each changed revision bit moves from its tie to the other cell of its
# pair, whose open net goes to the cell that the bit leaves
set moves {}
set ends [open $::env(METAL_ENDS)]
while {[gets $ends line] >= 0} {
    lassign [split $line \t] kind bit from from_pin to to_pin
    if {$kind ne "revision"} {
        error "metal: unread line in $::env(METAL_ENDS): $line"
    }
    lappend moves [list $bit $from $from_pin $to $to_pin]
}
close $ends

global_route -start_incremental
set rerouted {}
foreach move $moves {
    lassign $move bit from from_pin to to_pin
    set from_iterm [[find_inst $from] findITerm $from_pin]
    set to_iterm [[find_inst $to] findITerm $to_pin]
    set bit_net [$from_iterm getNet]
    set open_net [$to_iterm getNet]
    if {$bit_net eq "NULL"} {
        error "metal: $from/$from_pin drives no net"
    }
    foreach inst [list [find_inst $from] [find_inst $to]] {
        $inst setDoNotTouch 0
    }
    $bit_net setDoNotTouch 0
    $from_iterm disconnect
    if {$open_net ne "NULL"} {
        $open_net setDoNotTouch 0
        $to_iterm disconnect
        $from_iterm connect $open_net
        lappend rerouted $open_net
    }
    $to_iterm connect $bit_net
    lappend rerouted $bit_net
    foreach inst [list [find_inst $from] [find_inst $to]] {
        $inst setDoNotTouch 1
    }
    foreach net [list $bit_net $open_net] {
        if {$net ne "NULL"} {
            $net setDoNotTouch 1
        }
    }
    puts "metal: revision bit $bit moves to [[$to_iterm getInst] getName]"
}
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "metal: [llength $moves] revision bits moved, [llength $rerouted] nets with new pins"

set changes [open $results/metal.changes.tsv w]
foreach move $moves {
    puts $changes "revision\t[join $move \t]"
}
foreach net $rerouted {
    puts $changes "net\t[$net getName]"
}
close $changes

detailed_route -output_drc $results/metal.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
global_connect
check_placement
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_verilog $results/final.v
set stage final
save_stage

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_clock_groups final
source flow/cluster/report.tcl
report_corners
