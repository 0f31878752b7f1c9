# The narrow outline's kept-edges rule must fail on copies of its DEF with one north pin moved a site,
# and with two east pins swapped, and on a copy of the base's DEF with one more pin
# tclsh tests/check_kept_edges_bad.tcl NARROW_DEF BASE_DEF WORK_DIR

lassign $argv narrow_def base_def work_dir
file mkdir $work_dir

set handle [open $narrow_def]
set lines [split [read $handle] "\n"]
close $handle

# Line of a pin's placement, a few lines after its name
proc placement_line {lines pin} {
    set index [lsearch -regexp $lines "^\\s*- [string map {\[ \\\[ \] \\\]} $pin] \\+ NET "]
    for {set line $index} {$index >= 0 && $line < $index + 6} {incr line} {
        if {[regexp {\+ PLACED \( -?\d+ -?\d+ \)} [lindex $lines $line]]} { return $line }
    }
    return -1
}

proc run_case {name lines base_def work_dir pattern} {
    set broken_def [file join $work_dir $name.def]
    set out [open $broken_def w]
    puts -nonewline $out [join $lines "\n"]
    close $out
    set ::env(FLOORPLAN_DEF) $broken_def
    set ::env(OUTLINE) narrow
    set ::env(BASE_DEF) $base_def
    set log_file [file join $work_dir $name.log]
    set status [catch {exec openroad -exit -no_init scripts/check_floorplan.tcl >& $log_file}]
    set handle [open $log_file]
    set rule_line [lsearch -inline -regexp [split [read $handle] "\n"] "^FAIL kept-edges "]
    close $handle
    file delete $broken_def
    if {$status && [string first $pattern $rule_line] >= 0} {
        puts "PASS $name: the check failed on kept-edges for $pattern"
        return 1
    }
    puts "FAIL $name: exit $status, kept-edges line: '$rule_line', see $log_file"
    return 0
}

set passed 0

# A north pin moved by one site
set line [placement_line $lines res_valid]
if {$line < 0} {
    puts "FAIL moved_pin: res_valid has no placement in $narrow_def"
} else {
    regexp {^(.*\+ PLACED \( )(-?\d+)( -?\d+ \).*)$} [lindex $lines $line] -> head x tail
    incr passed [run_case moved_pin [lreplace $lines $line $line "$head[expr {$x + 54}]$tail"] $base_def $work_dir res_valid]
}

# Two east pins swapped
set first [placement_line $lines ins_valid]
set second [placement_line $lines ins_ready]
if {$first < 0 || $second < 0} {
    puts "FAIL swapped_pins: ins_valid or ins_ready has no placement in $narrow_def"
} else {
    set swapped [lreplace $lines $first $first [lindex $lines $second]]
    set swapped [lreplace $swapped $second $second [lindex $lines $first]]
    incr passed [run_case swapped_pins $swapped $base_def $work_dir "east pin"]
}

# A base with one more north pin, which the narrow outline lacks
set handle [open $base_def]
set base_lines [split [read $handle] "\n"]
close $handle
set index [lsearch -regexp $base_lines {^\s*- res_valid \+ NET }]
if {$index < 0} {
    puts "FAIL base_pin_lost: res_valid is not in $base_def"
} else {
    set extra_pin {
        {    - spare_out + NET spare_out + DIRECTION OUTPUT + USE SIGNAL}
        {      + PORT}
        {        + LAYER M3 ( -9 -18 ) ( 9 19 )}
        {        + PLACED ( 137801 209231 ) N ;}
    }
    set extra_def [file join $work_dir base_extra_pin.def]
    set out [open $extra_def w]
    puts -nonewline $out [join [linsert $base_lines $index {*}$extra_pin] "\n"]
    close $out
    incr passed [run_case base_pin_lost $lines $extra_def $work_dir "spare_out is missing"]
    file delete $extra_def
}

exit [expr {$passed == 3 ? 0 : 1}]
