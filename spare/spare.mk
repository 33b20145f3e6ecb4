# RELEASE 1.3: SPARE CELLS FOR METAL-ONLY CHANGES
# The spare stage edits the routed layout of release 1.2 in the grade's copy of the sources, in a flow variant of its
# own, so the 1.2 layout stays as it is. Run its targets there: make grade-spare-final, make grade-spare-report.
SPARE := $(BUILD)/spare
SPARE_VARIANT := spares
SPARE_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/$(SPARE_VARIANT)
SPARE_LOGS := $(FLOW_WORK)/logs/asap7/$(TOP)/$(SPARE_VARIANT)
SPARE_FLOW = $(FLOW) DESIGN_CONFIG=$(RXEQ_HOME)/flow/route_config.mk FLOW_VARIANT=$(SPARE_VARIANT)
SPARE_EXPORT = LAYOUT_ODB=$(SPARE_RESULTS)/$(1).odb LAYOUT_DEF=$(2) $(PLACE_ROUTE) -exit flow/export.tcl \
  > $(SPARE)/export.log 2>&1 || { tail -20 $(SPARE)/export.log; exit 1; }

# The copy of the sources takes new file dates whenever it is renewed, so the spare stages, like those of the flow, are
# redone only when the content of their inputs changes.
$(HASHES)/spare_plan.sha: FORCE
	$(call content_hash,spare/spare_plan.py)
$(HASHES)/spare_stage.sha: FORCE
	$(call content_hash,spare/spares.tcl spare/image.tcl,$(SPARE_LEAF_LIMIT) $(SPARE_MOVE_LIMIT))

.PHONY: spare-plan spare-stage spare-final
spare-plan: $(SPARE)/groups.tcl
$(SPARE)/groups.tcl: $(BUILD)/final.gds $(HASHES)/spare_plan.sha
	@mkdir -p $(SPARE)
	@python3 spare/spare_plan.py plan $(BUILD)/final.def $(CELL_LEFS) > $@.new 2> $(SPARE)/plan.log \
	  || { cat $(SPARE)/plan.log; rm -f $@.new; exit 1; }
	@cat $(SPARE)/plan.log
	@mv $@.new $@

# The stage reads the database that the 1.2 final stage reads, and writes 5_route.odb of its own variant. It stops when a
# spare flop's leaf clocks no register within SPARE_LEAF_LIMIT um of the group, since a long stub slows the leaf and its
# clock edge (a 121 um stub broke the 60 ps clock slew limit in a trial), or when the placer puts a group's centre further
# than SPARE_MOVE_LIMIT um from its point. The groups between the snapshot banks at the north edge have no register
# within 20 um.
SPARE_LEAF_LIMIT := 30
SPARE_MOVE_LIMIT := 2
spare-stage: $(SPARE)/stage.def
$(SPARE)/stage.def: $(SPARE)/groups.tcl $(HASHES)/spare_stage.sha $(BUILD)/final.gds
	@echo "spare cells on the 1.2 layout (log in $(SPARE)/stage.log)"
	@rm -rf $(SPARE_RESULTS) $(SPARE_LOGS)
	@mkdir -p $(SPARE_RESULTS) $(SPARE_LOGS)
	@$(SPARE_FLOW) run RUN_SCRIPT=$(RXEQ_HOME)/spare/spares.tcl RUN_LOG_NAME_STEM=5_4_spares \
	  SPARE_START=$(ROUTE_RESULTS)/5_route.odb SPARE_GROUPS=$(RXEQ_HOME)/$(SPARE)/groups.tcl \
	  SPARE_LEAF_LIMIT=$(SPARE_LEAF_LIMIT) SPARE_MOVE_LIMIT=$(SPARE_MOVE_LIMIT) \
	  > $(SPARE)/stage.log 2>&1 || { tail -30 $(SPARE)/stage.log; exit 1; }
	@grep -h "^Spare stage" $(SPARE_LOGS)/5_4_spares.log | tee $(SPARE)/stage.txt
	@$(call SPARE_EXPORT,5_route,$@)

