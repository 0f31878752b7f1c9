# The CI flow's verdict must fail on each broken copy of the flow folder's reports and logs
# tclsh tests/ci_verdict_bad.tcl FLOW_DIR WORK_DIR

lassign $argv flow_dir work_dir
set files {reports/check_setup.rpt reports/macros.rpt reports/supplies.rpt floorplan.log global_place.log checks.log}

proc read_lines {path} {
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle
    return $lines
}

proc write_lines {path lines} {
    set handle [open $path w]
    puts -nonewline $handle [join $lines "\n"]
    close $handle
}

# Cases: name, file, edit, text that the verdict must print
set cases {
    {macro_missing   reports/macros.rpt  {drop_first legal}                      {14 of 15 macros}}
    {macro_illegal   reports/macros.rpt  {replace_first legal illegal}           {macro: illegal}}
    {empty_match     checks.log          {append {[WARNING STA-9730] line 3, set_input_delay applies to no port}} {checks: [WARNING STA-9730]}}
    {place_warning   global_place.log    {append {[WARNING STA-0471] set_false_path with an empty list}} {global_place: [WARNING STA-0471]}}
    {setup_fault     reports/check_setup.rpt {prepend {Warning: There is 1 unconstrained endpoint.}} {check_setup: Warning}}
    {shift_unread    checks.log          {drop_first {checks: shift constraints read}} {shift constraints were not read}}
    {supply_broken   reports/supplies.rpt {drop_first {grid VSS}}                {1 of 2 grids}}
    {report_cut      reports/macros.rpt  {drop_first {end of macros}}            {ends early}}
}

set passed 0
set failed 0

# Unbroken copy
file delete -force $work_dir/unbroken
file mkdir $work_dir/unbroken/reports
foreach file $files { file copy $flow_dir/$file $work_dir/unbroken/$file }
if {[catch {exec tclsh flow/ci_verdict.tcl $work_dir/unbroken 2>@1} output]} {
    puts "FAIL unbroken: the verdict fails on the unbroken copy:\n$output"
    exit 1
}

foreach case $cases {
    lassign $case name target edit expected
    set dir $work_dir/$name
    file delete -force $dir
    file mkdir $dir/reports
    foreach file $files { file copy $flow_dir/$file $dir/$file }

    # Broken copy
    set lines [read_lines $dir/$target]
    lassign $edit action text replacement
    switch $action {
        append { set lines [linsert $lines end-1 $text] }
        prepend { set lines [linsert $lines 0 $text] }
        drop_first - replace_first {
            set index [lsearch -glob $lines "$text*"]
            if {$index < 0} {
                puts "FAIL $name: no line '$text' in $flow_dir/$target"
                incr failed
                continue
            }
            if {$action eq "drop_first"} {
                set lines [lreplace $lines $index $index]
            } else {
                set line [lindex $lines $index]
                set lines [lreplace $lines $index $index "$replacement[string range $line [string length $text] end]"]
            }
        }
    }
    write_lines $dir/$target $lines

    # Verdict
    set status [catch {exec tclsh flow/ci_verdict.tcl $dir 2>@1} output]
    if {$status && [string first $expected $output] >= 0} {
        puts "PASS $name: the verdict failed ($expected)"
        incr passed
    } else {
        puts "FAIL $name: exit $status, expected '$expected' in:\n$output"
        incr failed
    }
}

puts "ci verdict bad inputs: $passed passed, $failed failed"
exit [expr {$failed > 0}]
