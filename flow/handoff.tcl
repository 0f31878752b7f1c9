# Hand-off views of the routed block at one corner; a session loads one corner only, as sign-off does
# CORNER (slow or fast) comes from the environment. The abstract is written in the slow session.

source flow/settings.tcl
set_thread_count $threads

set corner $::env(CORNER)
set libs [expr {$corner eq "fast" ? $fast_libs : $slow_libs}]
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$flow_dir/handoff"}]
file mkdir $handoff_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $libs $macro_libs] { read_liberty $lib }
read_db $flow_dir/final.odb
set ::clock_tree_built 1

# Abstract
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
}

# Parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff_dir/${design}_$corner.spef
read_spef $handoff_dir/${design}_$corner.spef

# Constraints as signed off
# Port budgets refer to the register nearest the mean clock arrival, which is not the same register
# at both corners, so each corner gets its own SDC.
read_sdc $signoff_sdc
write_sdc $handoff_dir/${design}_$corner.sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Timing model
# A driving cell once set can't be removed, so a new mode takes the place of the default one and
# drops the signed-off constraints before the model's own are read.
set_mode model
read_sdc constraints/model.sdc
write_timing_model -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib
