# parasitics of the routed wires for the recovery's timing, from the DEF;
# this session writes no database, since extraction drops the router's
# patches
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# the kit's via resistances (ohms), which the rules file leaves out
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set vias 0
foreach line [split [read $file] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kohms]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohms * 1000.0}]
        incr vias
    }
}
close $file
if {$vias == 0} {
    error "extract: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
