# Tools of the Kluang-IFC flow, included by the Makefile

# Runs are pinned to eight cores.
CPUS ?= 0-7
PIN := taskset -c $(CPUS)

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR := poppy
EQUIVALENCE_TOOL := eqcheck

# Synthesis: tools/synth.tcl OUT_DIR WAYS SDC RTL_FILES..
SYNTHESIS = $(PIN) $(SYNTHESIS_TOOL) tools/synth.tcl

# Layout: one OpenROAD Tcl stage a run
LAYOUT = $(PIN) $(LAYOUT_TOOL) -exit

# Equivalence: tools/eqcheck/equiv.tcl NETLIST STAGES_DIR WORK_DIR WAYS RTL_FILES..
EQUIVALENCE = $(PIN) tclsh tools/eqcheck/equiv.tcl
