# ECO of release 1.2 on release 1.1's routed layouts, included by the Makefile

.PHONY: eco-source eco-synth eco-layout eco-sim eco-handoff

ECO_PATCH := eco/ecc_inject_written.patch
ECO_SRC := $(BUILD)/eco/src
ECO_SYNTH_DIR := $(BUILD)/eco/synth
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_FLOW_DIR := $(BUILD)/eco/$(if $(narrow),narrow,flow)
ECO_CONFIG := signoff/kluang_ifc$(if $(narrow),_narrow)_eco.toml

eco-source: $(ECO_SRC)/design.json
eco-synth: $(ECO_SYNTH_DIR)/kluang_ifc.v

# The patched copy: RTL, testbench and test inputs with the patch applied, and a design.json that
# names them
$(ECO_SRC)/inputs.sha: FORCE
	$(call inputs_hash,eco source,$(ECO_PATCH) eco/design_json.py design.json $(sort $(wildcard rtl/* tb/* tests/whitebox/* tests/cases/*)))

$(ECO_SRC)/design.json: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	cp -r tests/whitebox tests/cases $(ECO_SRC)/tests/
	patch -s -d $(ECO_SRC) -p1 < $(ECO_PATCH)
	python3 eco/design_json.py design.json $(ECO_SRC) > $@.new && mv $@.new $@

# Synthesis of the patched RTL, which the sign-off command proves the ECO's netlist equal to
$(ECO_SYNTH_DIR)/inputs.sha: FORCE | $(ECO_SRC)/design.json
	$(call inputs_hash,WAYS=$(WAYS),$(ECO_SRC)/inputs.sha $(SDC) tools/synth.tcl tools/tools.mk flow/settings.tcl flow/free_running_registers.txt flow/free_running_registers_narrow.txt)

$(ECO_SYNTH_DIR)/kluang_ifc.v: $(ECO_SYNTH_DIR)/inputs.sha
	rm -rf $(ECO_SYNTH_DIR)/stages $(ECO_SYNTH_DIR)/hints
	$(SYNTHESIS) $(ECO_SYNTH_DIR) $(WAYS) constraints/func.sdc $(ECO_RTL) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@! grep -E '$(SYNTHESIS_FAULTS)' $(ECO_SYNTH_DIR)/synth.log || { rm -f $@; echo "synthesis: a free-running register name matches no register"; exit 1; }

# The frozen layout of the outline, then the change in its routed database and the finishing
# stages in a folder of its own
ECO_MAKE = FLOW_DIR=$(ECO_FLOW_DIR) ECO_START=$(FLOW_DIR)/final.odb
eco-layout: $(ECO_SRC)/design.json $(ECO_SYNTH_DIR)/kluang_ifc.v
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory finish $(ECO_MAKE)

eco-handoff: eco-layout
	$(MAKE) --no-print-directory handoff $(ECO_MAKE)

# The own checks on the ECO's layout and the patched RTL
ECO_CHECKS = ROUTED_DIR=$(ECO_FLOW_DIR) GATE_NETLIST=$(ECO_FLOW_DIR)/final.v VT_DESIGN=$(ECO_FLOW_DIR)/final.def RESET_RTL="$(ECO_RTL)"

# Every bench run of the patched copy in the simulator
eco-sim: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory sim SIM_TREE=$(ECO_SRC) SIM_DIR=$(BUILD)/eco/sim
