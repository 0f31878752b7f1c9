# Pin list of a routed DEF, one pin shape a line, sorted by pin name
# tclsh scripts/pin_list.tcl DEF DESCRIPTION > LIST

proc fail {message} {
    puts stderr "pin list: FAIL, $message"
    exit 1
}

if {[llength $argv] != 2} { fail "usage: pin_list.tcl DEF DESCRIPTION" }
lassign $argv def_file description
if {![file readable $def_file]} { fail "$def_file is missing" }

# Header and the PINS section
set design ""
set units ""
set die ""
set count ""
set text ""
set inside 0
set handle [open $def_file]
while {[gets $handle line] >= 0} {
    if {$inside} {
        if {[regexp {^\s*END\s+PINS\M} $line]} {
            set inside 0
            break
        }
        append text $line "\n"
    } elseif {[regexp {^\s*DESIGN\s+(\S+)\s*;} $line -> design]} {
    } elseif {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> units]} {
    } elseif {[regexp {^\s*DIEAREA\M(.*)$} $line -> points]} {
        if {![regexp {^\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;\s*$} $points -> die_x0 die_y0 die_x1 die_y1]} {
            fail "the DIEAREA of $def_file is not a rectangle"
        }
        set die [list $die_x0 $die_y0 $die_x1 $die_y1]
    } elseif {[regexp {^\s*PINS\s+(\d+)\s*;} $line -> count]} {
        set inside 1
    }
}
close $handle
if {$design eq "" || $units eq "" || $die eq ""} { fail "$def_file gives no DESIGN, UNITS or DIEAREA" }
if {$count eq ""} { fail "$def_file has no PINS section" }
if {$inside} { fail "the PINS section of $def_file has no end" }

# Coordinates are written in um with as many decimals as the database unit needs, so that a list
# read back gives every database unit exactly.
set decimals 0
while {(10 ** $decimals) % $units} {
    if {[incr decimals] > 6} { fail "$units database units per um can't be written exactly" }
}
proc um {value} { format %.*f $::decimals [expr {double($value) / $::units}] }

proc orient {x y orientation} {
    switch $orientation {
        N  { list $x $y }
        S  { list [expr {-$x}] [expr {-$y}] }
        W  { list [expr {-$y}] $x }
        E  { list $y [expr {-$x}] }
        FN { list [expr {-$x}] $y }
        FS { list $x [expr {-$y}] }
        FW { list $y $x }
        FE { list [expr {-$y}] [expr {-$x}] }
        default { fail "unknown orientation $orientation" }
    }
}

# Pin statements
# Every word of a statement must be understood, so a shape with a mask, a polygon or a via is
# refused rather than left out of the list.
lassign $die die_x0 die_y0 die_x1 die_y1
set pins {}
set statements [split $text ";"]
if {[string trim [lindex $statements end]] ne ""} { fail "the PINS section ends inside a statement" }
foreach statement [lrange $statements 0 end-1] {
    set words [regexp -all -inline {\S+} $statement]
    if {[lindex $words 0] ne "-" || [llength $words] < 2} {
        fail "can't read the pin statement '[string range [string trim $statement] 0 79]'"
    }
    set name [lindex $words 1]
    if {[dict exists $pins $name]} { fail "$name is given twice" }
    set direction ""
    set pending {}
    set shapes {}
    for {set index 2} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            + - SPECIAL - PORT {}
            NET - USE { incr index }
            DIRECTION { set direction [lindex $words [incr index]] }
            LAYER {
                set layer [lindex $words [incr index]]
                set corners [lrange $words $index+1 $index+8]
                if {![regexp {^\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$} $corners -> x0 y0 x1 y1]} {
                    fail "$name: can't read the shape '[lrange $words $index-1 $index+8]'"
                }
                lappend pending [list $layer $x0 $y0 $x1 $y1]
                incr index 8
            }
            PLACED - FIXED - COVER {
                set place [lrange $words $index+1 $index+5]
                if {![regexp {^\( (-?\d+) (-?\d+) \) (\w+)$} $place -> x y orientation]} {
                    fail "$name: can't read the placement '[lrange $words $index $index+5]'"
                }
                foreach shape $pending {
                    lassign $shape layer x0 y0 x1 y1
                    lassign [orient $x0 $y0 $orientation] ax ay
                    lassign [orient $x1 $y1 $orientation] bx by
                    lappend shapes [list $layer \
                        [expr {min($ax, $bx) + $x - $die_x0}] [expr {min($ay, $by) + $y - $die_y0}] \
                        [expr {max($ax, $bx) + $x - $die_x0}] [expr {max($ay, $by) + $y - $die_y0}]]
                }
                set pending {}
                incr index 5
            }
            default { fail "$name: can't read '$word'" }
        }
    }
    if {$direction ni {INPUT OUTPUT INOUT FEEDTHRU}} { fail "$name has no direction" }
    if {[llength $pending] || ![llength $shapes]} { fail "$name has a shape that is not placed" }
    dict set pins $name [list $direction $shapes]
}
if {[dict size $pins] != $count} { fail "$def_file announces $count pins and gives [dict size $pins]" }

# List
set width [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
puts "# $design pins, $description"
puts "# Written by [info script] from [file tail $def_file] (die [um $width] x [um $height] um, $count pins)"
puts "# pin, direction, edge, layer, shape x0 y0 x1 y1 in um from the die's south-west corner"
foreach name [lsort -dictionary [dict keys $pins]] {
    lassign [dict get $pins $name] direction shapes
    foreach shape [lsort -dictionary $shapes] {
        lassign $shape layer x0 y0 x1 y1
        if {$x0 == 0} {
            set edge west
        } elseif {$x1 == $width} {
            set edge east
        } elseif {$y0 == 0} {
            set edge south
        } elseif {$y1 == $height} {
            set edge north
        } else {
            set edge inside
        }
        puts [format "%-16s %-6s %-6s %-3s %10s %10s %10s %10s" $name $direction $edge $layer [um $x0] [um $y0] [um $x1] [um $y1]]
    }
}
