# RELEASE 1.4: STOP AT THE BLOCK BOUNDARY
# The RTL, model and bench patches in eco/stop/ are applied to a copy of the grade's sources, which already carry the
# 1.1 patches, so that every file of releases 1.0 to 1.3 stays as it is. The copy gives the 1.4 bench and a fresh
# synthesis of the patched RTL. The metal-only change itself edits the routed 1.3 layout in the grade's copy.
STOP := build/stop
STOP_SRC := $(STOP)/src
STOP_STAGE := $(STOP)/stage
STOP_PATCHES := $(sort $(wildcard eco/stop/*.patch))
STOP_MAKE := $(MAKE) --no-print-directory -C $(STOP_SRC)

$(HASHES)/stop_src.sha: $(GRADE)/design.json FORCE
	$(call content_hash,eco/copy_design.py $(STOP_PATCHES) \
	  $(shell find $(GRADE_SRC) -path $(GRADE_SRC)/build -prune -o -name __pycache__ -prune -o -type f -print | sort),)

.PHONY: stop-src
stop-src: $(STOP)/design.json
$(STOP)/design.json: $(HASHES)/stop_src.sha
	@echo "sources of release 1.4 in $(STOP_SRC)"
	@rm -rf $(STOP_STAGE)
	@mkdir -p $(STOP_STAGE) $(STOP_SRC)
	@tar -C $(GRADE_SRC) --exclude ./build --exclude __pycache__ -cf - . | tar -C $(STOP_STAGE) -xf -
	@for patch in $(STOP_PATCHES); do \
	  patch -d $(STOP_STAGE) -p1 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@rsync -a --delete --checksum --exclude /build/ $(STOP_STAGE)/ $(STOP_SRC)/
	@rm -rf $(STOP_STAGE)
	@python3 eco/copy_design.py $(STOP_SRC) > $@.new
	@mv $@.new $@

# SYNTHESIS OF THE PATCHED RTL
# The grade's synthesis, run in the copy. Sign-off compares the changed layout with this netlist and with the RTL.
.PHONY: stop-synth
stop-synth: $(STOP)/design.json
	@$(STOP_MAKE) synth

# The release 1.4 configuration's lock, design and bench checks on the patched copy, its model tests, and the lock and
# design checks of the metal-only change's configuration.
.PHONY: ci-stop
ci-stop: $(STOP)/design.json
	OMP_NUM_THREADS=1 python3 -m pytest -q -p no:cacheprovider $(STOP_SRC)/model/test_model.py
	signoff run signoff/$(TOP)_1100_stop.toml --only lock,design,bench -j 4 --out build/signoff-ci-stop-bench
	signoff run signoff/$(TOP)_1100_stop.toml --only lock,design -j 4 --out build/signoff-ci-stop

# METAL-ONLY CHANGE ON THE 1.3 LAYOUT
# Run in the grade's copy, in a flow variant of its own that starts from the final 1.3 database with its fill: make
# grade-stop-final. The cut is found in the 1.3 netlist by the function of its nets, then the stage takes the nearest
# spares, rewires them and routes the changed nets again.
STOP_LAYOUT := $(BUILD)/stop
STOP_VARIANT := stop
STOP_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/$(STOP_VARIANT)
STOP_LOGS := $(FLOW_WORK)/logs/asap7/$(TOP)/$(STOP_VARIANT)
STOP_FLOW = $(FLOW) DESIGN_CONFIG=$(RXEQ_HOME)/flow/route_config.mk FLOW_VARIANT=$(STOP_VARIANT)

$(HASHES)/stop_cut.sha: FORCE
	$(call content_hash,eco/stop_cut.py,$(SLOW_LIBS))
$(HASHES)/stop_stage.sha: FORCE
	$(call content_hash,eco/stop.tcl eco/stop_image.tcl)

.PHONY: stop-cut stop-final
stop-cut: $(STOP_LAYOUT)/cut.tcl
$(STOP_LAYOUT)/cut.tcl: $(SPARE)/final.gds $(HASHES)/stop_cut.sha
	@mkdir -p $(STOP_LAYOUT)
	@python3 eco/stop_cut.py $(SPARE)/final.v $@.new $(SLOW_LIBS) | tee $(STOP_LAYOUT)/cut.txt
	@mv $@.new $@

stop-final: $(STOP_LAYOUT)/final.gds
$(STOP_LAYOUT)/final.gds: $(STOP_LAYOUT)/cut.tcl $(HASHES)/stop_stage.sha
	@echo "metal-only change on the 1.3 layout (log in $(STOP_LAYOUT)/stage.log)"
	@rm -rf $(STOP_RESULTS) $(STOP_LOGS)
	@mkdir -p $(STOP_RESULTS) $(STOP_LOGS)
	@$(STOP_FLOW) run RUN_SCRIPT=$(RXEQ_HOME)/eco/stop.tcl RUN_LOG_NAME_STEM=6_stop \
	  STOP_START=$(SPARE_RESULTS)/6_final.odb STOP_CUT=$(RXEQ_HOME)/$(STOP_LAYOUT)/cut.tcl > $(STOP_LAYOUT)/stage.log 2>&1 \
	  || { tail -30 $(STOP_LAYOUT)/stage.log; exit 1; }
	@grep -h "^Stop ECO" $(STOP_LOGS)/6_stop.log | tee $(STOP_LAYOUT)/stage.txt
	@echo "final report and GDS of the 1.4 layout (log in $(STOP_LAYOUT)/final.log)"
	@$(STOP_FLOW) do-6_report do-gds > $(STOP_LAYOUT)/final.log 2>&1 || { tail -20 $(STOP_LAYOUT)/final.log; exit 1; }
	@LAYOUT_ODB=$(STOP_RESULTS)/6_final.odb LAYOUT_DEF=$(STOP_LAYOUT)/final.def $(PLACE_ROUTE) -exit flow/export.tcl \
	  > $(STOP_LAYOUT)/export.log 2>&1 || { tail -20 $(STOP_LAYOUT)/export.log; exit 1; }
	@cp $(STOP_RESULTS)/6_final.v $(STOP_LAYOUT)/final.v
	@LAYOUT_DEF=$(STOP_LAYOUT)/final.def LAYOUT_IMAGE=$(STOP_LAYOUT)/final.png QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) \
	  STOP_USED="$$(sed -n 's/^Stop ECO: spares used: //p' $(STOP_LAYOUT)/stage.txt)" \
	  openroad -exit eco/stop_image.tcl > $(STOP_LAYOUT)/image.log 2>&1 || { tail -20 $(STOP_LAYOUT)/image.log; exit 1; }
	@cp $(STOP_RESULTS)/6_final.gds $@

# MARGINS
# Worst setup and hold, hold from each scan input, and every endpoint that the change reaches, at the slow and the fast
# corner, one corner a session, on the 1.4 layout and then on the 1.3 layout for the same endpoints.
.PHONY: stop-margins
stop-margins: $(STOP_LAYOUT)/final.gds
	@for corner in SS FF; do for layout in $(STOP_VARIANT) $(SPARE_VARIANT); do \
	  if [ $$layout = $(STOP_VARIANT) ]; then endpoints=write; else endpoints=read; fi; \
	  LAYOUT_ODB=$(FLOW_WORK)/results/asap7/$(TOP)/$${layout}/6_final.odb CORNER=$${corner} \
	    CORNER_LIBS="$(call corner_libs,$${corner})" RXEQ_SDC=$(RXEQ_HOME)/constraints/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    RXEQ_HOME=$(RXEQ_HOME) ENDPOINTS=$(STOP_LAYOUT)/endpoints_$${corner}.txt ENDPOINTS_MODE=$${endpoints} \
	    ENDPOINT_SLACKS=$(STOP_LAYOUT)/endpoint_slacks_$${layout}_$${corner}.txt \
	    $(PLACE_ROUTE) -threads $(THREADS) -exit eco/stop_margins.tcl > $(STOP_LAYOUT)/margins_$${layout}_$${corner}.log 2>&1 \
	    || { tail -20 $(STOP_LAYOUT)/margins_$${layout}_$${corner}.log; exit 1; }; \
	  grep -h "^Margins" $(STOP_LAYOUT)/margins_$${layout}_$${corner}.log | sed "s/^Margins/Margins $${layout}/"; \
	done; done

# RUN RECORD
# The stage's summary, the nets whose pins or wires differ from release 1.3, and the margins of both layouts.
.PHONY: stop-record-data
stop-record-data: $(STOP_LAYOUT)/final.gds
	@cat $(STOP_LAYOUT)/cut.txt $(STOP_LAYOUT)/stage.txt
	@python3 spare/rerouted.py $(SPARE)/final.def $(STOP_LAYOUT)/final.def > $(STOP_LAYOUT)/rerouted.txt
	@head -1 $(STOP_LAYOUT)/rerouted.txt
	@$(MAKE) --no-print-directory stop-margins

# RELEASE 1.4 FROM THE PROJECT ROOT
# The own checks of release 1.3 on the 1.4 layout, with the spares that the change uses named as functional cells, then
# the spare report and the bad cases of the spare rules on the same layout. Every step runs even after a failure, and
# the last line counts them.
STOP_DONE := build/$(TOP)/stop
STOP_USED = $(shell sed -n 's/^Stop ECO: spares used: //p' $(GRADE_BUILD)/stop/stage.txt 2>/dev/null)
STOP_FINAL_ARGS = PLACED=$(STOP_DONE)/final.def OWN_DEF=$(STOP_DONE)/final.def SCAN_NETLIST=$(STOP_DONE)/final.v \
  XSIM_NETLIST=$(STOP_DONE)/final.v OWN=$(STOP_DONE)/ownchecks ROUTE_VARIANT=$(STOP_VARIANT) TRUNK_STAGE=6_final \
  SPARE_PATTERN='spare_g*' SPARE_USED="$(STOP_USED)"
STOP_RULE_ARGS = SPARE_DEF=$(GRADE_BUILD)/stop/final.def SPARE_NETLIST=$(GRADE_BUILD)/stop/final.v \
  SPARE_REPORT=$(GRADE_BUILD)/stop/report SPARE_BAD=$(GRADE_BUILD)/stop/bad SPARE_USED="$(STOP_USED)"
STOP_RULE_CHECKS := spare-check-unchained-bad spare-check-driven-bad spare-report spare-report-bad stop-report-unnamed-bad

.PHONY: stop-checks stop-views stop-record stop-handoff stop-report-unnamed-bad
stop-checks: $(GRADE)/design.json
	@test -n "$(STOP_USED)" || { echo "FAIL: no used spares in $(GRADE_BUILD)/stop/stage.txt"; exit 1; }
	@echo "Used spares: $(STOP_USED)"
	@failed=0; \
	for step in $(SPARE_CHECKS); do \
	  echo "== $$step"; \
	  $(GRADE_MAKE) $$step $(STOP_FINAL_ARGS) || { failed=$$((failed + 1)); echo "FAILED $$step"; }; \
	done; \
	for step in $(STOP_RULE_CHECKS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step $(STOP_RULE_ARGS) || { failed=$$((failed + 1)); echo "FAILED $$step"; }; \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0

# The spare report must fail on the 1.4 layout when the used spares are not named, on their outputs.
stop-report-unnamed-bad:
	@mkdir -p $(GRADE_BUILD)/stop/report
	@if python3 spare/spare_plan.py report $(GRADE_BUILD)/stop/final.def $(CELL_LEFS) --groups $(SPARE_GROUPS) \
	  > $(GRADE_BUILD)/stop/report/unnamed.log; then echo "FAIL: the report passed the used spares unnamed"; exit 1; fi
	@grep "^FAIL: spare output" $(GRADE_BUILD)/stop/report/unnamed.log \
	  || { cat $(GRADE_BUILD)/stop/report/unnamed.log; echo "FAIL: the report failed for another reason"; exit 1; }
	@echo "The report failed on the used spares left unnamed, as it must"

# The views of release 1.0's scripts, made from the 1.4 layout in a views folder of its own.
STOP_VIEW_ARGS = BUILD=$(STOP_DONE) FLOW_WORK=$(CURDIR)/$(GRADE_BUILD)/flow ROUTE_VARIANT=$(STOP_VARIANT)

stop-views: $(GRADE)/design.json
	@$(GRADE_MAKE) -o $(STOP_DONE)/final.gds views $(STOP_VIEW_ARGS)
	@$(GRADE_MAKE) -o $(STOP_DONE)/final.gds views-check-bad $(STOP_VIEW_ARGS)

# The sign-off command takes no --record under the release bars: the rows of runs/signoff.csv are renewed here.
stop-record: $(STOP)/design.json
	@$(GRADE_MAKE) stop-final
	@$(STOP_MAKE) synth
	signoff run signoff/$(TOP)_1100_stop.toml --record

# From an empty build folder: the 1.2 layout, the 1.3 spares on it and the change on that, the synthesis of the patched
# RTL, the sign-off under the release bars, the run record's data, every own check and the views with their checks. The
# synthesis runs in the copy's own Makefile beside the layout, since two runs of this one would both renew its hashes.
stop-handoff:
	@rm -rf $(BUILD) $(FRAMING) $(GRADE) $(STOP)
	@mkdir -p build
	@$(MAKE) --no-print-directory stop-src
	@$(STOP_MAKE) synth > build/handoff_stop_synth.log 2>&1 & synthesis=$$!; \
	$(MAKE) --no-print-directory grade-stop-final; layout=$$?; \
	wait $$synthesis || { tail -20 build/handoff_stop_synth.log; exit 1; }; \
	test $$layout -eq 0
	@failed=0; \
	echo "== signoff run --release"; \
	signoff run signoff/$(TOP)_1100_stop.toml --release || { failed=$$((failed + 1)); echo "FAILED signoff run"; }; \
	for step in grade-stop-record-data stop-checks stop-views; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "FAILED $$step"; }; \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0
