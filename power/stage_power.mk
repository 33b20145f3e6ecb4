# STAGE POWER
# The power of a layout from placement on, on the bench's workload, before the router has finished. It steers the
# release 1.5 changes and is an estimate beside the sign-off figure: wires come from placement, not extraction.
# make stage-power STAGE_DEF=build/power/src/build/rxeq/cts.def STAGE_SRC=build/power/src
STAGE_POWER := build/stagepower
STAGE_DEF ?= $(POWER_BUILD)/cts.def
STAGE_SRC ?= $(POWER_SRC)
STAGE_NAME ?= $(subst /,_,$(patsubst build/%,%,$(basename $(STAGE_DEF))))
STAGE_OUT := $(STAGE_POWER)/$(STAGE_NAME)
STAGE_NETLIST ?= $(STAGE_OUT)/netlist.v
STAGE_PERIOD_NS := 0.909
STAGE_REG_PERIOD_NS := 10
STAGE_LIMITS := signoff/rxeq_1100_power.limits.toml
STAGE_MAX_UNANNOTATED := 1.0
STAGE_THREADS := 4

TT_LIBS := $(foreach vt,$(VTS),$(NLDM)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(NLDM)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz $(NLDM)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz)
# The timer takes no activity from a pin that its propagation never reaches, and it does not pass through an edge arc.
# The SRAM views are read from copies whose read data arc from the clock is combinational, so that the simulated
# activity of the read data and of the cells it feeds is used.
STAGE_MACRO_LIBS := $(foreach macro,$(MACROS),$(STAGE_POWER)/liberty/$(macro).lib)
$(STAGE_POWER)/liberty/%.lib: $(NLDM)/%.lib
	@mkdir -p $(@D)
	@sed 's/timing_type : rising_edge;/timing_type : combinational;/' $< > $@
	@test $$(grep -c "timing_type : combinational;" $@) -eq 1 || { echo "FAIL: $< has no single clock arc to change"; exit 1; }

STAGE_ENV := PLATFORM_DIR=$(PLATFORM_DIR) STAGE_LEFS="$(TECH_LEF) $(CELL_LEFS)" STAGE_LIBS="$(TT_LIBS) $(STAGE_MACRO_LIBS)" \
  STAGE_PERIOD_NS=$(STAGE_PERIOD_NS) STAGE_REG_PERIOD_NS=$(STAGE_REG_PERIOD_NS) STAGE_LIMITS=$(STAGE_LIMITS) \
  STAGE_MAX_UNANNOTATED=$(STAGE_MAX_UNANNOTATED) STAGE_WIRE_RC=$(STAGE_SRC)/flow/wire_rc.tcl

