# Pins

# The narrow outline takes its pins from the base layout. The base keeps release 1.0's pins exactly,
# whatever the netlist, so each signal pin takes its shape from release 1.0's pin list; the supply
# pins are the grid's own.
if {$outline eq "narrow"} {
    source flow/pins_narrow.tcl
} else {
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    set list [open $release_pins]
    set placed 0
    while {[gets $list line] >= 0} {
        if {[string index $line 0] eq "#" || [string trim $line] eq ""} continue
        if {[llength $line] != 8} { error "$release_pins: cannot read '$line'" }
        lassign $line name direction edge layer lx ly ux uy
        if {$name in {VDD VSS}} continue
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "$release_pins has a pin $name that the design lacks" }
        if {[llength [$bterm getBPins]]} { error "$release_pins gives $name more than one shape" }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] \
            [expr {[$die xMin] + round($lx * $dbu)}] [expr {[$die yMin] + round($ly * $dbu)}] \
            [expr {[$die xMin] + round($ux * $dbu)}] [expr {[$die yMin] + round($uy * $dbu)}]
        $bpin setPlacementStatus PLACED
        incr placed
    }
    close $list
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
            error "$release_pins has no place for [$bterm getName]"
        }
    }
    puts "floorplan: $placed pins from $release_pins"
}
