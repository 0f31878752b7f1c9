# Kluang-IFC detailed routing on the global routes

source flow/settings.tcl
set_thread_count $threads

define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty -corner slow $lib }
foreach lib [concat $fast_libs $macro_libs] { read_liberty -corner fast $lib }
read_db $flow_dir/global_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use

# The router's own settings, from the tools folder
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

read_guides $flow_dir/global_route.guide

set reports $flow_dir/reports
file mkdir $reports

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
proc route_violations {file} {
    set drc [open $file]
    set count [regexp -all {violation type} [read $drc]]
    close $drc
    return $count
}

# The router stops a call once its count no longer falls; a further call goes on from the same
# wires. Run 8 went from 238 violations to none in its second call.
set calls 0
set left -1
while {$calls < $route_calls && $left != 0} {
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    incr calls
    set left [route_violations $reports/route_drc.rpt]
    puts "route: call $calls, $left violations left"
}
check_antennas -report_file $reports/route_antennas.rpt

write_db $flow_dir/route.odb
write_def $flow_dir/route.def
