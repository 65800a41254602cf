# both flops have only QN, so the data path keeps its polarity and the
# chains invert at every stage; SI stays open until the chains are stitched
# after the first placement
proc scan_swap {enable_port excluded} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive flavor]} continue
        set kept 0
        foreach pattern $excluded {
            if {[string match $pattern $name]} {
                set kept 1
            }
        }
        if {$kept} continue
        set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_$flavor] ${name}.scan]
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        odb::dbInst_destroy $inst
        $scan rename $name
        incr swapped
    }
    return $swapped
}
