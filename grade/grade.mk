# RELEASE 1.2: 1100 MHZ SPEED GRADE
# The grade is the 1.1 function on a new layout closed at a 909 ps clk_core period. Its sources are the patched copy of
# release 1.1 with the grade's own patches on top. The whole flow runs in that copy from its own Makefile, so that every
# file of releases 1.0 and 1.1 stays as it is. The copy's build folder is kept when the sources are copied again, and its
# stages are redone by their content hashes as in release 1.0.
GRADE := build/grade
GRADE_SRC := $(GRADE)/src
GRADE_STAGE := $(GRADE)/stage
GRADE_PATCHES := $(sort $(wildcard grade/*.patch)) tools/grade_synth.patch
GRADE_COPIED := Makefile tools flow signoff eco grade spare
GRADE_MAKE := $(MAKE) --no-print-directory -C $(GRADE_SRC)
GRADE_BUILD := $(GRADE_SRC)/build/$(TOP)

$(HASHES)/grade_src.sha: $(FRAMING)/design.json FORCE
	$(call content_hash,eco/copy_design.py grade/grade_design.py $(GRADE_PATCHES) $(shell find $(GRADE_COPIED) -type f | sort) \
	  $(shell find $(FRAMING_SRC) -name __pycache__ -prune -o -type f -print | sort),)

.PHONY: grade-src
grade-src: $(GRADE)/design.json
$(GRADE)/design.json: $(HASHES)/grade_src.sha
	@echo "sources of the grade in $(GRADE_SRC)"
	@rm -rf $(GRADE_STAGE)
	@mkdir -p $(GRADE_STAGE) $(GRADE_SRC)
	@tar -C $(FRAMING_SRC) --exclude __pycache__ -cf - . | tar -C $(GRADE_STAGE) -xf -
	@cp -r $(GRADE_COPIED) $(GRADE_STAGE)/
	@for patch in $(GRADE_PATCHES); do \
	  patch -d $(GRADE_STAGE) -p1 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@python3 grade/grade_design.py $(GRADE_STAGE)/design.json
	@rsync -a --delete --checksum --exclude /build/ $(GRADE_STAGE)/ $(GRADE_SRC)/
	@rm -rf $(GRADE_STAGE)
	@python3 eco/copy_design.py $(GRADE_SRC) > $@.new
	@mv $@.new $@

# Any target of the copy's Makefile, run in the copy: make grade-place, make grade-final, make grade-trunk-report.
grade-%: $(GRADE)/design.json
	@$(GRADE_MAKE) $*

# CONTINUOUS INTEGRATION
# The grade's flow through global placement with its stage checks, the equivalence of that netlist with the grade's RTL,
# the early sign-off on the placed layout, and the lock, design and bench checks of the grade's configuration.
.PHONY: ci-grade
ci-grade: $(GRADE)/design.json
	@$(GRADE_MAKE) gpl
	@$(GRADE_MAKE) equiv
	signoff run signoff/$(TOP)_1100.toml --early $(GRADE_BUILD)/gpl.def --out build/signoff-ci-grade-early
	signoff run signoff/$(TOP)_1100.toml --only lock,design -j 4 --out build/signoff-ci-grade

# OWN CHECKS ON THE GRADE'S LAYOUT
# Release 1.0's own checks, run in the copy on the grade's routed layout, netlist and database.
GRADE_CHECKS := trunk-report trunk-report-bad check-floorplan check-floorplan-bad own-checks
GRADE_FINAL_ARGS := PLACED=build/$(TOP)/final.def OWN_DEF=build/$(TOP)/final.def SCAN_NETLIST=build/$(TOP)/final.v \
  XSIM_NETLIST=build/$(TOP)/final.v

.PHONY: grade-checks
grade-checks: $(GRADE)/design.json
	@failed=0; \
	for step in $(GRADE_CHECKS); do \
	  echo "== $$step"; \
	  $(GRADE_MAKE) $$step $(GRADE_FINAL_ARGS) || { failed=$$((failed + 1)); echo "FAILED $$step"; }; \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0

# RELEASE 1.2 SIGN-OFF AND HAND-OFF
# From an empty build folder: the 1.0 layout, against which the grade's outline, ports and pins are frozen, and the
# grade's layout, side by side; the sign-off command under the release bars on the grade's configuration; every own check
# on the grade's layout; its views with their checks. Every step runs even after a failure, and the last line counts them.
.PHONY: grade-handoff grade-record
grade-handoff:
	@rm -rf $(BUILD) $(FRAMING) $(GRADE)
	@mkdir -p build
	@$(MAKE) --no-print-directory final > build/handoff_1.0.log 2>&1 & release=$$!; \
	$(MAKE) --no-print-directory grade-final; grade=$$?; \
	wait $$release || { tail -20 build/handoff_1.0.log; exit 1; }; \
	test $$grade -eq 0
	@failed=0; \
	echo "== signoff run --release"; \
	signoff run signoff/$(TOP)_1100.toml --release || { failed=$$((failed + 1)); echo "FAILED signoff run"; }; \
	for step in grade-checks grade-views; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "FAILED $$step"; }; \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0

# The sign-off command takes no --record under the release bars: the grade's rows of runs/signoff.csv are renewed here,
# in a run of its own on the layout that make grade-final built.
grade-record: $(GRADE)/design.json
	@$(GRADE_MAKE) final
	signoff run signoff/$(TOP)_1100.toml --record

.PHONY: grade-views
grade-views: $(GRADE)/design.json
	@$(GRADE_MAKE) views
	@$(GRADE_MAKE) views-check-bad

# FAILING CLASSES
# Endpoints under CLASS_SLACK at the slow corner, grouped by launching and capturing register bank, with the worst slack
# of the stage ahead of each class and of the stage behind it: placement estimates on the placed database, extracted
# parasitics on the routed one.
CLASS_SLACK ?= 0
CLASS_ROWS ?= 30
GRADE_RESULTS := $(GRADE_BUILD)/flow/results/asap7/$(TOP)
GRADE_CLASSES = SLOW_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) RXEQ_SDC=$(GRADE_SRC)/constraints/func.sdc \
  CLASS_SLACK=$(CLASS_SLACK) CLASS_ROWS=$(CLASS_ROWS) $(PLACE_ROUTE) -threads $(THREADS) -exit grade/classes.tcl

.PHONY: grade-classes-place grade-classes-final
grade-classes-place: $(GRADE)/design.json
	@LAYOUT_ODB=$(GRADE_RESULTS)/base/3_place.odb $(GRADE_CLASSES) > $(GRADE)/classes_place.log 2>&1 \
	  || { tail -20 $(GRADE)/classes_place.log; exit 1; }
	@sed -n '/^Endpoints under/,$$p' $(GRADE)/classes_place.log

grade-classes-final: $(GRADE)/design.json
	@LAYOUT_ODB=$(GRADE_RESULTS)/trunk/6_final.odb LAYOUT_SPEF=$(GRADE_RESULTS)/trunk/6_final.spef $(GRADE_CLASSES) \
	  > $(GRADE)/classes_final.log 2>&1 || { tail -20 $(GRADE)/classes_final.log; exit 1; }
	@sed -n '/^Endpoints under/,$$p' $(GRADE)/classes_final.log

# Worst setup and hold, and hold from each scan input, at the slow and the fast corner, one corner a session.
.PHONY: grade-margins
grade-margins: $(GRADE)/design.json
	@for corner in SS FF; do \
	  LAYOUT_ODB=$(GRADE_RESULTS)/trunk/6_final.odb CORNER=$${corner} CORNER_LIBS="$(call corner_libs,$${corner})" \
	    RXEQ_SDC=$(RXEQ_HOME)/$(GRADE_SRC)/constraints/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PLACE_ROUTE) -threads $(THREADS) -exit grade/margins.tcl > $(GRADE)/margins_$${corner}.log 2>&1 \
	    || { tail -20 $(GRADE)/margins_$${corner}.log; exit 1; }; \
	  grep -h "^Margins" $(GRADE)/margins_$${corner}.log; \
	done
