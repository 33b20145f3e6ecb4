# RELEASES 1.8 AND 1.8.1: A 1200 MHZ SPEED GRADE OF THE 1.7 DERIVATIVE, IN THE SLOT OF 1.7
# The patches in speed/ are applied to a copy of the release 1.7 sources (the 1.0 files with the patches of 1.1, the
# grade, 1.4, 1.5, 1.6 and 1.7), so that every file of releases 1.0 to 1.7 stays as it is. The first sets clk_core to
# 833 ps in the constraints and the design description (release 1.8). The second adds the bench's tests of the core
# register block's SWAP and reset handling, and the third mends that block (release 1.8.1). The fourth adds the bench's
# test of a write to BURST during an armed or active burst, which keeps the burst's length and bank. The whole flow, from
# synthesis to the spare stage, runs in that copy from its own Makefile: make speed-place, make speed-spare-final. Its
# build folder is kept when the sources are copied again, and its stages are redone by their content hashes.
SPEED := build/speed
SPEED_SRC := $(SPEED)/src
SPEED_STAGE := $(SPEED)/stage
SPEED_PATCHES := $(sort $(wildcard speed/*.patch))
SPEED_MAKE := $(MAKE) --no-print-directory -C $(SPEED_SRC)
SPEED_BUILD := $(SPEED_SRC)/build/$(TOP)
SPEED_RESULTS := $(SPEED_BUILD)/flow/results/asap7/$(TOP)

$(HASHES)/speed_src.sha: $(MEM)/design.json FORCE
	$(call content_hash,eco/copy_design.py $(SPEED_PATCHES) \
	  $(shell find $(MEM_SRC) -path $(MEM_SRC)/build -prune -o -name __pycache__ -prune -o -type f -print | sort),)

.PHONY: speed-src
speed-src: $(SPEED)/design.json
$(SPEED)/design.json: $(HASHES)/speed_src.sha
	@echo "sources of release 1.8 in $(SPEED_SRC)"
	@rm -rf $(SPEED_STAGE)
	@mkdir -p $(SPEED_STAGE) $(SPEED_SRC)
	@tar -C $(MEM_SRC) --exclude ./build --exclude __pycache__ -cf - . | tar -C $(SPEED_STAGE) -xf -
	@for patch in $(SPEED_PATCHES); do \
	  patch -d $(SPEED_STAGE) -p1 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@rsync -a --delete --checksum --exclude /build/ $(SPEED_STAGE)/ $(SPEED_SRC)/
	@rm -rf $(SPEED_STAGE)
	@python3 eco/copy_design.py $(SPEED_SRC) > $@.new
	@mv $@.new $@

# Any target of the copy's Makefile, run in the copy: make speed-place, make speed-spare-final.
speed-%: $(SPEED)/design.json
	@$(SPEED_MAKE) $*

# The timing libraries of 1.7's macros, as the margins and traces of 1.7 read them.
SPEED_LIBS = $(filter-out $(MACRO_LIBS),$(call corner_libs,$(1))) $(foreach macro,$(MEM_MACROS),$(NLDM)/$(macro).lib)

# CLASSES
# Every failing clk_core setup endpoint at the slow corner, ranked by class, with the stages on either side, on a
# database of the 1.8 copy: make speed-classes SPEED_STAGE=3_place (ideal clocks, placement wires), 4_cts, 5_1_grt or
# 6_final (propagated clocks; extracted once routed). SPEED_VARIANT picks the flow variant that holds it, and
# SPEED_CLASS_SLACK (ps) lists the endpoints under that slack instead of the failing ones.
SPEED_STAGE ?= 3_place
SPEED_VARIANT ?= $(if $(filter 3_%,$(SPEED_STAGE)),base,trunk)
SPEED_CLASSES := $(SPEED)/classes
SPEED_CLASS_SLACK ?= 0

.PHONY: speed-classes
speed-classes: $(SPEED)/design.json
	@mkdir -p $(SPEED_CLASSES)
	@test -f $(SPEED_RESULTS)/$(SPEED_VARIANT)/$(SPEED_STAGE).odb || { echo "FAIL: no $(SPEED_STAGE).odb in $(SPEED_VARIANT)"; exit 1; }
	@LAYOUT_ODB=$(SPEED_RESULTS)/$(SPEED_VARIANT)/$(SPEED_STAGE).odb CORNER=SS CORNER_LIBS="$(call SPEED_LIBS,SS)" \
	  CLASSES_LABEL="$(SPEED_VARIANT)/$(SPEED_STAGE)" CLASSES_SLACK=$(SPEED_CLASS_SLACK) CLASSES_PROPAGATED=$(if $(filter 3_%,$(SPEED_STAGE)),0,1) \
	  CLASSES_GUIDES=$(SPEED_RESULTS)/$(SPEED_VARIANT)/route.guide CLASSES_LOG=$(SPEED_CLASSES)/$(SPEED_VARIANT)_$(SPEED_STAGE).log \
	  RXEQ_SDC=$(RXEQ_HOME)/$(SPEED_SRC)/constraints/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PLACE_ROUTE) -threads 4 -exit speed/classes.tcl > $(SPEED_CLASSES)/$(SPEED_VARIANT)_$(SPEED_STAGE).log 2>&1 \
	  || { tail -20 $(SPEED_CLASSES)/$(SPEED_VARIANT)_$(SPEED_STAGE).log; exit 1; }
	@grep -h "^Classes\|^Class \|^ *[-+][0-9]" $(SPEED_CLASSES)/$(SPEED_VARIANT)_$(SPEED_STAGE).log
include speed/lockstep.mk

# The targets below run in a make of the main tree whose macro list, and with it the views, timing libraries and
# layout settings, are those of 1.7 and 1.8.
SPEED_TOP_MAKE := $(MAKE) --no-print-directory MACROS="$(MEM_MACROS)"

# OUTLINE
# The 1.7 outline script on the 1.8 netlist: the slot of 1.7 (that of 1.6), the die within its goal, a start
# utilization of the L of 65% or more and the rows above the histogram halves.
.PHONY: speed-outline
speed-outline: $(SPEED)/design.json
	@$(SPEED_MAKE) synth
	@mkdir -p $(SPEED)
	@PLATFORM_DIR=$(PLATFORM_DIR) MACRO_NAMES="$(MEM_MACROS)" FLOW_CONFIG=$(SPEED_SRC)/flow/config.mk \
	  LIMITS=signoff/$(TOP)_1200.limits.toml SYNTH_NETLIST=$(SPEED_BUILD)/synth/$(TOP).v \
	  openroad -no_init -exit mem/outline.tcl > $(SPEED)/outline.log 2>&1; \
	  status=$$?; grep -h "^Outline\|^FAIL" $(SPEED)/outline.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^Outline: the flow configuration holds" $(SPEED)/outline.log; then \
	    grep -q "^FAIL" $(SPEED)/outline.log || echo "FAIL: the outline script stopped (see $(SPEED)/outline.log)"; exit 1; fi

# LAYOUT WITH SPARE CELLS
# Group 21 finds free sites for its cells only 4.1 um from its point, among the north copy's coefficient registers, so
# the stage's move limit is 4.5 um here (3 um in 1.7 and 1.8). The rule that the limit guards is the spare report's:
# every row lies within 22 um of a group's centre. The run record names the group.
SPEED_SPARE_ARGS := SPARE_MOVE_LIMIT=4.5

.PHONY: speed-layout
speed-layout: $(SPEED)/design.json
	@$(SPEED_MAKE) spare-final $(SPEED_SPARE_ARGS)

# MARGINS
# Worst setup and hold and hold from each scan input at the slow and the fast corner, one corner a session, then the
# clock arrivals of the enable launchers, port registers and ungated flops at the slow corner.
SPEED_LAYOUT_ODB := $(SPEED_RESULTS)/spares/6_final.odb

.PHONY: speed-margins speed-margins-run
speed-margins: $(SPEED)/design.json
	@$(SPEED_TOP_MAKE) speed-margins-run

speed-margins-run:
	@test -f $(SPEED_LAYOUT_ODB) || { echo "FAIL: no 1.8 layout $(SPEED_LAYOUT_ODB)"; exit 1; }
	@mkdir -p $(SPEED)
	@for corner in SS FF; do \
	  LAYOUT_ODB=$(SPEED_LAYOUT_ODB) CORNER=$${corner} CORNER_LIBS="$(call corner_libs,$${corner})" \
	    RXEQ_SDC=$(RXEQ_HOME)/$(SPEED_SRC)/constraints/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PLACE_ROUTE) -threads $(THREADS) -exit grade/margins.tcl > $(SPEED)/margins_$${corner}.log 2>&1 \
	    || { tail -20 $(SPEED)/margins_$${corner}.log; exit 1; }; \
	  grep -h "^Margins" $(SPEED)/margins_$${corner}.log; \
	done
	@LAYOUT_DEF=$(SPEED_BUILD)/spare/final.def LAYOUT_SPEF=$(SPEED_RESULTS)/spares/6_final_margins.spef \
	  RXEQ_SDC=$(SPEED_SRC)/constraints/func.sdc $(POWER_ARRIVALS) > $(SPEED)/arrivals.log 2>&1 \
	  || { tail -20 $(SPEED)/arrivals.log; exit 1; }
	@grep "^Arrivals" $(SPEED)/arrivals.log | sed "s/^Arrivals/Arrivals 1.8/"

# POWER BREAKDOWN
# Power by kind, SRAM, clock gate and unit from the sign-off's own folder.
SPEED_SIGNOFF ?= build/signoff/$(TOP)_1200

.PHONY: speed-breakdown
speed-breakdown:
	@python3 power/breakdown.py $(SPEED_SIGNOFF) --limits signoff/$(TOP)_1200.limits.toml \
	  --macro-lib $(NLDM)/fakeram7_128x64.lib --label "of $(notdir $(SPEED_SIGNOFF))"

# OWN CHECKS
# The own checks of release 1.3 on the 1.8 layout, run in the copy with the spare cells taken by name, the spare report
# and the bad cases of the spare rules, the outline, the 1.7 floorplan check's bad copy on the 1.8 layout, and the SRAM
# gates' test enable in shift with its bad copy, over eleven SRAMs. Every step runs even after a failure, and the last
# line counts them.
SPEED_CHECKS := $(MEM_CHECKS)
SPEED_OWN_STEPS := speed-outline speed-check-floorplan-bad speed-sram-gate-test speed-sram-gate-test-bad

.PHONY: speed-checks speed-check-floorplan-bad
speed-checks: $(SPEED)/design.json
	@failed=0; \
	for step in $(SPEED_CHECKS); do \
	  echo "== $$step"; \
	  $(SPEED_MAKE) $$step $(MEM_FINAL_ARGS) || { failed=$$((failed + 1)); echo "FAILED $$step"; }; \
	done; \
	for step in $(SPARE_RULE_CHECKS); do \
	  echo "== $$step"; \
	  $(SPEED_TOP_MAKE) $$step SPEED_RULES=1 || { failed=$$((failed + 1)); echo "FAILED $$step"; }; \
	done; \
	for step in $(SPEED_OWN_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "FAILED $$step"; }; \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0

# Gate-level simulation and chain tracing with the 1.8 copy's SRAM models.
SPEED_OWN_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MACRO_NAMES="$(MEM_MACROS)" TOP=rxeq \
  SIMULATOR=$(SIMULATOR) SIM_THREADS=$(OWN_THREADS) GATE_SIM=$(GATE_SIM) SPARE_PATTERN="spare_g*" SPARE_USED= \
  SIM_MODELS="$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v $(wildcard $(SPEED_SRC)/tb/models/*.v)"

# The rule checks of the spare stage read their layout from these settings in a make with the 1.8 macro list.
ifeq ($(SPEED_RULES),1)
OWN_ENV = $(SPEED_OWN_ENV)
SPARE_DEF := $(SPEED_BUILD)/spare/final.def
SPARE_NETLIST := $(SPEED_BUILD)/spare/final.v
SPARE_REPORT := $(SPEED_BUILD)/spare/report
SPARE_BAD := $(SPEED_BUILD)/spare/bad
SPARE_GROUPS := $(SPEED_BUILD)/spare/groups.tcl
SPARE_FLOORPLAN := LEGAL=1 FLOW_CONFIG=$(SPEED_SRC)/flow/config.mk SYNTH_NETLIST=$(SPEED_BUILD)/synth/$(TOP).v \
  SPARE_PATTERN="spare_g*" SPARE_USED= $(LAYOUT_ENV) openroad -exit $(SPEED_SRC)/flow/check_floorplan.tcl
endif

# The 1.7 floorplan check's bad copy, made from the 1.8 layout: the upper half of the first histogram bank moved away
# from its partner.
speed-check-floorplan-bad: $(SPEED)/design.json
	@$(SPEED_TOP_MAKE) mem-check-floorplan-bad-run MEM_CHECKED_DEF=$(SPEED_BUILD)/spare/final.def \
	  MEM_BAD=$(SPEED)/floorplan_bad MEM_SRC=$(SPEED_SRC) MEM_BUILD=$(SPEED_BUILD)

# SRAM CLOCK GATES
SPEED_SRAM_GATE_RUN = $(SPEED_OWN_ENV) SIM_NETLIST=$(OWN_SCRIPTS)/sim_netlist.tcl SRAM_COUNT=11 bash area/sram_gate/sram_gate.sh
SPEED_SRAM_GATE_ARGS = SRAM_GATE_NETLIST=$(SPEED_BUILD)/spare/final.v SRAM_GATE_OUT=$(SPEED_BUILD)/spare/sram_gate \
  'SRAM_GATE_RUN=$$(SPEED_SRAM_GATE_RUN)'

.PHONY: speed-sram-gate-test speed-sram-gate-test-bad
speed-sram-gate-test: $(SPEED)/design.json
	@$(MAKE) --no-print-directory area-sram-gate-test $(SPEED_SRAM_GATE_ARGS)

speed-sram-gate-test-bad: $(SPEED)/design.json
	@$(MAKE) --no-print-directory area-sram-gate-test-bad $(SPEED_SRAM_GATE_ARGS)

# VIEWS
# The views of release 1.0's scripts, made from the 1.8 layout in a views folder of its own; the timing models are
# characterized on the copy's constraints, at 833 ps.
.PHONY: speed-views
speed-views: $(SPEED)/design.json
	@$(SPEED_MAKE) -o build/$(TOP)/spare/final.gds views BUILD=build/$(TOP)/spare FLOW_WORK=$(CURDIR)/$(SPEED_BUILD)/flow \
	  ROUTE_VARIANT=spares
	@$(SPEED_MAKE) -o build/$(TOP)/spare/final.gds views-check-bad BUILD=build/$(TOP)/spare \
	  FLOW_WORK=$(CURDIR)/$(SPEED_BUILD)/flow ROUTE_VARIANT=spares

# SIGN-OFF AND HAND-OFF
# The sign-off command takes no --record under the release bars: the rows of runs/signoff.csv are renewed here.
.PHONY: speed-record speed-handoff
speed-record: speed-layout mem-layout
	signoff run signoff/$(TOP)_1200.toml --record

# From an empty build folder: the 1.7 layout, against which ports, pins, pin order and outline are frozen, and the 1.8
# layout with its spares, side by side; the sign-off under the release bars; the margins and arrivals, the power
# breakdown from the sign-off's figures, the trunk report among every own check with the spare report and the SRAM
# gate test, and the views with their checks.
speed-handoff:
	@rm -rf $(BUILD) $(FRAMING) $(GRADE) $(STOP) $(POWER) $(AREA) $(MEM) $(SPEED)
	@mkdir -p build
	@$(MAKE) --no-print-directory speed-src
	@$(MEM_MAKE) spare-final $(MEM_SPARE_ARGS) > build/handoff_1.7.log 2>&1 & release=$$!; \
	$(SPEED_MAKE) spare-final $(SPEED_SPARE_ARGS); layout=$$?; \
	wait $$release || { tail -20 build/handoff_1.7.log; exit 1; }; \
	test $$layout -eq 0
	@failed=0; \
	echo "== signoff run --release"; \
	signoff run signoff/$(TOP)_1200.toml --release || { failed=$$((failed + 1)); echo "FAILED signoff run"; }; \
	for step in speed-margins speed-breakdown speed-checks speed-views; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "FAILED $$step"; }; \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0

# CONTINUOUS INTEGRATION
# The 1.8 outline, its flow through global placement with the stage checks and the floorplan check, the equivalence of
# that netlist with the RTL and the early sign-off on the placed layout; apart from them, the lock, design and bench
# checks of the 1.8 configuration and the short lockstep comparison with 1.7 (a swap run among its bench runs).
.PHONY: ci-speed ci-speed-bench
ci-speed: $(SPEED)/design.json
	@$(MAKE) --no-print-directory speed-outline
	@$(SPEED_MAKE) gpl
	@$(SPEED_MAKE) check-floorplan PLACED=build/$(TOP)/gpl.def
	@$(SPEED_MAKE) equiv
	signoff run signoff/$(TOP)_1200.toml --early $(SPEED_BUILD)/gpl.def --out build/signoff-ci-speed-early

ci-speed-bench: $(SPEED)/design.json
	signoff run signoff/$(TOP)_1200.toml --only lock,design,bench -j 4 --out build/signoff-ci-speed

# LEAKAGE (Y5)
# Standard-cell leakage at TT by threshold voltage, from the placed cell types of the 1.7 and 1.8 layouts, and what
# their SLVT twins would leak.
SPEED_LEAKAGE_LIBS = $(foreach vt,RVT LVT SLVT,$(NLDM)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz $(NLDM)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz)

.PHONY: speed-leakage
speed-leakage:
	@python3 speed/leakage.py $(MEM_BUILD)/spare/final.def $(SPEED_LEAKAGE_LIBS) | grep -v "not counted"
	@python3 speed/leakage.py $(SPEED_BUILD)/spare/final.def $(SPEED_LEAKAGE_LIBS) | grep -v "not counted"

# READ TO WRITE
# Each bank's read-to-write slack on the 1.7 and 1.8 layouts at the slow corner, with the extracted wires read back.
# Only drivers without loads may stay without wires (752 on the 1.8 layout), so a run with 1,000 or more fails; the bad
# case leaves the wires unread and must fail on that count.
.PHONY: speed-read-write speed-read-write-run speed-read-write-bad
speed-read-write: $(SPEED)/design.json
	@$(SPEED_TOP_MAKE) speed-read-write-run SPEED_RW_RELEASE=1.7 SPEED_RW_ODB=$(MEM_LAYOUT_ODB) SPEED_RW_SDC=$(MEM_SRC)/constraints/func.sdc
	@$(SPEED_TOP_MAKE) speed-read-write-run SPEED_RW_RELEASE=1.8 SPEED_RW_ODB=$(SPEED_LAYOUT_ODB) SPEED_RW_SDC=$(SPEED_SRC)/constraints/func.sdc

speed-read-write-bad: $(SPEED)/design.json
	@if $(SPEED_TOP_MAKE) speed-read-write-run SPEED_RW_RELEASE=1.8-no-wires SPEED_RW_ODB=$(SPEED_LAYOUT_ODB) \
	  SPEED_RW_SDC=$(SPEED_SRC)/constraints/func.sdc READ_WRITE_NO_WIRES=1; then \
	  echo "FAIL: the read and write table passed a run whose timer saw no wires"; exit 1; fi
	@echo "The read and write table failed on the run without wires, as it must"

speed-read-write-run:
	@test -f $(SPEED_RW_ODB) || { echo "FAIL: no $(SPEED_RW_RELEASE) layout $(SPEED_RW_ODB)"; exit 1; }
	@mkdir -p $(SPEED)
	@LAYOUT_ODB=$(SPEED_RW_ODB) CORNER=SS CORNER_LIBS="$(call corner_libs,SS)" RXEQ_SDC=$(RXEQ_HOME)/$(SPEED_RW_SDC) \
	  READ_WRITE_SPEF=$(SPEED)/read_write_$(SPEED_RW_RELEASE).spef READ_WRITE_NO_WIRES=$(READ_WRITE_NO_WIRES) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PLACE_ROUTE) -threads $(THREADS) -exit speed/read_write.tcl > $(SPEED)/read_write_$(SPEED_RW_RELEASE).log 2>&1 \
	  || { tail -20 $(SPEED)/read_write_$(SPEED_RW_RELEASE).log; exit 1; }
	@unread=$$(sed -n 's/^Found \([0-9]*\) unannotated drivers\./\1/p' $(SPEED)/read_write_$(SPEED_RW_RELEASE).log); \
	  test -n "$$unread" && test $$unread -lt 1000 \
	  || { echo "FAIL: the timer sees no wires on $${unread:-an unknown number of} drivers of the $(SPEED_RW_RELEASE) layout"; exit 1; }
	@n=$$(grep -c "^ReadWrite" $(SPEED)/read_write_$(SPEED_RW_RELEASE).log); test $$n -eq 5 \
	  || { echo "FAIL: $$n of 5 banks reported for $(SPEED_RW_RELEASE)"; exit 1; }
	@grep "^ReadWrite" $(SPEED)/read_write_$(SPEED_RW_RELEASE).log | sed "s/^ReadWrite/ReadWrite $(SPEED_RW_RELEASE)/"

# THE BENCH AT 909 PS
# The 1.8.1 copy's bench, coverage and mutant check at the 909 ps of 1.7, where the bench's swap test can place its
# request. It stands beside the pending rows of the 833 ps sign-off and is not a sign-off of its own.
SPEED_909 := $(SPEED)/at909
SPEED_909_CHECKS ?= design,bench,coverage,mutants

.PHONY: speed-bench-909
speed-bench-909: $(SPEED)/design.json
	@rm -rf $(SPEED_909)
	@mkdir -p $(SPEED_909)
	@python3 -c "import json; d = json.load(open('$(SPEED)/design.json')); \
	  d['clocks'][0].update(period_ns=0.909, target_ns=0.909); json.dump(d, open('$(SPEED_909)/design.json', 'w'), indent=2)"
	@sed -e 's#^include = .*#include = "signoff/$(TOP)_1100_mem.limits.toml"#' -e 's#^design = .*#design = "$(SPEED_909)/design.json"#' \
	  signoff/$(TOP)_1200.toml > $(SPEED_909)/$(TOP).toml
	signoff run $(SPEED_909)/$(TOP).toml --only $(SPEED_909_CHECKS) -j 4 --out $(SPEED_909)/signoff
