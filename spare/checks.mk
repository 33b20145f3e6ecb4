# RELEASE 1.3: OWN CHECKS WITH SPARE CELLS
# The spare cells' instance names, as the floorplan and scan checks and the trunk report take them in SPARE_PATTERN.
SPARE_NAMES := spare_g*

# The routed 1.3 layout and its netlist, and the folder of the broken copies.
SPARE_DEF ?= $(GRADE_BUILD)/spare/final.def
SPARE_NETLIST ?= $(GRADE_BUILD)/spare/final.v
SPARE_BAD ?= $(GRADE_BUILD)/spare/bad

# The floorplan check as the grade runs it: its flow settings, and its synthesized netlist for the start utilization.
SPARE_FLOORPLAN = LEGAL=1 FLOW_CONFIG=$(GRADE_SRC)/flow/config.mk SYNTH_NETLIST=$(GRADE_BUILD)/synth/$(TOP).v \
  SPARE_PATTERN="$(SPARE_PATTERN)" SPARE_USED="$(SPARE_USED)" $(LAYOUT_ENV) openroad -exit flow/check_floorplan.tcl

# The floorplan check and the scan check must both fail on a copy, and every FAIL line must name the fault that the copy
# carries. The arguments are the copy and the pattern of the fault's lines in each check.
define spare_refused
	@if LAYOUT_DEF=$(SPARE_BAD)/$(1).def $(SPARE_FLOORPLAN) > $(SPARE_BAD)/$(1)_floorplan.log 2>&1; then \
	  echo "FAIL: the floorplan check passed the $(1) copy"; exit 1; fi
	@echo "The floorplan check refuses the $(1) copy, as it must:"
	@grep "^FAIL" $(SPARE_BAD)/$(1)_floorplan.log | grep -vE "$(2)" \
	  && { echo "FAIL: the floorplan check failed the $(1) copy for another reason"; exit 1; }; \
	  grep "^FAIL" $(SPARE_BAD)/$(1)_floorplan.log | grep -E "$(2)" \
	  || { tail -20 $(SPARE_BAD)/$(1)_floorplan.log; echo "FAIL: the floorplan check did not name the fault"; exit 1; }
	@if $(OWN_ENV) bash $(OWN_SCRIPTS)/scan_sim.sh $(SPARE_BAD)/$(1).v $(SPARE_BAD)/$(1) > $(SPARE_BAD)/$(1)_scan.log 2>&1; then \
	  echo "FAIL: the scan check passed the $(1) copy"; exit 1; fi
	@echo "The scan check refuses the $(1) copy, as it must:"
	@grep "^FAIL" $(SPARE_BAD)/$(1)_scan.log | grep -vE "$(3)" \
	  && { echo "FAIL: the scan check failed the $(1) copy for another reason"; exit 1; }; \
	  grep "^FAIL" $(SPARE_BAD)/$(1)_scan.log | grep -E "$(3)" \
	  || { cat $(SPARE_BAD)/$(1)_scan.log; echo "FAIL: the scan check did not name the fault"; exit 1; }
endef

# The copies are cut from the chains that the scan check traces on the intact netlist, which must pass it.
define spare_intact
	@test -f $(SPARE_DEF) -a -f $(SPARE_NETLIST) || { echo "FAIL: no layout $(SPARE_DEF) and $(SPARE_NETLIST)"; exit 1; }
	@mkdir -p $(SPARE_BAD)
	@$(OWN_ENV) bash $(OWN_SCRIPTS)/scan_sim.sh $(SPARE_NETLIST) $(SPARE_BAD)/intact > $(SPARE_BAD)/intact.log 2>&1 \
	  || { cat $(SPARE_BAD)/intact.log; echo "FAIL: the intact netlist fails the scan check"; exit 1; }
endef

.PHONY: spare-check-unchained-bad spare-check-driven-bad
spare-check-unchained-bad spare-check-driven-bad: SPARE_PATTERN = $(SPARE_NAMES)

# The middle flop of chain 3 is taken off its chain: the next flop takes its scan input, and its own is left open.
spare-check-unchained-bad: $(GRADE)/design.json
	$(spare_intact)
	@tclsh spare/bad_copy.tcl unchained "$(SPARE_NAMES)" $(SPARE_BAD)/intact/chains.txt $(SPARE_DEF) $(SPARE_NETLIST) \
	  $(SPARE_BAD)/unchained.def $(SPARE_BAD)/unchained.v
	$(call spare_refused,unchained,is in no chain$$,scan flops are in no chain$$)

# A spare inverter drives the data input of a functional flop, and a spare flop drives a spare gate on a new net.
spare-check-driven-bad: $(GRADE)/design.json
	$(spare_intact)
	@tclsh spare/bad_copy.tcl gate "$(SPARE_NAMES)" $(SPARE_BAD)/intact/chains.txt $(SPARE_DEF) $(SPARE_NETLIST) \
	  $(SPARE_BAD)/gate.def $(SPARE_BAD)/gate.v
	$(call spare_refused,gate,spare cell \S+ drives net,spare cell \S+ drives net)
	@tclsh spare/bad_copy.tcl flop "$(SPARE_NAMES)" $(SPARE_BAD)/intact/chains.txt $(SPARE_DEF) $(SPARE_NETLIST) \
	  $(SPARE_BAD)/flop.def $(SPARE_BAD)/flop.v
	$(call spare_refused,flop,spare cell \S+ drives net,spare cell \S+ drives net)
