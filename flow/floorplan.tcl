# Kluang-IFC floorplan: fixed outline, macro field, taps, pins, grid, scan flops

source flow/settings.tcl
set_thread_count $threads

# Design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_verilog $netlist
link_design $design
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {$value / double([[ord::get_db_block] getDefUnits])} }

# Cell area, measured
# Each plain flop becomes its scan twin, so its area is counted now.
source flow/scan.tcl
proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}
set netlist_area 0.0
set scan_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set area [master_area [$master getName]]
    set netlist_area [expr {$netlist_area + $area}]
    if {[regexp {^(DFFHQNx[123])_ASAP7_75t_(.)$} [$master getName] -> kind vt]} {
        set twin [dict get $scan_twin $kind]_ASAP7_75t_$vt
        set scan_area [expr {$scan_area + [master_area $twin] - $area}]
    }
}
set cell_area [expr {($netlist_area + $scan_area) * $area_growth}]

# Macros by master
set flow_macros {}
set small_macros {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        if {![regexp {\[(\d+)\\?\].*_d([01])\.} [$inst getName] -> way depth]} {
            error "flow-table macro [$inst getName] names no way and depth"
        }
        dict set flow_macros $way $depth $inst
    } else {
        lappend small_macros $inst
    }
}
set ways [dict size $flow_macros]
set macro_width [um [[[dict get $flow_macros 0 0] getMaster] getWidth]]
set macro_height [um [[[dict get $flow_macros 0 0] getMaster] getHeight]]

set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + ([um [$master getWidth]] + 2 * $halo) * ([um [$master getHeight]] + 2 * $halo)}]
}

# Outline, fixed at RTL freeze
# Columns are paired face to face across a channel, and the pairs stand back to back with only
# their halos between them. The narrow outline is the base one less the east strip.
set base_width $base_core_width
set core_width [expr {$outline eq "narrow" ? $narrow_core_width : $base_core_width}]
set west_width $west_band
set south_height $south_band
set field_width [expr {$ways * $macro_width + 2 * $halo}]
for {set way 0} {$way < $ways - 1} {incr way} {
    set field_width [expr {$field_width + ($way % 2 ? 2 * $halo : $channel_width)}]
}
set rows_height [expr {2 * $macro_height + 4 * $halo}]
set north_height [expr {$core_height - $rows_height - $south_height}]
set east_width [expr {$core_width - $west_width - $field_width}]
set free_area [expr {$core_width * $core_height - $macro_area}]

# An east edge through an M5 strap pair would put its via stacks under the east pins.
set pair_east [expr {$m5_offset + 2 * $m5_width + $m5_spacing + $strap_clearance}]
set phase [expr {fmod($core_width, $supply_pitch / 2)}]
if {$phase > $m5_offset - $strap_clearance && $phase < $pair_east} {
    error [format "the %s outline's east edge at %.3f um cuts an M5 strap pair" $outline $core_width]
}

# Small macros go to the north band where it is tall enough for them and some rows, else to the
# top of the west band beside the field.
set west_macros {}
foreach inst $small_macros {
    if {[um [[$inst getMaster] getHeight]] + 2 * $halo + $band_minimum > $north_height} { lappend west_macros $inst }
}

