# RELEASE 1.5: POWER RECOVERY OF THE 1100 MHZ GRADE
# The patches in power/ are applied to a copy of the release 1.4 sources (the 1.0 files with the patches of 1.1, the
# grade and 1.4), so that every file of releases 1.0 to 1.4 stays as it is. The whole flow of the grade, from synthesis to
# the spare stage, runs in that copy from its own Makefile: make power-final, make power-spare-final. Its build folder is
# kept when the sources are copied again, and its stages are redone by their content hashes.
POWER := build/power
POWER_SRC := $(POWER)/src
POWER_STAGE := $(POWER)/stage
POWER_PATCHES := $(sort $(wildcard power/*.patch))
POWER_MAKE := $(MAKE) --no-print-directory -C $(POWER_SRC)
POWER_BUILD := $(POWER_SRC)/build/$(TOP)
POWER_RESULTS := $(POWER_BUILD)/flow/results/asap7/$(TOP)

$(HASHES)/power_src.sha: $(STOP)/design.json FORCE
	$(call content_hash,eco/copy_design.py $(POWER_PATCHES) \
	  $(shell find $(STOP_SRC) -path $(STOP_SRC)/build -prune -o -name __pycache__ -prune -o -type f -print | sort),)

.PHONY: power-src
power-src: $(POWER)/design.json
$(POWER)/design.json: $(HASHES)/power_src.sha
	@echo "sources of release 1.5 in $(POWER_SRC)"
	@rm -rf $(POWER_STAGE)
	@mkdir -p $(POWER_STAGE) $(POWER_SRC)
	@tar -C $(STOP_SRC) --exclude ./build --exclude __pycache__ -cf - . | tar -C $(POWER_STAGE) -xf -
	@for patch in $(POWER_PATCHES); do \
	  patch -d $(POWER_STAGE) -p1 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@rsync -a --delete --checksum --exclude /build/ $(POWER_STAGE)/ $(POWER_SRC)/
	@rm -rf $(POWER_STAGE)
	@python3 eco/copy_design.py $(POWER_SRC) > $@.new
	@mv $@.new $@

# Any target of the copy's Makefile, run in the copy: make power-place, make power-final, make power-trunk-report.
power-%: $(POWER)/design.json
	@$(POWER_MAKE) $*

# LOCKSTEP COMPARISON WITH RELEASE 1.4
include power/lockstep.mk

