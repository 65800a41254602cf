source flow/common/setup.tcl
source flow/common/scan_swap.tcl

# the swap makes new instances, which rejoin the groups of the flops that
# they replace
set block [ord::get_db_block]
set grouped {}
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        lappend grouped [$inst getName] $group
    }
}

# the reset synchronizers' own stages reset asynchronously, which no scan
# flop can, so the swap leaves them plain
set swapped [scan_swap scan_en {}]
puts "scan: $swapped flops swapped for scan flops"

foreach {name group} $grouped {
    set inst [$block findInst $name]
    if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
    }
}

report_design_area
save_stage
