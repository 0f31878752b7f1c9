# Kluang-IFC finishing: fill, the final database, DEF and netlist

source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_db $flow_dir/eco.odb

# Fill
# Plain fillers only, because decap cells placed after routing can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement

write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
