# Clock tree, routing and streaming, included by the Makefile

.PHONY: cts global_route route eco finish handoff

CORNERS := slow fast
STAGE_REPORTS = $(foreach corner,$(CORNERS),$(FLOW_DIR)/reports/$(1)_$(corner)_summary.rpt)

cts: $(FLOW_DIR)/cts.odb $(call STAGE_REPORTS,cts)
global_route: $(FLOW_DIR)/global_route.odb $(call STAGE_REPORTS,global_route)
route: $(FLOW_DIR)/route.odb $(call STAGE_REPORTS,route)
eco: $(FLOW_DIR)/eco.odb
finish: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.png $(call STAGE_REPORTS,final)

$(FLOW_DIR)/cts.sha: FORCE | $(FLOW_DIR)/place.odb
	$(call inputs_hash,cts,$(FLOW_DIR)/place.sha $(SDC) flow/settings.tcl flow/cts.tcl $(LAYOUT_HOOKS))

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.sha
	$(LAYOUT) flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1 || { tail -20 $(FLOW_DIR)/cts.log; exit 1; }

$(FLOW_DIR)/global_route.odb: $(FLOW_DIR)/cts.odb flow/global_route.tcl $(LAYOUT_HOOKS)
	$(LAYOUT) flow/global_route.tcl > $(FLOW_DIR)/global_route.log 2>&1 || { tail -20 $(FLOW_DIR)/global_route.log; exit 1; }

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/global_route.odb flow/route.tcl $(LAYOUT_HOOKS)
	$(LAYOUT) flow/route.tcl > $(FLOW_DIR)/route.log 2>&1 || { tail -20 $(FLOW_DIR)/route.log; exit 1; }

# The last violations are repaired on the routed database, and the changed nets are routed again.
# With ECO_START, the ECO of flow/eco.mk takes the place of this stage on a finished database.
ifeq ($(ECO_START),)
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/route.odb flow/eco.tcl $(LAYOUT_HOOKS)
	$(LAYOUT) flow/eco.tcl > $(FLOW_DIR)/eco.log 2>&1 || { tail -20 $(FLOW_DIR)/eco.log; exit 1; }
else
$(FLOW_DIR)/eco.odb: $(ECO_START) flow/eco_inject.tcl $(LAYOUT_HOOKS)
	@mkdir -p $(@D)
	ECO_START=$(ECO_START) $(LAYOUT) flow/eco_inject.tcl > $(FLOW_DIR)/eco.log 2>&1 || { tail -20 $(FLOW_DIR)/eco.log; exit 1; }
endif

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/eco.odb flow/finish.tcl
	$(LAYOUT) flow/finish.tcl > $(FLOW_DIR)/finish.log 2>&1 || { tail -20 $(FLOW_DIR)/finish.log; exit 1; }

# One corner a session, so that hold is judged as sign-off judges it
$(FLOW_DIR)/reports/%_slow_summary.rpt: $(FLOW_DIR)/%.odb flow/report.tcl
	STAGE=$* CORNER=slow $(LAYOUT) flow/report.tcl > $(FLOW_DIR)/report_$*_slow.log 2>&1 || { tail -20 $(FLOW_DIR)/report_$*_slow.log; exit 1; }

$(FLOW_DIR)/reports/%_fast_summary.rpt: $(FLOW_DIR)/%.odb flow/report.tcl
	STAGE=$* CORNER=fast $(LAYOUT) flow/report.tcl > $(FLOW_DIR)/report_$*_fast.log 2>&1 || { tail -20 $(FLOW_DIR)/report_$*_fast.log; exit 1; }

