# Kluang-IFC build

include tools/tools.mk

WAYS ?= 6
BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
RTL := rtl/kl_pkg.sv $(filter-out rtl/kl_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/func.sdc constraints/shift.sdc constraints/common.sdc

export FLOW_DIR
export NETLIST := $(SYNTH_DIR)/kluang_ifc.v

.PHONY: synth floorplan place picture ci-flow clean-flow FORCE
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
	$(call inputs_hash,WAYS=$(WAYS),$(RTL) $(SDC) tools/synth.tcl tools/tools.mk)

$(SYNTH_DIR)/kluang_ifc.v: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTHESIS) $(SYNTH_DIR) $(WAYS) constraints/func.sdc $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

$(FLOW_DIR)/floorplan.sha: FORCE | $(NETLIST)
	$(call inputs_hash,floorplan,$(NETLIST) $(SDC) flow/settings.tcl flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.sha
	$(LAYOUT) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 || { tail -20 $(FLOW_DIR)/floorplan.log; exit 1; }

$(FLOW_DIR)/global_place.sha: FORCE | $(FLOW_DIR)/floorplan.odb
	$(call inputs_hash,global_place,$(FLOW_DIR)/floorplan.sha $(SDC) flow/settings.tcl flow/global_place.tcl flow/scan.tcl)

$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/global_place.sha
	$(LAYOUT) flow/global_place.tcl > $(FLOW_DIR)/global_place.log 2>&1 || { tail -20 $(FLOW_DIR)/global_place.log; exit 1; }

$(FLOW_DIR)/place.sha: FORCE | $(FLOW_DIR)/global_place.odb
	$(call inputs_hash,place,$(FLOW_DIR)/global_place.sha $(SDC) flow/settings.tcl flow/place.tcl)

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.sha
	$(LAYOUT) flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 || { tail -20 $(FLOW_DIR)/place.log; exit 1; }

$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(PIN) openroad -exit -no_init flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

# Through global placement, then the checks; a report that is missing or can't be read fails.
ci-flow: $(FLOW_DIR)/global_place.odb
	rm -f $(FLOW_DIR)/reports/check_setup.rpt $(FLOW_DIR)/reports/macros.rpt $(FLOW_DIR)/reports/supplies.rpt
	$(LAYOUT) flow/checks.tcl > $(FLOW_DIR)/checks.log 2>&1 || { tail -20 $(FLOW_DIR)/checks.log; exit 1; }
	tclsh flow/ci_verdict.tcl $(FLOW_DIR)

clean-flow:
	rm -rf $(FLOW_DIR)

# Clock tree, routing and streaming
-include flow/backend.mk
