source flow/common/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M9 straps may be at most 2 um wide (M9.W.5), so VDD and VSS alternate
# on M9 at a 6 um pitch over the whole core; a 25 um bump then stands over
# 8 to 9 um of its own net's straps wherever the array puts it, and the
# bump map feeds each piece
set m9_width 2.0
set m9_spacing 1.0
set m9_pitch [expr {2 * ($m9_width + $m9_spacing)}]
puts [format "grid: M9 straps %.3f um wide, a pair every %.3f um" $m9_width $m9_pitch]

define_pdn_grid -name core -pins M9 -starts_with POWER
# M2 rails over the M1 rails give every rail via an M2 end cap; bare
# vias from M1 straight to the M5 straps break the V1 corner spacing rule
# (V1.S.3) beside the router's and the cells' V1 cuts
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 and M6 feed the top's own rows; the partitions block both, so these
# straps stop at their edges, and the first M6 pair lies in the record strip
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0 -snap_to_grid

# M7 crosses every M6 supply pin of the partitions; M8 and M9 carry power
# alone, M8 at the widest that the rules allow
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 4.0 -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 12.0 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset 1.0

# pdngen stacks the cuts at the least pitch of the LEF, which the kit's deck
# rejects on V6 and V8, so both get a wider cut pitch
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions: their M6 supply pins meet the M7 straps above them
define_pdn_grid -name partitions -macro -cells {mps_partition} -halo 0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# srams: their M4 supply rails meet the M5 straps above them
define_pdn_grid -name srams -macro -cells {fakeram.*} -halo 0
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
    check_power_grid -floorplanning -net $net
}

save_stage