# GDS: the routed DEF with the cells' own layouts, streamed by KLayout
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb flow/stream.py
	$(PIN) klayout -zz -r flow/stream.py -rd platform=$(FLOW_HOME)/platforms/asap7 \
	    -rd def_path=$(FLOW_DIR)/final.def -rd gds_path=$@ > $(FLOW_DIR)/stream.log 2>&1 || { tail -20 $(FLOW_DIR)/stream.log; exit 1; }

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.odb flow/final_picture.tcl
	QT_QPA_PLATFORM=offscreen $(PIN) openroad -exit -no_init flow/final_picture.tcl > $(FLOW_DIR)/final_picture.log 2>&1 || { tail -20 $(FLOW_DIR)/final_picture.log; exit 1; }

# Hand-off views
HANDOFF_DIR ?= $(FLOW_DIR)/handoff
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/kluang_ifc_$(1),.lib .spef .sdc)
HANDOFF_INPUTS := $(FLOW_DIR)/final.odb flow/handoff.tcl constraints/model.sdc $(SDC)

handoff: $(HANDOFF_DIR)/kluang_ifc.lef $(foreach corner,$(CORNERS),$(call HANDOFF_VIEWS,$(corner))) $(HANDOFF_DIR)/kluang_ifc.v $(HANDOFF_DIR)/kluang_ifc.gds

# One corner a session, so that the fast model keeps its own clock-to-output times; the abstract
# comes with the slow corner.
$(HANDOFF_DIR)/kluang_ifc.lef $(call HANDOFF_VIEWS,slow) &: $(HANDOFF_INPUTS)
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_DIR=$(HANDOFF_DIR) CORNER=slow $(LAYOUT) flow/handoff.tcl > $(HANDOFF_DIR)/handoff_slow.log 2>&1 || { tail -20 $(HANDOFF_DIR)/handoff_slow.log; exit 1; }

$(call HANDOFF_VIEWS,fast) &: $(HANDOFF_INPUTS)
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_DIR=$(HANDOFF_DIR) CORNER=fast $(LAYOUT) flow/handoff.tcl > $(HANDOFF_DIR)/handoff_fast.log 2>&1 || { tail -20 $(HANDOFF_DIR)/handoff_fast.log; exit 1; }

