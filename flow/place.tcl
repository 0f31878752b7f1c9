# Kluang-IFC placement: repair at the slow corner, detailed placement, reports

source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_db $flow_dir/global_place.odb
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use

# The router's own settings, from the tools folder
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

# Clock wires run on M5 in the tree to come.
set_wire_rc -clock -layer M5

# Port buffers
# Sign-off wants a buffer at every port that switches.
buffer_ports

# Repair at the slow corner, with the derates and uncertainty of the constraints
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
global_connect
check_placement

# Reports
set reports $flow_dir/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 50 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/place_hold.rpt
report_wns -digits 1 > $reports/place_summary.rpt
report_tns -digits 1 >> $reports/place_summary.rpt
report_worst_slack -max -digits 1 >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt
report_failing_paths -format tsv -file $reports/place_failing.tsv
report_check_types -max_slew -max_capacitance -violators > $reports/place_electrical.rpt

write_db $flow_dir/place.odb
write_def $flow_dir/place.def
write_verilog $flow_dir/place.v
