# Pins by edge and interface

# North and south pins stay west of the narrow outline's east edge, so they keep their places when
# the strip is removed.
set kept_west [expr {$core_lx + $pin_margin}]
set kept_east [expr {$core_lx + $kept_edge - $pin_margin}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return $names
}

# Header input
set_io_pin_constraint -pin_names [port_names {hdr_*}] -region left:*

# Result output
set_io_pin_constraint -pin_names [port_names {res_*}] -region [format "top:%.3f-%.3f" $kept_west $kept_east]

# Misses and inserts, in a fixed order so that the narrow outline keeps it
set_io_pin_constraint -pin_names [port_names {ins_valid ins_ready ins_data[*] miss_valid miss_ready miss_data[*]}] \
    -region right:* -group -order

# Register port, scan, clocks and resets
set_io_pin_constraint -pin_names [port_names {reg_* scan_* clk rst_n}] -region [format "bottom:%.3f-%.3f" $kept_west $kept_east]

# Each M5 strap pair has via stacks down to the M2 rails of the edge rows, so M3 pins on the north
# and south edges keep clear of the pairs.
set exclusions {}
set pair_width [expr {2 * $m5_width + $m5_spacing}]
for {set x [expr {$core_lx + $m5_offset}]} {$x < $core_lx + $core_width} {set x [expr {$x + $supply_pitch / 2}]} {
    set from [expr {$x - $strap_clearance}]
    set to [expr {$x + $pair_width + $strap_clearance}]
    foreach edge {top bottom} {
        lappend exclusions -exclude [format "%s:%.3f-%.3f" $edge $from $to]
    }
}

# The narrow outline takes its pins from the base layout.
if {$outline eq "narrow"} {
    source flow/pins_narrow.tcl
} else {
    place_pins -hor_layers $hor_pin_layers -ver_layers $ver_pin_layers -corner_avoidance 2 {*}$exclusions
}