spare-final: $(SPARE)/final.gds
$(SPARE)/final.gds: $(SPARE)/stage.def
	@echo "fill, final report and GDS of the spare layout (log in $(SPARE)/final.log)"
	@$(SPARE_FLOW) do-finish do-gds > $(SPARE)/final.log 2>&1 || { tail -20 $(SPARE)/final.log; exit 1; }
	@$(call SPARE_EXPORT,6_final,$(SPARE)/final.def)
	@cp $(SPARE_RESULTS)/6_final.gds $@
	@cp $(SPARE_RESULTS)/6_final.v $(SPARE)/final.v
	@LAYOUT_DEF=$(SPARE)/final.def LAYOUT_IMAGE=$(SPARE)/final.png QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) \
	  openroad -exit spare/image.tcl > $(SPARE)/final_image.log 2>&1

# MARGINS
# Worst setup and hold, and hold from each scan input, at the slow and the fast corner, one corner a session, on the
# layout of release 1.2 and on the spare layout.
.PHONY: spare-margins
spare-margins: $(SPARE)/final.gds
	@for layout in trunk $(SPARE_VARIANT); do for corner in SS FF; do \
	  LAYOUT_ODB=$(FLOW_WORK)/results/asap7/$(TOP)/$${layout}/6_final.odb CORNER=$${corner} \
	    CORNER_LIBS="$(call corner_libs,$${corner})" RXEQ_SDC=$(RXEQ_HOME)/constraints/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PLACE_ROUTE) -threads $(THREADS) -exit grade/margins.tcl > $(SPARE)/margins_$${layout}_$${corner}.log 2>&1 \
	    || { tail -20 $(SPARE)/margins_$${layout}_$${corner}.log; exit 1; }; \
	  grep -h "^Margins" $(SPARE)/margins_$${layout}_$${corner}.log | sed "s/^Margins/Margins $${layout}/"; \
	done; done

# RUN RECORD
# The stage's summary, the nets whose pins or wires differ from release 1.2, and the margins of both layouts.
.PHONY: spare-record-data
spare-record-data: $(SPARE)/final.gds
	@cat $(SPARE)/stage.txt
	@python3 spare/rerouted.py $(BUILD)/final.def $(SPARE)/final.def > $(SPARE)/rerouted.txt
	@head -1 $(SPARE)/rerouted.txt
	@$(MAKE) --no-print-directory spare-margins

# SPARE REPORT
# Each group with its cells, ties and clock leaves, the distance from each control block to the nearest spare of each
# kind, and the coverage of the rows, on the spare layout against the plan.
SPARE_GROUPS ?= $(GRADE_BUILD)/spare/groups.tcl
SPARE_REPORT ?= $(GRADE_BUILD)/spare/report
SPARE_USED_FLAG = $(if $(strip $(SPARE_USED)),--used $(SPARE_USED))

.PHONY: spare-report spare-report-bad
spare-report:
	@test -f $(SPARE_DEF) || { echo "FAIL: no layout $(SPARE_DEF)"; exit 1; }
	@test -f $(SPARE_GROUPS) || { echo "FAIL: no group plan $(SPARE_GROUPS)"; exit 1; }
	@mkdir -p $(SPARE_REPORT)
	@python3 spare/spare_plan.py report $(SPARE_DEF) $(CELL_LEFS) --groups $(SPARE_GROUPS) $(SPARE_USED_FLAG) \
	  > $(SPARE_REPORT)/report.txt; \
	  status=$$?; cat $(SPARE_REPORT)/report.txt; exit $$status

# A copy of the layout without one grid group: its cells, its tie nets and its flops' pins on the clock leaves are
# deleted, and the section counts follow. The target passes only when the report fails on the coverage there. The
# group is the middle one of the plan's grid list unless SPARE_BAD_GROUP names another.
SPARE_BAD_GROUP ?=

