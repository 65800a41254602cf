# the libraries, layout, parasitics and constraints that the sign-off
# run's timing session of this mode and corner read
set run_script [open $::env(RUN_SCRIPT)]
set reader [interp create -safe]
$reader eval {namespace eval ::so {}}
foreach line [split [read $run_script] \n] {
    if {[regexp {^set ::so::(libs|odb|spef|sdc) } $line]} {
        $reader eval $line
    }
}
close $run_script
foreach name {libs odb spef sdc} {
    set run($name) [$reader eval [list set ::so::$name]]
}
interp delete $reader

# the same libraries read the file back
set output [open $::env(LIBRARY_LIST) w]
puts $output $run(libs)
close $output

suppress_message STA 1212
foreach lib $run(libs) {
    read_liberty $lib
}
read_db $run(odb)
read_spef $run(spef)

# the constraints as sign-off reads them, with the tree built, so that
# each port delay counts from a register near the mean clock arrival
set procs_before [info procs ::*]
set ::clock_tree_built 1
foreach sdc $run(sdc) {
    source $sdc
}
set helper_procs [lmap name [info procs ::*] { if {$name in $procs_before} continue; namespace tail $name }]
if {[namespace exists ::clock_arrival]} {
    lappend helper_procs {*}[lmap name [info procs ::clock_arrival::*] { string trimleft $name : }]
}

set scratch $::env(OUT).written
write_sdc -no_timestamp $scratch
set input [open $scratch]
set written [split [string trimright [read $input] \n] \n]
close $input
file delete $scratch

# an integration tool lacks the helper, so each reference pin becomes the
# clock's arrival at that pin: late for -max and early for -min, added to
# an input delay and taken off an output delay, as the timer does
set pattern {^(set_(?:input|output)_delay) ([-0-9.e]+) -clock \[get_clocks \{([^\}]+)\}\](.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$}
set arrivals {}
foreach line $written {
    if {![regexp $pattern $line -> command delay clock middle pin rest] || [dict exists $arrivals $clock $pin]} continue
    with_output_to_variable report [list report_arrival -digits 6 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
        error "handoff sdc: no rising arrival of $clock at $pin"
    }
    dict set arrivals $clock $pin [list $early $late]
}

# the run's own constraints name the same reference pins, or these are not
# the numbers that sign-off timed with
set input [open [file join [file dirname $::env(RUN_SCRIPT)] effective.sdc]]
set effective [read $input]
close $input
dict for {clock pins} $arrivals {
    foreach pin [dict keys $pins] {
        if {[string first "-reference_pin \[get_pins \{$pin\}\]" $effective] < 0} {
            error "handoff sdc: $clock counts from $pin here, which the run's effective.sdc does not name"
        }
    }
}

set time_unit [dict get {-12 ps -9 ns} [expr {round(log10([sta::unit_scale time]))}]]
set capacitance_unit [dict get {-15 fF -12 pF} [expr {round(log10([sta::unit_scale capacitance]))}]]
set lines {}
set resolved 0
foreach line $written {
    if {[regexp $pattern $line -> command delay clock middle pin rest]} {
        lassign [dict get $arrivals $clock $pin] early late
        if {[string match "* -max*" $middle]} {
            set arrival $late
        } elseif {[string match "* -min*" $middle]} {
            set arrival $early
        } else {
            error "handoff sdc: $line sets -min and -max at once"
        }
        set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
        set delay [format %.4f [expr {$delay + $sign * $arrival}]]
        set line "$command $delay -clock \[get_clocks \{$clock\}\]$middle$rest"
        incr resolved
    }
    lappend lines $line
    if {[string match "current_design *" $line]} {
        lappend lines "set_units -time $time_unit -capacitance $capacitance_unit"
    }
}

# the file must stand alone: nothing sourced, no helper called, no
# reference pin left
set faults {}
set number 0
foreach line $lines {
    incr number
    if {[string match "#*" $line]} continue
    foreach {match word} [regexp -all -inline {(?:^|\[)\s*([A-Za-z_:][A-Za-z0-9_:]*)} $line] {
        if {$word eq "source" || [string trimleft $word :] in $helper_procs} {
            lappend faults "line $number calls $word"
        }
    }
    if {[string first -reference_pin $line] >= 0} {
        lappend faults "line $number keeps a reference pin"
    }
}
if {[llength $faults]} {
    error "handoff sdc: $::env(OUT) does not stand alone: [join [lrange $faults 0 9] {; }]"
}

set output [open $::env(OUT).tmp w]
puts $output "# $::env(DESIGN), mode $::env(MODE), corner $::env(CORNER), after the clock tree"
dict for {clock pins} $arrivals {
    dict for {pin times} $pins {
        puts $output [format "# %s: port delays count from its arrival at %s, early %.4f and late %.4f %s" \
            $clock $pin {*}$times $time_unit]
    }
}
puts $output [join $lines \n]
close $output
file rename -force $::env(OUT).tmp $::env(OUT)
puts [format "handoff sdc: %s, %d port delays resolved, %d lines checked" $::env(OUT) $resolved [llength $lines]]
