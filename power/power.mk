# RELEASE 1.5: POWER RECOVERY OF THE 1100 MHZ GRADE
# The patches in power/ are applied to a copy of the release 1.4 sources (the 1.0 files with the patches of 1.1, the
# grade and 1.4), so that every file of releases 1.0 to 1.4 stays as it is. The whole flow of the grade, from synthesis to
# the spare stage, runs in that copy from its own Makefile: make power-final, make power-spare-final. Its build folder is
# kept when the sources are copied again, and its stages are redone by their content hashes.
POWER := build/power
POWER_SRC := $(POWER)/src
POWER_STAGE := $(POWER)/stage
POWER_PATCHES := $(sort $(wildcard power/*.patch))
POWER_MAKE := $(MAKE) --no-print-directory -C $(POWER_SRC)
POWER_BUILD := $(POWER_SRC)/build/$(TOP)
POWER_RESULTS := $(POWER_BUILD)/flow/results/asap7/$(TOP)

$(HASHES)/power_src.sha: $(STOP)/design.json FORCE
	$(call content_hash,eco/copy_design.py $(POWER_PATCHES) \
	  $(shell find $(STOP_SRC) -path $(STOP_SRC)/build -prune -o -name __pycache__ -prune -o -type f -print | sort),)

.PHONY: power-src
power-src: $(POWER)/design.json
$(POWER)/design.json: $(HASHES)/power_src.sha
	@echo "sources of release 1.5 in $(POWER_SRC)"
	@rm -rf $(POWER_STAGE)
	@mkdir -p $(POWER_STAGE) $(POWER_SRC)
	@tar -C $(STOP_SRC) --exclude ./build --exclude __pycache__ -cf - . | tar -C $(POWER_STAGE) -xf -
	@for patch in $(POWER_PATCHES); do \
	  patch -d $(POWER_STAGE) -p1 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@rsync -a --delete --checksum --exclude /build/ $(POWER_STAGE)/ $(POWER_SRC)/
	@rm -rf $(POWER_STAGE)
	@python3 eco/copy_design.py $(POWER_SRC) > $@.new
	@mv $@.new $@

# Any target of the copy's Makefile, run in the copy: make power-place, make power-final, make power-trunk-report.
power-%: $(POWER)/design.json
	@$(POWER_MAKE) $*

# LOCKSTEP COMPARISON WITH RELEASE 1.4
include power/lockstep.mk


# SPARE CELLS
# The 1.3 spare stage, run in the copy on the new layout with the same grid and kinds. Its group beside the notch's
# inner corner, among the regional gates and the root's buffers, moved 2.5 um on the 1.5 layout (1.5 um on the 1.2
# layout), past the 2 um that the stage allows by default; a group's cells span 20 um, so 3 um is allowed here.
POWER_SPARE_ARGS := SPARE_MOVE_LIMIT=3

.PHONY: power-layout
power-layout: $(POWER)/design.json
	@$(POWER_MAKE) spare-final $(POWER_SPARE_ARGS)

# MARGINS
# Worst setup and hold and hold from each scan input at the slow and the fast corner, one corner a session, on the 1.5
# layout; then the clock arrivals of the enable launchers, port registers and ungated flops at the slow corner.
POWER_LAYOUT_ODB := $(POWER_RESULTS)/spares/6_final.odb
POWER_ARRIVALS = CORNER_LIBS="$(call corner_libs,SS)" LEFS="$(TECH_LEF) $(CELL_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) \
  openroad -threads $(THREADS) -exit power/arrivals.tcl

.PHONY: power-margins stop-arrivals
power-margins: $(POWER)/design.json
	@test -f $(POWER_LAYOUT_ODB) || { echo "FAIL: no 1.5 layout $(POWER_LAYOUT_ODB)"; exit 1; }
	@for corner in SS FF; do \
	  LAYOUT_ODB=$(POWER_LAYOUT_ODB) CORNER=$${corner} CORNER_LIBS="$(call corner_libs,$${corner})" \
	    RXEQ_SDC=$(RXEQ_HOME)/$(POWER_SRC)/constraints/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PLACE_ROUTE) -threads $(THREADS) -exit grade/margins.tcl > $(POWER)/margins_$${corner}.log 2>&1 \
	    || { tail -20 $(POWER)/margins_$${corner}.log; exit 1; }; \
	  grep -h "^Margins" $(POWER)/margins_$${corner}.log; \
	done
	@LAYOUT_DEF=$(POWER_BUILD)/spare/final.def LAYOUT_SPEF=$(POWER_RESULTS)/spares/6_final_margins.spef \
	  RXEQ_SDC=$(POWER_SRC)/constraints/func.sdc $(POWER_ARRIVALS) > $(POWER)/arrivals.log 2>&1 \
	  || { tail -20 $(POWER)/arrivals.log; exit 1; }
	@grep "^Arrivals" $(POWER)/arrivals.log | sed "s/^Arrivals/Arrivals 1.5/"

# The same arrivals on the 1.4 layout, which make grade-stop-final builds.
stop-arrivals: $(STOP)/design.json
	@test -f $(GRADE_BUILD)/stop/final.def || { echo "FAIL: no 1.4 layout $(GRADE_BUILD)/stop/final.def"; exit 1; }
	@LAYOUT_DEF=$(GRADE_BUILD)/stop/final.def LAYOUT_SPEF=$(GRADE_RESULTS)/stop/6_final_margins.spef \
	  RXEQ_SDC=$(STOP_SRC)/constraints/func.sdc $(POWER_ARRIVALS) > $(STOP)/arrivals.log 2>&1 \
	  || { tail -20 $(STOP)/arrivals.log; exit 1; }
	@grep "^Arrivals" $(STOP)/arrivals.log | sed "s/^Arrivals/Arrivals 1.4/"

# The same arrivals tap by tap, on both layouts with the same parasitics (runs/power-tree.rst, arrivals of V3).
POWER_TAP_ARRIVALS = CORNER_LIBS="$(call corner_libs,SS)" LEFS="$(TECH_LEF) $(CELL_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) \
  openroad -threads $(THREADS) -exit power/tap_arrivals.tcl

.PHONY: power-tap-arrivals stop-tap-arrivals
power-tap-arrivals: $(POWER)/design.json
	@test -f $(POWER_BUILD)/spare/final.def || { echo "FAIL: no 1.5 layout $(POWER_BUILD)/spare/final.def"; exit 1; }
	@LAYOUT_DEF=$(POWER_BUILD)/spare/final.def LAYOUT_SPEF=$(POWER_RESULTS)/spares/6_final_margins.spef \
	  RXEQ_SDC=$(POWER_SRC)/constraints/func.sdc $(POWER_TAP_ARRIVALS) > $(POWER)/tap_arrivals.log 2>&1 \
	  || { tail -20 $(POWER)/tap_arrivals.log; exit 1; }
	@grep "^Tap" $(POWER)/tap_arrivals.log | sed "s/^Tap/Tap 1.5/"

stop-tap-arrivals: $(STOP)/design.json
	@test -f $(GRADE_BUILD)/stop/final.def || { echo "FAIL: no 1.4 layout $(GRADE_BUILD)/stop/final.def"; exit 1; }
	@LAYOUT_DEF=$(GRADE_BUILD)/stop/final.def LAYOUT_SPEF=$(GRADE_RESULTS)/stop/6_final_margins.spef \
	  RXEQ_SDC=$(STOP_SRC)/constraints/func.sdc $(POWER_TAP_ARRIVALS) > $(STOP)/tap_arrivals.log 2>&1 \
	  || { tail -20 $(STOP)/tap_arrivals.log; exit 1; }
	@grep "^Tap" $(STOP)/tap_arrivals.log | sed "s/^Tap/Tap 1.4/"

# POWER BREAKDOWN
# Power by kind, SRAM, clock gate and unit from a sign-off run's own folder: make power-breakdown, or
# make power-breakdown POWER_SIGNOFF=build/signoff/rxeq_1100_stop for release 1.4.
POWER_SIGNOFF ?= build/signoff/$(TOP)_1100_power

.PHONY: power-breakdown
power-breakdown:
	@python3 power/breakdown.py $(POWER_SIGNOFF) --limits signoff/$(TOP)_1100_power.limits.toml \
	  --macro-lib $(NLDM)/fakeram_256x64.lib --label "of $(notdir $(POWER_SIGNOFF))"

# OWN CHECKS
# The own checks of release 1.3 on the 1.5 layout, run in the copy with the spare cells taken by name, then the spare
# report and the bad cases of the spare rules from here on the copy's layout. Every step runs even after a failure,
# and the last line counts them.
POWER_FINAL_ARGS := PLACED=build/$(TOP)/spare/final.def OWN_DEF=build/$(TOP)/spare/final.def \
  SCAN_NETLIST=build/$(TOP)/spare/final.v XSIM_NETLIST=build/$(TOP)/spare/final.v OWN=build/$(TOP)/spare/ownchecks \
  ROUTE_VARIANT=spares TRUNK_STAGE=6_final SPARE_PATTERN='spare_g*'
POWER_RULE_ARGS = SPARE_DEF=$(POWER_BUILD)/spare/final.def SPARE_NETLIST=$(POWER_BUILD)/spare/final.v \
  SPARE_REPORT=$(POWER_BUILD)/spare/report SPARE_BAD=$(POWER_BUILD)/spare/bad SPARE_GROUPS=$(POWER_BUILD)/spare/groups.tcl \
  SPARE_FLOORPLAN='LEGAL=1 FLOW_CONFIG=$(POWER_SRC)/flow/config.mk SYNTH_NETLIST=$(POWER_BUILD)/synth/$(TOP).v \
  SPARE_PATTERN="spare_g*" SPARE_USED= $(LAYOUT_ENV) openroad -exit flow/check_floorplan.tcl'

.PHONY: power-checks power-views
power-checks: $(POWER)/design.json
	@failed=0; \
	for step in $(SPARE_CHECKS); do \
	  echo "== $$step"; \
	  $(POWER_MAKE) $$step $(POWER_FINAL_ARGS) || { failed=$$((failed + 1)); echo "FAILED $$step"; }; \
	done; \
	for step in $(SPARE_RULE_CHECKS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step $(POWER_RULE_ARGS) || { failed=$$((failed + 1)); echo "FAILED $$step"; }; \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0

# The views of release 1.0's scripts, made from the 1.5 layout in a views folder of its own.
power-views: $(POWER)/design.json
	@$(POWER_MAKE) -o build/$(TOP)/spare/final.gds views BUILD=build/$(TOP)/spare FLOW_WORK=$(CURDIR)/$(POWER_BUILD)/flow \
	  ROUTE_VARIANT=spares
	@$(POWER_MAKE) -o build/$(TOP)/spare/final.gds views-check-bad BUILD=build/$(TOP)/spare \
	  FLOW_WORK=$(CURDIR)/$(POWER_BUILD)/flow ROUTE_VARIANT=spares

# SIGN-OFF AND HAND-OFF
# The sign-off command takes no --record under the release bars: the rows of runs/signoff.csv are renewed here.
.PHONY: power-record power-handoff ci-power
power-record: power-layout
	signoff run signoff/$(TOP)_1100_power.toml --record

# From an empty build folder: the 1.0 layout, against which the outline, ports and pins are frozen, and the 1.5 layout
# with its spares, side by side; the sign-off under the release bars; the margins and arrivals, the power breakdown,
# every own check with the spare report, and the views with their checks. The 1.5 flow runs in the copy's own Makefile
# beside the 1.0 flow, since two runs of this one would both renew the source hashes.
power-handoff:
	@rm -rf $(BUILD) $(FRAMING) $(GRADE) $(STOP) $(POWER)
	@mkdir -p build
	@$(MAKE) --no-print-directory power-src
	@$(MAKE) --no-print-directory final > build/handoff_1.0.log 2>&1 & release=$$!; \
	$(POWER_MAKE) spare-final $(POWER_SPARE_ARGS); layout=$$?; \
	wait $$release || { tail -20 build/handoff_1.0.log; exit 1; }; \
	test $$layout -eq 0
	@failed=0; \
	echo "== signoff run --release"; \
	signoff run signoff/$(TOP)_1100_power.toml --release || { failed=$$((failed + 1)); echo "FAILED signoff run"; }; \
	for step in power-margins power-breakdown power-checks power-views; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "FAILED $$step"; }; \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0

# CONTINUOUS INTEGRATION
# The 1.5 flow through global placement with its stage checks, the equivalence of that netlist with the 1.5 RTL, the
# early sign-off on the placed layout, the lock, design and bench checks of the 1.5 configuration, and the short
# lockstep comparison.
ci-power: $(POWER)/design.json
	@$(POWER_MAKE) gpl
	@$(POWER_MAKE) equiv
	signoff run signoff/$(TOP)_1100_power.toml --early $(POWER_BUILD)/gpl.def --out build/signoff-ci-power-early
	signoff run signoff/$(TOP)_1100_power.toml --only lock,design,bench -j 4 --out build/signoff-ci-power
	@$(MAKE) --no-print-directory power-lockstep-short

include power/stage_power.mk
