RXEQ_HOME := $(abspath .)
include tools/tools.mk

TOP := rxeq
.DEFAULT_GOAL := place
QUAD_TERMS ?= 4
THREADS := 8
BUILD := build/$(TOP)
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NLDM := $(PLATFORM_DIR)/lib/NLDM
VTS := RVT LVT
MACROS := fakeram_256x64 fakeram7_64x28 fakeram7_64x256
SLOW_LIBS := $(foreach vt,$(VTS),$(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz $(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(foreach macro,$(MACROS),$(NLDM)/$(macro).lib)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Small cells are barred as in the platform, and so is every flop kind without a scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* DHLx* DLLx*

# STAGE INPUTS
# A stage is redone when the content of its inputs changes: each hash file is rewritten only then.
HASHES := $(BUILD)/hash
define content_hash
	@mkdir -p $(HASHES)
	@{ echo "$(2)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(HASHES)/synth.sha: FORCE
	$(call content_hash,design.json $(RTL_FILES) tools/synth.tcl constraints/func.sdc,QUAD_TERMS=$(QUAD_TERMS) $(SLOW_LIBS))
$(HASHES)/floorplan.sha: FORCE
	$(call content_hash,flow/config.mk flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/gates.tcl flow/pdn.tcl \
	  flow/scan_swap.tcl constraints/func.sdc constraints/flow.sdc,$(DONT_USE))
$(HASHES)/gpl.sha: FORCE
	$(call content_hash,flow/regions.tcl flow/place_relax.tcl flow/scan_stitch.tcl flow/check_stage.tcl)
$(HASHES)/place.sha: FORCE
	$(call content_hash,flow/config.mk)

.PHONY: FORCE
FORCE:

# SYNTHESIS
SYNTH := $(BUILD)/synth
NETLIST := $(SYNTH)/$(TOP).v

.PHONY: synth
synth: $(NETLIST)
$(NETLIST): $(HASHES)/synth.sha
	@echo "synthesis of $(TOP) (log in $(BUILD)/synth.log)"
	@rm -rf $(SYNTH)
	@SYNTH_OUT=$(SYNTH) TOP=$(TOP) QUAD_TERMS=$(QUAD_TERMS) THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" \
	  SDC=constraints/func.sdc SYNTH_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" TECH_LEF=$(TECH_LEF) \
	  CELL_LEFS="$(CELL_LEFS)" $(SYNTH_RUN) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(BUILD)/synth.log || true

# LAYOUT
# The stock flow runs each step unconditionally here; the hashes above decide which steps are due.
FLOW_WORK := $(RXEQ_HOME)/$(BUILD)/flow
RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/base
LOGS := $(FLOW_WORK)/logs/asap7/$(TOP)/base
FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(RXEQ_HOME)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) OPENROAD_EXE=$(PLACE_ROUTE) RXEQ_HOME=$(RXEQ_HOME) RXEQ_NETLIST=$(RXEQ_HOME)/$(NETLIST) \
  "DONT_USE_CELLS=$(DONT_USE)"
LAYOUT_ENV := PLATFORM_DIR=$(PLATFORM_DIR) RXEQ_SDC=$(RXEQ_HOME)/constraints/func.sdc MACRO_NAMES="$(MACROS)" SLOW_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)"

.PHONY: floorplan gpl place
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(NETLIST) $(HASHES)/floorplan.sha
	@echo "floorplan (log in $(BUILD)/floorplan.log)"
	@mkdir -p $(RESULTS)
	@cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	@cp constraints/func.sdc $(RESULTS)/func.sdc
	@cp constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc
	@$(FLOW) do-1_synth do-floorplan > $(BUILD)/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan.log; exit 1; }
	@grep -h "^Floorplan:\|^Scan swap:" $(LOGS)/2_1_floorplan.log

gpl: $(BUILD)/gpl.def
$(BUILD)/gpl.def: $(RESULTS)/2_floorplan.odb $(HASHES)/gpl.sha
	@echo "global placement and scan stitching (log in $(BUILD)/gpl.log)"
	@$(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp > $(BUILD)/gpl.log 2>&1 || { tail -20 $(BUILD)/gpl.log; exit 1; }
	@grep -h "^Scan chain" $(LOGS)/3_3_place_gp.log
	@LAYOUT_ODB=$(RESULTS)/3_3_place_gp.odb LAYOUT_DEF=$@.new LAYOUT_NETLIST=$(BUILD)/gpl.v \
	  REPORT=$(BUILD)/gpl_checks.txt LEGAL=0 $(LAYOUT_ENV) $(PLACE_ROUTE) -exit flow/check_stage.tcl > $(BUILD)/gpl_checks.log 2>&1 \
	  || { tail -30 $(BUILD)/gpl_checks.log; exit 1; }
	@mv $@.new $@
	@cat $(BUILD)/gpl_checks.txt

place: $(BUILD)/place.def
$(BUILD)/place.def: $(BUILD)/gpl.def $(HASHES)/place.sha
	@echo "repair and detailed placement (log in $(BUILD)/place.log)"
	@$(FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; exit 1; }
	@LAYOUT_ODB=$(RESULTS)/3_place.odb LAYOUT_DEF=$@.new LAYOUT_NETLIST=$(BUILD)/place.v \
	  REPORT=$(BUILD)/place_checks.txt LEGAL=1 $(LAYOUT_ENV) $(PLACE_ROUTE) -exit flow/check_stage.tcl > $(BUILD)/place_checks.log 2>&1 \
	  || { tail -30 $(BUILD)/place_checks.log; exit 1; }
	@mv $@.new $@
	@cat $(BUILD)/place_checks.txt
	@LAYOUT_DEF=$@ LAYOUT_IMAGE=$(BUILD)/place.png QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) \
	  openroad -exit flow/image.tcl > $(BUILD)/image.log 2>&1

# CHECKS
PLACED ?= $(BUILD)/place.def

# Spare cells, by instance name, that the floorplan, scan and trunk checks keep out of the chains and the gated share.
# It is empty for releases 1.0 to 1.2, which have none.
SPARE_PATTERN ?=
SPARE_USED ?=

.PHONY: check-floorplan check-floorplan-bad early equiv
check-floorplan: $(PLACED) $(NETLIST)
	@LAYOUT_DEF=$(PLACED) LEGAL=$(if $(findstring gpl,$(notdir $(PLACED))),0,1) FLOW_CONFIG=flow/config.mk SYNTH_NETLIST=$(NETLIST) \
	  SPARE_PATTERN="$(SPARE_PATTERN)" SPARE_USED="$(SPARE_USED)" $(LAYOUT_ENV) openroad -exit flow/check_floorplan.tcl

# The bad case must fail the check; the target passes only when it does.
check-floorplan-bad:
	@if LAYOUT_DEF=tests/cases/floorplan_bad/layout.def LEGAL=1 FLOW_CONFIG=tests/cases/floorplan_bad/config.mk \
	  SYNTH_NETLIST=tests/cases/floorplan_bad/netlist.v $(LAYOUT_ENV) \
	  openroad -exit flow/check_floorplan.tcl > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	  echo "The floorplan check passed a bad layout"; exit 1; \
	else echo "The floorplan check refuses the bad layout, as it must:"; grep FAIL $(BUILD)/check_floorplan_bad.log; fi

early: $(PLACED)
	signoff run signoff/$(TOP).toml --early $(PLACED)

equiv: $(BUILD)/gpl.def
	$(EQUIV_RUN)

# REFERENCE MODEL
.PHONY: model-test
model-test:
	OMP_NUM_THREADS=1 python3 -m pytest -q -p no:cacheprovider model/test_model.py

# CONTINUOUS INTEGRATION
# The steps run in groups that .ci/steps.py names, each group in order in a copy of the sources of its own under
# build/ci, and the groups side by side (CI_JOBS at a time, one for every two cores by default). Every step runs even
# after a failure, and the last lines give each step's result and time and count them.
CI_STEPS := model-test ci-bench gpl equiv ci-early ci-check-floorplan check-floorplan-bad ci-own ci-framing ci-grade ci-spares ci-stop \
  ci-power ci-area ci-area-bench ci-mem ci-mem-bench mem-lockstep-short ci-speed ci-speed-bench speed-lockstep-short

.PHONY: ci ci-bench ci-early ci-check-floorplan
ci:
	@python3 .ci/steps.py $(CI_STEPS)

ci-bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-ci-bench

# The project's own checks on the netlist and layout that CI placed, chains stitched.
ci-own:
	$(MAKE) --no-print-directory own-checks SCAN_NETLIST=$(BUILD)/gpl.v XSIM_NETLIST=$(BUILD)/gpl.v OWN_DEF=$(BUILD)/gpl.def

ci-early:
	$(MAKE) --no-print-directory early PLACED=$(BUILD)/gpl.def

ci-check-floorplan:
	$(MAKE) --no-print-directory check-floorplan PLACED=$(BUILD)/gpl.def

# CLOCK TREE, ROUTING AND GDS
include flow/route.mk

# HAND-OFF VIEWS
include flow/views.mk

# OWN SIGN-OFF CHECKS
include signoff/own.mk

# RELEASE 1.1
include eco/framing.mk
include eco/framing_views.mk

# RELEASE 1.2
include grade/grade.mk

# RELEASE 1.3
include spare/spare.mk
include spare/checks.mk

# RELEASE 1.4
include eco/stop.mk

# RELEASE 1.5
# The copies of the sources that releases 1.2 to 1.4 make hold no power folder, so their Makefiles skip it.
include $(wildcard power/power.mk)

# RELEASE 1.6
# The copies of the sources that releases 1.2 to 1.5 make hold no area folder, so their Makefiles skip it.
include $(wildcard area/area.mk)

# RELEASE 1.7
# The copies of the sources that releases 1.2 to 1.6 make hold no mem folder, so their Makefiles skip it.
include $(wildcard mem/mem.mk)

# RELEASE 1.8
# The copies of the sources that releases 1.2 to 1.7 make hold no speed folder, so their Makefiles skip it.
include $(wildcard speed/speed.mk)

# SIGN-OFF
# Every stage is rebuilt from an empty build folder, then the sign-off command and the project's own checks run on the
# routed layout. Every step runs even after a failure, and the last line counts them.
# SIGNOFF_ARGS=--record renews runs/signoff.csv, which the record check compares with.
SIGNOFF_ARGS ?=
SIGNOFF_STEPS := trunk-report trunk-report-bad check-floorplan check-floorplan-bad own-checks

.PHONY: signoff
signoff:
	@rm -rf $(BUILD)
	@$(MAKE) --no-print-directory final
	@failed=0; \
	echo "== signoff run"; signoff run signoff/$(TOP).toml $(SIGNOFF_ARGS) || { failed=$$((failed + 1)); echo "FAILED signoff run"; }; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step PLACED=$(BUILD)/final.def OWN_DEF=$(BUILD)/final.def \
	    SCAN_NETLIST=$(BUILD)/final.v XSIM_NETLIST=$(BUILD)/final.v \
	    || { failed=$$((failed + 1)); echo "FAILED $$step"; }; \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0

# HAND-OFF
# The whole sign-off from an empty build folder, then the views of that same layout and their checks.
.PHONY: handoff
handoff:
	@$(MAKE) --no-print-directory signoff
	@echo "== views"
	@$(MAKE) --no-print-directory views
	@echo "== views-check-bad"
	@$(MAKE) --no-print-directory views-check-bad
