# The hand-off check must fail on each broken copy of the views, with the expected line
# tclsh tests/check_handoff_bad.tcl BASE_VIEWS BASE_LAYOUT NARROW_VIEWS NARROW_LAYOUT BASE_PINS NARROW_PINS WORK_DIR LAYOUT_COMMAND..

set layout [lassign $argv base_views base_layout narrow_views narrow_layout base_pins narrow_pins work_dir]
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

proc write_text {file text} {
    set out [open $file w]
    puts -nonewline $out $text
    close $out
}

# One step of the check; returns its exit status and writes its log
proc check_step {step views layout_dir check_dir log {extra {}}} {
    set settings [list CHECK_STEP=$step HANDOFF_DIR=$views FLOW_DIR=$layout_dir CHECK_DIR=$check_dir CORNER=slow]
    foreach {variable value} $extra { lappend settings $variable=$value }
    return [catch {exec env {*}$settings {*}$::layout scripts/check_handoff.tcl >& $log}]
}

# A case passes when the check fails with a line matching pattern, and with a line matching also
# where it is given.
proc expect {name status log pattern {also ""}} {
    set lines [split [read_text $log] "\n"]
    set hit [lsearch -inline -regexp $lines $pattern]
    if {$also ne "" && [lsearch -regexp $lines $also] < 0} {
        puts "FAIL $name: exit $status, no line matching '$also', see $log"
        return 0
    }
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
    set status [check_step pins $views $base_layout [file join $work_dir pin_moved] $log [list RELEASE_PINS $base_pins]]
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
    set status [check_step pins $views $narrow_layout [file join $work_dir east_swapped] $log [list BASE_HANDOFF_DIR $base_views RELEASE_PINS $narrow_pins]]
    incr passed [expect east_swapped $status $log {^FAIL kept-edges .*east pin \d+ from the south is miss_data}]
}

