# SRAM CLOCK GATES
# In scan shift every SRAM clock pin must pulse, also in cycles where the SRAM's chip enable is low. The gates are
# found back from the macros' clock pins, and the design holds seven SRAMs.
SRAM_GATE_NETLIST ?= $(AREA_BUILD)/spare/final.v
SRAM_GATE_OUT ?= $(AREA_BUILD)/spare/sram_gate
SRAM_GATE_TIED ?= 3
SRAM_GATE_RUN = $(OWN_ENV) SIM_NETLIST=$(OWN_SCRIPTS)/sim_netlist.tcl SRAM_COUNT=7 bash area/sram_gate/sram_gate.sh

.PHONY: area-sram-gate-test area-sram-gate-test-bad
area-sram-gate-test:
	@$(SRAM_GATE_RUN) $(SRAM_GATE_NETLIST) $(SRAM_GATE_OUT)/test

# A copy of the netlist with the SE pin of one SRAM's gate tied low, the SRAM taken by its place in the traced list.
# The target passes only when the test fails on that SRAM's shift cycles and on nothing else.
area-sram-gate-test-bad:
	@test -f $(SRAM_GATE_NETLIST) || { echo "FAIL: no netlist $(SRAM_GATE_NETLIST)"; exit 1; }
	@rm -rf $(SRAM_GATE_OUT)/bad
	@mkdir -p $(SRAM_GATE_OUT)/bad
	@$(SRAM_GATE_RUN) $(SRAM_GATE_NETLIST) $(SRAM_GATE_OUT)/bad/intact > $(SRAM_GATE_OUT)/bad/intact.log 2>&1 \
	  || { cat $(SRAM_GATE_OUT)/bad/intact.log; echo "FAIL: the intact netlist fails the SRAM gate test"; exit 1; }
	@$(SRAM_GATE_RUN) --tie $(SRAM_GATE_TIED) $(SRAM_GATE_OUT)/bad/intact/netlist.v $(SRAM_GATE_OUT)/bad/tied.v
	@sram=$$(sed -n 's/^Tied SRAM: //p' $(SRAM_GATE_OUT)/bad/tied.log); \
	  log=$(SRAM_GATE_OUT)/bad/test.log; \
	  if $(SRAM_GATE_RUN) $(SRAM_GATE_OUT)/bad/tied.v $(SRAM_GATE_OUT)/bad/test > $$log 2>&1; then \
	    echo "FAIL: the SRAM gate test passed a netlist with the SE pin of $$sram's gate tied low"; exit 1; fi; \
	  grep -E "^(SRAM u|FAIL|Functional|SRAM GATE)" $$log; \
	  if ! grep -qF "FAIL: $$sram: no clock pulse in " $$log || ! grep -q "^SRAM GATE FAIL: 1 of " $$log \
	    || grep "^FAIL" $$log | grep -qvF "FAIL: $$sram: no clock pulse in "; then \
	    echo "FAIL: the copy with the SE pin of $$sram's gate tied low failed for another reason"; exit 1; fi; \
	  echo "The SRAM gate test failed on $$sram alone, with its gate's SE pin tied low, as it must"
