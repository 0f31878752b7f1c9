# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# Every strap is laid from the core's south-west corner at a fixed pitch, so the narrow outline's
# grid is this one cut at its east edge. M7 and M8 are the block's supply pins.
define_pdn_grid -name core -pins {M7 M8}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch [expr {$supply_pitch / 2}] -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch [expr {$supply_pitch / 2}] -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch [expr {$supply_pitch * 2}] -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch [expr {$supply_pitch * 2}] -offset 2.0

# Extra M5 pairs
# Rails that start at a halo reach M5 only where the next regular pair crosses them, up to 5 um
# away. An extra pair goes at the first place east of the halo that keeps its via stacks clear of
# every north and south pin, and must end by the given limit. A stripe's offset is its centre line.
set m5_pair [expr {2 * $m5_width + $m5_spacing}]
set edge_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box yMin] <= round($core_ly * $dbu) || [$box yMax] >= round(($core_ly + $core_height) * $dbu)} {
            lappend edge_pins [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        }
    }
}

proc add_m5_pair {from to where} {
    global m5_width m5_spacing m5_pair supply_pitch strap_clearance site_width core_lx edge_pins
    set x [expr {ceil(($from + $strap_clearance) / $site_width) * $site_width}]
    while {$x - $m5_width / 2 + $m5_pair <= $to} {
        set pair_lx [expr {$x - $m5_width / 2}]
        set blocked 0
        foreach pin $edge_pins {
            lassign $pin lx ux
            if {$lx < $pair_lx + $m5_pair + $strap_clearance && $ux > $pair_lx - $strap_clearance} { set blocked 1 }
        }
        if {!$blocked} {
            add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch [expr {$supply_pitch / 2}] \
                -offset [expr {$x - $core_lx}] -number_of_straps 1
            puts [format "floorplan: an M5 pair at %.3f um in %s" $x $where]
            return
        }
        set x [expr {$x + $site_width}]
    }
    error [format "no place for an M5 pair in %s between %.3f and %.3f um clear of the edge pins" $where $from $to]
}

# Channel C
# The regular pair at channel C's west end stands over way 4's halo, just short of the rails, so
# those ends hung 5 um from the next pair and set release 1.0's VDD peak (1.88% in the base). The
# extra pair must lie within half the pair pitch of the rails' west end to be of use.
set columns [lmap way [lsort -integer [dict keys $flow_macros]] { [dict get $flow_macros $way 0] getBBox }]
set channels {}
foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
    set rails_west [expr {[$west xMax] / double($dbu) + $halo}]
    set rails_east [expr {[$east xMin] / double($dbu) - $halo}]
    if {$rails_east - $rails_west > $halo} { lappend channels [list $rails_west $rails_east] }
}
if {[llength $channels] != 3} { error "the macro field has [llength $channels] channels, not 3" }
set channel_c_west [lindex $channels 2 0]
add_m5_pair $channel_c_west [expr {$channel_c_west + $supply_pitch / 4}] "channel C"

# East band of the narrow outline
# The band's rails start at the field's east halo. In the 12.8 um band of the narrow outline their
# west end dropped 1.98% even with the east pins spread out (run 19).
if {$outline eq "narrow"} {
    add_m5_pair $field_east [expr {$core_lx + $core_width}] "the east band"
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7, and M7 and M8, break the cut spacing of the design rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114

# Macros
# Their supply stripes run on M4 across the whole macro and are reached by the core's M5 straps.
define_pdn_grid -name macros -macro -default -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
