# RELEASE 1.1: MISFRAMED-BLOCK ECO
# The patches in eco/framing/ are applied to a copy of the sources under build/framing/src, so that every file of release
# 1.0 stays as it is and make still rebuilds the 1.0 layout. The ECO then edits that routed layout.
FRAMING := build/framing
FRAMING_SRC := $(FRAMING)/src
FRAMING_PATCHES := $(sort $(wildcard eco/framing/*.patch))
FRAMING_COPIED := rtl tb model tests constraints design.json doc/interface.rst

$(HASHES)/framing_src.sha: FORCE
	$(call content_hash,eco/copy_design.py $(FRAMING_PATCHES) $(shell find $(FRAMING_COPIED) -type f | sort),)

.PHONY: framing-src
framing-src: $(FRAMING)/design.json
$(FRAMING)/design.json: $(HASHES)/framing_src.sha
	@echo "patched copy of the sources in $(FRAMING_SRC)"
	@rm -rf $(FRAMING_SRC)
	@mkdir -p $(FRAMING_SRC)/doc
	@cp -r $(filter-out doc/%,$(FRAMING_COPIED)) $(FRAMING_SRC)/
	@cp doc/interface.rst $(FRAMING_SRC)/doc/
	@for patch in $(FRAMING_PATCHES); do \
	  patch -d $(FRAMING_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@python3 eco/copy_design.py $(FRAMING_SRC) > $@.new
	@mv $@.new $@

# The release 1.1 configuration's lock, design and bench checks on the patched copy, and its model tests.
.PHONY: ci-framing
ci-framing: $(FRAMING)/design.json
	OMP_NUM_THREADS=1 python3 -m pytest -q -p no:cacheprovider $(FRAMING_SRC)/model/test_model.py
	signoff run signoff/$(TOP)_framing.toml --only lock,design,bench -j 4 --out build/signoff-ci-framing

# SYNTHESIS OF THE PATCHED RTL
# The same script as for release 1.0. The ECO takes the new registers' logic from this netlist, and sign-off compares the
# layout with it.
FRAMING_SYNTH := $(FRAMING)/synth
FRAMING_NETLIST := $(FRAMING_SYNTH)/$(TOP).v
FRAMING_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FRAMING)/design.json"))["files"]))')

# Only the content of the patched RTL and constraints decides whether it is due, not a new copy of the sources.
$(HASHES)/framing_synth.sha: $(FRAMING)/design.json FORCE
	$(call content_hash,$(FRAMING_RTL) $(FRAMING_SRC)/constraints/func.sdc tools/synth.tcl,QUAD_TERMS=$(QUAD_TERMS) $(SLOW_LIBS))

.PHONY: framing-synth
framing-synth: $(FRAMING_NETLIST)
$(FRAMING_NETLIST): $(HASHES)/framing_synth.sha
	@echo "synthesis of the patched RTL (log in $(FRAMING)/synth.log)"
	@rm -rf $(FRAMING_SYNTH)
	@SYNTH_OUT=$(FRAMING_SYNTH) TOP=$(TOP) QUAD_TERMS=$(QUAD_TERMS) THREADS=$(THREADS) RTL_FILES="$(FRAMING_RTL)" \
	  SDC=$(FRAMING_SRC)/constraints/func.sdc SYNTH_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" TECH_LEF=$(TECH_LEF) \
	  CELL_LEFS="$(CELL_LEFS)" $(SYNTH_RUN) > $(FRAMING)/synth.log 2>&1 || { tail -20 $(FRAMING)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(FRAMING)/synth.log || true

# ECO ON THE ROUTED LAYOUT OF RELEASE 1.0
# The ECO runs in a flow variant of its own. It reads the 1.0 database that the final stage of release 1.0 reads, and
# writes 5_route.odb of its variant, from which fill, the final report and the GDS follow as for release 1.0.
FRAMING_VARIANT := framing
FRAMING_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/$(FRAMING_VARIANT)
FRAMING_LOGS := $(FLOW_WORK)/logs/asap7/$(TOP)/$(FRAMING_VARIANT)
FRAMING_FLOW = $(FLOW) DESIGN_CONFIG=$(RXEQ_HOME)/flow/route_config.mk FLOW_VARIANT=$(FRAMING_VARIANT) \
  RXEQ_SDC=$(RXEQ_HOME)/$(FRAMING_SRC)/constraints/flow.sdc
FRAMING_EXPORT = LAYOUT_ODB=$(FRAMING_RESULTS)/$(1).odb LAYOUT_DEF=$(2) $(PLACE_ROUTE) -exit flow/export.tcl \
  > $(FRAMING)/export.log 2>&1 || { tail -20 $(FRAMING)/export.log; exit 1; }

$(FRAMING)/cones.tcl: $(FRAMING_NETLIST) $(BUILD)/final.gds eco/framing_cones.py
	@python3 eco/framing_cones.py $(FRAMING_NETLIST) $(BUILD)/final.v $@

.PHONY: framing-eco framing-final
framing-eco: $(FRAMING)/eco.def
$(FRAMING)/eco.def: $(FRAMING)/cones.tcl eco/framing.tcl $(BUILD)/final.gds
	@echo "misframed-block ECO on the 1.0 layout (log in $(FRAMING)/eco.log)"
	@rm -rf $(FRAMING_RESULTS) $(FRAMING_LOGS)
	@mkdir -p $(FRAMING_RESULTS) $(FRAMING_LOGS)
	@$(FRAMING_FLOW) run RUN_SCRIPT=$(RXEQ_HOME)/eco/framing.tcl RUN_LOG_NAME_STEM=5_4_framing \
	  FRAMING_START=$(ROUTE_RESULTS)/5_route.odb FRAMING_CONES=$(RXEQ_HOME)/$(FRAMING)/cones.tcl \
	  > $(FRAMING)/eco.log 2>&1 || { tail -30 $(FRAMING)/eco.log; exit 1; }
	@grep -h "^Framing ECO" $(FRAMING_LOGS)/5_4_framing.log | tee $(FRAMING)/eco.txt
	@$(call FRAMING_EXPORT,5_route,$@)

framing-final: $(FRAMING)/final.gds
$(FRAMING)/final.gds: $(FRAMING)/eco.def
	@echo "fill, final report and GDS of the ECO layout (log in $(FRAMING)/final.log)"
	@$(FRAMING_FLOW) do-finish do-gds > $(FRAMING)/final.log 2>&1 || { tail -20 $(FRAMING)/final.log; exit 1; }
	@$(call FRAMING_EXPORT,6_final,$(FRAMING)/final.def)
	@cp $(FRAMING_RESULTS)/6_final.gds $@
	@cp $(FRAMING_RESULTS)/6_final.v $(FRAMING)/final.v
	@LAYOUT_DEF=$(FRAMING)/final.def LAYOUT_IMAGE=$(FRAMING)/final_eco.png QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) \
	  openroad -exit eco/framing_image.tcl > $(FRAMING)/final_image.log 2>&1

# OWN CHECKS ON THE ECO LAYOUT
# The same scripts as for release 1.0, on the ECO's netlist, layout and database, with output folders of their own.
FRAMING_OWN := $(FRAMING)/ownchecks
FRAMING_LAYOUT_ENV = $(LAYOUT_ENV) RXEQ_SDC=$(RXEQ_HOME)/$(FRAMING_SRC)/constraints/func.sdc
FRAMING_TRUNK = LAYOUT_ODB=$(FRAMING_RESULTS)/6_final.odb $(FRAMING_LAYOUT_ENV) $(PLACE_ROUTE) -exit flow/trunk_report.tcl

.PHONY: framing-trunk-report framing-trunk-report-bad framing-own-checks framing-checks
framing-trunk-report:
	@$(FRAMING_TRUNK) > $(FRAMING)/trunk_report.log 2>&1; status=$$?; \
	  grep -h "^Trunk report\|^  \|^[A-Z]" $(FRAMING)/trunk_report.log | grep -v "^\["; exit $$status

framing-trunk-report-bad:
	@if TRUNK_SKEW_LIMIT=1 $(FRAMING_TRUNK) > $(FRAMING)/trunk_report_bad.log 2>&1; then \
	  echo "The trunk report passed a 1 ps skew limit"; exit 1; else grep -h "MISS" $(FRAMING)/trunk_report_bad.log; fi

framing-own-checks:
	@$(MAKE) --no-print-directory own-checks OWN=$(FRAMING_OWN) SCAN_NETLIST=$(FRAMING)/final.v \
	  XSIM_NETLIST=$(FRAMING)/final.v OWN_DEF=$(FRAMING)/final.def

# Every own check of release 1.0 on the ECO layout. Each step runs even after a failure, and the last line counts them.
FRAMING_CHECKS := framing-trunk-report framing-trunk-report-bad framing-check-floorplan check-floorplan-bad framing-own-checks

framing-check-floorplan:
	@LAYOUT_DEF=$(FRAMING)/final.def LEGAL=1 FLOW_CONFIG=flow/config.mk SYNTH_NETLIST=$(FRAMING_NETLIST) $(LAYOUT_ENV) \
	  openroad -exit flow/check_floorplan.tcl

framing-checks: $(FRAMING)/final.gds
	@failed=0; \
	for step in $(FRAMING_CHECKS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "FAILED $$step"; }; \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0

# RELEASE 1.1 SIGN-OFF AND HAND-OFF
# From an empty build folder: the 1.0 layout, the ECO on it, the sign-off command under the release bars on the ECO
# configuration, every own check on the ECO layout, and the views of that layout with their checks. Every step runs even
# after a failure, and the last line counts them. The sign-off command takes no --record under the release bars, so
# make framing-record renews the 1.1 rows of runs/signoff.csv in a run of its own, on the layout built here.
.PHONY: framing-handoff
framing-handoff:
	@rm -rf $(BUILD) $(FRAMING)
	@$(MAKE) --no-print-directory final
	@$(MAKE) --no-print-directory framing-final
	@failed=0; \
	echo "== signoff run --release"; \
	signoff run signoff/$(TOP)_framing.toml --release || { failed=$$((failed + 1)); echo "FAILED signoff run"; }; \
	for step in framing-checks framing-views; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "FAILED $$step"; }; \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0

# Worst slack at the ECO's endpoints at the slow and the fast corner, for the run record.
.PHONY: framing-slack
framing-slack: $(FRAMING)/final.gds
	@for corner in SS FF; do \
	  LAYOUT_ODB=$(FRAMING_RESULTS)/6_final.odb CORNER=$${corner} CORNER_LIBS="$(call corner_libs,$${corner})" \
	    RXEQ_SDC=$(RXEQ_HOME)/$(FRAMING_SRC)/constraints/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PLACE_ROUTE) -exit eco/framing_slack.tcl > $(FRAMING)/slack_$${corner}.log 2>&1 \
	    || { tail -20 $(FRAMING)/slack_$${corner}.log; exit 1; }; \
	  grep -h "^ECO endpoints" $(FRAMING)/slack_$${corner}.log; \
	done

.PHONY: framing-record
framing-record: $(FRAMING)/final.gds
	signoff run signoff/$(TOP)_framing.toml --record
