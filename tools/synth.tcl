# gatesyn script for kluang_ifc at the slow corner
# gatesyn tools/synth.tcl OUT_DIR WAYS SDC RTL_FILES..

source flow/settings.tcl
lassign $argv out_dir ways sdc_file
set rtl_files [lrange $argv 3 end]

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef

set_thread_count 8

# Libraries
# LVT at SS carries the logic. The RTL instantiates the ICG in RVT, so the RVT sequential library
# is read as well and every other RVT cell is barred.
# The macros come last, since the first library sets the time unit.
read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    $lib_dir/fakeram7_256x256.lib \
    $lib_dir/fakeram_256x64.lib \
    $lib_dir/fakeram7_256x32.lib \
    $lib_dir/fakeram7_64x256.lib]

read_lef [list \
    $lef_dir/asap7_tech_1x_201209.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/fakeram7_256x256.lef \
    $lef_dir/fakeram_256x64.lef \
    $lef_dir/fakeram7_256x32.lef \
    $lef_dir/fakeram7_64x256.lef]

# Cells barred
# DFFHQx4 has no scan twin, scan flops are put in by the layout flow, and the thinnest cells crowd
# the M1 pins as they do in the stock platform.
set barred {*/DFFHQx4_ASAP7_75t_L */DFFLQx4_ASAP7_75t_L */SDF*_ASAP7_75t_L *x1p*_ASAP7_75t_L *xp*_ASAP7_75t_L}
foreach cell [get_lib_cells */*_ASAP7_75t_R] {
    if {[get_name $cell] ne "ICGx1_ASAP7_75t_R"} {
        lappend barred */[get_name $cell]
    }
}
set_dont_use $barred

# Design
read_rtl -top kluang_ifc -parameter WAYS=$ways $rtl_files

# Registers keep their names and polarity for the equivalence and sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design kluang_ifc
read_sdc -read_dir [file dirname [file normalize $sdc_file]] -read_dir /opt/signoff $sdc_file

# Register clock gates
# Load enables of at least gate_min_bits register bits become ICG cells, and write_hints leaves
# what the proof against the RTL needs. The settings' free-running registers and the registers of
# release 1.0's timing lists keep the ungated clock.
set free_running $free_running_registers
foreach list $free_running_lists {
    set list_file [open $list]
    foreach line [split [read $list_file] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line] && $line ni $free_running} { lappend free_running $line }
    }
    close $list_file
}
puts "synthesis: [llength $free_running] register names kept on the free-running clock"
set_clock_gating -cells $gate_cell -min_bits $gate_min_bits -max_bits $gate_max_bits -except $free_running

synthesize -effort medium -stages $out_dir/stages
write_hints $out_dir/hints

write_netlist $out_dir/kluang_ifc.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -group_path_count 20 -digits 1 > $out_dir/timing.rpt
report_wns -max -digits 1 > $out_dir/wns.rpt
report_tns -max -digits 1 >> $out_dir/wns.rpt
