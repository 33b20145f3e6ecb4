# LOCKSTEP COMPARISON OF RELEASES 1.4 AND 1.5
# Both RTL sets run in one simulation under a wrapper named rxeq that drives the ports from 1.5 and compares every
# output and, at the end, every SRAM with 1.4. It runs under the locked bench and under a random harness of its own.
LOCKSTEP := $(POWER)/lockstep
LOCKSTEP_SIM := tools/lockstep.sh
LOCKSTEP_CASES := $(POWER_SRC)/tests/cases
LOCKSTEP_WRAPPER := power/lockstep/rxeq_lockstep.sv
LOCKSTEP_HARNESS := power/lockstep/rxeq_lockstep_tb.sv
LOCKSTEP_BENCH := $(POWER_SRC)/tb/rxeq_tb_pkg.sv $(POWER_SRC)/tb/rxeq_tb.sv
LOCKSTEP_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
LOCKSTEP_ENV = SIMULATOR=$(SIMULATOR) SIM_THREADS=4 SIM_MODELS="$(LOCKSTEP_MODELS)"

# The bench runs at the grade's core period, as the release's workload does.
LOCKSTEP_PERIOD := 0.909
LOCKSTEP_TESTS := workload gap swap resets burst adapt hist saturation stress rounds framing framing_meetings
LOCKSTEP_SHORT_TESTS := workload swap resets hist rounds framing
LOCKSTEP_SEEDS := 1 2
LOCKSTEP_CYCLES := 4000000
LOCKSTEP_SHORT_SEED := 7
LOCKSTEP_SHORT_CYCLES := 150000

# RENAMED COPIES
$(LOCKSTEP)/r14/files.f: $(STOP)/design.json power/lockstep/rename.py
	@python3 power/lockstep/rename.py $(STOP_SRC) _r14 $(LOCKSTEP)/r14

$(LOCKSTEP)/r15/files.f: $(POWER)/design.json power/lockstep/rename.py
	@python3 power/lockstep/rename.py $(POWER_SRC) _r15 $(LOCKSTEP)/r15

# The SRAM gate of the kernel store gets its enable through a flop, one cycle late.
$(LOCKSTEP)/r15_late/files.f: $(POWER)/design.json power/lockstep/rename.py power/lockstep/late_enable.patch
	@rm -rf $(LOCKSTEP)/late_src
	@mkdir -p $(LOCKSTEP)/late_src/tb
	@cp -r $(POWER_SRC)/rtl $(LOCKSTEP)/late_src/
	@cp -r $(POWER_SRC)/tb/models $(LOCKSTEP)/late_src/tb/
	@patch -d $(LOCKSTEP)/late_src -p1 -s --no-backup-if-mismatch < power/lockstep/late_enable.patch \
	  || { echo "FAIL: power/lockstep/late_enable.patch does not apply"; exit 1; }
	@python3 power/lockstep/rename.py $(LOCKSTEP)/late_src _r15 $(LOCKSTEP)/r15_late

LOCKSTEP_PAIR = $$(cat $(LOCKSTEP)/r14/files.f $(LOCKSTEP)/r15/files.f) $(LOCKSTEP_WRAPPER)

# RUNS
# lockstep_run: log, sources, top, plusargs, time limit in seconds, line that the run must print. A run passes only on
# exit status 0, its own closing line, no mismatch and a count of compared cycles above zero.
define lockstep_run
@test -f "$(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v" || { echo "FAIL: no cell models under FLOW_HOME"; exit 1; }
@mkdir -p $(dir $(1))
@start=$$(date +%s); \
$(LOCKSTEP_ENV) SIM_LOG=$(1) SIM_SOURCES="$(2)" SIM_TOP=$(3) SIM_ARGS="$(4)" SIM_TIME_LIMIT=$(5) \
  bash $(LOCKSTEP_SIM); status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
if [ $$status -eq 124 ]; then echo "FAIL: $(1) timed out after $(5) s"; exit 1; fi; \
if [ $$status -ne 0 ]; then grep -m 10 -E "ERROR|MISMATCH|FAIL" $(1); echo "FAIL: $(1) exited with $$status"; exit 1; fi; \
grep -q "^$(6)" $(1) || { tail -20 $(1); echo "FAIL: $(1) has no line '$(6)'"; exit 1; }; \
grep -q "^LOCKSTEP 0 port mismatches, 0 SRAM entry mismatches" $(1) \
  || { echo "FAIL: $(1) has no clean mismatch count"; exit 1; }; \
grep -Eq "^LOCKSTEP compared [1-9][0-9]* cycles of clk_core and [1-9][0-9]* cycles of clk_reg" $(1) \
  || { tail -20 $(1); echo "FAIL: $(1) compared no cycles"; exit 1; }; \
echo "PASS $(notdir $(basename $(1))) in $$seconds s: $$(sed -n 's/^LOCKSTEP compared //p' $(1))"
endef

