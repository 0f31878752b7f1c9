# Hand-off views as a top reads them, against the routed block
# CHECK_STEP=pins, block or top, with FLOW_DIR, HANDOFF_DIR, CHECK_DIR and CORNER from the environment

source flow/settings.tcl

set step $::env(CHECK_STEP)
set handoff_dir $::env(HANDOFF_DIR)
set check_dir $::env(CHECK_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set libs [expr {$corner eq "fast" ? $fast_libs : $slow_libs}]
file mkdir $check_dir

set abstract $handoff_dir/$design.lef
set model $handoff_dir/${design}_$corner.lib
set parasitics $handoff_dir/${design}_$corner.spef
set view_sdc $handoff_dir/${design}_$corner.sdc
set block_figures $check_dir/block_$corner.txt

proc stop {message} {
    puts "FAIL read         $message"
    puts "handoff check: FAIL, $message"
    exit 1
}

proc require {args} {
    foreach file $args {
        if {![file readable $file]} { stop "$file is missing" }
    }
}

# Every view of the hand-off, whichever step runs
require $abstract $handoff_dir/$design.v $handoff_dir/$design.gds
foreach view_corner {slow fast} {
    foreach suffix {lib spef sdc} { require $handoff_dir/${design}_$view_corner.$suffix }
}

# Pins of an abstract, in database units: dict of units, size {width height}, pins {name
# {direction shapes}} with shapes a sorted list of {layer x0 y0 x1 y1}, supplies (their names) and
# supply_pins (as pins). A line inside a pin that isn't read is an error, so that a shape in a form
# not read here can't drop out of the comparisons.
proc abstract_pins {lef_file} {
    set units 1000
    set size {}
    set pins {}
    set supplies {}
    set supply_pins {}
    set pin ""
    set number 0
    set handle [open $lef_file]
    while {[gets $handle line] >= 0} {
        incr number
        if {[regexp {^\s*DATABASE MICRONS\s+(\d+)} $line -> units]} {
        } elseif {$size eq "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
            set size [list [expr {round($width * $units)}] [expr {round($height * $units)}]]
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            set direction ""
            set use SIGNAL
            set shapes {}
        } elseif {$pin eq ""} {
            continue
        } elseif {[regexp {^\s*DIRECTION\s+(\w+)\s*;\s*$} $line -> direction]} {
        } elseif {[regexp {^\s*USE\s+(\w+)\s*;\s*$} $line -> use]} {
        } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> layer]} {
        } elseif {[regexp {^\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$} $line -> x0 y0 x1 y1]} {
            lappend shapes [concat $layer [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $units)} }]]
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            if {$use in {POWER GROUND}} {
                lappend supplies $pin
                dict set supply_pins $pin [list $direction [lsort $shapes]]
            } else {
                dict set pins $pin [list $direction [lsort $shapes]]
            }
            set pin ""
        } elseif {![regexp {^\s*(PORT|END)\s*$} $line]} {
            close $handle
            error "line $number of $lef_file, in pin $pin, can't be read: [string trim $line]"
        }
    }
    close $handle
    if {$size eq ""} { error "$lef_file gives no SIZE" }
    return [dict create units $units size $size pins $pins supplies $supplies supply_pins $supply_pins]
}

