# Floorplan and scan rules of the placed design
# FLOORPLAN_DEF=build/flow/global_place.def openroad -exit scripts/check_floorplan.tcl

source flow/settings.tcl

set def_file [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "$flow_dir/global_place.def"}]
set results {}

# A rule fills faults and summary. An error inside a rule fails it, so nothing unread can pass.
proc rule {name body} {
    global results
    set ::faults {}
    set ::summary ""
    if {[catch {uplevel #0 $body} message]} {
        lappend ::faults "could not read: $message"
    }
    set verdict [expr {[llength $::faults] ? "FAIL" : "PASS"}]
    set shown [lrange $::faults 0 7]
    if {[llength $::faults] > 8} { lappend shown "[expr {[llength $::faults] - 8}] more" }
    set text [join [concat [list $::summary] $shown] "; "]
    puts [format "%-4s %-13s %s" $verdict $name [string trimleft $text "; "]]
    lappend results $verdict
}

proc um {value} { expr {$value / double([[ord::get_db_block] getDefUnits])} }

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Design
if {[catch {
    if {![file exists $def_file]} { error "$def_file is missing" }
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
    read_def $def_file
} message]} {
    puts "FAIL read          $message"
    puts "floorplan check: FAIL, the design could not be read"
    exit 1
}
puts "floorplan check of $def_file"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign [box_um [$block getCoreArea]] core_lx core_ly core_ux core_uy
lassign [box_um [$block getDieArea]] die_lx die_ly die_ux die_uy

set flow_macros {}
set small_macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[$master getName] eq "fakeram7_256x256"} { lappend flow_macros $inst } else { lappend small_macros $inst }
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macros [concat $flow_macros $small_macros]

# Utilization
# Taken over the core less every macro with its halo, fill aside. The outline is fixed, so the
# routed design (FLOORPLAN_STAGE=routed) may be no denser than release 1.0 was in the same outline
# (run 32: 46.5% base, 54.9% narrow). A globally placed design has not yet grown by the clock tree
# and repair, so it is held to that ceiling over the growth that the settings record, with one
# point of tolerance, about 2% of the cell area.
set target_utilization 0.46
set target_narrow_utilization 0.55
set release_utilization 0.465
set release_narrow_utilization 0.549
set utilization_tolerance 0.01
set stage [expr {[info exists ::env(FLOORPLAN_STAGE)] ? $::env(FLOORPLAN_STAGE) : "placed"}]
set ceiling [expr {$outline eq "narrow" ? $release_narrow_utilization : $release_utilization}]
rule utilization {
    set expected [expr {$stage eq "routed" ? $ceiling : $ceiling / $route_growth + $utilization_tolerance}]
    set blocked 0.0
    foreach inst $macros {
        lassign [box_um [$inst getBBox]] lx ly ux uy
        set lx [expr {max($core_lx, $lx - $halo)}]
        set ly [expr {max($core_ly, $ly - $halo)}]
        set ux [expr {min($core_ux, $ux + $halo)}]
        set uy [expr {min($core_uy, $uy + $halo)}]
        set blocked [expr {$blocked + ($ux - $lx) * ($uy - $ly)}]
    }
    set free_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly) - $blocked}]
    set placed [expr {$cell_area / $free_area}]
    set summary [format "%.1f%%, %.0f um2 of cells on %.0f um2 free (%s: at most %.1f%%)" \
        [expr {100 * $placed}] $cell_area $free_area $stage [expr {100 * $expected}]]
    if {$placed > $expected} {
        lappend faults [format "%.1f%% is over the ceiling" [expr {100 * $placed}]]
    }
    if {$utilization != $target_utilization || $narrow_utilization != $target_narrow_utilization} {
        lappend faults "settings give $utilization and $narrow_utilization"
    }
}

