# RELEASE 1.7: A DERIVATIVE WITH MEMORIES OF ONE GENERATOR, IN THE SLOT OF 1.6
# The patches in mem/ are applied to a copy of the release 1.6 sources (the 1.0 files with the patches of 1.1, the
# grade, 1.4, 1.5 and 1.6), so that every file of releases 1.0 to 1.6 stays as it is. Each 256-word bank becomes two
# fakeram7_128x64 halves split by depth behind the same wrapper ports; the constraints, floorplan, clock tree and own
# checks name the new macro. The whole flow, from synthesis to the spare stage, runs in that copy from its own
# Makefile: make mem-final, make mem-spare-final. Its build folder is kept when the sources are copied again, and its
# stages are redone by their content hashes.
MEM := build/mem
MEM_SRC := $(MEM)/src
MEM_STAGE := $(MEM)/stage
MEM_PATCHES := $(sort $(wildcard mem/*.patch))
MEM_MAKE := $(MAKE) --no-print-directory -C $(MEM_SRC)
MEM_BUILD := $(MEM_SRC)/build/$(TOP)
MEM_RESULTS := $(MEM_BUILD)/flow/results/asap7/$(TOP)

$(HASHES)/mem_src.sha: $(AREA)/design.json FORCE
	$(call content_hash,eco/copy_design.py $(MEM_PATCHES) \
	  $(shell find $(AREA_SRC) -path $(AREA_SRC)/build -prune -o -name __pycache__ -prune -o -type f -print | sort),)

.PHONY: mem-src
mem-src: $(MEM)/design.json
$(MEM)/design.json: $(HASHES)/mem_src.sha
	@echo "sources of release 1.7 in $(MEM_SRC)"
	@rm -rf $(MEM_STAGE)
	@mkdir -p $(MEM_STAGE) $(MEM_SRC)
	@tar -C $(AREA_SRC) --exclude ./build --exclude __pycache__ -cf - . | tar -C $(MEM_STAGE) -xf -
	@for patch in $(MEM_PATCHES); do \
	  patch -d $(MEM_STAGE) -p1 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@rsync -a --delete --checksum --exclude /build/ $(MEM_STAGE)/ $(MEM_SRC)/
	@rm -rf $(MEM_STAGE)
	@python3 eco/copy_design.py $(MEM_SRC) > $@.new
	@mv $@.new $@

# Any target of the copy's Makefile, run in the copy: make mem-place, make mem-final, make mem-trunk-report.
mem-%: $(MEM)/design.json
	@$(MEM_MAKE) $*
include mem/lockstep.mk

# The targets below run in a make of the main tree whose macro list, and with it the views, timing libraries and
# layout settings, are those of 1.7.
MEM_MACROS := fakeram7_128x64 fakeram7_64x28 fakeram7_64x256
MEM_TOP_MAKE := $(MAKE) --no-print-directory MACROS="$(MEM_MACROS)"

# OUTLINE
# The slot of 1.6 against the 1.7 netlist.
.PHONY: mem-outline
mem-outline: $(MEM)/design.json
	@$(MEM_MAKE) synth
	@PLATFORM_DIR=$(PLATFORM_DIR) MACRO_NAMES="$(MEM_MACROS)" FLOW_CONFIG=$(MEM_SRC)/flow/config.mk \
	  LIMITS=signoff/$(TOP)_1100_mem.limits.toml SYNTH_NETLIST=$(MEM_BUILD)/synth/$(TOP).v \
	  openroad -no_init -exit mem/outline.tcl > $(MEM)/outline.log 2>&1; \
	  status=$$?; grep -h "^Outline\|^FAIL" $(MEM)/outline.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^Outline: the flow configuration holds" $(MEM)/outline.log; then \
	    grep -q "^FAIL" $(MEM)/outline.log || echo "FAIL: the outline script stopped (see $(MEM)/outline.log)"; exit 1; fi

# LAYOUT WITH SPARE CELLS
# In the densest rows of the 1.7 layout a group's cells find free sites up to 2.2 um from its point, so the stage's
# move limit is 3 um here; the run record names the group and its rows.
MEM_SPARE_ARGS := SPARE_MOVE_LIMIT=3

.PHONY: mem-layout
mem-layout: $(MEM)/design.json
	@$(MEM_MAKE) spare-final $(MEM_SPARE_ARGS)

# MARGINS
# Worst setup and hold and hold from each scan input at the slow and the fast corner, one corner a session, then the
# clock arrivals of the enable launchers, port registers and ungated flops at the slow corner.
MEM_LAYOUT_ODB := $(MEM_RESULTS)/spares/6_final.odb

.PHONY: mem-margins mem-margins-run
mem-margins: $(MEM)/design.json
	@$(MEM_TOP_MAKE) mem-margins-run

mem-margins-run:
	@test -f $(MEM_LAYOUT_ODB) || { echo "FAIL: no 1.7 layout $(MEM_LAYOUT_ODB)"; exit 1; }
	@for corner in SS FF; do \
	  LAYOUT_ODB=$(MEM_LAYOUT_ODB) CORNER=$${corner} CORNER_LIBS="$(call corner_libs,$${corner})" \
	    RXEQ_SDC=$(RXEQ_HOME)/$(MEM_SRC)/constraints/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PLACE_ROUTE) -threads $(THREADS) -exit grade/margins.tcl > $(MEM)/margins_$${corner}.log 2>&1 \
	    || { tail -20 $(MEM)/margins_$${corner}.log; exit 1; }; \
	  grep -h "^Margins" $(MEM)/margins_$${corner}.log; \
	done
	@LAYOUT_DEF=$(MEM_BUILD)/spare/final.def LAYOUT_SPEF=$(MEM_RESULTS)/spares/6_final_margins.spef \
	  RXEQ_SDC=$(MEM_SRC)/constraints/func.sdc $(POWER_ARRIVALS) > $(MEM)/arrivals.log 2>&1 \
	  || { tail -20 $(MEM)/arrivals.log; exit 1; }
	@grep "^Arrivals" $(MEM)/arrivals.log | sed "s/^Arrivals/Arrivals 1.7/"

# POWER BREAKDOWN
# Power by kind, SRAM, clock gate and unit from the sign-off's own folder (release 1.7.1: the locked limits of 1.7 name
# only the macros that 1.7 has, and the sign-off's power check gives the figure).
MEM_SIGNOFF ?= build/signoff/$(TOP)_1100_mem

.PHONY: mem-breakdown
mem-breakdown:
	@python3 power/breakdown.py $(MEM_SIGNOFF) --limits signoff/$(TOP)_1100_mem.limits.toml \
	  --macro-lib $(NLDM)/fakeram7_128x64.lib --label "of $(notdir $(MEM_SIGNOFF))"

# OWN CHECKS
# The own checks of release 1.3 on the 1.7 layout, run in the copy with the spare cells taken by name, the spare report
# and the bad cases of the spare rules, the outline, the floorplan check's bad copy with one half away from its
# partner, and the SRAM gates' test enable in shift with its bad copy, over eleven SRAMs. The copy's own bad floorplan
# holds fakeram_256x64 macros, which the 1.7 check does not read, so the bad copy of the 1.7 layout stands in for it.
# Every step runs even after a failure, and the last line counts them.
MEM_FINAL_ARGS := $(POWER_FINAL_ARGS)
MEM_CHECKS := $(filter-out check-floorplan-bad,$(SPARE_CHECKS))
MEM_OWN_STEPS := mem-outline mem-check-floorplan-bad mem-sram-gate-test mem-sram-gate-test-bad

.PHONY: mem-checks mem-rule-checks mem-check-floorplan-bad
mem-checks: $(MEM)/design.json
	@failed=0; \
	for step in $(MEM_CHECKS); do \
	  echo "== $$step"; \
	  $(MEM_MAKE) $$step $(MEM_FINAL_ARGS) || { failed=$$((failed + 1)); echo "FAILED $$step"; }; \
	done; \
	for step in $(SPARE_RULE_CHECKS); do \
	  echo "== $$step"; \
	  $(MEM_TOP_MAKE) $$step MEM_RULES=1 || { failed=$$((failed + 1)); echo "FAILED $$step"; }; \
	done; \
	for step in $(MEM_OWN_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "FAILED $$step"; }; \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0

# Gate-level simulation and chain tracing with the 1.7 macros and the copy's SRAM models.
MEM_OWN_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MACRO_NAMES="$(MEM_MACROS)" TOP=rxeq \
  SIMULATOR=$(SIMULATOR) SIM_THREADS=$(OWN_THREADS) GATE_SIM=$(GATE_SIM) SPARE_PATTERN="spare_g*" SPARE_USED= \
  SIM_MODELS="$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v $(wildcard $(MEM_SRC)/tb/models/*.v)"

# The rule checks of the spare stage read their layout from these settings in a make with the 1.7 macro list.
ifeq ($(MEM_RULES),1)
OWN_ENV = $(MEM_OWN_ENV)
SPARE_DEF := $(MEM_BUILD)/spare/final.def
SPARE_NETLIST := $(MEM_BUILD)/spare/final.v
SPARE_REPORT := $(MEM_BUILD)/spare/report
SPARE_BAD := $(MEM_BUILD)/spare/bad
SPARE_GROUPS := $(MEM_BUILD)/spare/groups.tcl
SPARE_FLOORPLAN := LEGAL=1 FLOW_CONFIG=$(MEM_SRC)/flow/config.mk SYNTH_NETLIST=$(MEM_BUILD)/synth/$(TOP).v \
  SPARE_PATTERN="spare_g*" SPARE_USED= $(LAYOUT_ENV) openroad -exit $(MEM_SRC)/flow/check_floorplan.tcl
endif

# The floorplan check of 1.7 on a copy of the 1.7 layout with the upper half of the first histogram bank moved away
# from its partner. The target passes only when the check fails on that bank's halves.
MEM_CHECKED_DEF ?= $(MEM_BUILD)/spare/final.def
MEM_BAD := $(MEM)/floorplan_bad

mem-check-floorplan-bad: $(MEM)/design.json
	@$(MEM_TOP_MAKE) mem-check-floorplan-bad-run

.PHONY: mem-check-floorplan-bad-run
mem-check-floorplan-bad-run:
	@test -f $(MEM_CHECKED_DEF) || { echo "FAIL: no layout $(MEM_CHECKED_DEF)"; exit 1; }
	@mkdir -p $(MEM_BAD)
	@python3 mem/bad_floorplan.py $(MEM_CHECKED_DEF) $(MEM_BAD) || exit 1
	@if LAYOUT_DEF=$(MEM_BAD)/layout.def LEGAL=1 FLOW_CONFIG=$(MEM_SRC)/flow/config.mk SYNTH_NETLIST=$(MEM_BUILD)/synth/$(TOP).v \
	  SPARE_PATTERN="spare_g*" SPARE_USED= $(LAYOUT_ENV) openroad -exit $(MEM_SRC)/flow/check_floorplan.tcl \
	  > $(MEM_BAD)/check.log 2>&1; then echo "FAIL: the floorplan check passed the bad copy of the 1.7 layout"; exit 1; fi
	@grep "^FAIL the halves of u_hist.u_hist0 do not stand together" $(MEM_BAD)/check.log \
	  || { grep FAIL $(MEM_BAD)/check.log | head; echo "FAIL: the check missed the half away from its partner"; exit 1; }
	@echo "The floorplan check failed on the half away from its partner, as it must"

# SRAM CLOCK GATES
# The test of release 1.6 over the eleven SRAMs of the 1.7 layout, with the copy's SRAM models.
MEM_SRAM_GATE_RUN = $(MEM_OWN_ENV) SIM_NETLIST=$(OWN_SCRIPTS)/sim_netlist.tcl SRAM_COUNT=11 bash area/sram_gate/sram_gate.sh
MEM_SRAM_GATE_ARGS = SRAM_GATE_NETLIST=$(MEM_BUILD)/spare/final.v SRAM_GATE_OUT=$(MEM_BUILD)/spare/sram_gate \
  'SRAM_GATE_RUN=$$(MEM_SRAM_GATE_RUN)'

.PHONY: mem-sram-gate-test mem-sram-gate-test-bad
mem-sram-gate-test: $(MEM)/design.json
	@$(MAKE) --no-print-directory area-sram-gate-test $(MEM_SRAM_GATE_ARGS)

mem-sram-gate-test-bad: $(MEM)/design.json
	@$(MAKE) --no-print-directory area-sram-gate-test-bad $(MEM_SRAM_GATE_ARGS)

# The views of release 1.0's scripts, made from the 1.7 layout in a views folder of its own.
.PHONY: mem-views
mem-views: $(MEM)/design.json
	@$(MEM_MAKE) -o build/$(TOP)/spare/final.gds views BUILD=build/$(TOP)/spare FLOW_WORK=$(CURDIR)/$(MEM_BUILD)/flow \
	  ROUTE_VARIANT=spares
	@$(MEM_MAKE) -o build/$(TOP)/spare/final.gds views-check-bad BUILD=build/$(TOP)/spare \
	  FLOW_WORK=$(CURDIR)/$(MEM_BUILD)/flow ROUTE_VARIANT=spares

# FROZEN START
# The 1.6 layout without its fakeram_256x64 macros, for the sign-off's frozen check.
MEM_FROZEN_START := $(MEM)/frozen/area_slot.def

.PHONY: mem-frozen-start
mem-frozen-start: $(MEM_FROZEN_START)
$(MEM_FROZEN_START): $(AREA_BUILD)/spare/final.def mem/frozen_start.py
	@mkdir -p $(@D)
	@python3 mem/frozen_start.py $< fakeram_256x64 $@

# SIGN-OFF AND HAND-OFF
# The sign-off command takes no --record under the release bars: the rows of runs/signoff.csv are renewed here.
.PHONY: mem-record mem-handoff
mem-record: mem-layout $(MEM_FROZEN_START)
	signoff run signoff/$(TOP)_1100_mem.toml --record

# From an empty build folder: the 1.6 layout, against which ports, pins, pin order and outline are frozen, and the 1.7
# layout with its spares, side by side; the sign-off under the release bars; the margins and arrivals, the power
# breakdown from the sign-off's figures, every own check with the spare report and the SRAM gate test, and the views with
# their checks.
mem-handoff:
	@rm -rf $(BUILD) $(FRAMING) $(GRADE) $(STOP) $(POWER) $(AREA) $(MEM)
	@mkdir -p build
	@$(MAKE) --no-print-directory mem-src
	@$(AREA_MAKE) spare-final > build/handoff_1.6.log 2>&1 & release=$$!; \
	$(MEM_MAKE) spare-final $(MEM_SPARE_ARGS); layout=$$?; \
	wait $$release || { tail -20 build/handoff_1.6.log; exit 1; }; \
	test $$layout -eq 0
	@$(MAKE) --no-print-directory mem-frozen-start
	@failed=0; \
	echo "== signoff run --release"; \
	signoff run signoff/$(TOP)_1100_mem.toml --release || { failed=$$((failed + 1)); echo "FAILED signoff run"; }; \
	for step in mem-margins mem-breakdown mem-checks mem-views; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "FAILED $$step"; }; \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0

# CONTINUOUS INTEGRATION
# The 1.7 outline, its flow through global placement with the stage checks and the floorplan check, the equivalence of
# that netlist with the RTL and the early sign-off on the placed layout; apart from them, so that CI can run it beside
# them, the lock, design and bench checks of the 1.7 configuration.
.PHONY: ci-mem ci-mem-bench
ci-mem: $(MEM)/design.json
	@$(MAKE) --no-print-directory mem-outline
	@$(MEM_MAKE) gpl
	@$(MEM_MAKE) check-floorplan PLACED=build/$(TOP)/gpl.def
	@$(MEM_MAKE) equiv
	signoff run signoff/$(TOP)_1100_mem.toml --early $(MEM_BUILD)/gpl.def --out build/signoff-ci-mem-early

ci-mem-bench: $(MEM)/design.json
	signoff run signoff/$(TOP)_1100_mem.toml --only lock,design,bench -j 4 --out build/signoff-ci-mem

# READ TO WRITE
# Each bank's read-to-write slack, through its multiplexer in 1.7, on the 1.6 and 1.7 layouts at the slow corner.
.PHONY: mem-read-write mem-read-write-run
mem-read-write: $(MEM)/design.json
	@$(MAKE) --no-print-directory mem-read-write-run MEM_RW_RELEASE=1.6 MEM_RW_ODB=$(AREA_RESULTS)/spares/6_final.odb \
	  MEM_RW_SDC=$(AREA_SRC)/constraints/func.sdc
	@$(MEM_TOP_MAKE) mem-read-write-run MEM_RW_RELEASE=1.7 MEM_RW_ODB=$(MEM_LAYOUT_ODB) MEM_RW_SDC=$(MEM_SRC)/constraints/func.sdc

mem-read-write-run:
	@test -f $(MEM_RW_ODB) || { echo "FAIL: no $(MEM_RW_RELEASE) layout $(MEM_RW_ODB)"; exit 1; }
	@LAYOUT_ODB=$(MEM_RW_ODB) CORNER=SS CORNER_LIBS="$(call corner_libs,SS)" RXEQ_SDC=$(RXEQ_HOME)/$(MEM_RW_SDC) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PLACE_ROUTE) -threads $(THREADS) -exit mem/read_write.tcl \
	  > $(MEM)/read_write_$(MEM_RW_RELEASE).log 2>&1 || { tail -20 $(MEM)/read_write_$(MEM_RW_RELEASE).log; exit 1; }
	@n=$$(grep -c "^ReadWrite" $(MEM)/read_write_$(MEM_RW_RELEASE).log); test $$n -eq 5 \
	  || { echo "FAIL: $$n of 5 banks reported for $(MEM_RW_RELEASE)"; exit 1; }
	@grep "^ReadWrite" $(MEM)/read_write_$(MEM_RW_RELEASE).log | sed "s/^ReadWrite/ReadWrite $(MEM_RW_RELEASE)/"

# TRACES (RELEASE 1.7.1)
# The kernel store's read to its own write and the SRAM gates' enables, pin by pin with the clock paths expanded, on
# the 1.6 and 1.7 layouts at the slow corner: the flow's timer, the sign-off's own database, libraries and parasitics
# (from the folders of the last full sign-off of each, build/signoff/rxeq_1100_area and rxeq_1100_mem), and the flow's
# libraries on the sign-off's parasitics. mem/trace.py sums each path by part.
MEM_TRACE := $(MEM)/trace
MEM_TRACE_PAIR ?= rd_out[144] wd_in[147]

.PHONY: mem-trace
mem-trace: $(MEM)/design.json
	@PLACE_ROUTE="$(PLACE_ROUTE)" PLATFORM_DIR=$(PLATFORM_DIR) TRACE_OUT=$(MEM_TRACE) \
	  FLOW_LIBS_16="$(call corner_libs,SS)" \
	  FLOW_LIBS_17="$(filter-out $(MACRO_LIBS),$(call corner_libs,SS)) $(foreach macro,$(MEM_MACROS),$(NLDM)/$(macro).lib)" \
	  ODB_16=$(AREA_RESULTS)/spares/6_final.odb ODB_17=$(MEM_LAYOUT_ODB) \
	  SDC_16=$(RXEQ_HOME)/$(AREA_SRC)/constraints/func.sdc SDC_17=$(RXEQ_HOME)/$(MEM_SRC)/constraints/func.sdc \
	  SIGNOFF_16=build/signoff/$(TOP)_1100_area SIGNOFF_17=build/signoff/$(TOP)_1100_mem \
	  TRACE_START="$(word 1,$(MEM_TRACE_PAIR))" TRACE_END="$(word 2,$(MEM_TRACE_PAIR))" bash mem/trace.sh
	@python3 mem/trace.py $(MEM_TRACE)