# Signal pins of a DEF, in the same form, from the origin of its die
proc layout_pins {def_file} {
    set size {}
    set pins {}
    set pin ""
    set inside 0
    set handle [open $def_file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> die_x0 die_y0 die_x1 die_y1]} {
            set size [list [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
        } elseif {[regexp {^PINS\s+\d+} $line]} {
            set inside 1
        } elseif {[string match "END PINS*" $line]} {
            break
        } elseif {!$inside} {
            continue
        } elseif {[regexp {^\s*-\s+(\S+)\s} $line -> pin]} {
            set direction ""
            regexp {\+\s+DIRECTION\s+(\w+)} $line -> direction
            set use SIGNAL
            regexp {\+\s+USE\s+(\w+)} $line -> use
            set pending {}
            set shapes {}
        } elseif {[regexp {\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> layer x0 y0 x1 y1]} {
            lappend pending [list $layer $x0 $y0 $x1 $y1]
        } elseif {[regexp {\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)} $line -> x y orientation]} {
            foreach shape $pending {
                lassign $shape layer x0 y0 x1 y1
                lassign [orient $x0 $y0 $orientation] ax ay
                lassign [orient $x1 $y1 $orientation] bx by
                lappend shapes [list $layer \
                    [expr {min($ax, $bx) + $x - $die_x0}] [expr {min($ay, $by) + $y - $die_y0}] \
                    [expr {max($ax, $bx) + $x - $die_x0}] [expr {max($ay, $by) + $y - $die_y0}]]
            }
            set pending {}
        }
        if {$inside && $pin ne "" && [string match "*;" [string trim $line]]} {
            if {$use ni {POWER GROUND}} { dict set pins $pin [list $direction [lsort $shapes]] }
            set pin ""
        }
    }
    close $handle
    if {$size eq ""} { error "$def_file gives no DIEAREA" }
    if {![dict size $pins]} { error "$def_file has no signal pins" }
    return [dict create size $size pins $pins]
}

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
        default { error "unknown orientation $orientation" }
    }
}

proc edge {shape size} {
    lassign $shape layer x0 y0 x1 y1
    lassign $size width height
    if {$x0 == 0} { return west }
    if {$x1 == $width} { return east }
    if {$y0 == 0} { return south }
    if {$y1 == $height} { return north }
    return inside
}

proc um {value} { format %.3f [expr {$value / 1000.0}] }

proc shape_text {shape} {
    lassign $shape layer x0 y0 x1 y1
    return "$layer ([um $x0] [um $y0]) ([um $x1] [um $y1])"
}

# What differs between two shapes of one pin: edge, layer or place
proc difference {have want size_have size_want} {
    if {[edge $have $size_have] ne [edge $want $size_want]} { return edge }
    if {[lindex $have 0] ne [lindex $want 0]} { return layer }
    return place
}

proc verdict_line {verdict name text} {
    puts [format "%-4s %-13s %s" $verdict $name $text]
}

# Faults, at most eight shown on the line
proc report_rule {name faults summary} {
    if {![llength $faults]} {
        verdict_line PASS $name $summary
        return 0
    }
    set shown [lrange $faults 0 7]
    if {[llength $faults] > 8} { lappend shown "[expr {[llength $faults] - 8}] more" }
    verdict_line FAIL $name [join [concat [list $summary] $shown] "; "]
    return 1
}

