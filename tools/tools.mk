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

# Log lines that stop the build although synthesis only warns: a register of the free-running list
# that matches no register (SEQ-012).
SYNTHESIS_FAULTS := SEQ-012

# Layout: one OpenROAD Tcl stage a run; the stages source the router's own settings from
# LAYOUT_HOOKS.
LAYOUT = $(PIN) $(LAYOUT_TOOL) -exit
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# Equivalence: tools/eqcheck/equiv.tcl NETLIST HINTS_DIR WORK_DIR WAYS RTL_FILES..
EQUIVALENCE = $(PIN) tclsh tools/eqcheck/equiv.tcl

# Simulation of the testbench on the RTL, four-state; the kit's sequential cell models stand in
# for the clock gate cell.
SIMULATE = $(PIN) $(SIMULATOR) sim --threads 1
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Gate-level runs of the scan and reset checks: the kit's cell models with their specify blocks
# off, so every cell switches in zero time from an unknown start.
SIMULATE_GATES = $(PIN) $(SIMULATOR) sim --threads 1 -nospecify