# The kit models its cells in RVT only, and the simulation maps the other thresholds onto them.
STAGE_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v \
  $(wildcard $(STAGE_SRC)/tb/models/*.v)

.PHONY: stage-power stage-power-netlist stage-power-activity stage-power-calibrate stage-power-bad
stage-power: stage-power-activity $(STAGE_MACRO_LIBS)
	@echo "power of $(STAGE_DEF) (log in $(STAGE_OUT)/power.log)"
	@$(STAGE_ENV) STAGE_DEF=$(STAGE_DEF) STAGE_SAIF=$(STAGE_OUT)/activity.saif STAGE_REPORT=$(STAGE_OUT)/power.txt \
	  openroad -no_splash -no_init -threads $(STAGE_THREADS) -exit power/stage_power.tcl > $(STAGE_OUT)/power.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|Error|\[ERROR)" $(STAGE_OUT)/power.log; \
	  grep "^Stage power:" $(STAGE_OUT)/power.log && test $$status -eq 0 \
	  || { echo "FAIL: no stage power for $(STAGE_DEF) (see $(STAGE_OUT)/power.log)"; exit 1; }

# The netlist of a stage is written from its DEF, unless STAGE_NETLIST names one that the flow wrote beside it.
stage-power-netlist:
	@test -f $(STAGE_DEF) || { echo "FAIL: no layout $(STAGE_DEF)"; exit 1; }
	@test -d $(STAGE_SRC)/tb || { echo "FAIL: no testbench in $(STAGE_SRC)"; exit 1; }
	@rm -rf $(STAGE_OUT)
	@mkdir -p $(STAGE_OUT)
	@if [ "$(STAGE_NETLIST)" = "$(STAGE_OUT)/netlist.v" ]; then \
	  $(STAGE_ENV) STAGE_DEF=$(STAGE_DEF) STAGE_NETLIST=$(STAGE_OUT)/layout.v \
	    openroad -no_splash -no_init -exit power/stage_netlist.tcl > $(STAGE_OUT)/netlist.log 2>&1 \
	    && test -s $(STAGE_OUT)/layout.v || { tail -5 $(STAGE_OUT)/netlist.log; echo "FAIL: no netlist from $(STAGE_DEF)"; exit 1; }; \
	  tclsh signoff/scripts/sim_netlist.tcl $(STAGE_OUT)/layout.v $(STAGE_OUT)/netlist.v > /dev/null; \
	else \
	  tclsh signoff/scripts/sim_netlist.tcl $(STAGE_NETLIST) $(STAGE_OUT)/netlist.v > /dev/null; \
	fi || { echo "FAIL: the netlist of $(STAGE_DEF) could not be prepared"; exit 1; }

stage-power-activity: stage-power-netlist
	@echo "workload run on the netlist of $(STAGE_DEF) (log in $(STAGE_OUT)/activity.log)"
	@SIMULATOR=$(SIMULATOR) ACTIVITY_NETLIST=$(STAGE_OUT)/netlist.v ACTIVITY_MODELS="$(STAGE_MODELS)" \
	  ACTIVITY_BENCH="$(STAGE_SRC)/tb/rxeq_tb_pkg.sv $(STAGE_SRC)/tb/rxeq_tb.sv" ACTIVITY_CASES=$(STAGE_SRC)/tests/cases \
	  ACTIVITY_PERIOD_NS=$(STAGE_PERIOD_NS) ACTIVITY_THREADS=$(STAGE_THREADS) ACTIVITY_SAIF=$(STAGE_OUT)/activity.saif \
	  ACTIVITY_LOG=$(STAGE_OUT)/activity.log bash tools/workload_activity.sh

# CALIBRATION
# The release 1.4 layout, whose routed power the sign-off gives.
stage-power-calibrate:
	@$(MAKE) --no-print-directory stage-power STAGE_DEF=build/grade/src/build/rxeq/stop/final.def STAGE_SRC=build/stop/src \
	  STAGE_NETLIST=build/grade/src/build/rxeq/stop/final.v

# BAD INPUT
# The release 1.4 activity on the release 1.5 layout, whose new synthesis names its nets afresh. The target passes only
# when the report refuses it for its unannotated pins.
stage-power-bad: $(STAGE_MACRO_LIBS)
	@test -f $(STAGE_POWER)/grade_src_build_rxeq_stop_final/activity.saif || { echo "FAIL: run make stage-power-calibrate first"; exit 1; }
	@test -f $(STAGE_DEF) || { echo "FAIL: no layout $(STAGE_DEF)"; exit 1; }
	@mkdir -p $(STAGE_POWER)/bad
	@if $(STAGE_ENV) STAGE_DEF=$(STAGE_DEF) STAGE_SAIF=$(STAGE_POWER)/grade_src_build_rxeq_stop_final/activity.saif \
	  STAGE_REPORT=$(STAGE_POWER)/bad/power.txt openroad -no_splash -no_init -threads $(STAGE_THREADS) -exit \
	  power/stage_power.tcl > $(STAGE_POWER)/bad/power.log 2>&1; then \
	  echo "FAIL: the stage power report took the activity of another netlist"; exit 1; fi
	@grep -E "^FAIL: .* (have no simulated activity|are not in the layout)" $(STAGE_POWER)/bad/power.log \
	  || { tail -5 $(STAGE_POWER)/bad/power.log; echo "FAIL: the report failed for another reason"; exit 1; }
	@echo "The stage power report refused a layout without matching activity, as it must"