# Outline
# The outline is fixed at RTL freeze, so die and core must be exactly these, and the settings must
# give them too.
set frozen_width [expr {$outline eq "narrow" ? 294.516 : 314.010}]
set frozen_height 209.250
rule outline {
    set tolerance [um 1]
    foreach {name lx ly ux uy} [list die $die_lx $die_ly $die_ux $die_uy core $core_lx $core_ly $core_ux $core_uy] {
        if {abs($lx) > $tolerance || abs($ly) > $tolerance || abs($ux - $frozen_width) > $tolerance || abs($uy - $frozen_height) > $tolerance} {
            lappend faults [format "the %s is (%.3f %.3f) to (%.3f %.3f), not the frozen %s outline" $name $lx $ly $ux $uy $outline]
        }
    }
    if {$base_core_width != 314.010 || $narrow_core_width != 294.516 || $core_height != $frozen_height} {
        lappend faults "settings give $base_core_width and $narrow_core_width x $core_height"
    }
    set summary [format "%s die %.3f x %.3f um (frozen %.3f x %.3f)" $outline [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}] $frozen_width $frozen_height]
}

# Keep-outs
# Every macro needs a placement blockage over itself and its halo, and no row may enter that box.
rule keep-outs {
    if {$halo <= 0} { lappend faults "settings give a halo of $halo" }
    set blockages [lmap blockage [$block getBlockages] { box_um [$blockage getBBox] }]
    set rows [lmap row [$block getRows] { box_um [$row getBBox] }]
    set tolerance [um 1]
    foreach inst $macros {
        lassign [box_um [$inst getBBox]] lx ly ux uy
        set keep_out [list [expr {$lx - $halo}] [expr {$ly - $halo}] [expr {$ux + $halo}] [expr {$uy + $halo}]]
        set found 0
        foreach blockage $blockages {
            set same 1
            foreach a $blockage b $keep_out {
                if {abs($a - $b) > $tolerance} { set same 0 }
            }
            if {$same} { set found 1 }
        }
        if {!$found} { lappend faults "[$inst getName] has no blockage over its halo" }
        lassign $keep_out klx kly kux kuy
        foreach row $rows {
            lassign $row rlx rly rux ruy
            if {$rlx < $kux - $tolerance && $klx < $rux - $tolerance && $rly < $kuy - $tolerance && $kly < $ruy - $tolerance} {
                lappend faults "a row enters the halo of [$inst getName]"
                break
            }
        }
    }
    set summary "[llength $macros] macros, halo $halo um, [llength $blockages] blockages, [llength $rows] rows"
}

# Pin sides
rule pin-sides {
    set sides {hdr_* west res_* north miss_* east ins_* east reg_* south scan_* south clk south rst_n south}
    set counted 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set expected ""
        foreach {pattern side} $sides {
            if {[string match $pattern $name]} {
                set expected $side
                break
            }
        }
        if {$expected eq ""} {
            lappend faults "$name has no side"
            continue
        }
        set pins [$bterm getBPins]
        if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
            lappend faults "$name is not placed"
            continue
        }
        lassign [box_um [[lindex $pins 0] getBBox]] lx ly ux uy
        set side inside
        if {$lx <= $die_lx} {
            set side west
        } elseif {$ux >= $die_ux} {
            set side east
        } elseif {$uy >= $die_uy} {
            set side north
        } elseif {$ly <= $die_ly} {
            set side south
        }
        if {$side ne $expected} { lappend faults "$name on the $side edge" }
        incr counted
    }
    if {$counted != 1691} { lappend faults "1,691 signal pins expected" }
    set summary "$counted pins"
}

# Macro orientation
# Flow-table columns stand in pairs face to face. The west column of a pair is mirrored (MY), the
# east one stands in R0, and both rows of a column agree. Every other macro stands in R0.
set columns {}
foreach inst $flow_macros {
    dict lappend columns [lindex [$inst getLocation] 0] $inst
}
set columns [lsort -integer -stride 2 -index 0 $columns]
rule orientation {
    set index 0
    dict for {x column} $columns {
        set expected [expr {$index % 2 ? "R0" : "MY"}]
        if {[llength $column] != 2} { lappend faults "column at [um $x] um holds [llength $column] macros" }
        foreach inst $column {
            if {[$inst getOrient] ne $expected} { lappend faults "[$inst getName] is [$inst getOrient], not $expected" }
        }
        incr index
    }
    if {$index % 2} { lappend faults "$index columns do not pair" }
    if {$index != 6 || [llength $small_macros] != 3} { lappend faults "6 flow-table columns and 3 other macros expected" }
    foreach inst $small_macros {
        if {[$inst getOrient] ne "R0"} { lappend faults "[$inst getName] is [$inst getOrient], not R0" }
    }
    set summary "$index flow-table columns, [llength $small_macros] other macros"
}

