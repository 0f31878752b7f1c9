# The scan shift check must fail on each broken copy of the netlist, on exactly one chain
# tclsh tests/scan_sim_bad.tcl NETLIST WORK_DIR

lassign $argv netlist_file work_dir
set cases_file tests/cases/scan_bad_inputs.txt
file mkdir $work_dir

set passed 0
set failed 0
set handle [open $cases_file]
foreach case [split [read $handle] "\n"] {
    if {[string trim $case] eq "" || [string index [string trim $case] 0] eq "#"} continue
    lassign $case name check pin connection register

    # Broken copy
    # The register's statement runs from its name to the next line that ends in ");".
    set broken_file [file join $work_dir $name.v]
    set input [open $netlist_file]
    set output [open $broken_file w]
    set edits 0
    set inside 0
    while {[gets $input line] >= 0} {
        if {!$inside && [regexp {^\s*\S+\s+\\?(\S+)\s+\(} $line -> instance] && $instance eq $register} {
            set inside 1
        }
        if {$inside} {
            incr edits [regsub "\\.$pin\\(\[^()\]*\\)" $line ".$pin\($connection\)" line]
            if {[string match "*);" [string trimright $line]]} { set inside 0 }
        }
        puts $output $line
    }
    close $input
    close $output
    if {$edits != 1} {
        puts "FAIL $name: $edits edits of $pin on $register in $netlist_file"
        incr failed
        continue
    }

    # The check must fail at the expected stage, and on one chain alone.
    set log_file [file join $work_dir $name.log]
    set status [catch {exec make --no-print-directory scan-sim GATE_NETLIST=$broken_file SCAN_DIR=[file join $work_dir $name] >& $log_file}]
    set log_handle [open $log_file]
    set log [split [read $log_handle] "\n"]
    close $log_handle
    set chain_faults [lsearch -all -inline -regexp $log {^FAIL chain }]
    set verdict [lsearch -inline -regexp $log "^scan $check: FAIL"]
    if {$status && $verdict ne "" && [llength $chain_faults] == 1} {
        puts "PASS $name: scan $check failed, [lindex $chain_faults 0]"
        incr passed
    } elseif {!$status} {
        puts "FAIL $name: the check passed the broken copy"
        incr failed
    } else {
        puts "FAIL $name: the check failed, but not in scan $check on one chain ([llength $chain_faults] chains)"
        incr failed
    }
    file delete $broken_file
}
close $handle

puts "scan bad inputs: $passed passed, $failed failed"
exit [expr {$failed > 0 || $passed == 0}]
