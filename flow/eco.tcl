# Kluang-IFC ECO on the routed database: timing repair on extracted wires, then routing of what changed

source flow/settings.tcl
set_thread_count $threads

define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty -corner slow $lib }
foreach lib [concat $fast_libs $macro_libs] { read_liberty -corner fast $lib }
read_db $flow_dir/route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use

# The router's own settings, from the tools folder
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $flow_dir/reports
file mkdir $reports

# Timing on the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Port budgets refer to the register nearest the mean clock arrival, which the constraints pick
# when they are read. Read before extraction, they picked it from arrivals without wires: in the
# narrow outline of the gated netlist that register stood 33 ps after the mean at the fast corner,
# and hold on the result outputs read 13.4 ps short in the one-corner report of run 51's routes,
# which the two-corner session here did not show. The narrow outline reads them again on the
# extracted wires. The base keeps the layout that it signed off with in run 48.
if {$outline eq "narrow"} {
    read_sdc $sdc_file
}
puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Placement and pins of every net, to find the nets that the repair touches
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}
set before [net_signatures]

# Repair
# The margin covers the spread between this extraction and sign-off's. Trading more area for slack
# (a repair price of 20 in the router's own settings) reached -2.1 ps in run 11, but changed 8,090 nets, which
# the router could not finish where way 5's buses cross; the misses that this repair leaves are
# taken by useful skew instead.
set setup_margin 10
global_route -start_incremental

# Slew on the routed wires
# Detours in detailed routing took two nets of the narrow outline over the 320 ps slew limit at SS
# (351 ps at a scan input, 95 um from its driver), which global routing had not shown (run 54).
# The narrow outline repairs them on the extracted wires; the base keeps the layout that it signed
# off with in run 48.
if {$outline eq "narrow"} {
    repair_design -slew_margin $slew_margin
}

repair_timing -setup -setup_margin $setup_margin

# Area recovery
# Release 1.0's narrow outline sized cells down again here, on paths with slack beyond the margin,
# and repaired the routes a second time behind it. On the gated netlist, whose cells are fewer,
# that pass resized 5,869 cells, the hold repair behind it added 3,492 buffers, and the 19,352
# changed nets still had 4,240 violations when the router's first call was stopped (run 51).
# Both outlines now go straight to hold repair.

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Wires of changed nets
# A net whose pins, cells or places changed loses its wires, and the router draws it again.
proc unroute_changed {before} {
    set block [ord::get_db_block]
    set rerouted 0
    dict for {name pins} [net_signatures] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    return $rerouted
}

# Routing, as in the routing stage
lassign [split $signal_layers -] bottom_layer top_layer
set eco_route_calls 6
proc route_changed {label} {
    global eco_route_calls reports bottom_layer top_layer
    set calls 0
    set left -1
    while {$calls < $eco_route_calls && $left != 0} {
        detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
        incr calls
        set drc [open $reports/eco_drc.rpt]
        set left [regexp -all {violation type} [read $drc]]
        close $drc
        puts "eco: $label call $calls, $left violations left"
    }
}

puts "eco: [unroute_changed $before] nets to route again"
global_route -end_incremental
route_changed routing

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
puts "eco: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1


source flow/eco_skew.tcl

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
puts "eco: after skew"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $flow_dir/eco.odb
write_def $flow_dir/eco.def
