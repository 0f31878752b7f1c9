# The hand-off check must fail on each broken copy of the views, with the expected line
# tclsh tests/check_handoff_bad.tcl BASE_VIEWS BASE_LAYOUT NARROW_VIEWS NARROW_LAYOUT WORK_DIR LAYOUT_COMMAND..

set layout [lassign $argv base_views base_layout narrow_views narrow_layout work_dir]
set design kluang_ifc
file mkdir $work_dir

# A copy of a view folder: links to every file but those given as {name text}
proc view_copy {name source replaced} {
    set folder [file join $::work_dir $name]
    file delete -force $folder
    file mkdir $folder
    foreach path [glob -directory $source *] {
        set file [file tail $path]
        if {[dict exists $replaced $file]} {
            if {[dict get $replaced $file] ne ""} {
                set out [open [file join $folder $file] w]
                puts -nonewline $out [dict get $replaced $file]
                close $out
            }
        } else {
            file link -symbolic [file join $folder $file] [file normalize $path]
        }
    }
    return $folder
}

proc read_text {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

# One step of the check; returns its exit status and writes its log
proc check_step {step views layout_dir check_dir log {extra {}}} {
    set settings [list CHECK_STEP=$step HANDOFF_DIR=$views FLOW_DIR=$layout_dir CHECK_DIR=$check_dir CORNER=slow]
    foreach {variable value} $extra { lappend settings $variable=$value }
    return [catch {exec env {*}$settings {*}$::layout scripts/check_handoff.tcl >& $log}]
}

proc expect {name status log pattern} {
    set hit [lsearch -inline -regexp [split [read_text $log] "\n"] $pattern]
    if {$status && $hit ne ""} {
        puts "PASS $name: the check failed with '[string range $hit 0 119]'"
        return 1
    }
    puts "FAIL $name: exit $status, no line matching '$pattern', see $log"
    return 0
}

set passed 0
set cases 0

# Block figures of the good views, which the broken models are compared with
set figures_dir [file join $work_dir figures]
file mkdir $figures_dir
if {[check_step block $base_views $base_layout $figures_dir [file join $work_dir block.log]]} {
    puts "FAIL the block step failed on the good views, see [file join $work_dir block.log]"
    puts "handoff bad-input test: FAIL"
    exit 1
}

# Timing model with the clock to res_valid 5% slower
incr cases
set lines {}
set inside 0
set table 0
set scaled 0
foreach line [split [read_text [file join $base_views ${design}_slow.lib]] "\n"] {
    if {[regexp {^\s*pin\("(.*)"\)} $line -> pin]} { set inside [expr {$pin eq "res_valid"}] }
    if {$inside && [regexp {^\s*cell_(rise|fall)\(} $line]} { set table 1 }
    if {$table && [regexp {^(\s*(?:values\()?)"([^"]*)"(.*)$} $line -> head numbers tail]} {
        set numbers [join [lmap value [split $numbers ,] { format %.4g [expr {$value * 1.05}] }] ,]
        set line "$head\"$numbers\"$tail"
        incr scaled
    }
    if {$table && [regexp {^\s*\}} $line]} { set table 0 }
    lappend lines $line
}
if {!$scaled} {
    puts "FAIL arc_slower: res_valid has no delay table in the model"
} else {
    set views [view_copy arc_slower $base_views [list ${design}_slow.lib [join $lines "\n"]]]
    set log [file join $work_dir arc_slower.log]
    set status [check_step top $views $base_layout $figures_dir $log]
    incr passed [expect arc_slower $status $log {^FAIL res_valid .*c2o-max}]
}

# Abstract with res_valid one track east
incr cases
set text [read_text [file join $base_views $design.lef]]
set start [string first "PIN res_valid\n" $text]
if {$start < 0 || ![regexp -start $start -indices {\mRECT\s+(\S+)\s+\S+\s+(\S+)} $text -> left right]} {
    puts "FAIL pin_moved: no res_valid pin in the abstract"
} else {
    foreach range [list $right $left] {
        set x [string range $text {*}$range]
        set text [string replace $text {*}$range [format %.3f [expr {$x + 0.054}]]]
    }
    set views [view_copy pin_moved $base_views [list $design.lef $text]]
    set log [file join $work_dir pin_moved.log]
    set status [check_step pins $views $base_layout [file join $work_dir pin_moved] $log]
    incr passed [expect pin_moved $status $log {^FAIL pins .*res_valid place}]
}

# Narrow abstract with two east pins swapped
incr cases
set text [read_text [file join $narrow_views $design.lef]]
set shapes {}
foreach pin {{miss_data[0]} {miss_data[1]}} {
    set start [string first "PIN $pin\n" $text]
    if {$start >= 0 && [regexp -start $start -indices {\mRECT\M[^;]*;} $text range]} { lappend shapes $range }
}
if {[llength $shapes] != 2} {
    puts "FAIL east_swapped: miss_data\[0\] and miss_data\[1\] are not both in the narrow abstract"
} else {
    lassign $shapes first second
    set first_rect [string range $text {*}$first]
    set second_rect [string range $text {*}$second]
    if {[lindex $first 0] > [lindex $second 0]} {
        set text [string replace $text {*}$first $second_rect]
        set text [string replace $text {*}$second $first_rect]
    } else {
        set text [string replace $text {*}$second $first_rect]
        set text [string replace $text {*}$first $second_rect]
    }
    set views [view_copy east_swapped $narrow_views [list $design.lef $text]]
    set log [file join $work_dir east_swapped.log]
    set status [check_step pins $views $narrow_layout [file join $work_dir east_swapped] $log [list BASE_HANDOFF_DIR $base_views]]
    incr passed [expect east_swapped $status $log {^FAIL kept-edges .*east pin \d+ from the south is miss_data}]
}

# Fast timing model missing
incr cases
set views [view_copy view_missing $base_views [list ${design}_fast.lib ""]]
set log [file join $work_dir view_missing.log]
set status [check_step top $views $base_layout $figures_dir $log]
incr passed [expect view_missing $status $log "^handoff check: FAIL, .*${design}_fast.lib is missing"]

puts "handoff bad-input test: [expr {$passed == $cases ? "PASS" : "FAIL"}], $passed of $cases broken copies failed the check as expected"
exit [expr {$passed == $cases ? 0 : 1}]
