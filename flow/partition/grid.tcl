source flow/common/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]

# channels beside the bank sram pins, where their buses turn from M4 to
# M5, are kept free of M5 straps; the same room holds their hold buffers.
# The bank srams stand in stacks, pins toward the middle, whose spans
# are found here by side
set channel 6.08
set west_stacks {}
set east_stacks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "fakeram_256x64"} continue
    set box [$inst getBBox]
    set span [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    if {[$inst getOrient] eq "MY"} {
        if {$span ni $west_stacks} { lappend west_stacks $span }
    } elseif {$span ni $east_stacks} {
        lappend east_stacks $span
    }
}
set west_stacks [lsort -real -index 0 $west_stacks]
set east_stacks [lsort -real -index 0 $east_stacks]

# M2 rails over the M1 rails give every rail via an M2 end cap; bare
# vias from M1 straight to the M5 straps break the V1 corner spacing rule
# beside the router's vias
define_pdn_grid -name core -pins M6 -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 over the sram columns at a narrow pitch for their M4 supply rails;
# over the bank datapaths and the middle at a wide one, which leaves about
# 96% of the M5 tracks to the sram buses and the record crossbar; each
# pitch is the largest that a band may have
set strap_width 0.12
set strap_spacing 0.072
set column_pitch 4.0
set datapath_pitch 10.8
set pair [expr {2 * $strap_width + $strap_spacing}]
# the outer pairs of a band stand at its edges, since the rows beside the
# sram pins have no strap of their own and draw their current along the
# rails from there (0.81% on a band centred 3.2 um in from its edges)
proc m5_band {x0 x1 max_pitch} {
    global core_x0 strap_width strap_spacing pair
    set count [expr {int(ceil(($x1 - $x0 - $pair) / $max_pitch - 1e-9)) + 1}]
    set pitch [expr {floor(($x1 - $x0 - $pair) / ($count - 1) / 0.048) * 0.048}]
    add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
        -pitch $pitch -offset [expr {$x0 - $core_x0}] -number_of_straps $count -snap_to_grid
}
set datapath_x0 {}
foreach span $west_stacks {
    lassign $span x0 x1
    if {$datapath_x0 ne ""} {
        m5_band $datapath_x0 [expr {$x0 - 0.5}] $datapath_pitch
    }
    m5_band [expr {$x0 + 0.5}] [expr {$x1 - 0.5}] $column_pitch
    set datapath_x0 [expr {$x1 + $channel}]
}
foreach span $east_stacks {
    lassign $span x0 x1
    m5_band $datapath_x0 [expr {$x0 - $channel}] $datapath_pitch
    m5_band [expr {$x0 + 0.5}] [expr {$x1 - 0.5}] $column_pitch
    set datapath_x0 [expr {$x1 + 0.5}]
}

# M6 at half the wide M5 pitch: the M5 straps of the middle band carry
# the ingress current over at most a quarter of that pitch, which keeps
# the partition's drop inside its 0.6%
set m6_pitch [expr {$datapath_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 2.7 -snap_to_grid

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# srams: their M4 supply rails meet the M5 straps above them
define_pdn_grid -name srams -macro -default -halo 0
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
    check_power_grid -floorplanning -net $net
}

save_stage
