# Pins of the narrow outline
# Every west, north and south pin's shape is copied exactly from the base layout's DEF, so the top
# sees the same three edges. East pins keep their order and layer on the new edge.

if {![file readable $base_def]} { error "the narrow outline needs the base layout's DEF, $base_def" }
set base_east [expr {round(($core_lx + $base_width) * $dbu)}]
set shift [expr {round(($base_width - $core_width) * $dbu)}]
set tech [ord::get_db_tech]

proc narrow_pin {name layer lx ly ux uy} {
    global block tech
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "the base DEF has a pin $name that the design lacks" }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $lx $ly $ux $uy
    $bpin setPlacementStatus PLACED
}

set def [open $base_def]
set section ""
set name ""
set copied 0
set east_pins {}
while {[gets $def line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units] && $units != $dbu} {
        error "the base DEF has $units units a micron, the design $dbu"
    }
    if {[regexp {^(PINS|END PINS)} $line -> section]} continue
    if {$section ne "PINS"} continue

    # A pin's name, then its one shape and place; supply pins are the grid's own.
    if {[regexp {^\s*- (\S+) \+ NET \S+ (.*)$} $line -> name rest]} {
        if {[string match "*SPECIAL*" $rest]} { set name "" }
        continue
    }
    if {$name eq ""} continue
    regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer lx ly ux uy
    if {![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orientation]} continue
    if {$orientation ne "N"} { error "pin $name stands in $orientation in the base DEF" }

    if {$x + $ux >= $base_east} {
        lappend east_pins [list $name $layer [expr {$x - $shift}] $y $lx $ly $ux $uy]
    } else {
        narrow_pin $name $layer [expr {$x + $lx}] [expr {$y + $ly}] [expr {$x + $ux}] [expr {$y + $uy}]
    }
    incr copied
    set name ""
}
close $def

# East pins
# The base packs them into 50 um at the middle of its 32 um east band. In the 12.8 um band of the
# narrow outline their port logic then stood at over twice the west band's power density, and the
# supply dropped 2.9% there (run 17). So the pins are spread evenly over east_pin_span around the
# base's middle, in the base's order from south to north, on the same track phase.
set east_pins [lsort -integer -index 3 $east_pins]
set pitch [[$tech findLayer [lindex $east_pins 0 1]] getPitch]
set first_y [lindex $east_pins 0 3]
set middle [expr {($first_y + [lindex $east_pins end 3]) / 2}]
set low [expr {max(round(($core_ly + $pin_margin) * $dbu), $middle - round($east_pin_span * $dbu / 2))}]
set high [expr {min(round(($core_ly + $core_height - $pin_margin) * $dbu), $middle + round($east_pin_span * $dbu / 2))}]
set count [llength $east_pins]
set step [expr {($high - $low) / (($count - 1) * $pitch) * $pitch}]
set start [expr {($low + $high - ($count - 1) * $step) / 2}]
set start [expr {$start - (($start - $first_y) % $pitch)}]
set index 0
foreach pin $east_pins {
    lassign $pin name layer x y lx ly ux uy
    set y [expr {$start + $index * $step}]
    narrow_pin $name $layer [expr {$x + $lx}] [expr {$y + $ly}] [expr {$x + $ux}] [expr {$y + $uy}]
    incr index
}

set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_pins }
}
if {$copied != $signal_pins} { error "the base DEF places $copied of the design's $signal_pins signal pins" }
puts [format "floorplan: %d pins from %s; the %d east pins moved %.3f um west and spread %.3f um apart from y = %.3f um" \
    $copied $base_def $count [expr {$shift / double($dbu)}] [expr {$step / double($dbu)}] [expr {$start / double($dbu)}]]
