# RELEASE 1.8: A 1200 MHZ SPEED GRADE OF THE 1.7 DERIVATIVE, IN THE SLOT OF 1.7
# The patches in speed/ are applied to a copy of the release 1.7 sources (the 1.0 files with the patches of 1.1, the
# grade, 1.4, 1.5, 1.6 and 1.7), so that every file of releases 1.0 to 1.7 stays as it is. The first sets clk_core to
# 833 ps in the constraints and the design description; the others hold the grade's own changes. The whole flow, from
# synthesis to the spare stage, runs in that copy from its own Makefile: make speed-place, make speed-spare-final. Its
# build folder is kept when the sources are copied again, and its stages are redone by their content hashes.
SPEED := build/speed
SPEED_SRC := $(SPEED)/src
SPEED_STAGE := $(SPEED)/stage
SPEED_PATCHES := $(sort $(wildcard speed/*.patch))
SPEED_MAKE := $(MAKE) --no-print-directory -C $(SPEED_SRC)
SPEED_BUILD := $(SPEED_SRC)/build/$(TOP)
SPEED_RESULTS := $(SPEED_BUILD)/flow/results/asap7/$(TOP)

$(HASHES)/speed_src.sha: $(MEM)/design.json FORCE
	$(call content_hash,eco/copy_design.py $(SPEED_PATCHES) \
	  $(shell find $(MEM_SRC) -path $(MEM_SRC)/build -prune -o -name __pycache__ -prune -o -type f -print | sort),)

.PHONY: speed-src
speed-src: $(SPEED)/design.json
$(SPEED)/design.json: $(HASHES)/speed_src.sha
	@echo "sources of release 1.8 in $(SPEED_SRC)"
	@rm -rf $(SPEED_STAGE)
	@mkdir -p $(SPEED_STAGE) $(SPEED_SRC)
	@tar -C $(MEM_SRC) --exclude ./build --exclude __pycache__ -cf - . | tar -C $(SPEED_STAGE) -xf -
	@for patch in $(SPEED_PATCHES); do \
	  patch -d $(SPEED_STAGE) -p1 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@rsync -a --delete --checksum --exclude /build/ $(SPEED_STAGE)/ $(SPEED_SRC)/
	@rm -rf $(SPEED_STAGE)
	@python3 eco/copy_design.py $(SPEED_SRC) > $@.new
	@mv $@.new $@

# Any target of the copy's Makefile, run in the copy: make speed-place, make speed-spare-final.
speed-%: $(SPEED)/design.json
	@$(SPEED_MAKE) $*

# The timing libraries of 1.7's macros, as the margins and traces of 1.7 read them.
SPEED_LIBS = $(filter-out $(MACRO_LIBS),$(call corner_libs,$(1))) $(foreach macro,$(MEM_MACROS),$(NLDM)/$(macro).lib)

# CLASSES
# Every failing clk_core setup endpoint at the slow corner, ranked by class, with the stages on either side, on a
# database of the 1.8 copy: make speed-classes SPEED_STAGE=3_place (ideal clocks, placement wires), 4_cts, 5_1_grt or
# 6_final (propagated clocks; extracted once routed). SPEED_VARIANT picks the flow variant that holds it.
SPEED_STAGE ?= 3_place
SPEED_VARIANT ?= $(if $(filter 3_%,$(SPEED_STAGE)),base,trunk)
SPEED_CLASSES := $(SPEED)/classes

.PHONY: speed-classes
speed-classes: $(SPEED)/design.json
	@mkdir -p $(SPEED_CLASSES)
	@test -f $(SPEED_RESULTS)/$(SPEED_VARIANT)/$(SPEED_STAGE).odb || { echo "FAIL: no $(SPEED_STAGE).odb in $(SPEED_VARIANT)"; exit 1; }
	@LAYOUT_ODB=$(SPEED_RESULTS)/$(SPEED_VARIANT)/$(SPEED_STAGE).odb CORNER=SS CORNER_LIBS="$(call SPEED_LIBS,SS)" \
	  CLASSES_LABEL="$(SPEED_VARIANT)/$(SPEED_STAGE)" CLASSES_PROPAGATED=$(if $(filter 3_%,$(SPEED_STAGE)),0,1) \
	  CLASSES_GUIDES=$(SPEED_RESULTS)/$(SPEED_VARIANT)/route.guide CLASSES_LOG=$(SPEED_CLASSES)/$(SPEED_VARIANT)_$(SPEED_STAGE).log \
	  RXEQ_SDC=$(RXEQ_HOME)/$(SPEED_SRC)/constraints/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PLACE_ROUTE) -threads 4 -exit speed/classes.tcl > $(SPEED_CLASSES)/$(SPEED_VARIANT)_$(SPEED_STAGE).log 2>&1 \
	  || { tail -20 $(SPEED_CLASSES)/$(SPEED_VARIANT)_$(SPEED_STAGE).log; exit 1; }
	@grep -h "^Classes\|^Class \|^ *[-+][0-9]" $(SPEED_CLASSES)/$(SPEED_VARIANT)_$(SPEED_STAGE).log
include speed/lockstep.mk
