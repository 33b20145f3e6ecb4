# LOCKSTEP COMPARISON OF RELEASES 1.7 AND 1.8
# The runner, the renaming script, the random harness, the settings and the run macro come from power/lockstep.mk,
# which is included before this file.
SPEED_LOCKSTEP := $(SPEED)/lockstep
SPEED_LOCKSTEP_WRAPPER := speed/lockstep/rxeq_lockstep.sv

# RELEASE 1.8 SOURCES
# The comparison is that of release 1.8, whose sources are the 1.7 copy with speed/1_period.patch alone. The later
# patches of speed/ change the core register block and its tests, which this comparison does not cover.
SPEED_RELEASE_PATCHES := speed/1_period.patch
SPEED_RELEASE := $(SPEED_LOCKSTEP)/release
SPEED_RELEASE_SRC := $(SPEED_RELEASE)/src
SPEED_LOCKSTEP_CASES := $(SPEED_RELEASE_SRC)/tests/cases
SPEED_LOCKSTEP_BENCH := $(SPEED_RELEASE_SRC)/tb/rxeq_tb_pkg.sv $(SPEED_RELEASE_SRC)/tb/rxeq_tb.sv

$(SPEED_RELEASE)/design.json: $(MEM)/design.json $(SPEED_RELEASE_PATCHES)
	@rm -rf $(SPEED_RELEASE_SRC)
	@mkdir -p $(SPEED_RELEASE_SRC)
	@tar -C $(MEM_SRC) --exclude ./build --exclude __pycache__ -cf - . | tar -C $(SPEED_RELEASE_SRC) -xf -
	@for patch in $(SPEED_RELEASE_PATCHES); do \
	  patch -d $(SPEED_RELEASE_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@cp $(SPEED_RELEASE_SRC)/design.json $@

# RENAMED COPIES
$(SPEED_LOCKSTEP)/r17/files.f: $(MEM)/design.json power/lockstep/rename.py
	@python3 power/lockstep/rename.py $(MEM_SRC) _r17 $(SPEED_LOCKSTEP)/r17

$(SPEED_LOCKSTEP)/r18/files.f: $(SPEED_RELEASE)/design.json power/lockstep/rename.py
	@python3 power/lockstep/rename.py $(SPEED_RELEASE_SRC) _r18 $(SPEED_LOCKSTEP)/r18

# FAULTY COPIES
# late_register: the phase filters' output register takes its value a cycle late. late_copy: the quadratic
# coefficients are copied one stage after the word that first uses them, so a swap's start word is equalized with the
# old quadratic set; it reaches the ports only through the decision feedback, and the resolver's compare catches it.
SPEED_LOCKSTEP_FAULTS := late_register late_copy

$(patsubst %,$(SPEED_LOCKSTEP)/r18_%/files.f,$(SPEED_LOCKSTEP_FAULTS)): $(SPEED_LOCKSTEP)/r18_%/files.f: $(SPEED_RELEASE)/design.json \
  power/lockstep/rename.py speed/lockstep/%.patch
	@rm -rf $(SPEED_LOCKSTEP)/$*_src
	@mkdir -p $(SPEED_LOCKSTEP)/$*_src/tb
	@cp -r $(MEM_SRC)/rtl $(SPEED_LOCKSTEP)/$*_src/
	@cp -r $(SPEED_RELEASE_SRC)/tb/models $(SPEED_LOCKSTEP)/$*_src/tb/
	@patch -d $(SPEED_LOCKSTEP)/$*_src -p1 -s --no-backup-if-mismatch < speed/lockstep/$*.patch \
	  || { echo "FAIL: speed/lockstep/$*.patch does not apply"; exit 1; }
	@python3 power/lockstep/rename.py $(SPEED_LOCKSTEP)/$*_src _r18 $(SPEED_LOCKSTEP)/r18_$*

SPEED_LOCKSTEP_PAIR = $$(cat $(SPEED_LOCKSTEP)/r17/files.f $(SPEED_LOCKSTEP)/r18/files.f) $(SPEED_LOCKSTEP_WRAPPER)
# The 1.8 harness: the 1.5 harness with kernel sets that differ in every coefficient group.
SPEED_LOCKSTEP_HARNESS := speed/lockstep/rxeq_lockstep_tb.sv
SPEED_LOCKSTEP_RANDOM = $(SPEED_LOCKSTEP_PAIR) $(SPEED_LOCKSTEP_HARNESS)
SPEED_LOCKSTEP_PERIOD := 0.833
# The bench's swap test plans a register write inside one 66-word block, which the register handshake does not fit at
# 833 ps (the write ends after the next block starts), so that run alone keeps the 909 ps of 1.7; the random runs
# swap at 833 ps.
speed_bench_period = $(if $(filter swap,$(1)),0.909,$(SPEED_LOCKSTEP_PERIOD))

# RUNS
.PHONY: speed-lockstep speed-lockstep-short speed-lockstep-bad speed-lockstep-copies speed-lockstep-random-short
speed-lockstep-copies: $(SPEED_LOCKSTEP)/r17/files.f $(SPEED_LOCKSTEP)/r18/files.f

speed-lockstep-bench-%: speed-lockstep-copies
	$(call lockstep_run,$(SPEED_LOCKSTEP)/bench/$*.log,$(SPEED_LOCKSTEP_PAIR) $(SPEED_LOCKSTEP_BENCH),rxeq_tb,+test=$* +period_ns=$(call speed_bench_period,$*) +cases=$(SPEED_LOCKSTEP_CASES),600,BENCH PASS)

speed-lockstep-random-%: speed-lockstep-copies
	$(call lockstep_run,$(SPEED_LOCKSTEP)/random/seed$*.log,$(SPEED_LOCKSTEP_RANDOM),rxeq_lockstep_tb,+seed=$* +cycles=$(LOCKSTEP_CYCLES) +period_ns=$(SPEED_LOCKSTEP_PERIOD) +cases=$(SPEED_LOCKSTEP_CASES),1800,HARNESS at least)

speed-lockstep-random-short: speed-lockstep-copies
	$(call lockstep_run,$(SPEED_LOCKSTEP)/random/short.log,$(SPEED_LOCKSTEP_RANDOM),rxeq_lockstep_tb,+seed=$(LOCKSTEP_SHORT_SEED) +cycles=$(LOCKSTEP_SHORT_CYCLES) +period_ns=$(SPEED_LOCKSTEP_PERIOD) +cases=$(SPEED_LOCKSTEP_CASES),300,HARNESS at least)

# Every step runs even after a failure, and the last line counts them. The copies are made once, before the first
# step, so that every run of one call compares the same sources even while the tree changes.
SPEED_LOCKSTEP_SAME_SOURCES = -o $(SPEED_RELEASE)/design.json -o $(MEM)/design.json
SPEED_LOCKSTEP_STEPS := $(addprefix speed-lockstep-bench-,$(LOCKSTEP_TESTS)) $(addprefix speed-lockstep-random-,$(LOCKSTEP_SEEDS))
SPEED_LOCKSTEP_SHORT_STEPS := $(addprefix speed-lockstep-bench-,$(LOCKSTEP_SHORT_TESTS)) speed-lockstep-random-short

speed-lockstep: $(SPEED_RELEASE)/design.json $(MEM)/design.json
	@$(MAKE) --no-print-directory speed-lockstep-copies
	@failed=0; \
	for step in $(SPEED_LOCKSTEP_STEPS); do \
	  $(MAKE) --no-print-directory $(SPEED_LOCKSTEP_SAME_SOURCES) $$step || failed=$$((failed + 1)); \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0

speed-lockstep-short: $(SPEED_RELEASE)/design.json $(MEM)/design.json
	@$(MAKE) --no-print-directory speed-lockstep-copies
	@failed=0; \
	for step in $(SPEED_LOCKSTEP_SHORT_STEPS); do \
	  $(MAKE) --no-print-directory $(SPEED_LOCKSTEP_SAME_SOURCES) $$step || failed=$$((failed + 1)); \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0

# FAIL ONCE
# The comparison must fail on each faulty copy, on a mismatch and not for another reason, and on values with no unknown
# bit: a late copy at the first swap after power-up meets unset coefficients, and an unknown there alone proves little.
speed-lockstep-bad: $(SPEED_RELEASE)/design.json $(MEM)/design.json
	@failed=0; \
	for fault in $(SPEED_LOCKSTEP_FAULTS); do \
	  $(MAKE) --no-print-directory $(SPEED_LOCKSTEP_SAME_SOURCES) speed-lockstep-bad-$$fault || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

$(addprefix speed-lockstep-bad-,$(SPEED_LOCKSTEP_FAULTS)): speed-lockstep-bad-%: $(SPEED_LOCKSTEP)/r17/files.f $(SPEED_LOCKSTEP)/r18_%/files.f
	@test -f "$(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v" || { echo "FAIL: no cell models under FLOW_HOME"; exit 1; }
	@mkdir -p $(SPEED_LOCKSTEP)/bad
	@rm -f $(SPEED_LOCKSTEP)/bad/$*.log
	@if $(LOCKSTEP_ENV) SIM_LOG=$(SPEED_LOCKSTEP)/bad/$*.log SIM_TOP=rxeq_lockstep_tb SIM_TIME_LIMIT=300 \
	  SIM_SOURCES="$$(cat $(SPEED_LOCKSTEP)/r17/files.f $(SPEED_LOCKSTEP)/r18_$*/files.f) $(SPEED_LOCKSTEP_WRAPPER) $(SPEED_LOCKSTEP_HARNESS)" \
	  SIM_ARGS="+seed=$(LOCKSTEP_SHORT_SEED) +cycles=$(LOCKSTEP_SHORT_CYCLES) +period_ns=$(SPEED_LOCKSTEP_PERIOD) +cases=$(SPEED_LOCKSTEP_CASES)" \
	  bash $(LOCKSTEP_SIM); then echo "FAIL: the comparison passed the copy $*"; exit 1; fi
	@grep -q "^LOCKSTEP compared [1-9]" $(SPEED_LOCKSTEP)/bad/$*.log \
	  || { tail -20 $(SPEED_LOCKSTEP)/bad/$*.log; echo "FAIL: the run on the copy $* did not finish"; exit 1; }
	@grep -m 3 "LOCKSTEP MISMATCH" $(SPEED_LOCKSTEP)/bad/$*.log \
	  || { tail -20 $(SPEED_LOCKSTEP)/bad/$*.log; echo "FAIL: the run on the copy $* failed for another reason"; exit 1; }
	@grep -m 3 "LOCKSTEP KNOWN MISMATCH" $(SPEED_LOCKSTEP)/bad/$*.log \
	  || { echo "FAIL: on the copy $* the comparison saw only unknown values differ"; exit 1; }
	@grep -E "^LOCKSTEP [0-9]+ port mismatches|LOCKSTEP FAIL" $(SPEED_LOCKSTEP)/bad/$*.log
	@echo "The comparison failed on the copy $*, as it must"
