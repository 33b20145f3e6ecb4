# OWN CHECKS
# Each target fails with a FAIL line when its target is missed or when it cannot run.
OWN := build/ownchecks
OWN_SCRIPTS := signoff/scripts
OWN_THREADS := 3
GATE_SIM := tools/gate_sim.sh

# Gate-level simulation: the kit's cell models where they lie, and the project's SRAM models.
OWN_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MACRO_NAMES="fakeram_256x64 fakeram7_64x28 fakeram7_64x256" TOP=rxeq \
  SIMULATOR=$(SIMULATOR) SIM_THREADS=$(OWN_THREADS) GATE_SIM=$(GATE_SIM) SPARE_PATTERN="$(SPARE_PATTERN)" SPARE_USED="$(SPARE_USED)" \
  SIM_MODELS="$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v $(wildcard tb/models/*.v)"

.PHONY: own-checks scan-sim scan-sim-bad xsim xsim-bad slvt slvt-bad util util-bad
own-checks: scan-sim scan-sim-bad xsim xsim-bad slvt slvt-bad util util-bad

# SCAN SHIFT
SCAN_NETLIST ?= build/rxeq/place.v

scan-sim:
	@$(OWN_ENV) bash $(OWN_SCRIPTS)/scan_sim.sh $(SCAN_NETLIST) $(OWN)/scan

# Copies of the netlist with chain 3 broken in the middle, once in a shift enable and once in the scan path. The
# target passes only when the check fails on that chain in both.
scan-sim-bad:
	@test -f $(SCAN_NETLIST) || { echo "FAIL: no netlist $(SCAN_NETLIST)"; exit 1; }
	@rm -rf $(OWN)/scan_bad
	@$(OWN_ENV) bash $(OWN_SCRIPTS)/scan_sim.sh $(SCAN_NETLIST) $(OWN)/scan_bad/intact > $(OWN)/scan_bad.log 2>&1 \
	  || { cat $(OWN)/scan_bad.log; echo "FAIL: the intact netlist fails the scan check"; exit 1; }
	@for break in se skip; do \
	  tclsh $(OWN_SCRIPTS)/sim_netlist.tcl $(OWN)/scan_bad/intact/netlist.v $(OWN)/scan_bad/$$break.v $$break \
	    $(OWN)/scan_bad/intact/chains.txt 3 || exit 1; \
	  if $(OWN_ENV) bash $(OWN_SCRIPTS)/scan_sim.sh $(OWN)/scan_bad/$$break.v $(OWN)/scan_bad/$$break \
	    > $(OWN)/scan_bad/$$break.log 2>&1; then \
	    echo "FAIL: the scan check passed a netlist with chain 3 broken ($$break)"; exit 1; fi; \
	  grep -E "^FAIL: chain 3|^SCAN SHIFT FAIL" $(OWN)/scan_bad/$$break.log \
	    || { cat $(OWN)/scan_bad/$$break.log; echo "FAIL: the broken copy ($$break) failed for another reason"; exit 1; }; \
	done
	@echo "The scan check failed on both broken copies, as it must"

# FOUR-STATE RESET
XSIM_NETLIST ?= build/rxeq/place.v

xsim:
	@$(OWN_ENV) bash $(OWN_SCRIPTS)/xsim.sh $(XSIM_NETLIST) $(OWN)/xsim

# With the core reset held off, a control output must stay unknown.
xsim-bad:
	@mkdir -p $(OWN)
	@if $(OWN_ENV) bash $(OWN_SCRIPTS)/xsim.sh $(XSIM_NETLIST) $(OWN)/xsim_bad +core_reset_off > $(OWN)/xsim_bad.log 2>&1; then \
	  echo "FAIL: the four-state check passed with the core reset held off"; exit 1; fi
	@grep -E "^FAIL: control output unknown|^XSIM FAIL" $(OWN)/xsim_bad.log \
	  || { cat $(OWN)/xsim_bad.log; echo "FAIL: the four-state check failed for another reason"; exit 1; }
	@echo "The four-state check failed with the core reset held off, as it must"

# CELLS AND AREA
OWN_DEF ?= build/rxeq/place.def
SLVT_INPUT ?= $(OWN_DEF)
UTIL_DEF ?= $(OWN_DEF)

slvt:
	@tclsh $(OWN_SCRIPTS)/slvt_share.tcl $(SLVT_INPUT) 25

# Copies of the layout with every inverter and AO32 made SLVT, and with a component line cut short.
slvt-bad:
	@test -f $(OWN_DEF) || { echo "FAIL: no layout $(OWN_DEF)"; exit 1; }
	@mkdir -p $(OWN)/slvt_bad
	@sed -E 's/^(\s*- \S+ (INV|AO32)[A-Za-z0-9]*_ASAP7_75t_)[RL]( |$$)/\1SL\3/' $(OWN_DEF) > $(OWN)/slvt_bad/share.def
	@sed -E '0,/^\s*- \S+ INV/s/^(\s*- \S+) INV.*$$/\1 ;/' $(OWN_DEF) > $(OWN)/slvt_bad/unparsed.def
	@for input in share unparsed; do \
	  if tclsh $(OWN_SCRIPTS)/slvt_share.tcl $(OWN)/slvt_bad/$$input.def 25; then \
	    echo "FAIL: the SLVT count passed a bad layout ($$input)"; exit 1; fi; \
	done
	@echo "The SLVT count failed on both bad layouts, as it must"

util:
	@test -f $(UTIL_DEF) || { echo "FAIL: no layout $(UTIL_DEF)"; exit 1; }
	@mkdir -p $(OWN)
	@$(OWN_ENV) LAYOUT_DEF=$(UTIL_DEF) openroad -no_init -threads 1 -exit $(OWN_SCRIPTS)/utilization.tcl > $(OWN)/util.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|Utilization|  )" $(OWN)/util.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^Utilization of the L" $(OWN)/util.log; then \
	    grep -q "^FAIL" $(OWN)/util.log || echo "FAIL: the utilization script stopped (see $(OWN)/util.log)"; exit 1; fi

# A copy of the layout without the notch's blockage has no L to measure.
util-bad:
	@test -f $(OWN_DEF) || { echo "FAIL: no layout $(OWN_DEF)"; exit 1; }
	@mkdir -p $(OWN)
	@sed '/^BLOCKAGES/,/^END BLOCKAGES/d' $(OWN_DEF) > $(OWN)/util_bad.def
	@if $(OWN_ENV) LAYOUT_DEF=$(OWN)/util_bad.def openroad -no_init -threads 1 -exit $(OWN_SCRIPTS)/utilization.tcl \
	  > $(OWN)/util_bad.log 2>&1; then echo "FAIL: the utilization script measured a layout without the notch"; exit 1; fi
	@grep "^FAIL" $(OWN)/util_bad.log || { echo "FAIL: the utilization script failed for another reason"; exit 1; }
	@echo "The utilization script failed on a layout without the notch, as it must"