.PHONY: power-lockstep power-lockstep-short power-lockstep-bad lockstep-copies lockstep-random-short
lockstep-copies: $(LOCKSTEP)/r14/files.f $(LOCKSTEP)/r15/files.f

LOCKSTEP_RANDOM = $(LOCKSTEP_PAIR) $(LOCKSTEP_HARNESS)

lockstep-bench-%: lockstep-copies
	$(call lockstep_run,$(LOCKSTEP)/bench/$*.log,$(LOCKSTEP_PAIR) $(LOCKSTEP_BENCH),rxeq_tb,+test=$* +period_ns=$(LOCKSTEP_PERIOD) +cases=$(LOCKSTEP_CASES),600,BENCH PASS)

lockstep-random-%: lockstep-copies
	$(call lockstep_run,$(LOCKSTEP)/random/seed$*.log,$(LOCKSTEP_RANDOM),rxeq_lockstep_tb,+seed=$* +cycles=$(LOCKSTEP_CYCLES) +period_ns=$(LOCKSTEP_PERIOD) +cases=$(LOCKSTEP_CASES),1800,HARNESS at least)

lockstep-random-short: lockstep-copies
	$(call lockstep_run,$(LOCKSTEP)/random/short.log,$(LOCKSTEP_RANDOM),rxeq_lockstep_tb,+seed=$(LOCKSTEP_SHORT_SEED) +cycles=$(LOCKSTEP_SHORT_CYCLES) +period_ns=$(LOCKSTEP_PERIOD) +cases=$(LOCKSTEP_CASES),300,HARNESS at least)

# Every step runs even after a failure, and the last line counts them. The copies are made once, before the first
# step, so that every run of one call compares the same sources even while the tree changes.
LOCKSTEP_SAME_SOURCES = -o $(POWER)/design.json -o $(STOP)/design.json
LOCKSTEP_STEPS := $(addprefix lockstep-bench-,$(LOCKSTEP_TESTS)) $(addprefix lockstep-random-,$(LOCKSTEP_SEEDS))
LOCKSTEP_SHORT_STEPS := $(addprefix lockstep-bench-,$(LOCKSTEP_SHORT_TESTS)) lockstep-random-short

power-lockstep: $(POWER)/design.json $(STOP)/design.json
	@$(MAKE) --no-print-directory lockstep-copies
	@failed=0; \
	for step in $(LOCKSTEP_STEPS); do $(MAKE) --no-print-directory $(LOCKSTEP_SAME_SOURCES) $$step || failed=$$((failed + 1)); done; \
	echo "$$failed failed"; \
	test $$failed -eq 0

power-lockstep-short: $(POWER)/design.json $(STOP)/design.json
	@$(MAKE) --no-print-directory lockstep-copies
	@failed=0; \
	for step in $(LOCKSTEP_SHORT_STEPS); do $(MAKE) --no-print-directory $(LOCKSTEP_SAME_SOURCES) $$step || failed=$$((failed + 1)); done; \
	echo "$$failed failed"; \
	test $$failed -eq 0

# FAIL ONCE
# The comparison must fail on the copy with the late SRAM enable, on a mismatch and not for another reason.
power-lockstep-bad: $(POWER)/design.json $(STOP)/design.json $(LOCKSTEP)/r14/files.f $(LOCKSTEP)/r15_late/files.f
	@mkdir -p $(LOCKSTEP)/bad
	@if $(LOCKSTEP_ENV) SIM_LOG=$(LOCKSTEP)/bad/random.log SIM_TOP=rxeq_lockstep_tb SIM_TIME_LIMIT=300 \
	  SIM_SOURCES="$$(cat $(LOCKSTEP)/r14/files.f $(LOCKSTEP)/r15_late/files.f) $(LOCKSTEP_WRAPPER) $(LOCKSTEP_HARNESS)" \
	  SIM_ARGS="+seed=$(LOCKSTEP_SHORT_SEED) +cycles=$(LOCKSTEP_SHORT_CYCLES) +period_ns=$(LOCKSTEP_PERIOD) +cases=$(LOCKSTEP_CASES)" \
	  bash $(LOCKSTEP_SIM); then echo "FAIL: the comparison passed the copy with the late SRAM enable"; exit 1; fi
	@grep -q "^LOCKSTEP compared [1-9]" $(LOCKSTEP)/bad/random.log \
	  || { tail -20 $(LOCKSTEP)/bad/random.log; echo "FAIL: the run with the late SRAM enable did not finish"; exit 1; }
	@grep -m 3 "LOCKSTEP MISMATCH" $(LOCKSTEP)/bad/random.log \
	  || { tail -20 $(LOCKSTEP)/bad/random.log; echo "FAIL: the run with the late SRAM enable failed for another reason"; exit 1; }
	@grep -E "^LOCKSTEP [0-9]+ port mismatches|LOCKSTEP FAIL" $(LOCKSTEP)/bad/random.log
	@echo "The comparison failed on the late SRAM enable, as it must"
