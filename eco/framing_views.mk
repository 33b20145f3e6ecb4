# HAND-OFF VIEWS OF RELEASE 1.1
# The views of the ECO layout, made as those of release 1.0 by the same scripts, from the patched constraints.
FRAMING_VIEWS := $(FRAMING)/views
FRAMING_VIEW_WORK := $(FRAMING_VIEWS)/work
FRAMING_VIEW_FILES := $(FRAMING_VIEWS)/$(TOP).gds $(FRAMING_VIEWS)/$(TOP).lef $(FRAMING_VIEWS)/$(TOP).v \
  $(FRAMING_VIEWS)/func.sdc $(FRAMING_VIEWS)/shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(FRAMING_VIEWS)/$(TOP)_$(corner).lib $(FRAMING_VIEWS)/$(TOP)_$(corner).spef)

.PHONY: framing-views framing-views-check framing-views-check-bad
framing-views: $(FRAMING_VIEW_FILES)
	@$(MAKE) --no-print-directory framing-views-check

$(FRAMING_VIEW_WORK)/final.odb: $(FRAMING)/final.gds
	@mkdir -p $(FRAMING_VIEW_WORK)
	@cp $(FRAMING_RESULTS)/6_final.odb $(FRAMING_VIEW_WORK)/final.odb.new
	@cp $(FRAMING)/final.def $(FRAMING_VIEW_WORK)/final.def
	@cp $(FRAMING)/final.gds $(FRAMING_VIEWS)/$(TOP).gds
	@mv $(FRAMING_VIEW_WORK)/final.odb.new $@

$(FRAMING_VIEWS)/$(TOP).gds: $(FRAMING_VIEW_WORK)/final.odb

$(FRAMING_VIEWS)/$(TOP).lef $(FRAMING_VIEWS)/$(TOP).v &: $(FRAMING_VIEW_WORK)/final.odb flow/views.tcl
	@echo "abstract and netlist of the ECO layout (log in $(FRAMING_VIEW_WORK)/abstract.log)"
	@VIEW_ODB=$(FRAMING_VIEW_WORK)/final.odb VIEW_LEF=$(FRAMING_VIEWS)/$(TOP).lef VIEW_NETLIST=$(FRAMING_VIEWS)/$(TOP).v \
	  $(PLACE_ROUTE) -exit flow/views.tcl > $(FRAMING_VIEW_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(FRAMING_VIEW_WORK)/abstract.log; exit 1; }

# The flow's constraints, with the functional ones beside them, less the port drivers.
$(FRAMING_VIEW_WORK)/flow.sdc: $(FRAMING)/design.json
	@mkdir -p $(FRAMING_VIEW_WORK)
	@grep -v '^set_driving_cell' $(FRAMING_SRC)/constraints/func.sdc > $(FRAMING_VIEW_WORK)/func.sdc
	@if grep -q set_driving_cell $(FRAMING_VIEW_WORK)/func.sdc $(FRAMING_SRC)/constraints/flow.sdc; then \
	  echo "a driving cell is left in the model's constraints"; exit 1; fi
	@cp $(FRAMING_SRC)/constraints/flow.sdc $@

$(FRAMING_VIEWS)/$(TOP)_%.lib $(FRAMING_VIEWS)/$(TOP)_%.spef &: $(FRAMING_VIEW_WORK)/final.odb $(FRAMING_VIEW_WORK)/flow.sdc flow/views.tcl
	@echo "$* parasitics and timing model of the ECO layout (log in $(FRAMING_VIEW_WORK)/$*.log)"
	@VIEW_ODB=$(FRAMING_VIEW_WORK)/final.odb VIEW_CORNER=$* VIEW_LIBS="$(call corner_libs,$*)" \
	  VIEW_SDC=$(FRAMING_VIEW_WORK)/flow.sdc VIEW_SPEF=$(FRAMING_VIEWS)/$(TOP)_$*.spef VIEW_LIB=$(FRAMING_VIEWS)/$(TOP)_$*.lib \
	  VIEW_THREADS=$(VIEW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PLACE_ROUTE) -exit flow/views.tcl > $(FRAMING_VIEW_WORK)/$*.log 2>&1 || { tail -20 $(FRAMING_VIEW_WORK)/$*.log; exit 1; }

$(FRAMING_VIEWS)/%.sdc: $(FRAMING)/design.json
	@mkdir -p $(FRAMING_VIEWS)
	@cp $(FRAMING_SRC)/constraints/$*.sdc $@

# CHECKS
# The 1.0 checks, on these views: the abstract against the ECO's routed DEF, then each corner's model and SPEF.
framing-views-check:
	@failed=0; \
	cmp -s $(FRAMING_VIEWS)/$(TOP).gds $(FRAMING)/final.gds && echo "PASS gds: a copy of the routed GDS" \
	  || { echo "FAIL gds: differs from $(FRAMING)/final.gds"; failed=1; }; \
	VIEW_DEF=$(FRAMING_VIEW_WORK)/final.def VIEW_LEF=$(FRAMING_VIEWS)/$(TOP).lef PLATFORM_DIR=$(PLATFORM_DIR) MACRO_NAMES="$(MACROS)" \
	  openroad -no_init -exit flow/check_abstract.tcl > $(FRAMING_VIEW_WORK)/check_abstract.log 2>&1 || failed=1; \
	grep -h "^PASS\|^FAIL" $(FRAMING_VIEW_WORK)/check_abstract.log || { echo "FAIL abstract: no result"; failed=1; }; \
	for corner in $(VIEW_CORNERS); do \
	  log=$(FRAMING_VIEW_WORK)/check_$${corner}.log; \
	  VIEW_CORNER=$${corner} VIEW_LIBS="$(call corner_libs,$${corner})" VIEW_NETLIST=$(FRAMING_VIEWS)/$(TOP).v TOP=$(TOP) \
	    VIEW_MODEL=$(FRAMING_VIEWS)/$(TOP)_$${corner}.lib VIEW_SPEF=$(FRAMING_VIEWS)/$(TOP)_$${corner}.spef \
	    sta -no_init -exit flow/check_timing_views.tcl > $$log 2>&1 || failed=1; \
	  grep -h "^PASS\|^FAIL" $$log || { echo "FAIL $$corner: no result"; failed=1; }; \
	done; \
	test $$failed -eq 0