set site_width 0.054
set row_height 0.270
set core_lx $die_margin
set core_ly $die_margin
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $die_margin}] [expr {$core_height + 2 * $die_margin}]] \
    -core_area [list $core_lx $core_ly [expr {$core_lx + $core_width}] [expr {$core_ly + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Utilization that this netlist gives in the outline, before and after the growth that the clock
# tree, repair and taps are expected to add
set target [expr {$outline eq "narrow" ? $narrow_utilization : $utilization}]
puts [format "floorplan: %s core %.3f x %.3f um, free %.0f um2 beside %.0f um2 of macros with halos; west %.1f, field %.1f, east %.1f; south %.1f, rows %.1f, north %.1f" \
    $outline $core_width $core_height $free_area $macro_area $west_width $field_width $east_width $south_height $rows_height $north_height]
puts [format "floorplan: scan netlist %.0f um2 (netlist %.0f, scan %.0f), %.1f%% of the free area; with a growth of %.2f, %.0f um2 or %.1f%%, against %.0f%%" \
    [expr {$netlist_area + $scan_area}] $netlist_area $scan_area [expr {100 * ($netlist_area + $scan_area) / $free_area}] \
    $area_growth $cell_area [expr {100 * $cell_area / $free_area}] [expr {100 * $target}]]

# Flow-table macros
# Way w stands in column w, depth 1 in the north row and depth 0 in the south row. The west column
# of a pair is mirrored so that the pins of both face the channel.
proc snap {value step} { expr {round($value / $step) * $step} }

# Every macro pin is on M4 with its centre 0.012 um above a multiple of the track pitch, as the
# M4 tracks are, so a macro's y must be a multiple of that pitch for the router to reach its pins.
set pin_pitch 0.048
set column_x [expr {$core_lx + $west_width + $halo}]
set south_row_y [snap [expr {$core_ly + $south_height + $halo}] $pin_pitch]
set north_row_y [snap [expr {$south_row_y + $macro_height + 2 * $halo}] $pin_pitch]
set macro_boxes {}
for {set way 0} {$way < $ways} {incr way} {
    set x [snap $column_x $site_width]
    set orientation [expr {$way % 2 ? "R0" : "MY"}]
    foreach depth {0 1} y [list $south_row_y $north_row_y] {
        set inst [dict get $flow_macros $way $depth]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        lappend macro_boxes [list $x $y [expr {$x + $macro_width}] [expr {$y + $macro_height}]]
    }
    set field_east [expr {$x + $macro_width + $halo}]
    set gap [expr {$way % 2 ? 2 * $halo : $channel_width}]
    set column_x [expr {$x + $macro_width + $gap}]
}

# The narrow outline must leave every macro and halo where it is.
if {$field_east > $kept_edge - $pin_margin} {
    error [format "the field ends at %.1f um, past the kept edge at %.1f um less the margin" $field_east $kept_edge]
}

# Small macros, west to east along the top of the north band, or down the west band from its top
set north_x [expr {$core_lx + $west_width + $halo}]
set west_y [expr {$core_ly + $core_height - $halo}]
foreach inst $small_macros {
    set master [$inst getMaster]
    set w [um [$master getWidth]]
    set h [um [$master getHeight]]
    if {$inst ni $west_macros && $north_x + $w + $halo <= $kept_edge - $pin_margin} {
        set x [snap $north_x $site_width]
        set y [expr {floor(($core_ly + $core_height - $halo - $h) / $pin_pitch) * $pin_pitch}]
        set north_x [expr {$x + $w + 2 * $halo}]
    } else {
        set x [snap [expr {$core_lx + $west_width - $halo - $w}] $site_width]
        set y [expr {floor(($west_y - $h) / $pin_pitch) * $pin_pitch}]
        set west_y [expr {$y - 2 * $halo}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    lappend macro_boxes [list $x $y [expr {$x + $w}] [expr {$y + $h}]]
}

# Halos
# Rows are cut a halo away from each macro, and a blockage covers the halo as well.
foreach box $macro_boxes {
    lassign $box lx ly ux uy
    odb::dbBlockage_create $block \
        [expr {round(($lx - $halo) * $dbu)}] [expr {round(($ly - $halo) * $dbu)}] \
        [expr {round(($ux + $halo) * $dbu)}] [expr {round(($uy + $halo) * $dbu)}]
}
foreach inst $macros { $inst setPlacementStatus FIRM }

# Taps and rows
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo -halo_width_y $halo

source flow/pins.tcl

# Scan flops
# The scan twins replace the plain flops under the same names. Port registers are left to the
# placer, which keeps them at their pins for timing. Strips along their edges overflowed global
# routing by 3,323 on four edges (run 43) and 3,600 on the south edge alone (run 46).
scan_replace

# First stages of the reset synchronizers, beside their reset pins
# An asynchronous reset must reach its first stage within the core period less its 40% input
# delay and the clock latency at the registers, about 60 ps at SS with the gated tree. The first
# stages therefore stand within reset_stage_reach of their pins, in the two rows at the edge. Both
# reset pins lie within a few um, so one region holds both stages.
set stages {}
set pins_x {}
foreach {port pattern} $reset_first_stages {
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    lappend pins_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set stage ""
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} { set stage $inst }
    }
    if {$stage eq ""} { error "no register matches $pattern" }
    lappend stages $stage
}
set region [odb::dbRegion_create $block reset_stages]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {[tcl::mathfunc::min {*}$pins_x] - round($reset_stage_reach * $dbu)}] \
    [expr {round($core_ly * $dbu)}] \
    [expr {[tcl::mathfunc::max {*}$pins_x] + round($reset_stage_reach * $dbu)}] \
    [expr {round(($core_ly + 2 * $row_height) * $dbu)}]
set group [odb::dbGroup_create $region reset_stages]
foreach stage $stages { $group addInst $stage }
puts [format "floorplan: %s held within %.1f um of their reset pins" [join [lmap stage $stages { $stage getName }] " and "] $reset_stage_reach]

source flow/pdn.tcl
global_connect

# Constraints, read once the scan flops carry the registers' names
read_sdc $sdc_file

# Record
file mkdir $flow_dir
set record [open $flow_dir/floorplan.txt w]
puts $record "outline $outline"
puts $record "base_width_um $base_width"
puts $record "core_width_um $core_width"
puts $record "core_height_um $core_height"
puts $record "free_area_um2 $free_area"
puts $record "kept_edge_um $kept_edge"
puts $record "cell_area_um2 $cell_area"
puts $record "netlist_area_um2 $netlist_area"
puts $record "scan_area_um2 $scan_area"
puts $record "macro_area_um2 $macro_area"
puts $record "west_band_um $west_width"
puts $record "east_band_um $east_width"
puts $record "south_band_um $south_height"
puts $record "north_band_um $north_height"
puts $record "field_east_um $field_east"
close $record

write_db $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
write_verilog $flow_dir/floorplan.v