# Channels between the columns of a pair, halos between the pairs
rule channels {
    set edges [lmap {x column} $columns { box_um [[lindex $column 0] getBBox] }]
    for {set index 0} {$index < [llength $edges] - 1} {incr index} {
        set gap [expr {[lindex $edges $index+1 0] - [lindex $edges $index 2]}]
        set least [expr {$index % 2 ? 2 * $halo : $channel_width}]
        if {$gap < $least - [um 1]} { lappend faults [format "gap %d is %.2f um, under %.2f" $index $gap $least] }
    }
    set summary "channels at least $channel_width um"
}

# Small macros outside the east band
# The east band is the strip east of the macro field, between the south and north bands.
rule east-band {
    set field_east $core_lx
    set rows_south $core_uy
    set rows_north $core_ly
    foreach inst $flow_macros {
        lassign [box_um [$inst getBBox]] lx ly ux uy
        set field_east [expr {max($field_east, $ux + $halo)}]
        set rows_south [expr {min($rows_south, $ly - $halo)}]
        set rows_north [expr {max($rows_north, $uy + $halo)}]
    }
    foreach inst $small_macros {
        lassign [box_um [$inst getBBox]] lx ly ux uy
        if {$ux + $halo > $field_east && $uy + $halo > $rows_south && $ly - $halo < $rows_north} {
            lappend faults [format "[$inst getName] reaches %.1f um, past the field's east edge at %.1f um" [expr {$ux + $halo}] $field_east]
        }
    }
    set summary [format "field east edge %.1f um, band from %.1f to %.1f um" $field_east $rows_south $rows_north]
}

# Scan chains
proc is_buffer {inst} {
    expr {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]] && [$inst findITerm A] ne "NULL"}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Port at the root of a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# Instance that drives a data pin through buffers and inverters
proc data_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} { return tie }
        if {[llength [$net getBTerms]]} { return port }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return tie }
        set inst [$driver getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} { return tie }
        if {![is_buffer $inst]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Scan inputs and scan outputs that a net reaches through buffers and inverters
proc scan_loads {net {depth 0}} {
    set loads {}
    if {$net eq "NULL" || $depth > 64} { return $loads }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend loads [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
            lappend loads [list register $inst]
        } elseif {$pin eq "B1" && [string match *_scan_mux [$inst getName]]} {
            set register [[ord::get_db_block] findInst [string range [$inst getName] 0 end-9]]
            if {$register eq "NULL"} { error "[$inst getName] serves no register" }
            lappend loads [list register $register]
        } elseif {[is_buffer $inst] && $pin eq "A"} {
            lappend loads {*}[scan_loads [output_net $inst] [expr {$depth + 1}]]
        }
    }
    return $loads
}