spare-report-bad:
	@test -f $(SPARE_DEF) || { echo "FAIL: no layout $(SPARE_DEF)"; exit 1; }
	@test -f $(SPARE_GROUPS) || { echo "FAIL: no group plan $(SPARE_GROUPS)"; exit 1; }
	@mkdir -p $(SPARE_REPORT)
	@python3 spare/spare_plan.py report $(SPARE_DEF) $(CELL_LEFS) --groups $(SPARE_GROUPS) $(SPARE_USED_FLAG) \
	  > $(SPARE_REPORT)/intact.log \
	  || { cat $(SPARE_REPORT)/intact.log; echo "FAIL: the report fails on the intact layout"; exit 1; }
	@group="$(SPARE_BAD_GROUP)"; \
	if [ -z "$$group" ]; then \
	  group=$$(awk '$$2 == "grid" { sub(/^\{/, "", $$1); grid[++count] = $$1 } \
	    END { if (count) print grid[int((count + 1) / 2)] }' $(SPARE_GROUPS)); \
	fi; \
	test -n "$$group" || { echo "FAIL: the plan lists no grid group"; exit 1; }; \
	cells=$$(grep -c "^ *- spare_g$${group}_" $(SPARE_DEF)); \
	test "$$cells" -gt 0 || { echo "FAIL: the layout holds no group $$group"; exit 1; }; \
	bad=$(SPARE_REPORT)/without_g$$group.def; \
	awk -v prefix="spare_g$${group}_" ' \
	  FNR == NR { \
	    if ($$1 == "COMPONENTS" || $$1 == "NETS") section = $$1; \
	    else if ($$1 == "END") section = ""; \
	    else if (section != "" && $$1 == "-" && index($$2, prefix) == 1) removed[section]++; \
	    next; \
	  } \
	  ($$1 == "COMPONENTS" || $$1 == "NETS") && $$3 == ";" { print $$1, $$2 - removed[$$1], ";"; next } \
	  skip { if ($$NF == ";") skip = 0; next } \
	  $$1 == "-" && index($$2, prefix) == 1 { if ($$NF != ";") skip = 1; next } \
	  { gsub("\\( " prefix "[^ ]* [^ ]* \\) ?", ""); print }' $(SPARE_DEF) $(SPARE_DEF) > $$bad; \
	if python3 spare/spare_plan.py report $$bad $(CELL_LEFS) --groups $(SPARE_GROUPS) $(SPARE_USED_FLAG) \
	  > $(SPARE_REPORT)/bad.log; then \
	  echo "FAIL: the report passed the layout without group $$group"; exit 1; fi; \
	grep "^FAIL: coverage" $(SPARE_REPORT)/bad.log \
	  || { cat $(SPARE_REPORT)/bad.log; echo "FAIL: the report failed on the layout without group $$group for another reason"; \
	  exit 1; }; \
	echo "The report failed on the layout without group $$group, as it must"

# RELEASE 1.3 FROM THE PROJECT ROOT
# The own checks of release 1.2 on the spare layout, with the spare cells taken by name, then the spare report and the
# bad cases of the spare rules. Every step runs even after a failure, and the last line counts them.
SPARE_LAYOUT := build/$(TOP)/spare
SPARE_FINAL_ARGS := PLACED=$(SPARE_LAYOUT)/final.def OWN_DEF=$(SPARE_LAYOUT)/final.def SCAN_NETLIST=$(SPARE_LAYOUT)/final.v \
  XSIM_NETLIST=$(SPARE_LAYOUT)/final.v OWN=$(SPARE_LAYOUT)/ownchecks ROUTE_VARIANT=$(SPARE_VARIANT) TRUNK_STAGE=6_final \
  SPARE_PATTERN='spare_g*'