$(HANDOFF_DIR)/kluang_ifc.v: $(FLOW_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/final.v $@

$(HANDOFF_DIR)/kluang_ifc.gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Hand-off check: both outlines' views read by a one-instance top, against each routed block
BASE_VIEWS ?= $(BUILD)/eco/flow/handoff
NARROW_VIEWS ?= $(BUILD)/eco/narrow/handoff
BASE_LAYOUT_DIR ?= $(BUILD)/eco/flow
NARROW_LAYOUT_DIR ?= $(BUILD)/eco/narrow
HANDOFF_CHECK_DIR ?= $(BUILD)/handoff_check

.PHONY: check-handoff test-check-handoff pin-lists

# Release 1.0 pin lists, which every later abstract of the same outline must match exactly. They
# are written from the routed DEFs of the release run (PIN_RUN names it) and committed.
RELEASE_PINS_BASE := tests/cases/pins_release_1_0_base.txt
RELEASE_PINS_NARROW := tests/cases/pins_release_1_0_narrow.txt
PIN_DEF ?= $(BASE_LAYOUT_DIR)/final.def
PIN_NARROW_DEF ?= $(NARROW_LAYOUT_DIR)/final.def

pin-lists:
	@test -n "$(PIN_RUN)" || { echo "FAIL PIN_RUN must give the number of the release run that wrote $(PIN_DEF) and $(PIN_NARROW_DEF)"; exit 1; }
	$(PIN) tclsh scripts/pin_list.tcl $(PIN_DEF) "release 1.0 (commit 0bb3320), base outline, from the routed layout of run $(PIN_RUN)" \
	    > $(RELEASE_PINS_BASE).new || { rm -f $(RELEASE_PINS_BASE).new; exit 1; }
	$(PIN) tclsh scripts/pin_list.tcl $(PIN_NARROW_DEF) "release 1.0 (commit 0bb3320), narrow outline, from the routed layout of run $(PIN_RUN)" \
	    > $(RELEASE_PINS_NARROW).new || { rm -f $(RELEASE_PINS_BASE).new $(RELEASE_PINS_NARROW).new; exit 1; }
	mv $(RELEASE_PINS_BASE).new $(RELEASE_PINS_BASE)
	mv $(RELEASE_PINS_NARROW).new $(RELEASE_PINS_NARROW)

# One step of scripts/check_handoff.tcl: step, outline, views, layout, corner
define handoff_check
	CHECK_STEP=$(1) FLOW_DIR=$(4) HANDOFF_DIR=$(3) CHECK_DIR=$(HANDOFF_CHECK_DIR)/$(2) CORNER=$(5) $(6) \
	    $(LAYOUT) scripts/check_handoff.tcl > $(HANDOFF_CHECK_DIR)/$(2)/$(1)_$(5).log 2>&1
endef

check-handoff:
	@for views in $(BASE_VIEWS) $(NARROW_VIEWS); do \
	    test -d $$views || { echo "FAIL the views in $$views are missing: make handoff and make handoff OUTLINE=narrow build them"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_CHECK_DIR)/base $(HANDOFF_CHECK_DIR)/narrow
	@rm -f $(HANDOFF_CHECK_DIR)/base/*.log $(HANDOFF_CHECK_DIR)/narrow/*.log $(HANDOFF_CHECK_DIR)/*/block_*.txt
	@status=0; \
	$(call handoff_check,pins,base,$(BASE_VIEWS),$(BASE_LAYOUT_DIR),slow,RELEASE_PINS=$(RELEASE_PINS_BASE)) || status=1; \
	$(call handoff_check,pins,narrow,$(NARROW_VIEWS),$(NARROW_LAYOUT_DIR),slow,BASE_HANDOFF_DIR=$(BASE_VIEWS) RELEASE_PINS=$(RELEASE_PINS_NARROW)) || status=1; \
	for outline in base narrow; do \
	    log=$(HANDOFF_CHECK_DIR)/$$outline/pins_slow.log; \
	    grep -E '^(PASS|FAIL|handoff check:)' $$log | sed "s/^/$$outline pins: /"; \
	    grep -q '^handoff check:' $$log || { echo "$$outline pins: FAIL, no verdict, see $$log"; status=1; }; \
	done; \
	for corner in slow fast; do \
	    { $(call handoff_check,block,base,$(BASE_VIEWS),$(BASE_LAYOUT_DIR),$$corner) && \
	      $(call handoff_check,top,base,$(BASE_VIEWS),$(BASE_LAYOUT_DIR),$$corner); } || status=1; \
	    { $(call handoff_check,block,narrow,$(NARROW_VIEWS),$(NARROW_LAYOUT_DIR),$$corner) && \
	      $(call handoff_check,top,narrow,$(NARROW_VIEWS),$(NARROW_LAYOUT_DIR),$$corner); } || status=1; \
	    for outline in base narrow; do \
	        log=$(HANDOFF_CHECK_DIR)/$$outline/top_$$corner.log; \
	        test -s $$log || log=$(HANDOFF_CHECK_DIR)/$$outline/block_$$corner.log; \
	        grep -E '^(FAIL|NOTE|handoff check:)' $$log | sed "s/^/$$outline $$corner: /"; \
	        grep -q '^handoff check:' $$log || { echo "$$outline $$corner: FAIL, no verdict, see $$log"; status=1; }; \
	    done; \
	done; \
	exit $$status

# Broken copies of the views, each of which must fail the check with its own message
test-check-handoff:
	@mkdir -p $(HANDOFF_CHECK_DIR)/bad
	@$(PIN) tclsh tests/check_handoff_bad.tcl $(BASE_VIEWS) $(BASE_LAYOUT_DIR) $(NARROW_VIEWS) $(NARROW_LAYOUT_DIR) \
	    $(RELEASE_PINS_BASE) $(RELEASE_PINS_NARROW) $(HANDOFF_CHECK_DIR)/bad $(LAYOUT)