rule scan-chains {
    set registers {}
    set domain {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
        lappend registers $inst
        dict set domain $inst [clock_root [$inst findITerm CLK]]
    }

    # First stages: loaded from another clock domain or a constant, or named so in the RTL
    set first_stages {}
    foreach inst $registers {
        set source [data_source [$inst findITerm D]]
        if {$source eq "tie"
            || ([dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst])
            || [string match *_sync.stage1* [$inst getName]] || [string match *_reset.stage1* [$inst getName]]} {
            lappend first_stages $inst
        }
    }

    set chained {}
    set lengths {}
    set chain_domains {}
    set chain 0
    while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set members {}
        set end ""
        for {set step 0} {$step <= [llength $registers]} {incr step} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                lappend faults "chain $chain forks or breaks after [llength $members] registers ([llength $loads] scan loads)"
                break
            }
            lassign [lindex $loads 0] kind target
            if {$kind eq "port"} {
                set end $target
                break
            }
            if {[dict exists $chained $target]} {
                lappend faults "[$target getName] is on chains [dict get $chained $target] and $chain"
                break
            }
            dict set chained $target $chain
            lappend members $target
            set net [[$target findITerm QN] getNet]
        }
        if {$end ne "" && $end ne "scan_out\[$chain\]"} { lappend faults "chain $chain ends at $end" }
        set domains [lsort -unique [lmap inst $members { dict get $domain $inst }]]
        if {[llength $domains] != 1} { lappend faults "chain $chain spans clocks {$domains}" }
        if {[llength $members] && [lindex $members end] in $first_stages} {
            lappend faults "chain $chain ends on the synchronizer stage [[lindex $members end] getName]"
        }
        lappend lengths [llength $members]
        lappend chain_domains [lindex $domains 0]
        incr chain
    }

    if {$chain != 16} { lappend faults "$chain chains, not 16" }
    set unchained 0
    foreach inst $registers {
        if {![dict exists $chained $inst]} { incr unchained }
    }
    if {$unchained} { lappend faults "$unchained registers on no chain" }
    set regp_chains [lsearch -all $chain_domains reg_clk]
    if {[llength $regp_chains] != 1} { lappend faults "reg_clk registers on [llength $regp_chains] chains" }
    foreach root [lsort -unique [dict values $domain]] {
        if {$root ni {clk reg_clk}} { lappend faults "registers clocked from '$root'" }
    }
    set summary "[llength $registers] registers, $chain chains of [join $lengths {, }]; [llength $first_stages] synchronizer first stages; reg_clk on chain [join $regp_chains]"
}

# Test enables of the clock gates
# Every clock gate must open in shift, so its SE pin is scan_en itself, through buffers or an even
# number of inverters.
rule gate-test-enables {
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        incr gates
        set net [[$inst findITerm SE] getNet]
        set inversions 0
        set root ""
        for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
            if {[llength [$net getBTerms]]} {
                set root [[lindex [$net getBTerms] 0] getName]
                break
            }
            set driver [driver_of $net]
            if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
            if {[string match *INV* [[[$driver getInst] getMaster] getName]]} { incr inversions }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$root ne "scan_en" || $inversions % 2} {
            lappend faults "[$inst getName] has its test enable from '$root' with $inversions inversions, not scan_en"
        }
    }
    if {!$gates} { lappend faults "no clock gate found" }
    set summary "$gates clock gates, each with scan_en as test enable"
}

# Routing layers
# Signals must stay on M7 or below. The settings name the router's layers, and the pins are checked
# in the database.
set top_signal_layer M7
rule layers {
    foreach name {signal_layers clock_layers} {
        if {![info exists $name]} {
            lappend faults "settings give no $name"
            continue
        }
        set top [lindex [split [set $name] -] end]
        set layer [$tech findLayer $top]
        if {$layer eq "NULL"} {
            lappend faults "$name names no layer $top"
        } elseif {$name eq "signal_layers" && $top ne $top_signal_layer} {
            lappend faults "signal_layers reach $top, not $top_signal_layer"
        } elseif {[$layer getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
            lappend faults "clock_layers reach $top"
        }
    }
    set highest [[$tech findLayer $top_signal_layer] getRoutingLevel]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $highest} {
                    lappend faults "[$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    set summary "signals [expr {[info exists signal_layers] ? $signal_layers : "?"}], clocks [expr {[info exists clock_layers] ? $clock_layers : "?"}], pins at most $top_signal_layer"
}

# Narrow outline
# North and south pins and every macro with its halo must stay west of the narrow outline's edge.
if {$outline eq "base"} {
    rule narrow-edge {
        set narrow_edge [expr {$core_lx + 294.516}]
        set eastmost $core_lx
        foreach inst $macros {
            set east [expr {[um [[$inst getBBox] xMax]] + $halo}]
            set eastmost [expr {max($eastmost, $east)}]
            if {$east > $narrow_edge} { lappend faults [format "[$inst getName] reaches %.1f um" $east] }
        }
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]]} continue
            lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] lx ly ux uy
            if {$ux >= $die_ux} continue
            set eastmost [expr {max($eastmost, $ux)}]
            if {$ux > $narrow_edge} { lappend faults [format "[$bterm getName] at %.1f um" $ux] }
        }
        set summary [format "narrow edge %.3f um, eastmost kept pin or halo %.1f um (%.1f um to spare)" \
            $narrow_edge $eastmost [expr {$narrow_edge - $eastmost}]]
    }
}

