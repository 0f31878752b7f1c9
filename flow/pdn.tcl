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

# East band of the narrow outline
# The band's rails start at the field's east halo, and the first M5 pair east of it is up to 5 um
# away, so the band's west end is fed from one side. In the 12.8 um band of the narrow outline that
# end dropped 1.98% even with the east pins spread out (run 19). One more M5 pair goes in at the
# first place east of the halo that keeps clear of every north and south pin. A stripe's offset is
# its centre line.
if {$outline eq "narrow"} {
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
    set band_x [expr {ceil(($field_east + $strap_clearance) / $site_width) * $site_width}]
    for {set tries 0} {$tries < 200} {incr tries} {
        set blocked 0
        foreach pin $edge_pins {
            lassign $pin lx ux
            set pair_lx [expr {$band_x - $m5_width / 2}]
            if {$lx < $pair_lx + $m5_pair + $strap_clearance && $ux > $pair_lx - $strap_clearance} { set blocked 1 }
        }
        if {!$blocked} break
        set band_x [expr {$band_x + $site_width}]
    }
    if {$blocked} { error "no place for an M5 pair in the east band clear of the edge pins" }
    add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch [expr {$supply_pitch / 2}] \
        -offset [expr {$band_x - $core_lx}] -number_of_straps 1
    puts [format "floorplan: an M5 pair at %.3f um in the east band" $band_x]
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
