# Pins of the narrow outline
# Every signal pin's shape is copied exactly from the base layout's DEF. Pins on the base's east edge move west
# with the edge, so the top sees the same west, north and south edges and the same east order.

if {![file readable $base_def]} { error "the narrow outline needs the base layout's DEF, $base_def" }
set base_east [expr {round(($core_lx + $base_width) * $dbu)}]
set shift [expr {round(($base_width - $core_width) * $dbu)}]
set tech [ord::get_db_tech]

set def [open $base_def]
set section ""
set name ""
set copied 0
set moved 0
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
        set x [expr {$x - $shift}]
        incr moved
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "the base DEF has a pin $name that the design lacks" }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $lx}] [expr {$y + $ly}] [expr {$x + $ux}] [expr {$y + $uy}]
    $bpin setPlacementStatus PLACED
    incr copied
    set name ""
}
close $def

set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_pins }
}
if {$copied != $signal_pins} { error "the base DEF places $copied of the design's $signal_pins signal pins" }
puts [format "floorplan: %d pins from %s, the %d east ones moved %.3f um west" $copied $base_def $moved [expr {$shift / double($dbu)}]]
