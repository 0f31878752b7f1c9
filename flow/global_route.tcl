# Kluang-IFC global routing and repair on its wires, at both corners

source flow/settings.tcl
set_thread_count $threads

define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty -corner slow $lib }
foreach lib [concat $fast_libs $macro_libs] { read_liberty -corner fast $lib }
read_db $flow_dir/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use

# The router's own settings, from the tools folder
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

set_wire_rc -clock -layer M5

set reports $flow_dir/reports
file mkdir $reports

set_routing_layers -signal $signal_layers -clock $clock_layers

# Route; overflow stops the run here.
global_route -verbose -congestion_report_file $reports/global_route_congestion.rpt

# Repair on the routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route_congestion.rpt

# Antennas
# The technology LEF states no antenna rules, so this finds nothing on ASAP7 as it stands.
repair_antennas

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $flow_dir/global_route.odb
write_guides $flow_dir/global_route.guide
