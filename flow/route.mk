# CLOCK TREE, ROUTING AND GDS
# These stages run in a flow variant of their own, from a copy of the placed database.
ROUTE_VARIANT ?= trunk
ROUTE_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/$(ROUTE_VARIANT)
ROUTE_LOGS := $(FLOW_WORK)/logs/asap7/$(TOP)/$(ROUTE_VARIANT)
ROUTE_FLOW = $(FLOW) DESIGN_CONFIG=$(RXEQ_HOME)/flow/route_config.mk FLOW_VARIANT=$(ROUTE_VARIANT)
EXPORT_DEF = LAYOUT_ODB=$(ROUTE_RESULTS)/$(1).odb LAYOUT_DEF=$(2) $(PLACE_ROUTE) -exit flow/export.tcl > $(BUILD)/export.log 2>&1 \
  || { tail -20 $(BUILD)/export.log; exit 1; }

$(HASHES)/cts.sha: FORCE
	$(call content_hash,flow/route_config.mk flow/wire_rc.tcl flow/cts_trunk.tcl flow/cts_balance.tcl)
$(HASHES)/grt.sha: FORCE
	$(call content_hash,flow/route_config.mk flow/route_layers.tcl)
$(HASHES)/eco.sha: FORCE
	$(call content_hash,flow/eco.tcl)

.PHONY: cts grt route eco final
cts: $(BUILD)/cts.def
$(BUILD)/cts.def: $(BUILD)/place.def $(HASHES)/cts.sha
	@echo "clock trunk, tree and repair (log in $(BUILD)/cts.log)"
	@mkdir -p $(ROUTE_RESULTS)
	@if [ $(RESULTS) != $(ROUTE_RESULTS) ]; then cp $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(ROUTE_RESULTS)/; fi
	@$(ROUTE_FLOW) do-cts > $(BUILD)/cts.log 2>&1 || { tail -20 $(BUILD)/cts.log; exit 1; }
	@grep -h "^Trunk:\|^Balance" $(ROUTE_LOGS)/4_1_cts.log
	@$(call EXPORT_DEF,4_cts,$@)

grt: $(BUILD)/grt.def
$(BUILD)/grt.def: $(BUILD)/cts.def $(HASHES)/grt.sha
	@echo "global route and repair (log in $(BUILD)/grt.log)"
	@$(ROUTE_FLOW) do-5_1_grt > $(BUILD)/grt.log 2>&1 || { tail -20 $(BUILD)/grt.log; exit 1; }
	@$(call EXPORT_DEF,5_1_grt,$@)

route: $(BUILD)/route.def
$(BUILD)/route.def: $(BUILD)/grt.def
	@echo "detailed route (log in $(BUILD)/route.log)"
	@$(ROUTE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(BUILD)/route.log 2>&1 \
	  || { tail -20 $(BUILD)/route.log; exit 1; }
	@$(call EXPORT_DEF,5_route,$@)

# The ECO reads the router's 5_3_fillcell.odb and writes 5_route.odb, which the final stage reads.
eco: $(BUILD)/eco.def
$(BUILD)/eco.def: $(BUILD)/route.def $(HASHES)/eco.sha
	@echo "timing and electrical ECO (log in $(BUILD)/eco.log)"
	@$(ROUTE_FLOW) run RUN_SCRIPT=$(RXEQ_HOME)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > $(BUILD)/eco.log 2>&1 \
	  || { tail -20 $(BUILD)/eco.log; exit 1; }
	@grep -h "^ECO" $(ROUTE_LOGS)/5_4_eco.log > $(BUILD)/eco.txt
	@cat $(BUILD)/eco.txt
	@$(call EXPORT_DEF,5_route,$@)

final: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/eco.def
	@echo "fill, final report and GDS (log in $(BUILD)/final.log)"
	@$(ROUTE_FLOW) do-finish do-gds > $(BUILD)/final.log 2>&1 || { tail -20 $(BUILD)/final.log; exit 1; }
	@$(call EXPORT_DEF,6_final,$(BUILD)/final.def)
	@cp $(ROUTE_RESULTS)/6_final.gds $@
	@cp $(ROUTE_RESULTS)/6_final.v $(BUILD)/final.v
	@LAYOUT_DEF=$(BUILD)/final.def LAYOUT_IMAGE=$(BUILD)/final.png QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) \
	  openroad -exit flow/image.tcl > $(BUILD)/final_image.log 2>&1
	@LAYOUT_DEF=$(BUILD)/final.def LAYOUT_IMAGE=$(BUILD)/final_clock.png QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) \
	  openroad -exit flow/clock_image.tcl > $(BUILD)/final_clock_image.log 2>&1

# TRUNK REPORT
# The report reads the newest database from the tree onward at the slow corner; TRUNK_STAGE picks another.
TRUNK_STAGE ?= $(basename $(notdir $(firstword $(shell ls -t $(foreach stage,4_cts 5_1_grt 5_route 6_final,$(ROUTE_RESULTS)/$(stage).odb) 2>/dev/null))))
TRUNK_REPORT = LAYOUT_ODB=$(ROUTE_RESULTS)/$(TRUNK_STAGE).odb SPARE_PATTERN="$(SPARE_PATTERN)" SPARE_USED="$(SPARE_USED)" $(LAYOUT_ENV) $(PLACE_ROUTE) \
  -exit flow/trunk_report.tcl

.PHONY: trunk-report trunk-report-bad
trunk-report:
	@$(TRUNK_REPORT) > $(BUILD)/trunk_report.log 2>&1; status=$$?; grep -h "^Trunk report\|^  \|^[A-Z]" $(BUILD)/trunk_report.log | grep -v "^\[" ; exit $$status

# A skew limit of 1 ps must fail on any real tree; the target passes only when the report does.
trunk-report-bad:
	@if TRUNK_SKEW_LIMIT=1 $(TRUNK_REPORT) > $(BUILD)/trunk_report_bad.log 2>&1; then \
	  echo "The trunk report passed a 1 ps skew limit"; exit 1; else grep -h "MISS" $(BUILD)/trunk_report_bad.log; fi
