# The floorplan check must fail on each broken copy of the placed DEF, and for the expected rule
# tclsh tests/check_floorplan_bad.tcl PLACED_DEF WORK_DIR

lassign $argv placed_def work_dir
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "base"}]
set cases_file [expr {$outline eq "narrow" ? "tests/cases/floorplan_bad_inputs_narrow.txt" : "tests/cases/floorplan_bad_inputs.txt"}]
file mkdir $work_dir

set handle [open $placed_def]
set lines [split [read $handle] "\n"]
close $handle
set units 1000
foreach line [lrange $lines 0 100] {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
}

set passed 0
set failed 0
set handle [open $cases_file]
foreach case [split [read $handle] "\n"] {
    if {[string trim $case] eq "" || [string index [string trim $case] 0] eq "#"} continue
    lassign $case name rule instance
    if {$instance eq "edit"} {
        lassign [lrange $case 3 end] pattern from to expected
        if {$expected eq ""} {
            puts "FAIL $name: an edit names no instance, so it needs the text that the rule's line must hold"
            incr failed
            continue
        }
    } else {
        lassign [lrange $case 3 end] x orientation expected
    }

    # Broken copy
    # An edit starts from every line that matches its pattern and replaces the second pattern on the
    # first line of that statement that holds it. A statement that never does fails the case. DIEAREA
    # in place of an instance moves the die's east edge to x. An x of "unhook" takes the instance's
    # pin named in the orientation column off its net.
    if {$instance eq "edit"} {
        set starts [lsearch -all -regexp $lines $pattern]
        set broken $lines
        set edits 0
        foreach start $starts {
            for {set index $start} {$index < [llength $lines]} {incr index} {
                set line [lindex $lines $index]
                if {[regsub $from $line $to line]} {
                    lset broken $index $line
                    incr edits
                    break
                }
                if {[string index [string trimright $line] end] eq ";"} break
            }
        }
        if {!$edits || $edits != [llength $starts]} {
            puts "FAIL $name: $edits of [llength $starts] statements that match '$pattern' hold '$from'"
            incr failed
            continue
        }
    } elseif {$x eq "unhook"} {
        set connection "( [string map {\[ \\\[ \] \\\]} $instance] $orientation )"
        set index [lsearch -glob $lines "*[string map {\\ \\\\ * \\* ? \\? \[ \\\[ \] \\\]} $connection]*"]
        if {$index < 0} {
            puts "FAIL $name: $instance $orientation is on no net of $placed_def"
            incr failed
            continue
        }
        set line [lindex $lines $index]
        set at [string first $connection $line]
        set line [string replace $line $at [expr {$at + [string length $connection]}] ""]
        set broken [lreplace $lines $index $index $line]
    } elseif {$instance eq "DIEAREA"} {
        set index [lsearch -regexp $lines {^DIEAREA }]
        if {$index < 0 || ![regexp {^(DIEAREA \( -?\d+ -?\d+ \) \( )(-?\d+)( -?\d+ \) ;)$} [lindex $lines $index] -> head old_x tail]} {
            puts "FAIL $name: cannot read the DIEAREA of $placed_def"
            incr failed
            continue
        }
        set broken [lreplace $lines $index $index "$head[expr {round($x * $units)}]$tail"]
        set instance die
    } else {
        set prefix "    - [string map {\[ \\\[ \] \\\]} $instance] "
        set index -1
        for {set line 0} {$line < [llength $lines] && $index < 0} {incr line} {
            if {[string first $prefix [lindex $lines $line]] == 0} { set index $line }
        }
        if {$index < 0} {
            puts "FAIL $name: $instance is not in $placed_def"
            incr failed
            continue
        }
        set component [lindex $lines $index]
        if {![regexp {^(.*\( )(-?\d+) (-?\d+)( \) )(\S+)( ;)$} $component -> head old_x old_y middle old_orientation tail]} {
            puts "FAIL $name: cannot read the placement of $instance"
            incr failed
            continue
        }
        if {$x ne "keep"} { set old_x [expr {round($x * $units)}] }
        set broken [lreplace $lines $index $index "$head$old_x $old_y$middle$orientation$tail"]
    }
    set broken_def [file join $work_dir $name.def]
    set out [open $broken_def w]
    puts -nonewline $out [join $broken "\n"]
    close $out
    unset broken

    # The check must fail, and its line for the rule must hold the expected text, or else name the
    # instance.
    set ::env(FLOORPLAN_DEF) $broken_def
    set status [catch {exec openroad -exit -no_init scripts/check_floorplan.tcl >& [file join $work_dir $name.log]}]
    set handle_log [open [file join $work_dir $name.log]]
    set log [split [read $handle_log] "\n"]
    close $handle_log
    set rule_line [lsearch -inline -regexp $log "^FAIL $rule "]
    set reason [expr {$expected ne "" ? "with '$expected'" : "for $instance"}]
    set wanted [expr {$expected ne "" ? $expected : $instance}]
    if {$status && $rule_line ne "" && [string first $wanted [string map {\\ {}} $rule_line]] >= 0} {
        puts "PASS $name: the check failed on $rule $reason"
        incr passed
    } elseif {!$status} {
        puts "FAIL $name: the check passed the broken copy"
        incr failed
    } else {
        puts "FAIL $name: the check failed, but not on $rule $reason"
        incr failed
    }
    file delete $broken_def
}
close $handle

puts "floorplan bad inputs: $passed passed, $failed failed"
exit [expr {$failed > 0 || $passed == 0}]
