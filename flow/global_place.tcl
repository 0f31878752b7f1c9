# Kluang-IFC global placement and scan stitching

source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_db $flow_dir/floorplan.odb
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use

# Clock wires run on M5 in the tree to come.
set_wire_rc -clock -layer M5

# Global placement
global_placement -density $place_density

# Scan chains, by the first placement
source flow/scan.tcl
set chains [scan_stitch]
global_connect
set record [open $flow_dir/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    foreach entry [lindex $chains $chain] { puts $record "$chain [[lindex $entry 0] getName]" }
}
close $record

global_placement -density $place_density -timing_driven -routability_driven -incremental

write_db $flow_dir/global_place.odb
write_def $flow_dir/global_place.def
write_verilog $flow_dir/global_place.v