# Abstract and layout with hdr_valid one M4 track (0.048 um) north
# The two agree, as a later release's would, so only the release pin list can catch the move.
incr cases
set text [read_text [file join $base_views $design.lef]]
set start [string first "PIN hdr_valid\n" $text]
set layout_dir [file join $work_dir release_moved_layout]
file mkdir $layout_dir
set source [open [file join $base_layout final.def]]
set copy [open [file join $layout_dir final.def] w]
set moved 0
set pin ""
while {[gets $source line] >= 0} {
    if {[regexp {^\s*-\s+(\S+)\s} $line -> name]} { set pin $name }
    if {$pin eq "hdr_valid" && [regexp {^(\s*\+\s+PLACED\s+\(\s*-?\d+\s+)(-?\d+)(.*)$} $line -> head y tail]} {
        set line "$head[expr {$y + 48}]$tail"
        set pin ""
        incr moved
    }
    puts $copy $line
}
close $source
close $copy
if {$start < 0 || $moved != 1 || ![regexp -start $start -indices {\mRECT\s+\S+\s+(\S+)\s+\S+\s+(\S+)} $text -> bottom top]} {
    puts "FAIL release_moved: hdr_valid is not a placed pin of both the abstract and the layout"
} else {
    foreach range [list $top $bottom] {
        set y [string range $text {*}$range]
        set text [string replace $text {*}$range [format %.3f [expr {$y + 0.048}]]]
    }
    set views [view_copy release_moved $base_views [list $design.lef $text]]
    set log [file join $work_dir release_moved.log]
    set status [check_step pins $views $layout_dir [file join $work_dir release_moved] $log [list RELEASE_PINS $base_pins]]
    incr passed [expect release_moved $status $log {^FAIL release-pins .*hdr_valid place} {^PASS pins }]
}
file delete -force $layout_dir

# Layout whose pin has lost its DIRECTION, after a pin of the same direction
# A reader that kept the direction of the pin before would pass this copy.
incr cases
set layout_dir [file join $work_dir direction_lost_layout]
file mkdir $layout_dir
set source [open [file join $base_layout final.def]]
set copy [open [file join $layout_dir final.def] w]
set inside 0
set previous ""
set stripped ""
while {[gets $source line] >= 0} {
    if {[regexp {^PINS\s+\d+} $line]} { set inside 1 }
    if {[string match "END PINS*" $line]} { set inside 0 }
    if {$inside && $stripped eq "" && ![regexp {\+\s+USE\s+(POWER|GROUND)} $line]
        && [regexp {^\s*-\s+(\S+)\s.*\+\s+DIRECTION\s+(\w+)} $line -> name direction]} {
        if {$direction eq $previous} {
            regsub {\s*\+\s+DIRECTION\s+\w+} $line "" line
            set stripped $name
        }
        set previous $direction
    }
    puts $copy $line
}
close $source
close $copy
if {$stripped eq ""} {
    puts "FAIL direction_lost: no two pins in a row of one direction in the layout"
} else {
    set log [file join $work_dir direction_lost.log]
    set status [check_step pins $base_views $layout_dir [file join $work_dir direction_lost] $log [list RELEASE_PINS $base_pins]]
    incr passed [expect direction_lost $status $log "^FAIL pins .*[string map {\[ \\\[ \] \\\]} $stripped] is \\w+ in the abstract,  in the layout"]
}
file delete -force $layout_dir

# Narrow release list with miss_data[0] on M5
incr cases
set text [read_text $narrow_pins]
if {![regsub -line {^(miss_data\[0\]\s+\S+\s+\S+\s+)M4 } $text {\1M5 } text]} {
    puts "FAIL list_layer: miss_data\[0\] is not on M4 in $narrow_pins"
} else {
    set list_file [file join $work_dir list_layer.txt]
    write_text $list_file $text
    set log [file join $work_dir list_layer.log]
    set status [check_step pins $narrow_views $narrow_layout [file join $work_dir list_layer] $log \
        [list BASE_HANDOFF_DIR $base_views RELEASE_PINS $list_file]]
    incr passed [expect list_layer $status $log {^FAIL release-pins .*miss_data\[0\] layer}]
}

# Base release list without ins_valid
incr cases
set text [read_text $base_pins]
if {![regsub -line -all {^ins_valid\s.*\n} $text {} text]} {
    puts "FAIL list_short: ins_valid is not in $base_pins"
} else {
    set list_file [file join $work_dir list_short.txt]
    write_text $list_file $text
    set log [file join $work_dir list_short.log]
    set status [check_step pins $base_views $base_layout [file join $work_dir list_short] $log [list RELEASE_PINS $list_file]]
    incr passed [expect list_short $status $log {^FAIL release-pins .*ins_valid is not in the list}]
}

# Base release list with a line that has no layer
incr cases
set text [read_text $base_pins]
if {![regsub -line {^(res_valid\s+\S+\s+\S+\s+)M3 } $text {\1} text]} {
    puts "FAIL list_bad_line: res_valid is not on M3 in $base_pins"
} else {
    set list_file [file join $work_dir list_bad_line.txt]
    write_text $list_file $text
    set log [file join $work_dir list_bad_line.log]
    set status [check_step pins $base_views $base_layout [file join $work_dir list_bad_line] $log [list RELEASE_PINS $list_file]]
    incr passed [expect list_bad_line $status $log {^handoff check: FAIL, line \d+ of .* can't be read: res_valid}]
}

# Release list missing
incr cases
set list_file [file join $work_dir list_missing.txt]
file delete $list_file
set log [file join $work_dir list_missing.log]
set status [check_step pins $base_views $base_layout [file join $work_dir list_missing] $log [list RELEASE_PINS $list_file]]
incr passed [expect list_missing $status $log {^handoff check: FAIL, .*list_missing.txt is missing}]

# SDC whose clk budgets count from the first reset synchronizer stage, which stands far from the
# mean clock arrival
incr cases
set text [read_text [file join $base_views ${design}_slow.sdc]]
if {![regexp {reference_pin \[get_pins \{([^\}]*)\}\] \[get_ports \{hdr_data} $text -> reference]} {
    puts "FAIL reference_far: no clk budget with a reference register in the SDC"
} else {
    set text [string map [list "\{$reference\}" "\{u_core_reset.stage1\$_DFF_P_/CLK\}"] $text]
    set views [view_copy reference_far $base_views [list ${design}_slow.sdc $text]]
    set check_dir [file join $work_dir reference_far]
    file mkdir $check_dir
    set log [file join $work_dir reference_far.log]
    set status [check_step block $views $base_layout $check_dir $log]
    if {!$status} { set status [check_step top $views $base_layout $check_dir $log] }
    incr passed [expect reference_far $status $log {^handoff check: FAIL, the view's SDC counts budgets from u_core_reset.stage1.* over 1.0 ps}]
}

# List of untimed ports without scan_en, and with res_valid, which is timed
set untimed_text [read_text tests/cases/handoff_untimed_ports.txt]
foreach {name edit pattern} {
    untimed_unlisted {regsub -line {^scan_en$} $untimed_text ""} {^FAIL scan_en .*not listed as untimed}
    timed_listed {string cat $untimed_text "res_valid\n"} {^FAIL res_valid .*timed, but listed as untimed}
} {
    incr cases
    set list_file [file join $work_dir $name.txt]
    write_text $list_file [eval $edit]
    set log [file join $work_dir $name.log]
    set status [check_step top $base_views $base_layout $figures_dir $log [list UNTIMED_PORTS $list_file]]
    incr passed [expect $name $status $log $pattern]
}

# Fast timing model missing
incr cases
set views [view_copy view_missing $base_views [list ${design}_fast.lib ""]]
set log [file join $work_dir view_missing.log]
set status [check_step top $views $base_layout $figures_dir $log]
incr passed [expect view_missing $status $log "^handoff check: FAIL, .*${design}_fast.lib is missing"]

puts "handoff bad-input test: [expr {$passed == $cases ? "PASS" : "FAIL"}], $passed of $cases broken copies failed the check as expected"
exit [expr {$passed == $cases ? 0 : 1}]
