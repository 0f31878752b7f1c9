# The narrow outline's kept-edges rule must fail on a copy of its DEF with one north pin moved a site
# tclsh tests/check_kept_edges_bad.tcl NARROW_DEF BASE_DEF WORK_DIR

lassign $argv narrow_def base_def work_dir
set pin res_valid
set step 54
file mkdir $work_dir

set handle [open $narrow_def]
set lines [split [read $handle] "\n"]
close $handle

# The pin's placement is on the second line after its name.
set index [lsearch -regexp $lines "^\\s*- $pin \\+ NET "]
set moved -1
for {set line $index} {$index >= 0 && $line < $index + 6} {incr line} {
    if {[regexp {^(.*\+ PLACED \( )(-?\d+)( -?\d+ \).*)$} [lindex $lines $line] -> head x tail]} {
        set lines [lreplace $lines $line $line "$head[expr {$x + $step}]$tail"]
        set moved $line
        break
    }
}
if {$moved < 0} {
    puts "FAIL moved_pin: $pin has no placement in $narrow_def"
    exit 1
}
set broken_def [file join $work_dir moved_pin.def]
set out [open $broken_def w]
puts -nonewline $out [join $lines "\n"]
close $out

set ::env(FLOORPLAN_DEF) $broken_def
set ::env(OUTLINE) narrow
set ::env(BASE_DEF) $base_def
set log_file [file join $work_dir moved_pin.log]
set status [catch {exec openroad -exit -no_init scripts/check_floorplan.tcl >& $log_file}]
set handle [open $log_file]
set rule_line [lsearch -inline -regexp [split [read $handle] "\n"] "^FAIL kept-edges "]
close $handle
file delete $broken_def
if {$status && [string first $pin $rule_line] >= 0} {
    puts "PASS moved_pin: the check failed on kept-edges for $pin"
    exit 0
}
puts "FAIL moved_pin: exit $status, kept-edges line: '$rule_line', see $log_file"
exit 1
