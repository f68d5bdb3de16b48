# ------------------------------------------------------------------------------
# digest.mk    Release 1.1 base-layer digest for the 1.2 ECO
# ------------------------------------------------------------------------------

METAL_DIR   := build/metal
METAL_FLOW  ?= $(METAL_DIR)/flow
METAL_START ?= build/eco/flow/9_final

BASE_DIGEST   := eco/base_1v1.digest
DIGEST_PYTHON ?= $(or $(PYTHON_EXE),python3)
DIGEST_JOBS   ?= 4
DIGEST_CHECK  := $(DIGEST_PYTHON) eco/base_digest.py check --digest $(BASE_DIGEST) --jobs $(DIGEST_JOBS)
DIGEST_FAULT  := $(METAL_DIR)/check/digest
DIGEST_FROM   ?= the release 1.1 build (eco/flow/9_final.def and eco/flow/9_final.gds)

.PHONY: metal-digest metal-digest-fault metal-gds-check metal-start-sum

# ------------------------------------------------------------------------------
# Start of release 1.2
# ------------------------------------------------------------------------------

# The start files are no prerequisites, so that the rules of eco.mk can never
# rebuild the 1.1 final stage from here. Their checksums stand in for them,
# and the check runs again whenever the content or place of a start file
# changes, whatever its date.
$(METAL_DIR)/start.sum: metal-start-sum
	@mkdir -p $(METAL_DIR)
	@sha256sum $(METAL_START).odb $(METAL_START).def $(METAL_START).gds > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The DEF is read in place of the database, so a database newer than its DEF
# is refused
$(METAL_DIR)/start.ok: $(METAL_DIR)/start.sum eco/base_digest.py $(BASE_DIGEST)
	@rm -f $@
	@if [ $(METAL_START).odb -nt $(METAL_START).def ]; then \
	  echo "FAIL metal_start  $(METAL_START).odb is newer than $(METAL_START).def"; exit 1; fi
	$(call timed,metal_start_digest,$(DIGEST_CHECK) --def $(METAL_START).def --gds $(METAL_START).gds)
	@grep -E '^(FAIL|PASS) ' $(LOG_DIR)/metal_start_digest.log
	@grep -q '^PASS base_digest ' $(LOG_DIR)/metal_start_digest.log || { \
	  echo "FAIL metal_start  no PASS in $(LOG_DIR)/metal_start_digest.log"; exit 1; }
	@grep -E '^(pass|PASS) ' $(LOG_DIR)/metal_start_digest.log > $@

# ------------------------------------------------------------------------------
# Layout of release 1.2
# ------------------------------------------------------------------------------

metal-gds-check: $(METAL_FLOW)/9_final.gds eco/base_digest.py $(BASE_DIGEST)
	$(call timed,metal_gds_check,$(DIGEST_CHECK) --gds $(METAL_FLOW)/9_final.gds)
	@grep -E '^(FAIL|PASS) ' $(LOG_DIR)/metal_gds_check.log

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# Runs the check on a bad input, which it must fail with exactly one part
# named, and that part the expected one
# $(1) name, $(2) check arguments, $(3) expected FAIL line, $(4) what is wrong
define digest_fault
	@start=$$(date +%s); \
	if $(DIGEST_CHECK) $(2) > $(LOG_DIR)/$(1).log 2>&1; then \
	  echo "FAIL $(1)  the check passed $(4)"; exit 1; fi; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(LOG_DIR)/times.txt; \
	grep '^FAIL ' $(LOG_DIR)/$(1).log; \
	if ! grep -qE '^$(3) ' $(LOG_DIR)/$(1).log \
	    || [ $$(grep -cE '^FAIL (instances|def_units|gds_top|gds_dbu|layer) ' $(LOG_DIR)/$(1).log) -ne 1 ]; then \
	  echo "FAIL $(1)  the check did not fail on exactly the part with $(4)"; exit 1; fi; \
	echo "PASS $(1)  the check failed on $(4)"
endef

# One component is moved by one site, the step of the first row, and a 1 um
# Activ square is added in the die corner, which the seal ring's chamfer
# leaves empty. The GDS copy is checked on Activ alone, which saves the
# 3 minutes of the other layers.
DIGEST_MOVE    := /^ROW / && !step { for (i = 1; i < NF; i++) if ($$i == "STEP") step = $$(i + 1) } \
                  /^COMPONENTS/ { inside = 1 } \
                  /^END COMPONENTS/ { inside = 0 } \
                  inside && !moved && / \+ PLACED \( / { \
                    for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += step; break }; \
                    moved = 1; print "moved " $$2 " by " step > "/dev/stderr" } \
                  { print }
DIGEST_ADD     := import sys, klayout.db as db; \
                  layout = db.Layout(); layout.read(sys.argv[1]); \
                  layout.top_cell().shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 1000, 1000)); \
                  layout.write(sys.argv[2])
DIGEST_BAD_DEF := --def $(DIGEST_FAULT)/moved.def
DIGEST_BAD_GDS := --gds $(DIGEST_FAULT)/activ.gds --layer Activ.drawing

metal-digest-fault: eco/base_digest.py $(BASE_DIGEST)
	@rm -rf $(DIGEST_FAULT)
	@mkdir -p $(DIGEST_FAULT) $(LOG_DIR)
	@awk '$(DIGEST_MOVE)' $(METAL_START).def > $(DIGEST_FAULT)/moved.def 2> $(DIGEST_FAULT)/moved.txt
	@cat $(DIGEST_FAULT)/moved.txt
	@grep -q '^moved .* by [1-9]' $(DIGEST_FAULT)/moved.txt
	$(call digest_fault,metal_digest_fault_def,$(DIGEST_BAD_DEF),FAIL instances,a moved component)
	@$(DIGEST_PYTHON) -c '$(DIGEST_ADD)' $(METAL_START).gds $(DIGEST_FAULT)/activ.gds
	$(call digest_fault,metal_digest_fault_gds,$(DIGEST_BAD_GDS),FAIL layer Activ.drawing 1/0,an added Activ square)

# ------------------------------------------------------------------------------
# Digest
# ------------------------------------------------------------------------------

# Only for the committed file, from the files of a signed-off build
metal-digest:
	@if [ -z "$(DIGEST_DEF)" ] || [ -z "$(DIGEST_GDS)" ]; then \
	  echo "metal-digest takes DIGEST_DEF and DIGEST_GDS"; exit 1; fi
	$(call timed,metal_digest,$(DIGEST_PYTHON) eco/base_digest.py write --digest $(BASE_DIGEST) \
	  --def $(DIGEST_DEF) --gds $(DIGEST_GDS) --source "$(DIGEST_FROM)" --jobs $(DIGEST_JOBS))
	@grep -E '^(FAIL|PASS) ' $(LOG_DIR)/metal_digest.log