# Pins of a release pin list (written by scripts/pin_list.tcl) in database units: dict of name
# {direction shapes} with shapes a sorted list of {layer x0 y0 x1 y1 edge}
proc listed_pins {list_file units} {
    set pins {}
    set number 0
    set handle [open $list_file]
    while {[gets $handle line] >= 0} {
        incr number
        if {[regexp {^\s*(#|$)} $line]} continue
        set fields [regexp -all -inline {\S+} $line]
        lassign $fields name direction edge layer
        set corners [lrange $fields 4 end]
        if {[llength $fields] != 8 || $direction ni {INPUT OUTPUT INOUT FEEDTHRU}
                || $edge ni {west north east south inside}
                || [llength [lsearch -all -not -regexp $corners {^-?\d+(\.\d+)?$}]]} {
            close $handle
            error "line $number of $list_file can't be read: [string range [string trim $line] 0 79]"
        }
        if {[dict exists $pins $name] && [lindex [dict get $pins $name] 0] ne $direction} {
            close $handle
            error "line $number of $list_file gives $name a second direction"
        }
        set shape [concat $layer [lmap value $corners { expr {round($value * $units)} }] $edge]
        set shapes [expr {[dict exists $pins $name] ? [lindex [dict get $pins $name] 1] : {}}]
        dict set pins $name [list $direction [lappend shapes $shape]]
    }
    close $handle
    if {![dict size $pins]} { error "$list_file lists no pins" }
    return [dict map {name entry} $pins { list [lindex $entry 0] [lsort [lindex $entry 1]] }]
}

if {$step eq "pins"} {
    if {![info exists ::env(RELEASE_PINS)] || $::env(RELEASE_PINS) eq ""} { stop "no release pin list given (RELEASE_PINS)" }
    set release_list $::env(RELEASE_PINS)
    require $flow_dir/final.def $release_list
    puts "handoff pin check of $abstract against $flow_dir/final.def and $release_list"
    if {[catch {
        set lef [abstract_pins $abstract]
        set def [layout_pins $flow_dir/final.def]
        set release [listed_pins $release_list [dict get $lef units]]
    } message]} { stop $message }
    set failed 0

    # Abstract against the routed DEF
    set faults {}
    set lef_size [dict get $lef size]
    set def_size [dict get $def size]
    if {$lef_size ne $def_size} {
        lappend faults "abstract [um [lindex $lef_size 0]] x [um [lindex $lef_size 1]] um, layout [um [lindex $def_size 0]] x [um [lindex $def_size 1]] um"
    }
    if {[lsort [dict get $lef supplies]] ne {VDD VSS}} {
        lappend faults "supply pins [lsort [dict get $lef supplies]], not VDD and VSS"
    }
    set edges {}
    dict for {pin entry} [dict get $def pins] {
        lassign $entry direction want
        if {![dict exists $lef pins $pin]} {
            lappend faults "$pin is missing from the abstract"
            continue
        }
        lassign [dict get $lef pins $pin] lef_direction have
        dict incr edges [edge [lindex $want 0] $def_size]
        if {$lef_direction ne $direction} {
            lappend faults "$pin is $lef_direction in the abstract, $direction in the layout"
        } elseif {[llength $have] != [llength $want]} {
            lappend faults "$pin has [llength $have] shapes in the abstract, [llength $want] in the layout"
        } else {
            foreach shape $have wanted $want {
                if {$shape ne $wanted} {
                    lappend faults "$pin [difference $shape $wanted $lef_size $def_size]: abstract [edge $shape $lef_size] [shape_text $shape], layout [edge $wanted $def_size] [shape_text $wanted]"
                }
            }
        }
    }
    dict for {pin entry} [dict get $lef pins] {
        if {![dict exists $def pins $pin]} { lappend faults "$pin is not a pin of the layout" }
    }
    set counts [join [lmap side {west north east south} { string cat "$side " [expr {[dict exists $edges $side] ? [dict get $edges $side] : 0}] }] ", "]
    incr failed [report_rule pins $faults "[dict size [dict get $lef pins]] signal pins ($counts) and the size against the layout"]

    # Kept edges against the base abstract
    if {[info exists ::env(BASE_HANDOFF_DIR)]} {
        set base_abstract $::env(BASE_HANDOFF_DIR)/$design.lef
        require $base_abstract
        if {[catch { set base [abstract_pins $base_abstract] } message]} { stop $message }
        set base_size [dict get $base size]
        set faults {}
        set kept 0
        set east_base {}
        set east_new {}
        dict for {pin entry} [dict get $base pins] {
            set want [lindex $entry 1]
            set side [edge [lindex $want 0] $base_size]
            if {![dict exists $lef pins $pin]} {
                lappend faults "$pin is missing"
                continue
            }
            set have [lindex [dict get $lef pins $pin] 1]
            if {$side eq "east"} {
                if {[edge [lindex $have 0] $lef_size] ne "east"} {
                    lappend faults "$pin leaves the east edge for [shape_text [lindex $have 0]]"
                }
                lassign [lindex $want 0] layer x0 y0 x1 y1
                lappend east_base [list $pin $y0 $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
                lassign [lindex $have 0] layer x0 y0 x1 y1
                lappend east_new [list $pin $y0 $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
            } elseif {$have ne $want} {
                lappend faults "$side pin $pin [difference [lindex $have 0] [lindex $want 0] $lef_size $base_size]: [shape_text [lindex $have 0]], the base gives [shape_text [lindex $want 0]]"
            } else {
                incr kept
            }
        }
        dict for {pin entry} [dict get $lef pins] {
            if {![dict exists $base pins $pin]} { lappend faults "$pin is not a pin of the base" }
        }

        # East pins from south to north, with their layers and shape sizes
        set east_base [lsort -integer -index 1 $east_base]
        set east_new [lsort -integer -index 1 $east_new]
        foreach base_pin $east_base new_pin $east_new position [lsearch -all $east_base *] {
            if {[lindex $base_pin 0] ne [lindex $new_pin 0]} {
                lappend faults "east pin [expr {$position + 1}] from the south is [lindex $new_pin 0], the base has [lindex $base_pin 0]"
            } elseif {[lrange $base_pin 2 end] ne [lrange $new_pin 2 end]} {
                lappend faults "east pin [lindex $new_pin 0] is [lindex $new_pin 2] [um [lindex $new_pin 3]] x [um [lindex $new_pin 4]], the base has [lindex $base_pin 2] [um [lindex $base_pin 3]] x [um [lindex $base_pin 4]]"
            }
        }
        set sides [expr {[dict size [dict get $base pins]] - [llength $east_base]}]
        incr failed [report_rule kept-edges $faults "$kept of $sides west, north and south pins identical to $base_abstract, [llength $east_base] east pins against its order"]
    }

    # Every pin against the release pin list of this outline
    # Supply pins are compared shape by shape too, since the top's grid lands on them.
    set present [dict merge [dict get $lef pins] [dict get $lef supply_pins]]
    set faults {}
    set same 0
    set listed_shapes 0
    dict for {pin entry} $release {
        lassign $entry direction want
        incr listed_shapes [llength $want]
        if {![dict exists $present $pin]} {
            lappend faults "$pin is missing from the abstract"
            continue
        }
        lassign [dict get $present $pin] have_direction have
        set have [lsort [lmap shape $have { concat $shape [edge $shape $lef_size] }]]
        if {$have_direction ne $direction} {
            lappend faults "$pin is $have_direction in the abstract, $direction in the list"
            continue
        }
        if {$have eq $want} {
            incr same
            continue
        }
        set missing [lmap shape $want { if {$shape in $have} continue; set shape }]
        set extra [lmap shape $have { if {$shape in $want} continue; set shape }]
        if {[llength $missing] == 1 && [llength $extra] == 1} {
            lassign $extra shape
            lassign $missing wanted
            set kind place
            if {[lindex $shape 0] ne [lindex $wanted 0]} { set kind layer }
            if {[lindex $shape end] ne [lindex $wanted end]} { set kind edge }
            lappend faults "$pin $kind: abstract [lindex $shape end] [shape_text $shape], list [lindex $wanted end] [shape_text $wanted]"
        } else {
            set example [expr {[llength $missing] ? "missing [shape_text [lindex $missing 0]]" : "extra [shape_text [lindex $extra 0]]"}]
            lappend faults "$pin has [llength $missing] of its [llength $want] listed shapes missing and [llength $extra] extra, such as $example"
        }
    }
    dict for {pin entry} $present {
        if {![dict exists $release $pin]} { lappend faults "$pin is not in the list" }
    }
    incr failed [report_rule release-pins $faults "$same of [dict size $release] pins ($listed_shapes shapes) identical to $release_list"]

    puts "handoff check: [expr {$failed ? "FAIL" : "PASS"}], pins of $abstract"
    exit [expr {$failed ? 1 : 0}]
}

# Budgets of the view's SDC
# The SDC is read in a child interpreter in which queries return tagged names and every command
# but those kept here is passed over.
proc record {command args} { lappend ::view_commands [concat $command $args] }

set view_commands {}
set reader [interp create -safe]
$reader eval { proc unknown {args} {} }
foreach {query kind} {get_ports port get_pins pin get_clocks clock get_lib_cells lib_cell get_cells cell get_nets net} {
    $reader eval [list proc $query {args} "lmap name \[lindex \$args end\] { string cat $kind: \$name }"]
}
foreach command {create_clock set_clock_uncertainty set_input_delay set_output_delay set_timing_derate
                 set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis} {
    $reader alias $command record $command
}
set handle [open $view_sdc]
if {[catch { $reader eval [read $handle] } message]} { stop "$view_sdc can't be read: $message" }
close $handle
interp delete $reader

# Ports that the view's SDC bounds by a path delay that leaves out clock latency. The model can
# only give them a setup time against the clock pin, which counts the latency at their registers.
set bound_ports {}
foreach entry $view_commands {
    set from [lsearch -exact $entry -from]
    if {[lindex $entry 0] eq "set_max_delay" && "-ignore_clock_latency" in $entry && $from > 0} {
        foreach word [lindex $entry $from+1] {
            if {[regexp {^port:(.+)$} $word -> name]} { lappend bound_ports $name }
        }
    }
}

# Reference registers of the port budgets: name, early and late clock arrival
proc reference_arrivals {} {
    set references {}
    foreach clock [all_clocks] {
        set words [at_mean_arrival [get_name $clock]]
        set index [lsearch -exact $words -reference_pin]
        if {$index < 0} continue
        set pin [lindex $words $index+1]
        lappend references [list [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
    return $references
}

if {$step eq "block"} {
    require $flow_dir/final.odb

    # Routed block, as the views were written
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    foreach lib [concat $libs $macro_libs] { read_liberty $lib }
    read_db $flow_dir/final.odb
    set ::clock_tree_built 1
    read_spef $parasitics
    read_sdc constraints/model.sdc

    # Port figures
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set out [open $block_figures w]
    set block_references [reference_arrivals]
    foreach reference $block_references { puts $out [concat reference $reference] }

    # A register that the view's SDC counts budgets from, where the model's constraints pick another
    # one here: with many registers near the mean, the SDC's drivers can tip the choice. Its
    # arrivals are written beside the block's own register of the same clock.
    set block_by_clock {}
    foreach clock [all_clocks] {
        set words [at_mean_arrival [get_name $clock]]
        set index [lsearch -exact $words -reference_pin]
        if {$index >= 0} { dict set block_by_clock [get_name $clock] [get_full_name [lindex $words $index+1]] }
    }
    set named [lmap reference $block_references { lindex $reference 0 }]
    foreach entry $view_commands {
        set clock_index [lsearch -exact $entry -clock]
        set pin_index [lsearch -exact $entry -reference_pin]
        if {$clock_index < 0 || $pin_index < 0} continue
        regsub {^\w+:} [lindex $entry $pin_index+1 0] {} name
        regsub {^\w+:} [lindex $entry $clock_index+1 0] {} clock
        if {$name in $named || ![dict exists $block_by_clock $clock]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        puts $out [list view_reference $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [dict get $block_by_clock $clock]]
        lappend named $name
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set terminal [[ord::get_db_block] findBTerm $name]
        if {$name in $clock_ports || [$terminal getSigType] in {POWER GROUND}} continue
        puts $out [list port $name [get_property $port direction] \
            [get_property $port slack_max] [get_property $port slack_min] \
            [get_property $port arrival_max] [get_property $port arrival_min]]
    }

    # The bound ports again, timed against the clock as the model times them
    # A second mode drops the first one's constraints, and its copy of set_max_delay passes over
    # the bounds of these ports.
    if {[llength $bound_ports]} {
        set_mode clocked
        set bound_objects [get_ports $bound_ports]
        rename set_max_delay bound_set_max_delay
        proc set_max_delay {args} {
            set from [lsearch -exact $args -from]
            if {"-ignore_clock_latency" in $args && $from >= 0} {
                set others 0
                foreach object [lindex $args $from+1] { if {$object ni $::bound_objects} { incr others } }
                if {!$others} return
            }
            bound_set_max_delay {*}$args
        }
        read_sdc constraints/model.sdc
        rename set_max_delay {}
        rename bound_set_max_delay set_max_delay
        foreach port $bound_objects {
            puts $out [list clocked [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
        }
    }
    close $out
    puts "block figures of $flow_dir/final.odb at the $corner corner in $block_figures"
    exit 0
}

if {$step ne "top"} { stop "CHECK_STEP must be pins, block or top, not $step" }
require $block_figures

# Block figures
set references {}
set view_references {}
set block_ports {}
set clocked_ports {}
set handle [open $block_figures]
while {[gets $handle line] >= 0} {
    switch [lindex $line 0] {
        reference { dict set references [lindex $line 1] [lrange $line 2 3] }
        view_reference {
            dict set references [lindex $line 1] [lrange $line 2 3]
            dict set view_references [lindex $line 1] [lindex $line 4]
        }
        port { dict set block_ports [lindex $line 1] [lrange $line 2 end] }
        clocked { dict set clocked_ports [lindex $line 1] [lrange $line 2 end] }
    }
}
close $handle

# One-instance top
# Its ports take the abstract's pin names and connect straight to the block.
if {[catch { set lef [abstract_pins $abstract] } message]} { stop $message }
set buses {}
dict for {pin entry} [dict get $lef pins] {
    set direction [string tolower [lindex $entry 0]]
    if {[regexp {^(.+)\[(\d+)\]$} $pin -> base bit]} {
        set width [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $bit + 1) : $bit + 1}]
        dict set buses $base [list $direction $width]
    } else {
        dict set buses $pin [list $direction 0]
    }
}
set top_netlist $check_dir/top_$corner.v
set out [open $top_netlist w]
puts $out "module ${design}_top ([join [dict keys $buses] {, }]);"
dict for {name entry} $buses {
    lassign $entry direction width
    puts $out "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
}
puts $out "  $design u_block ([join [lmap name [dict keys $buses] { string cat .$name ( $name ) }] {, }]);"
puts $out "endmodule"
close $out

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_lef $abstract
foreach lib [concat $libs $macro_libs] { read_liberty $lib }
read_liberty $model
read_verilog $top_netlist
link_design ${design}_top

# Objects of a recorded command: the top's ports and clocks, or nothing where it names another kind.
# write_sdc gives set_clock_uncertainty its clocks as bare names.
proc top_objects {words {bare ""}} {
    set objects {}
    foreach word $words {
        if {![regexp {^(port|clock):(.+)$} $word -> kind name]} {
            if {$bare eq "" || [string first : $word] >= 0} { return {} }
            set kind $bare
            set name $word
        }
        lappend objects [expr {$kind eq "port" ? [get_ports $name] : [get_clocks $name]}]
    }
    return $objects
}

proc name_of {word} { regsub {^\w+:} [lindex $word 0] {} }

# Constraints from the top's side
# The top clocks the registers beyond each port at the block's reference register, so a budget
# counted from that register moves by its arrival: the late one on the setup side, the early one
# for hold. Loads and drivers stay out, as they did when the model was written.
set port_clocks {}
set uncertainty {}
foreach entry $view_commands {
    set command [lindex $entry 0]
    set words [lrange $entry 1 end]
    switch $command {
        create_clock {
            create_clock {*}[lrange $words 0 end-1] [top_objects [lindex $words end]]
        }
        set_clock_uncertainty {
            set clocks [top_objects [lindex $words end] clock]
            set_clock_uncertainty {*}[lrange $words 0 end-1] $clocks
            foreach {option value} [lrange $words 0 end-1] {
                foreach clock $clocks { dict set uncertainty [get_name $clock] [string trimleft $option -] $value }
            }
        }
        set_input_delay -
        set_output_delay {
            set options {}
            set reference ""
            set sides {}
            for {set index 0} {$index < [llength $words]} {incr index} {
                set word [lindex $words $index]
                switch -glob -- $word {
                    -clock { set clock [name_of [lindex $words [incr index]]] }
                    -reference_pin { set reference [name_of [lindex $words [incr index]]] }
                    -min - -max { lappend sides [string range $word 1 end] }
                    -add_delay {}
                    -* { lappend options $word }
                    default {
                        if {[string is double -strict $word]} { set value $word } else { set ports $word }
                    }
                }
            }
            set early 0.0
            set late 0.0
            if {$reference ne ""} {
                if {![dict exists $references $reference]} {
                    stop "$view_sdc counts budgets from $reference, which the block's constraints don't use"
                }
                lassign [dict get $references $reference] early late
            }
            foreach side [expr {[llength $sides] ? $sides : {min max}}] {
                if {$command eq "set_input_delay"} {
                    set delay [expr {$value + ($side eq "max" ? $late : $early)}]
                } else {
                    set delay [expr {$value - ($side eq "max" ? $early : $late)}]
                }
                $command $delay -clock [get_clocks $clock] -$side -add_delay {*}$options [top_objects $ports]
            }
            foreach port $ports { dict set port_clocks [name_of $port] $clock }
        }
        set_timing_derate {
            # The derates that name the macros' library cells have no instance at the top.
            if {[string is double -strict [lindex $words end]]} { set_timing_derate {*}$words }
        }
        set_case_analysis {
            set_case_analysis [lindex $words 0] [top_objects [lindex $words 1]]
        }
        default {
            # Exceptions between ports and clocks hold at the top too. Those that name the block's
            # own pins are left to the model, and the bounds of the bound ports can't be carried.
            set replay {}
            set usable [expr {"-ignore_clock_latency" ni $words}]
            for {set index 0} {$index < [llength $words]} {incr index} {
                set word [lindex $words $index]
                if {$word in {-from -to -through}} {
                    set objects [top_objects [lindex $words [incr index]]]
                    if {![llength $objects]} { set usable 0 }
                    lappend replay $word $objects
                } else {
                    lappend replay $word
                }
            }
            if {$usable} { $command {*}$replay }
        }
    }
}
set_propagated_clock [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set top_ports {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $clock_ports} { dict set top_ports $name $port }
}

# Comparison
# Figures are in ps, and each is allowed 1 ps or 1% of its arc, whichever is larger. An output's
# arc is its clock to output time. An input's is the setup or hold time at the block's pin that
# the block's own slack implies.
proc timed {value} { expr {[string is double -strict $value] && abs($value) < 1e20} }

proc input_arc {side slack port clock} {
    global uncertainty
    set margin [expr {[dict exists $uncertainty $clock $side] ? [dict get $uncertainty $clock $side] : 0.0}]
    if {$side eq "setup"} {
        return [expr {[get_property [get_clocks $clock] period] - $margin - [get_property $port arrival_max] - $slack}]
    }
    return [expr {[get_property $port arrival_min] - $margin - $slack}]
}

puts "handoff check of $model against $flow_dir/final.odb at the $corner corner"
foreach {reference arrivals} $references {
    puts [format "reference register %s, clock arrival %.2f ps early, %.2f ps late" $reference {*}$arrivals]
}
# The view's own reference registers may stand at most 1 ps, midway between early and late, from
# the block's, since the block's port figures count from the block's register.
set reference_limit 1.0
dict for {reference block_reference} $view_references {
    if {![dict exists $references $block_reference]} { stop "$block_figures names $block_reference without its arrivals" }
    lassign [dict get $references $reference] early late
    lassign [dict get $references $block_reference] block_early block_late
    set gap [expr {($early + $late - $block_early - $block_late) / 2}]
    set text [format "the view's SDC counts budgets from %s, %+.2f ps from the block's %s" $reference $gap $block_reference]
    if {abs($gap) > $reference_limit} { stop "$text, over $reference_limit ps" }
    puts "NOTE $text"
}
puts "per port: block, top and their difference in ps; setup and hold slack at an input, clock to output at an output"

# Ports that may stay untimed, from the interface's constant and ignored fields
set untimed_list [expr {[info exists ::env(UNTIMED_PORTS)] ? $::env(UNTIMED_PORTS) : "tests/cases/handoff_untimed_ports.txt"}]
require $untimed_list
set expected_untimed [dict create]
set handle [open $untimed_list]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus high low] && $high >= $low} {
        for {set bit $low} {$bit <= $high} {incr bit} { dict set expected_untimed "$bus\[$bit\]" 1 }
    } elseif {[regexp {^\w+(\[\d+\])?$} $line]} {
        dict set expected_untimed $line 1
    } else {
        close $handle
        stop "$untimed_list: cannot read '$line'"
    }
}
close $handle

set notes {}
set compared 0
set untimed 0
set failures 0
set worst 0.0
set worst_where "none"
foreach name [lsort -dictionary [lsort -unique [concat [dict keys $block_ports] [dict keys $top_ports]]]] {
    if {![dict exists $block_ports $name]} {
        puts [format "FAIL %-18s is not a port of the block" $name]
        incr failures
        continue
    }
    lassign [dict get $block_ports $name] direction slack_max slack_min arrival_max arrival_min
    if {![dict exists $top_ports $name]} {
        puts [format "FAIL %-18s is missing from the abstract" $name]
        incr failures
        continue
    }
    set port [dict get $top_ports $name]
    if {[get_property [get_pins u_block/$name] liberty_port] eq ""} {
        puts [format "FAIL %-18s is missing from the timing model" $name]
        incr failures
        continue
    }
    if {$name in $bound_ports} {
        set bound_slack $slack_max
        lassign [dict get $clocked_ports $name] slack_max slack_min
        lappend notes [format "NOTE %-18s the block's own bound leaves %.2f ps of setup slack, %.2f ps less than the model's arc against the clock gives" \
            $name $bound_slack [expr {$slack_max - $bound_slack}]]
    }
    if {$direction eq "input"} {
        set figures [list setup $slack_max [get_property $port slack_max] hold $slack_min [get_property $port slack_min]]
    } else {
        set figures [list c2o-max $arrival_max [get_property $port arrival_max] c2o-min $arrival_min [get_property $port arrival_min]]
    }

    set verdict PASS
    set fields {}
    set timed_figures 0
    foreach {label block_value top_value} $figures {
        if {![timed $block_value] && ![timed $top_value]} {
            lappend fields [format "%-7s untimed" $label]
        } elseif {![timed $block_value] || ![timed $top_value]} {
            set verdict FAIL
            lappend fields [format "%-7s %s" $label [expr {[timed $block_value] ? "untimed at the top" : "untimed in the block"}]]
        } else {
            incr timed_figures
            set difference [expr {$top_value - $block_value}]
            set arc $block_value
            if {$direction eq "input"} { set arc [input_arc $label $block_value $port [dict get $port_clocks $name]] }
            if {abs($difference) > max(1.0, 0.01 * abs($arc))} { set verdict FAIL }
            if {abs($difference) > abs($worst)} {
                set worst $difference
                set worst_where "$name $label"
            }
            lappend fields [format "%-7s %8.2f %8.2f %+7.2f" $label $block_value $top_value $difference]
        }
    }

    # An output's slack is shown but not judged: the block counts it from its reference register
    # with the clock reconvergence credit of their common tree, which the top can't see.
    if {$direction eq "output" && [timed $slack_max] && [timed $slack_min]} {
        lappend fields [format "slack %8.2f %8.2f  %8.2f %8.2f" $slack_max [get_property $port slack_max] \
            $slack_min [get_property $port slack_min]]
    }
    if {$timed_figures} {
        incr compared
        if {[dict exists $expected_untimed $name]} {
            set verdict FAIL
            lappend fields "timed, but listed as untimed in $untimed_list"
        }
    } else {
        incr untimed
        if {![dict exists $expected_untimed $name]} {
            set verdict FAIL
            lappend fields "not listed as untimed in $untimed_list"
        }
    }
    if {[dict exists $expected_untimed $name]} { dict unset expected_untimed $name }
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "%s %-18s %s" $verdict $name [join $fields "   "]]
}

foreach note $notes { puts $note }

foreach name [dict keys $expected_untimed] {
    puts [format "FAIL %-18s is listed as untimed in %s but is no port" $name $untimed_list]
    incr failures
}
if {$compared == 0} {
    puts "FAIL no port was compared"
    incr failures
}

set summary [format "%d ports compared, %d untimed on both sides, worst difference %+.2f ps (%s)" $compared $untimed $worst $worst_where]
if {$failures} {
    puts "handoff check: FAIL, $failures ports out of tolerance or missing; $summary"
    exit 1
}
puts "handoff check: PASS, $summary"