# Kept edges of the narrow outline
# Against the base layout's DEF: every west, north and south pin has exactly the base's shape, and
# the east pins have the base's layer, width and height on the new east edge, in the base's order.
if {$outline eq "narrow"} {
    rule kept-edges {
        if {![file readable $base_def]} { error "the base layout's DEF $base_def is missing" }
        set handle [open $base_def]
        set section ""
        set name ""
        set base_pins {}
        set base_ux ""
        while {[gets $handle line] >= 0} {
            regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> base_lx base_ly base_ux base_uy
            if {[regexp {^(PINS|END PINS)} $line -> section]} continue
            if {$section ne "PINS"} continue
            if {[regexp {^\s*- (\S+) \+ NET \S+ (.*)$} $line -> name rest]} {
                if {[string match "*SPECIAL*" $rest]} { set name "" }
                continue
            }
            if {$name eq ""} continue
            regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer lx ly ux uy
            if {[regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\y} $line -> status x y]} {
                dict set base_pins $name [list $layer [expr {$x + $lx}] [expr {$y + $ly}] [expr {$x + $ux}] [expr {$y + $uy}]]
                set name ""
            }
        }
        close $handle
        if {$base_ux eq "" || ![dict size $base_pins]} { error "$base_def gives no die area or no pins" }
        set die [$block getDieArea]
        if {[$die yMax] != $base_uy || [$die yMin] != $base_ly || [$die xMin] != $base_lx} {
            lappend faults "the die is not the base die cut at its east edge"
        }
        set shift [expr {$base_ux - [$die xMax]}]
        set kept 0
        set moved 0
        set east_base {}
        set east_new {}
        set unmatched $base_pins
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} continue
            set name [$bterm getName]
            if {[dict exists $unmatched $name]} { dict unset unmatched $name }
            if {![dict exists $base_pins $name]} {
                lappend faults "$name has no pin in the base"
                continue
            }
            lassign [dict get $base_pins $name] layer lx ly ux uy
            set pins [$bterm getBPins]
            set boxes [expr {[llength $pins] ? [[lindex $pins 0] getBoxes] : {}}]
            if {[llength $pins] != 1 || [llength $boxes] != 1} {
                lappend faults "$name has [llength $pins] pins"
                continue
            }
            set box [lindex $boxes 0]
            set have [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$ux >= $base_ux} {
                # East pins: the base's layer and shape on the new edge, at a height of their own
                set have [list [lindex $have 0] [lindex $have 1] [expr {[lindex $have 4] - [lindex $have 2]}] [lindex $have 3]]
                set want [list $layer [expr {$lx - $shift}] [expr {$uy - $ly}] [expr {$ux - $shift}]]
                lappend east_base [list $name $ly]
                lappend east_new [list $name [$box yMin]]
                incr moved
            } else {
                set want [list $layer $lx $ly $ux $uy]
                incr kept
            }
            if {$have ne $want} { lappend faults "$name at {$have}, the base gives {$want}" }
        }
        foreach name [dict keys $unmatched] { lappend faults "the base's pin $name is missing" }
        set base_order [lmap pin [lsort -integer -index 1 $east_base] { lindex $pin 0 }]
        set new_order [lmap pin [lsort -integer -index 1 $east_new] { lindex $pin 0 }]
        for {set index 0} {$index < [llength $base_order]} {incr index} {
            if {[lindex $base_order $index] ne [lindex $new_order $index]} {
                lappend faults "east pin [expr {$index + 1}] from the south is [lindex $new_order $index], in the base [lindex $base_order $index]"
                break
            }
        }
        set summary [format "%d pins as in the base, %d east pins in the base's order and layers, moved %.3f um west with the edge" \
            $kept $moved [um $shift]]
    }
}

# Verdict
set failed [llength [lsearch -all $results FAIL]]
if {$failed} {
    puts "floorplan check: FAIL, $failed of [llength $results] rules"
    exit 1
}
puts "floorplan check: PASS, [llength $results] rules"