SPARE_CHECKS := trunk-report trunk-report-bad check-floorplan check-floorplan-bad own-checks

.PHONY: spares-checks spares-views spares-record spares-handoff ci-spares
SPARE_RULE_CHECKS := spare-check-unchained-bad spare-check-driven-bad spare-report spare-report-bad

spares-checks: $(GRADE)/design.json
	@failed=0; \
	for step in $(SPARE_CHECKS); do \
	  echo "== $$step"; \
	  $(GRADE_MAKE) $$step $(SPARE_FINAL_ARGS) || { failed=$$((failed + 1)); echo "FAILED $$step"; }; \
	done; \
	for step in $(SPARE_RULE_CHECKS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "FAILED $$step"; }; \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0

# The views of release 1.0's scripts, made from the spare layout in a views folder of its own. The layout's database
# stays in the flow folder of the grade's build.
SPARE_VIEW_ARGS = BUILD=$(SPARE_LAYOUT) FLOW_WORK=$(CURDIR)/$(GRADE_BUILD)/flow ROUTE_VARIANT=$(SPARE_VARIANT)

spares-views: $(GRADE)/design.json
	@$(GRADE_MAKE) -o $(SPARE_LAYOUT)/final.gds views $(SPARE_VIEW_ARGS)
	@$(GRADE_MAKE) -o $(SPARE_LAYOUT)/final.gds views-check-bad $(SPARE_VIEW_ARGS)

# The sign-off command takes no --record under the release bars: the rows of runs/signoff.csv are renewed here.
spares-record: $(GRADE)/design.json
	@$(GRADE_MAKE) spare-final
	signoff run signoff/$(TOP)_1100_spares.toml --record

# From an empty build folder: the 1.2 layout and the spare stage on it, the sign-off under the release bars, the run
# record's data, every own check and the views with their checks.
spares-handoff:
	@rm -rf $(BUILD) $(FRAMING) $(GRADE)
	@mkdir -p build
	@$(MAKE) --no-print-directory grade-spare-final
	@failed=0; \
	echo "== signoff run --release"; \
	signoff run signoff/$(TOP)_1100_spares.toml --release || { failed=$$((failed + 1)); echo "FAILED signoff run"; }; \
	for step in grade-spare-record-data spares-checks spares-views; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "FAILED $$step"; }; \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0

ci-spares: $(GRADE)/design.json
	signoff run signoff/$(TOP)_1100_spares.toml --only lock,design -j 4 --out build/signoff-ci-spares

# METAL-ONLY TRIAL
# A scratch copy of the spare layout in a flow variant of its own: one spare gate and one spare flop of group
# TRIAL_GROUP rewired by metal alone, then the final report and the GDS. It is a record for the next metal-only change,
# not a release.
TRIAL := $(SPARE)/trial
TRIAL_VARIANT := trial
TRIAL_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/$(TRIAL_VARIANT)
TRIAL_LOGS := $(FLOW_WORK)/logs/asap7/$(TOP)/$(TRIAL_VARIANT)
TRIAL_FLOW = $(FLOW) DESIGN_CONFIG=$(RXEQ_HOME)/flow/route_config.mk FLOW_VARIANT=$(TRIAL_VARIANT)
TRIAL_GROUP ?= 24

$(HASHES)/spare_trial.sha: FORCE
	$(call content_hash,spare/trial.tcl,$(TRIAL_GROUP))

