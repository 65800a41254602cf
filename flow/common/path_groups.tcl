# Worst setup path of each group of the design at the slow corner, on a
# stage's database with wires estimated from the placement. The groups are
# those of the Implementation plan (Speed grade 1.0 GHz, Trial placement);
# each is named by the cells where its paths start and end. Writes a table,
# tab-separated: group, slack in ps, endpoint, startpoint, and the number
# of the group's endpoints under 50 ps. A group that matches no path fails
# the run, since a misspelt pattern would otherwise read as met.
source flow/common/corners.tcl

if {[string match *cts* $::env(INPUT)] || [string match *route* $::env(INPUT)] || [string match *final* $::env(INPUT)]} {
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)
}
estimate_parasitics -placement

# name, from (cells or ports), to (cells or ports); an empty side is free
set sram {g_bank*.u_*_bank.u_regfile.*u_macro*}
set groups(mps_partition) [list \
    [list "bank loop: SRAM read to SRAM write" [list cells $sram] [list cells $sram]] \
    [list "bank: SRAM read to event register" [list cells $sram] [list cells {g_bank*.u_*_bank.u_event_slot.*}]] \
    [list "register block counters" {} [list cells {u_registers.counter*}]] \
    [list "register block, other" {} [list cells {u_registers.*}]] \
    [list "ingress filter and hash" {} [list cells {u_ingress.*}]] \
    [list "crossbar to the banks" [list cells {u_ingress.*}] [list cells {g_bank*}]] \
    [list "conflict queues and forwarding" {} [list cells {g_bank*.u_*_bank.u_issue.* g_bank*.u_*_bank.forward_entry*}]] \
    [list "reservoir" {} [list cells {u_reservoir.*}]] \
    [list "event path to the north edge" {} [list cells {u_event_queue.*}]] \
    [list "event queue grant round trip" [list cells {g_bank*.u_*_bank.u_event_slot.valid*}] [list cells {g_bank*.u_*_bank.u_event_slot.*}]] \
    [list "north outputs" {} [list ports {evt_* cfg_resp_valid cfg_rdata* mbist_*}]] \
    [list "north inputs" [list ports {evt_ready cfg_* scan_en mbist_start}] {}] \
    [list "record inputs" [list ports {rec0_* rec1_*}] {}] \
]
set groups(mps_cluster) [list \
    [list "event merge and buffers" {} [list cells {u_event_merge.*}]] \
    [list "hot table: from its SRAMs" [list cells {u_hot_table.*u_macro}] {}] \
    [list "hot table: into its SRAMs" {} [list cells {u_hot_table.*u_macro}]] \
    [list "hot table, aging sweep and queue" {} [list cells {u_hot_table.*}]] \
    [list "spill" {} [list cells {u_spill_engine.*}]] \
    [list "register block" {} [list cells {u_registers.*}]] \
    [list "AXI" {} [list cells {u_axi_slave.*}]] \
    [list "north outputs" {} [list ports {evt_* spill_valid spill_data* spill_last spill_addr* spill_link_reset}]] \
    [list "AXI outputs" {} [list ports {axi_*ready axi_bvalid axi_bresp* axi_rvalid axi_rdata* axi_rresp*}]] \
    [list "into the partitions" {} [list cells {u_partition*}]] \
    [list "out of the partitions" [list cells {u_partition*}] {}] \
]

proc side {flag spec} {
    if {![llength $spec]} { return {} }
    lassign $spec kind patterns
    if {$kind eq "cells"} {
        set objects [get_cells -quiet $patterns]
    } else {
        set objects [get_ports -quiet $patterns]
    }
    if {![llength $objects]} {
        error "path groups: no $kind match $patterns"
    }
    return [list $flag $objects]
}

set table [open $::env(REPORT) w]
puts $table "group\tslack_ps\tendpoints_under_50ps\tendpoint\tstartpoint"
foreach group $groups($design) {
    lassign $group name from to
    set args [concat [side -from $from] [side -to $to]]
    set ends [find_timing_paths {*}$args -path_delay max -scene slow -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        error "path groups: no path in the group '$name'"
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    if {$slack > 1e6} {
        error "path groups: the group '$name' has no timed path"
    }
    set near [find_timing_paths {*}$args -path_delay max -scene slow -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 50]
    set endpoint [get_full_name [get_property $end endpoint]]
    set startpoint [get_full_name [get_property $end startpoint]]
    puts $table [format "%s\t%.1f\t%d\t%s\t%s" $name $slack [llength $near] $endpoint $startpoint]
    puts [format "%-40s %8.1f ps %6d under 50 ps  %s <- %s" $name $slack [llength $near] $endpoint $startpoint]
}
close $table
