# RELEASE 1.6: AREA RECOVERY, THE POWER GRADE IN A SMALLER L
# The patches in area/ are applied to a copy of the release 1.5 sources (the 1.0 files with the patches of 1.1, the
# grade, 1.4 and 1.5), so that every file of releases 1.0 to 1.5 stays as it is. They change the outline and take the
# notch's inner corner from the layout rather than from the die's middle; the RTL is that of 1.5. The whole flow, from
# synthesis to the spare stage, runs in that copy from its own Makefile: make area-final, make area-spare-final. Its
# build folder is kept when the sources are copied again, and its stages are redone by their content hashes.
AREA := build/area
AREA_SRC := $(AREA)/src
AREA_STAGE := $(AREA)/stage
AREA_PATCHES := $(sort $(wildcard area/*.patch))
AREA_MAKE := $(MAKE) --no-print-directory -C $(AREA_SRC)
AREA_BUILD := $(AREA_SRC)/build/$(TOP)
AREA_RESULTS := $(AREA_BUILD)/flow/results/asap7/$(TOP)

$(HASHES)/area_src.sha: $(POWER)/design.json FORCE
	$(call content_hash,eco/copy_design.py $(AREA_PATCHES) \
	  $(shell find $(POWER_SRC) -path $(POWER_SRC)/build -prune -o -name __pycache__ -prune -o -type f -print | sort),)

.PHONY: area-src
area-src: $(AREA)/design.json
$(AREA)/design.json: $(HASHES)/area_src.sha
	@echo "sources of release 1.6 in $(AREA_SRC)"
	@rm -rf $(AREA_STAGE)
	@mkdir -p $(AREA_STAGE) $(AREA_SRC)
	@tar -C $(POWER_SRC) --exclude ./build --exclude __pycache__ -cf - . | tar -C $(AREA_STAGE) -xf -
	@for patch in $(AREA_PATCHES); do \
	  patch -d $(AREA_STAGE) -p1 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@rsync -a --delete --checksum --exclude /build/ $(AREA_STAGE)/ $(AREA_SRC)/
	@rm -rf $(AREA_STAGE)
	@python3 eco/copy_design.py $(AREA_SRC) > $@.new
	@mv $@.new $@

# Any target of the copy's Makefile, run in the copy: make area-place, make area-final, make area-trunk-report.
area-%: $(AREA)/design.json
	@$(AREA_MAKE) $*

# OUTLINE
# The outline derived from the 1.5 netlist, compared with the one that the 1.6 flow sets. The copy of 1.6 synthesizes
# the 1.5 sources with the 1.5 script, so its netlist is that of 1.5, byte for byte.
.PHONY: area-outline
area-outline: $(AREA)/design.json
	@$(AREA_MAKE) synth
	@PLATFORM_DIR=$(PLATFORM_DIR) MACRO_NAMES="$(MACROS)" FLOW_CONFIG=$(AREA_SRC)/flow/config.mk \
	  LIMITS=signoff/$(TOP)_1100_area.limits.toml SYNTH_NETLIST=$(AREA_BUILD)/synth/$(TOP).v \
	  openroad -no_init -exit area/outline.tcl > $(AREA)/outline.log 2>&1; \
	  status=$$?; grep -h "^Outline\|^FAIL" $(AREA)/outline.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^Outline: the flow configuration holds" $(AREA)/outline.log; then \
	    grep -q "^FAIL" $(AREA)/outline.log || echo "FAIL: the outline script stopped (see $(AREA)/outline.log)"; exit 1; fi

# SPARE CELLS
# The 1.3 spare stage, run in the copy on the new layout with the same grid and kinds, and its default group move
# limit of 2 um.
.PHONY: area-layout
area-layout: $(AREA)/design.json
	@$(AREA_MAKE) spare-final

# MARGINS
# Worst setup and hold and hold from each scan input at the slow and the fast corner, one corner a session, then the
# clock arrivals of the enable launchers, port registers and ungated flops at the slow corner, on the 1.6 layout.
AREA_LAYOUT_ODB := $(AREA_RESULTS)/spares/6_final.odb

.PHONY: area-margins area-tap-arrivals
area-margins: $(AREA)/design.json
	@test -f $(AREA_LAYOUT_ODB) || { echo "FAIL: no 1.6 layout $(AREA_LAYOUT_ODB)"; exit 1; }
	@for corner in SS FF; do \
	  LAYOUT_ODB=$(AREA_LAYOUT_ODB) CORNER=$${corner} CORNER_LIBS="$(call corner_libs,$${corner})" \
	    RXEQ_SDC=$(RXEQ_HOME)/$(AREA_SRC)/constraints/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PLACE_ROUTE) -threads $(THREADS) -exit grade/margins.tcl > $(AREA)/margins_$${corner}.log 2>&1 \
	    || { tail -20 $(AREA)/margins_$${corner}.log; exit 1; }; \
	  grep -h "^Margins" $(AREA)/margins_$${corner}.log; \
	done
	@LAYOUT_DEF=$(AREA_BUILD)/spare/final.def LAYOUT_SPEF=$(AREA_RESULTS)/spares/6_final_margins.spef \
	  RXEQ_SDC=$(AREA_SRC)/constraints/func.sdc $(POWER_ARRIVALS) > $(AREA)/arrivals.log 2>&1 \
	  || { tail -20 $(AREA)/arrivals.log; exit 1; }
	@grep "^Arrivals" $(AREA)/arrivals.log | sed "s/^Arrivals/Arrivals 1.6/"

area-tap-arrivals: $(AREA)/design.json
	@test -f $(AREA_BUILD)/spare/final.def || { echo "FAIL: no 1.6 layout $(AREA_BUILD)/spare/final.def"; exit 1; }
	@LAYOUT_DEF=$(AREA_BUILD)/spare/final.def LAYOUT_SPEF=$(AREA_RESULTS)/spares/6_final_margins.spef \
	  RXEQ_SDC=$(AREA_SRC)/constraints/func.sdc $(POWER_TAP_ARRIVALS) > $(AREA)/tap_arrivals.log 2>&1 \
	  || { tail -20 $(AREA)/tap_arrivals.log; exit 1; }
	@grep "^Tap" $(AREA)/tap_arrivals.log | sed "s/^Tap/Tap 1.6/"

# POWER BREAKDOWN
# Power by kind, SRAM, clock gate and unit from the 1.6 sign-off run's own folder.
AREA_SIGNOFF ?= build/signoff/$(TOP)_1100_area

.PHONY: area-breakdown
area-breakdown:
	@python3 power/breakdown.py $(AREA_SIGNOFF) --limits signoff/$(TOP)_1100_area.limits.toml \
	  --macro-lib $(NLDM)/fakeram_256x64.lib --label "of $(notdir $(AREA_SIGNOFF))"

# OWN CHECKS
# The own checks of release 1.3 on the 1.6 layout, run in the copy with the spare cells taken by name, the spare report
# and the bad cases of the spare rules, the floorplan check's bad copy of the 1.6 layout, and the SRAM gates' test
# enable in shift with its bad copy. Every step runs even after a failure, and the last line counts them.
AREA_FINAL_ARGS := $(POWER_FINAL_ARGS)
AREA_RULE_ARGS = SPARE_DEF=$(AREA_BUILD)/spare/final.def SPARE_NETLIST=$(AREA_BUILD)/spare/final.v \
  SPARE_REPORT=$(AREA_BUILD)/spare/report SPARE_BAD=$(AREA_BUILD)/spare/bad SPARE_GROUPS=$(AREA_BUILD)/spare/groups.tcl \
  SPARE_FLOORPLAN='LEGAL=1 FLOW_CONFIG=$(AREA_SRC)/flow/config.mk SYNTH_NETLIST=$(AREA_BUILD)/synth/$(TOP).v \
  SPARE_PATTERN="spare_g*" SPARE_USED= $(LAYOUT_ENV) openroad -exit $(AREA_SRC)/flow/check_floorplan.tcl'
AREA_OWN_STEPS := area-outline area-check-floorplan-order-bad area-sram-gate-test area-sram-gate-test-bad

.PHONY: area-checks area-views area-check-floorplan-order-bad
area-checks: $(AREA)/design.json
	@failed=0; \
	for step in $(SPARE_CHECKS); do \
	  echo "== $$step"; \
	  $(AREA_MAKE) $$step $(AREA_FINAL_ARGS) || { failed=$$((failed + 1)); echo "FAILED $$step"; }; \
	done; \
	for step in $(SPARE_RULE_CHECKS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step $(AREA_RULE_ARGS) || { failed=$$((failed + 1)); echo "FAILED $$step"; }; \
	done; \
	for step in $(AREA_OWN_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "FAILED $$step"; }; \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0

# The floorplan check of 1.6 on a copy of the 1.6 layout with two sample pins swapped and a configuration whose notch
# is the first draft's 90.3 x 60.2 um. The target passes only when the check fails on the pin order and on the notch.
AREA_CHECKED_DEF ?= $(AREA_BUILD)/spare/final.def
AREA_BAD := $(AREA)/floorplan_bad

area-check-floorplan-order-bad: $(AREA)/design.json
	@test -f $(AREA_CHECKED_DEF) || { echo "FAIL: no layout $(AREA_CHECKED_DEF)"; exit 1; }
	@mkdir -p $(AREA_BAD)
	@python3 area/bad_floorplan.py $(AREA_CHECKED_DEF) $(AREA_SRC)/flow/config.mk $(AREA_BAD) || exit 1
	@if LAYOUT_DEF=$(AREA_BAD)/layout.def LEGAL=1 FLOW_CONFIG=$(AREA_BAD)/config.mk SYNTH_NETLIST=$(AREA_BUILD)/synth/$(TOP).v \
	  SPARE_PATTERN="spare_g*" SPARE_USED= $(LAYOUT_ENV) openroad -exit $(AREA_SRC)/flow/check_floorplan.tcl \
	  > $(AREA_BAD)/check.log 2>&1; then echo "FAIL: the floorplan check passed the bad copy of the 1.6 layout"; exit 1; fi
	@grep "^FAIL the notch's west-facing edge holds" $(AREA_BAD)/check.log \
	  || { cat $(AREA_BAD)/check.log | grep FAIL; echo "FAIL: the check missed the swapped sample pins"; exit 1; }
	@grep "^FAIL the notch from" $(AREA_BAD)/check.log \
	  || { cat $(AREA_BAD)/check.log | grep FAIL; echo "FAIL: the check missed the first draft's notch"; exit 1; }
	@echo "The floorplan check failed on the swapped pins and the first draft's notch, as it must"

# The views of release 1.0's scripts, made from the 1.6 layout in a views folder of its own.
area-views: $(AREA)/design.json
	@$(AREA_MAKE) -o build/$(TOP)/spare/final.gds views BUILD=build/$(TOP)/spare FLOW_WORK=$(CURDIR)/$(AREA_BUILD)/flow \
	  ROUTE_VARIANT=spares
	@$(AREA_MAKE) -o build/$(TOP)/spare/final.gds views-check-bad BUILD=build/$(TOP)/spare \
	  FLOW_WORK=$(CURDIR)/$(AREA_BUILD)/flow ROUTE_VARIANT=spares

# SIGN-OFF AND HAND-OFF
# The sign-off command takes no --record under the release bars: the rows of runs/signoff.csv are renewed here.
.PHONY: area-record area-handoff ci-area
area-record: area-layout
	signoff run signoff/$(TOP)_1100_area.toml --record

# From an empty build folder: the 1.0 layout, against which ports and pin order are frozen, and the 1.6 layout with its
# spares, side by side; the sign-off under the release bars; the margins and arrivals, the power breakdown, every own
# check with the spare report, and the views with their checks.
area-handoff:
	@rm -rf $(BUILD) $(FRAMING) $(GRADE) $(STOP) $(POWER) $(AREA)
	@mkdir -p build
	@$(MAKE) --no-print-directory area-src
	@$(MAKE) --no-print-directory final > build/handoff_1.0.log 2>&1 & release=$$!; \
	$(AREA_MAKE) spare-final; layout=$$?; \
	wait $$release || { tail -20 build/handoff_1.0.log; exit 1; }; \
	test $$layout -eq 0
	@failed=0; \
	echo "== signoff run --release"; \
	signoff run signoff/$(TOP)_1100_area.toml --release || { failed=$$((failed + 1)); echo "FAILED signoff run"; }; \
	for step in area-margins area-breakdown area-checks area-views; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "FAILED $$step"; }; \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0

# CONTINUOUS INTEGRATION
# The 1.6 outline, its flow through global placement with the stage checks and the floorplan check, the equivalence of
# that netlist with the RTL and the early sign-off on the placed layout; apart from them, so that CI can run it beside
# them, the lock, design and bench checks of the 1.6 configuration.
.PHONY: ci-area-bench
ci-area: $(AREA)/design.json
	@$(MAKE) --no-print-directory area-outline
	@$(AREA_MAKE) gpl
	@$(AREA_MAKE) check-floorplan PLACED=build/$(TOP)/gpl.def
	@$(AREA_MAKE) equiv
	signoff run signoff/$(TOP)_1100_area.toml --early $(AREA_BUILD)/gpl.def --out build/signoff-ci-area-early

ci-area-bench: $(AREA)/design.json
	signoff run signoff/$(TOP)_1100_area.toml --only lock,design,bench -j 4 --out build/signoff-ci-area

include area/sram_gate.mk
