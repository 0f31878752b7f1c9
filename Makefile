# Kluang-IFC build

include tools/tools.mk

WAYS ?= 6
BUILD := build
SYNTH_DIR := $(BUILD)/synth
CI_DIR := $(BUILD)/ci

# Outline: base, or narrow (OUTLINE=narrow), whose pins come from the base layout's DEF
OUTLINE ?= base
narrow := $(filter narrow,$(OUTLINE))
FLOW_DIR := $(BUILD)/$(if $(narrow),narrow,flow)
BASE_DEF ?= $(BUILD)/flow/final.def
SIGNOFF_CONFIG := signoff/kluang_ifc$(if $(narrow),_narrow).toml
export OUTLINE BASE_DEF
comma := ,
RTL := rtl/kl_pkg.sv $(filter-out rtl/kl_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/func.sdc constraints/shift.sdc constraints/common.sdc constraints/layout.sdc

export FLOW_DIR
export NETLIST := $(SYNTH_DIR)/kluang_ifc.v

.PHONY: synth floorplan place picture ci-flow test-ci-verdict equiv test-equiv check-floorplan check-floorplan-routed test-floorplan-check ci clean-flow FORCE
.DELETE_ON_ERROR:

synth: $(SYNTH_DIR)/kluang_ifc.v
floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/place.odb
picture: $(FLOW_DIR)/place.png

# A stage runs again only when the content of its inputs changes. Each stage keeps the hash of
# its inputs in a file whose date moves only when the hash does.
define inputs_hash
	@mkdir -p $(@D)
	@{ echo $(1); cat $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call inputs_hash,WAYS=$(WAYS),$(RTL) $(SDC) tools/synth.tcl tools/tools.mk flow/settings.tcl flow/free_running_registers.txt flow/free_running_registers_narrow.txt)

$(SYNTH_DIR)/kluang_ifc.v: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	$(SYNTHESIS) $(SYNTH_DIR) $(WAYS) constraints/func.sdc $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@! grep -E '$(SYNTHESIS_FAULTS)' $(SYNTH_DIR)/synth.log || { rm -f $@; echo "synthesis: a free-running register name matches no register"; exit 1; }

$(FLOW_DIR)/floorplan.sha: FORCE | $(NETLIST)
	$(call inputs_hash,floorplan $(OUTLINE),$(NETLIST) $(SDC) flow/settings.tcl flow/floorplan.tcl flow/pins.tcl flow/pins_narrow.tcl flow/pdn.tcl flow/scan.tcl $(if $(narrow),$(BASE_DEF)))

# The narrow outline needs the base layout first, unless BASE_DEF names another.
ifneq ($(narrow),)
ifeq ($(BASE_DEF),$(BUILD)/flow/final.def)
.PHONY: base-layout
base-layout:
	$(MAKE) --no-print-directory finish OUTLINE=base FLOW_DIR=$(BUILD)/flow
$(FLOW_DIR)/floorplan.sha: base-layout
endif
endif

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.sha
	$(LAYOUT) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 || { tail -20 $(FLOW_DIR)/floorplan.log; exit 1; }

$(FLOW_DIR)/global_place.sha: FORCE | $(FLOW_DIR)/floorplan.odb
	$(call inputs_hash,global_place,$(FLOW_DIR)/floorplan.sha $(SDC) flow/settings.tcl flow/global_place.tcl flow/scan.tcl)

$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/global_place.sha
	$(LAYOUT) flow/global_place.tcl > $(FLOW_DIR)/global_place.log 2>&1 || { tail -20 $(FLOW_DIR)/global_place.log; exit 1; }

$(FLOW_DIR)/place.sha: FORCE | $(FLOW_DIR)/global_place.odb
	$(call inputs_hash,place,$(FLOW_DIR)/global_place.sha $(SDC) flow/settings.tcl flow/place.tcl $(LAYOUT_HOOKS))

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.sha
	$(LAYOUT) flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 || { tail -20 $(FLOW_DIR)/place.log; exit 1; }

$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(PIN) openroad -exit -no_init flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

# Through global placement, then the checks; a report that is missing or can't be read fails.
ci-flow: $(FLOW_DIR)/global_place.odb
	rm -f $(FLOW_DIR)/reports/check_setup.rpt $(FLOW_DIR)/reports/macros.rpt $(FLOW_DIR)/reports/supplies.rpt
	$(LAYOUT) flow/checks.tcl > $(FLOW_DIR)/checks.log 2>&1 || { tail -20 $(FLOW_DIR)/checks.log; exit 1; }
	tclsh flow/ci_verdict.tcl $(FLOW_DIR)

# The same verdict on broken copies of the reports and logs
test-ci-verdict: ci-flow
	@$(PIN) tclsh tests/ci_verdict_bad.tcl $(FLOW_DIR) $(CI_DIR)/verdict_bad

# The last netlist of the CI flow, with scan, against the RTL
equiv: $(FLOW_DIR)/global_place.odb
	$(EQUIVALENCE) $(FLOW_DIR)/global_place.v $(SYNTH_DIR)/hints $(CI_DIR)/equiv $(WAYS) $(RTL)

# The same proof on a copy whose clock gate in front of the register port's read data has its
# enable tied low must end with a difference (exit 1). No answer in the budget (exit 2) is not
# taken as the difference found, so it fails this test too. About five minutes, outside CI.
CUT_REGISTER := u_regport.rdata_core[0]
test-equiv: $(FLOW_DIR)/global_place.odb
	@rm -rf $(CI_DIR)/equiv_bad && mkdir -p $(CI_DIR)/equiv_bad/in
	@tclsh tests/equiv/cut_gate_enable.tcl $(FLOW_DIR)/global_place.v '$(CUT_REGISTER)' $(CI_DIR)/equiv_bad/in/netlist.v
	@$(EQUIVALENCE) $(CI_DIR)/equiv_bad/in/netlist.v $(SYNTH_DIR)/hints $(CI_DIR)/equiv_bad/run $(WAYS) $(RTL) > $(CI_DIR)/equiv_bad/run.log 2>&1; \
	status=$$?; verdict=$$(grep '^equiv: ' $(CI_DIR)/equiv_bad/run.log); \
	if [ $$status -ne 0 ] && echo "$$verdict" | grep -Eq '^equiv: FAIL, .* exit 1 '; then \
	    echo "PASS cut_gate_enable: the proof of the cut netlist found the difference ($$verdict)"; \
	else \
	    echo "FAIL cut_gate_enable: status $$status, '$$verdict', see $(CI_DIR)/equiv_bad/run.log"; exit 1; \
	fi

# Floorplan and scan rules on the placed design, and the same check on broken copies
check-floorplan: $(FLOW_DIR)/global_place.odb
	@mkdir -p $(CI_DIR)
	@FLOORPLAN_DEF=$(FLOW_DIR)/global_place.def $(PIN) openroad -exit -no_init scripts/check_floorplan.tcl > $(CI_DIR)/check_floorplan.log 2>&1; \
	status=$$?; sed -n '/^floorplan check of/,$$p' $(CI_DIR)/check_floorplan.log; exit $$status

# The routed design against the utilization target itself (ROUTED_DIR names the ECO's layout)
ROUTED_DIR ?= $(FLOW_DIR)
check-floorplan-routed: $(ROUTED_DIR)/final.odb
	@mkdir -p $(OWN_DIR)
	@FLOORPLAN_STAGE=routed FLOORPLAN_DEF=$(ROUTED_DIR)/final.def $(PIN) openroad -exit -no_init scripts/check_floorplan.tcl > $(OWN_DIR)/check_floorplan_routed.log 2>&1; \
	status=$$?; sed -n '/^floorplan check of/,$$p' $(OWN_DIR)/check_floorplan_routed.log; exit $$status

test-floorplan-check: $(FLOW_DIR)/global_place.odb
	$(PIN) tclsh tests/check_floorplan_bad.tcl $(FLOW_DIR)/global_place.def $(CI_DIR)/floorplan_bad
ifneq ($(narrow),)
	$(PIN) tclsh tests/check_kept_edges_bad.tcl $(FLOW_DIR)/global_place.def $(BASE_DEF) $(CI_DIR)/kept_edges_bad
endif

# Landing check
# Every step runs whatever the one before gave, so the summary is complete. A run of the sign-off
# command with --only or --early passes only at SIGNOFF PARTIAL with no failed item.
define ci_step
	@start=$$(date +%s); \
	{ $(2); } > $(CI_DIR)/$(1).log 2>&1; status=$$?; \
	$(if $(3),tail -n 1 $(CI_DIR)/$(1).log | grep -q '^SIGNOFF PARTIAL ' && ! grep -Eq '^(FAIL|ERROR) ' $(CI_DIR)/$(1).log; status=$$?;) \
	verdict=$$(test $$status -eq 0 && echo PASS || echo FAIL); \
	echo "$$verdict $(1), $$(( $$(date +%s) - start )) s" | tee -a $(CI_DIR)/steps.txt
endef

ci:
	@mkdir -p $(CI_DIR) && rm -f $(CI_DIR)/steps.txt
	$(call ci_step,function,$(MAKE) --no-print-directory eco-source && $(PIN) signoff run $(ECO_CONFIG) --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants --out $(CI_DIR)/function,partial)
	$(call ci_step,simulator,$(MAKE) --no-print-directory eco-sim)
	$(call ci_step,flow,$(MAKE) --no-print-directory ci-flow)
	$(call ci_step,flow-bad,$(MAKE) --no-print-directory test-ci-verdict)
	$(call ci_step,equiv,$(MAKE) --no-print-directory equiv)
	$(call ci_step,early,$(MAKE) --no-print-directory $(FLOW_DIR)/global_place.odb && $(PIN) signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/global_place.def --out $(CI_DIR)/early,partial)
	$(call ci_step,floorplan,$(MAKE) --no-print-directory check-floorplan)
	$(call ci_step,floorplan-bad,$(MAKE) --no-print-directory test-floorplan-check)
	@passed=$$(grep -c '^PASS' $(CI_DIR)/steps.txt); failed=$$(grep -c '^FAIL' $(CI_DIR)/steps.txt); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Testbench runs in the four-state simulator, one log a run. A run passes when the simulator exits
# cleanly and the bench's last line is BENCH PASS, since a failed assertion in the RTL stops
# neither the bench nor its last line.
# SIM_TREE names another copy of the sources, such as the ECO's.
SIM_TREE ?= .
SIM_DIR ?= $(BUILD)/sim
SIM_RUNS := $(shell python3 -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("design.json"))["bench"]["plusargs"]))')
SIM_SOURCES := $(SIM_CELLS) $(addprefix $(SIM_TREE)/,$(RTL)) $(sort $(wildcard models/*.v)) \
    $(addprefix $(SIM_TREE)/tb/,kl_ref_model.sv kl_frame.sv kluang_ifc_tb.sv)

# The white-box run reads the aging engine inside the design, so it stays out of the sign-off
# list, which also runs on netlists. Its probe is compiled in from tests/whitebox.
WHITEBOX_RUN := +test=aging_hit_window
WHITEBOX_OPTIONS := +define+KL_AGING_PROBE -I$(SIM_TREE)/tests/whitebox

# Where the sources have the insert probe, every run takes it: it only tells the ecc run which
# offsets its ECC_INJECT writes met, and sign-off runs the same list without it.
PROBE_OPTIONS := $(if $(wildcard $(SIM_TREE)/tests/whitebox/insert_probe.svh),+define+KL_INSERT_PROBE -I$(SIM_TREE)/tests/whitebox)

define sim_run
	name=$$(echo $(1) | tr -d '+' | tr ',=' '__'); \
	$(SIMULATE) -I$(SIM_TREE)/tb $(2) $(SIM_SOURCES) --top kluang_ifc_tb $$(echo $(1) | tr ',' ' ') +period_ns=0.941 > $(SIM_DIR)/$$name.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(grep -v '^\s*$$' $(SIM_DIR)/$$name.log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(SIM_DIR)/$$name.log; then \
	    echo "PASS $(1)"; else echo "FAIL $(1), exit $$status, see $(SIM_DIR)/$$name.log"; failed=1; fi
endef

.PHONY: sim
sim:
	@mkdir -p $(SIM_DIR)
	@failed=0; \
	for run in $(SIM_RUNS); do \
	    $(call sim_run,$$run,$(PROBE_OPTIONS)); \
	done; \
	$(call sim_run,$(WHITEBOX_RUN),$(WHITEBOX_OPTIONS)); \
	exit $$failed

# Own checks of what the sign-off command does not measure, each with a broken input that must
# fail it. Results go to build/own (build/own_narrow for the narrow outline).
OWN_DIR := $(BUILD)/own$(if $(narrow),_narrow)
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)
MACRO_MODELS := $(sort $(wildcard models/*.v))
GATE_NETLIST ?= $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(FLOW_DIR)/final.v)
SCAN_DIR ?= $(OWN_DIR)/scan
RESET_DIR ?= $(OWN_DIR)/reset
RESET_RTL ?= $(RTL)
VT_DESIGN ?= $(FLOW_DIR)/final.def

.PHONY: scan-sim test-scan-sim reset-x reset-x-rtl reset-x-gates test-reset-x check-vt test-check-vt own-checks

# The kit has models of its RVT cells only. LVT and SLVT cells behave the same, so the models are
# copied under their names, leaving out the primitives that the RVT copy already defines.
$(OWN_DIR)/cells.v: $(CELL_MODELS)
	@test -n "$(CELL_MODELS)" || { echo "FAIL no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@mkdir -p $(@D)
	@{ cat $(CELL_MODELS); for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(CELL_MODELS) | awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }'; \
	done; } > $@

# Fill and tap cells carry no logic and are left out of the simulated netlist.
define gate_copy
	test -r $(1) || { echo "FAIL read  $(1) is missing"; exit 1; }; \
	grep -v -E '^ *(FILLER|TAPCELL|DECAP)' $(1) > $(2)
endef

# Scan shift through every chain of the routed netlist: lengths and polarities are traced from the
# netlist, then a random pattern is shifted through all chains at once.
scan-sim: $(OWN_DIR)/cells.v
	@mkdir -p $(SCAN_DIR)
	@$(PIN) tclsh scripts/scan_trace.tcl $(GATE_NETLIST) $(SCAN_DIR)/chains.svh > $(SCAN_DIR)/trace.log 2>&1; \
	status=$$?; cat $(SCAN_DIR)/trace.log; exit $$status
	@$(call gate_copy,$(GATE_NETLIST),$(SCAN_DIR)/netlist.v)
	@$(SIMULATE_GATES) $(OWN_DIR)/cells.v $(MACRO_MODELS) $(SCAN_DIR)/netlist.v -I$(SCAN_DIR) tests/scan/scan_shift_tb.sv --top scan_shift_tb > $(SCAN_DIR)/shift.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|scan shift:)' $(SCAN_DIR)/shift.log; \
	if [ $$status -ne 0 ] || ! grep -q '^scan shift: PASS' $(SCAN_DIR)/shift.log; then \
	    grep -q '^scan shift:' $(SCAN_DIR)/shift.log || echo "scan shift: FAIL, the simulation ended without a verdict, see $(SCAN_DIR)/shift.log"; \
	    exit 1; fi

test-scan-sim:
	@mkdir -p $(OWN_DIR)/scan_bad
	@$(PIN) tclsh tests/scan_sim_bad.tcl $(GATE_NETLIST) $(OWN_DIR)/scan_bad

# Four-state reset check, on the RTL and on the routed netlist; a run passes on its verdict alone.
define reset_run
	$(2) tests/reset/reset_x_tb.sv --top reset_x_tb > $(RESET_DIR)/$(1).log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|NOTE|reset check:)' $(RESET_DIR)/$(1).log; \
	if [ $$status -ne 0 ] || ! grep -q '^reset check: PASS' $(RESET_DIR)/$(1).log; then \
	    grep -q '^reset check:' $(RESET_DIR)/$(1).log || echo "reset check: FAIL, the simulation ended without a verdict, see $(RESET_DIR)/$(1).log"; \
	    exit 1; fi
endef

reset-x-rtl:
	@mkdir -p $(RESET_DIR)
	@echo "reset check of the RTL"
	@$(call reset_run,rtl,$(SIMULATE) $(SIM_CELLS) $(RESET_RTL) $(MACRO_MODELS))

reset-x-gates: $(OWN_DIR)/cells.v
	@mkdir -p $(RESET_DIR)
	@echo "reset check of $(GATE_NETLIST)"
	@$(call gate_copy,$(GATE_NETLIST),$(RESET_DIR)/netlist.v)
	@$(call reset_run,gates,$(SIMULATE_GATES) $(OWN_DIR)/cells.v $(MACRO_MODELS) $(RESET_DIR)/netlist.v)

reset-x:
	@$(MAKE) --no-print-directory reset-x-rtl; rtl=$$?; \
	$(MAKE) --no-print-directory reset-x-gates; gates=$$?; \
	test $$rtl -eq 0 -a $$gates -eq 0

# The RTL with the reset of res_valid taken out must fail on res_valid alone.
test-reset-x:
	@rm -rf $(OWN_DIR)/reset_bad && mkdir -p $(OWN_DIR)/reset_bad
	@cp -r rtl $(OWN_DIR)/reset_bad/
	@patch -s -d $(OWN_DIR)/reset_bad -p1 < tests/cases/reset_x_res_valid_unclear.patch
	@$(MAKE) --no-print-directory reset-x-rtl RESET_RTL="$(addprefix $(OWN_DIR)/reset_bad/,$(RTL))" RESET_DIR=$(OWN_DIR)/reset_bad \
	    > $(OWN_DIR)/reset_bad/run.log 2>&1; status=$$?; \
	faults=$$(grep -c '^FAIL' $(OWN_DIR)/reset_bad/run.log); \
	if [ $$status -ne 0 ] && [ $$faults -eq 1 ] && grep -q '^FAIL res_valid ' $(OWN_DIR)/reset_bad/run.log; then \
	    echo "PASS res_valid_unclear: the reset check failed on res_valid alone"; \
	else \
	    echo "FAIL res_valid_unclear: exit $$status with $$faults failed items, see $(OWN_DIR)/reset_bad/run.log"; exit 1; \
	fi

# SLVT share of the standard cells
check-vt:
	@mkdir -p $(OWN_DIR)
	@$(PIN) tclsh scripts/check_vt.tcl $(VT_DESIGN) > $(OWN_DIR)/check_vt.log 2>&1; \
	status=$$?; cat $(OWN_DIR)/check_vt.log; exit $$status

test-check-vt:
	@mkdir -p $(OWN_DIR)
	@tclsh scripts/check_vt.tcl tests/cases/vt_too_many_slvt.def > $(OWN_DIR)/vt_bad.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL SLVT ' $(OWN_DIR)/vt_bad.log; then \
	    echo "PASS vt_too_many_slvt: the check failed on the SLVT share"; \
	else \
	    echo "FAIL vt_too_many_slvt: exit $$status, see $(OWN_DIR)/vt_bad.log"; exit 1; \
	fi
	@head -n 10 tests/cases/vt_too_many_slvt.def > $(OWN_DIR)/vt_cut.def; \
	tclsh scripts/check_vt.tcl $(OWN_DIR)/vt_cut.def > $(OWN_DIR)/vt_cut.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL read .*no END COMPONENTS' $(OWN_DIR)/vt_cut.log; then \
	    echo "PASS vt_cut: the check failed on a DEF cut after three components"; \
	else \
	    echo "FAIL vt_cut: exit $$status, see $(OWN_DIR)/vt_cut.log"; exit 1; \
	fi

# Every own check in turn, each run whatever the one before gave
define own_step
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(1) > $(OWN_DIR)/$(1).log 2>&1; status=$$?; \
	verdict=$$(test $$status -eq 0 && echo PASS || echo FAIL); \
	echo "$$verdict $(1), $$(( $$(date +%s) - start )) s" | tee -a $(OWN_DIR)/steps.txt
endef

own-checks:
	@mkdir -p $(OWN_DIR) && rm -f $(OWN_DIR)/steps.txt
	$(call own_step,check-floorplan)
	$(call own_step,check-floorplan-routed)
	$(call own_step,test-floorplan-check)
	$(call own_step,scan-sim)
	$(call own_step,test-scan-sim)
	$(call own_step,reset-x)
	$(call own_step,test-reset-x)
	$(call own_step,check-vt)
	$(call own_step,test-check-vt)
	@passed=$$(grep -c '^PASS' $(OWN_DIR)/steps.txt); failed=$$(grep -c '^FAIL' $(OWN_DIR)/steps.txt); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Sign-off of one outline (the base, or OUTLINE=narrow): the frozen layout from synthesis to GDS and
# the ECO on it, then the sign-off command on the ECO's configuration and the project's own checks
# on its layout. Outside CI; a failure of either makes the target fail.
.PHONY: signoff
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run.
signoff:
	$(MAKE) --no-print-directory eco-layout
	@status=0; \
	$(PIN) signoff run $(ECO_CONFIG) -D flow=$(ECO_FLOW_DIR) -j 8 $(SIGNOFF_FLAGS) > $(BUILD)/signoff$(if $(narrow),_narrow).log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|ERROR|OPEN|N/A|SIGNOFF)' $(BUILD)/signoff$(if $(narrow),_narrow).log; \
	$(MAKE) --no-print-directory own-checks $(ECO_CHECKS) || status=1; \
	exit $$status

# Release run, from an empty clone: both outlines under the release bars, then the views of both
# and their read-back. Each part runs whatever the one before gave, and its time goes to
# build/release.txt. A release compares its figures with runs/signoff.csv and may not write them,
# so the record is renewed in a run of its own (SIGNOFF_FLAGS=--record) and committed first.
.PHONY: release
define release_step
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(2) > $(BUILD)/release_$(1).log 2>&1; status=$$?; \
	verdict=$$(test $$status -eq 0 && echo PASS || echo FAIL); \
	echo "$$verdict $(1), $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/release.txt
endef

release:
	@mkdir -p $(BUILD) && rm -f $(BUILD)/release.txt
	$(call release_step,signoff,signoff SIGNOFF_FLAGS=--release)
	$(call release_step,signoff-narrow,signoff OUTLINE=narrow SIGNOFF_FLAGS=--release)
	$(call release_step,handoff,eco-handoff)
	$(call release_step,handoff-narrow,eco-handoff OUTLINE=narrow)
	$(call release_step,check-handoff,check-handoff)
	$(call release_step,test-check-handoff,test-check-handoff)
	@passed=$$(grep -c '^PASS' $(BUILD)/release.txt); failed=$$(grep -c '^FAIL' $(BUILD)/release.txt); \
	echo "release: $$passed passed, $$failed failed"; test $$failed -eq 0

clean-flow:
	rm -rf $(FLOW_DIR)

# Protocol models, outside CI
include formal/model.mk

# Clock tree, routing and streaming
-include flow/backend.mk

# ECO of release 1.2
include flow/eco.mk

# Standard cells of the synthesized netlist by unit (specification, Size)
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
UNIT_LIBS = $(wildcard $(LIB_DIR)/asap7sc7p5t_*_[LR]VT_SS_nldm_2*.lib*) \
    $(foreach master,fakeram7_256x256 fakeram_256x64 fakeram7_256x32 fakeram7_64x256,$(LIB_DIR)/$(master).lib)

.PHONY: cells-by-unit test-cells-by-unit ir-map
cells-by-unit: $(NETLIST)
	@$(PIN) python3 scripts/cells_by_unit.py $(NETLIST) $(UNIT_LIBS) > $(SYNTH_DIR)/cells_by_unit.rpt; \
	status=$$?; cat $(SYNTH_DIR)/cells_by_unit.rpt; exit $$status

# The same netlist with its first register written on one line, which the script can't read,
# must fail.
CELLS_BAD_DIR := $(SYNTH_DIR)/cells_by_unit_bad
test-cells-by-unit: $(NETLIST)
	@rm -rf $(CELLS_BAD_DIR) && mkdir -p $(CELLS_BAD_DIR)
	@awk '!joined && /^ +DFF/ { open = 1 } \
	    open { sub(/^ +/, line == "" ? "  " : " "); line = line $$0; if (/\);$$/) { print line; open = 0; joined = 1 } next } \
	    { print }' $(NETLIST) > $(CELLS_BAD_DIR)/netlist.v
	@$(PIN) python3 scripts/cells_by_unit.py $(CELLS_BAD_DIR)/netlist.v $(UNIT_LIBS) > $(CELLS_BAD_DIR)/run.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^ERROR: .* has [0-9]* instances and [0-9]* were read" $(CELLS_BAD_DIR)/run.log; then \
	    echo "PASS one_line_register: the netlist with a register on one line failed"; \
	else \
	    echo "FAIL one_line_register: exit $$status, see $(CELLS_BAD_DIR)/run.log"; exit 1; \
	fi

# Workload power of a sign-off run by unit (specification, Power), with the clock gating estimate
# when LOAD_RATES names the rates that load-rates writes
SIGNOFF_DIR ?= $(BUILD)/signoff/kluang_ifc$(if $(narrow),_narrow)_eco
POWER_DIR ?= $(BUILD)/power$(if $(narrow),_narrow)
POWER_OPTIONS = --limits signoff/kluang_ifc.limits.toml $(if $(LOAD_RATES),--rates $(LOAD_RATES)) \
    $(if $(POWER_TARGET_MW),--target-mw $(POWER_TARGET_MW))

.PHONY: power-by-unit test-power-by-unit load-rates
power-by-unit:
	@mkdir -p $(POWER_DIR)
	@$(PIN) python3 scripts/power_by_unit.py $(SIGNOFF_DIR) $(POWER_OPTIONS) > $(POWER_DIR)/power_by_unit.rpt; \
	status=$$?; cat $(POWER_DIR)/power_by_unit.rpt; exit $$status

# The same sign-off folder with its power table cut short must fail.
test-power-by-unit:
	@rm -rf $(POWER_DIR)/truncated && mkdir -p $(POWER_DIR)/truncated/power
	@for part in layout activity report.json power/power.tcl; do \
	    ln -s $(abspath $(SIGNOFF_DIR))/$$part $(POWER_DIR)/truncated/$$part || exit 1; done
	@head -c 20000000 $(SIGNOFF_DIR)/power/instances.tsv > $(POWER_DIR)/truncated/power/instances.tsv
	@$(PIN) python3 scripts/power_by_unit.py $(POWER_DIR)/truncated $(POWER_OPTIONS) > $(POWER_DIR)/truncated.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^FAIL .*instances.tsv line [0-9]* can't be parsed" $(POWER_DIR)/truncated.log; then \
	    echo "PASS truncated: the power table cut short failed"; \
	else \
	    echo "FAIL truncated: exit $$status, see $(POWER_DIR)/truncated.log"; exit 1; \
	fi

# Worst clock-gating checks at the 223 gate enables in a sign-off run's functional timing
.PHONY: enable-paths test-enable-paths
enable-paths:
	@$(PIN) python3 scripts/enable_paths.py $(SIGNOFF_DIR)

# A copy of the run's slow table without one enable's rows must fail.
test-enable-paths:
	@rm -rf $(POWER_DIR)/enables && mkdir -p $(POWER_DIR)/enables/timing/func/SS $(POWER_DIR)/enables/timing/func/FF
	@grep -v 'clockgate$$_14/ENA' $(SIGNOFF_DIR)/timing/func/SS/sta.tsv > $(POWER_DIR)/enables/timing/func/SS/sta.tsv
	@ln -s $(abspath $(SIGNOFF_DIR))/timing/func/FF/sta.tsv $(POWER_DIR)/enables/timing/func/FF/sta.tsv
	@python3 scripts/enable_paths.py $(POWER_DIR)/enables > $(POWER_DIR)/enables.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL SS setup: 222 enables timed' $(POWER_DIR)/enables.log; then \
	    echo "PASS enable_missing: the table without one enable failed"; \
	else \
	    echo "FAIL enable_missing: exit $$status, see $(POWER_DIR)/enables.log"; exit 1; \
	fi

# Load rate of every clock gate of a gate netlist (NETLIST=...) in the testbench's workload run:
# a probe generated from the netlist counts the rising edges of each gate's output.
LOAD_DIR ?= $(BUILD)/load_rates
LOAD_RUN := $(subst $(comma), ,$(filter %=workload,$(SIM_RUNS)))
load-rates: $(OWN_DIR)/cells.v $(NETLIST)
	@mkdir -p $(LOAD_DIR)
	@$(PIN) python3 scripts/load_rates.py probe $(NETLIST) $(LOAD_DIR) kluang_ifc_tb.dut $(UNIT_LIBS) > $(LOAD_DIR)/probe.log; \
	status=$$?; cat $(LOAD_DIR)/probe.log; exit $$status
	@$(call gate_copy,$(NETLIST),$(LOAD_DIR)/netlist.v)
	@$(SIMULATE_GATES) -Itb $(OWN_DIR)/cells.v $(MACRO_MODELS) $(LOAD_DIR)/netlist.v $(filter tb/%,$(SIM_SOURCES)) \
	    $(LOAD_DIR)/load_probe.sv --top kluang_ifc_tb $(LOAD_RUN) +period_ns=0.941 > $(LOAD_DIR)/workload.log 2>&1; \
	status=$$?; test $$status -eq 0 || { tail -5 $(LOAD_DIR)/workload.log; echo "FAIL the workload run ended with $$status"; exit 1; }
	@$(PIN) python3 scripts/load_rates.py rates $(LOAD_DIR) $(LOAD_DIR)/workload.log > $(LOAD_DIR)/load_rates.rpt; \
	status=$$?; cat $(LOAD_DIR)/load_rates.rpt; exit $$status

# Registers kept on the free-running clock, from the timing of the sign-off in SIGNOFF_DIR. The list's
# header names that sign-off by TIMING_SOURCE, as in TIMING_SOURCE="release 1.0's signed-off timing (run 32)".
TIMING_WORK ?= $(BUILD)/timing_lists
TIMING_LIST ?= flow/free_running_registers.txt
.PHONY: timing-lists
timing-lists:
	@test -n "$(TIMING_SOURCE)" || { echo "timing-lists: name the sign-off of $(SIGNOFF_DIR) with TIMING_SOURCE"; exit 1; }
	$(PIN) tclsh scripts/timing_lists.tcl $(SIGNOFF_DIR) $(TIMING_LIST) $(TIMING_WORK) "$(TIMING_SOURCE)"

# Static IR drop map of a sign-off run, from its voltage reports and the layout's DEF
IR_DIR ?= $(BUILD)/signoff/kluang_ifc$(if $(narrow),_narrow)_eco/ir
IR_DEF ?= $(ECO_FLOW_DIR)/final.def
IR_MAP ?= $(FLOW_DIR)/ir_drop.png
IR_TITLE ?= $(if $(narrow),Narrow,Base) outline
ir-map:
	QT_QPA_PLATFORM=offscreen $(PIN) klayout -z -nc -rx -r flow/ir_map.py -rd ir_dir=$(IR_DIR) -rd def_path=$(IR_DEF) \
	    -rd lef_dir=$(FLOW_HOME)/platforms/asap7/lef -rd image=$(IR_MAP) -rd title="$(IR_TITLE)"

# The README's picture: the routed base layout of build/flow, reduced by ImageMagick
.PHONY: readme-picture
readme-picture: $(FLOW_DIR)/final.png
	convert $< -resize 640x -colors 64 -strip doc/images/kluang_ifc_routed.png