.PHONY: spare-trial
spare-trial: $(TRIAL)/final.gds
$(TRIAL)/final.gds: $(SPARE)/final.gds $(HASHES)/spare_trial.sha
	@echo "metal-only trial on the spare layout (log in $(TRIAL)/trial.log)"
	@rm -rf $(TRIAL_RESULTS) $(TRIAL_LOGS) $(TRIAL)
	@mkdir -p $(TRIAL_RESULTS) $(TRIAL_LOGS) $(TRIAL)
	@$(TRIAL_FLOW) run RUN_SCRIPT=$(RXEQ_HOME)/spare/trial.tcl RUN_LOG_NAME_STEM=6_trial \
	  TRIAL_START=$(SPARE_RESULTS)/6_final.odb TRIAL_GROUP=$(TRIAL_GROUP) > $(TRIAL)/trial.log 2>&1 \
	  || { tail -30 $(TRIAL)/trial.log; exit 1; }
	@grep -h "^Trial" $(TRIAL_LOGS)/6_trial.log | tee $(TRIAL)/trial.txt
	@$(TRIAL_FLOW) do-6_report do-gds > $(TRIAL)/final.log 2>&1 || { tail -20 $(TRIAL)/final.log; exit 1; }
	@LAYOUT_ODB=$(TRIAL_RESULTS)/6_final.odb LAYOUT_DEF=$(TRIAL)/final.def $(PLACE_ROUTE) -exit flow/export.tcl \
	  > $(TRIAL)/export.log 2>&1 || { tail -20 $(TRIAL)/export.log; exit 1; }
	@cp $(TRIAL_RESULTS)/6_final.v $(TRIAL)/final.v
	@cp $(TRIAL_RESULTS)/6_final.gds $@

# Setup and hold at the new scan hop and the parity register, in both modes at the slow and the fast corner.
.PHONY: spare-trial-margins
spare-trial-margins: $(TRIAL)/final.gds
	@for mode in func shift; do for corner in SS FF; do \
	  LAYOUT_ODB=$(TRIAL_RESULTS)/6_final.odb CORNER=$${corner} MODE=$${mode} TRIAL_GROUP=$(TRIAL_GROUP) \
	    CORNER_LIBS="$(call corner_libs,$${corner})" RXEQ_SDC=$(RXEQ_HOME)/constraints/$${mode}.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PLACE_ROUTE) -threads $(THREADS) -exit spare/trial_margins.tcl > $(TRIAL)/margins_$${mode}_$${corner}.log 2>&1 \
	    || { tail -20 $(TRIAL)/margins_$${mode}_$${corner}.log; exit 1; }; \
	  grep -h "^Trial" $(TRIAL)/margins_$${mode}_$${corner}.log; \
	done; done

# The trial from the project root: the layout, the sign-off's frozen, routing, slack, clocks and crossings checks on it,
# the trunk report and the scan shift simulation with the two used spares counted as functional cells, and the new hop's margins.
TRIAL_LAYOUT := $(SPARE_LAYOUT)/trial
TRIAL_USED = spare_g$(TRIAL_GROUP)_dff_0 spare_g$(TRIAL_GROUP)_xor2_0
TRIAL_ARGS = SCAN_NETLIST=$(TRIAL_LAYOUT)/final.v XSIM_NETLIST=$(TRIAL_LAYOUT)/final.v OWN=$(TRIAL_LAYOUT)/ownchecks \
  ROUTE_VARIANT=$(TRIAL_VARIANT) TRUNK_STAGE=6_final SPARE_PATTERN='spare_g*' SPARE_USED="$(TRIAL_USED)"

.PHONY: spares-trial
spares-trial: $(GRADE)/design.json
	@$(GRADE_MAKE) spare-trial
	@failed=0; \
	echo "== signoff run --only frozen,routing,slack,clocks,crossings"; \
	signoff run signoff/$(TOP)_1100_trial.toml --only frozen,routing,slack,clocks,crossings -j 8 \
	  --out build/signoff-spares-trial \
	  || { failed=$$((failed + 1)); echo "FAILED signoff run"; }; \
	for step in trunk-report scan-sim spare-trial-margins; do \
	  echo "== $$step"; \
	  $(GRADE_MAKE) $$step $(TRIAL_ARGS) || { failed=$$((failed + 1)); echo "FAILED $$step"; }; \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0
