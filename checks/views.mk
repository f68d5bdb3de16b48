# ------------------------------------------------------------------------------
# views.mk    Read-back check of the hand-off views
# ------------------------------------------------------------------------------

VIEWS_DIR         ?= build/views
SUBMAKE           ?= $(MAKE)
VIEWS_RECORD      ?= $(VIEWS_DIR)/readback.txt
VIEWS_CHECK_DIR   ?= build/checks/views
VIEWS_LOGS        ?= build/logs
VIEWS_CONSTRAINTS ?= constraints
VIEWS_PYTHON      ?= $(or $(PYTHON_EXE),python3)
VIEWS_OPENROAD    := timeout 1800 openroad -no_init -exit
VIEWS_MAP         := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
VIEWS_DIE         := $(shell sed -n 's/^set die_size *//p' flow/settings.tcl)
VIEWS_MODES       := func bist shift
VIEWS_ENV          = VIEWS_DIR=$(VIEWS_DIR) VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) VIEWS_CONSTRAINTS=$(VIEWS_CONSTRAINTS)
VIEWS_FAULT_DIR   := build/checks/views_fault

.PHONY: views-check views-check-fault

# Runs one step, keeps its log and adds its verdict lines to the record. A
# step that ends without a PASS of its own, or with any FAIL, counts as failed.
# $(1) step, $(2) command
define views_step
	$(2) > $(VIEWS_LOGS)/views_$(1).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|note) ' $(VIEWS_LOGS)/views_$(1).log | tee -a $(VIEWS_RECORD); \
	if [ $$status -ne 0 ] || grep -q '^FAIL' $(VIEWS_LOGS)/views_$(1).log \
	    || ! grep -q '^PASS' $(VIEWS_LOGS)/views_$(1).log; then \
	  grep -q '^FAIL' $(VIEWS_LOGS)/views_$(1).log || \
	    echo "FAIL $(1)  stopped with exit $$status before its verdict" | tee -a $(VIEWS_RECORD); \
	  grep -m 1 '^\[ERROR' $(VIEWS_LOGS)/views_$(1).log | sed "s/^/note $(1)  /" | tee -a $(VIEWS_RECORD); \
	  echo "note $(1)  log in $(VIEWS_LOGS)/views_$(1).log" | tee -a $(VIEWS_RECORD); \
	  failed=$$((failed + 1)); \
	fi;
endef

# ------------------------------------------------------------------------------
# Read-back
# ------------------------------------------------------------------------------

# Each mode is timed twice, on the project's constraints and on its hand-off
# SDC, and the two records must agree
views-check:
	@mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS) $(VIEWS_CHECK_DIR)
	@rm -f $(VIEWS_CHECK_DIR)/reference_* $(VIEWS_CHECK_DIR)/view_*
	@echo "Read-back of $(VIEWS_DIR)" > $(VIEWS_RECORD)
	@failed=0; \
	$(call views_step,gds,$(VIEWS_PYTHON) checks/views_gds.py $(VIEWS_DIR)/ocotillo.gds $(VIEWS_MAP) $(VIEWS_DIE) ocotillo) \
	$(call views_step,lef,$(VIEWS_ENV) $(VIEWS_OPENROAD) checks/views_lef.tcl) \
	$(call views_step,liberty,$(VIEWS_ENV) $(VIEWS_OPENROAD) checks/views_liberty.tcl) \
	$(call views_step,netlist,$(VIEWS_ENV) $(VIEWS_OPENROAD) checks/views_netlist.tcl) \
	$(call views_step,spef,$(VIEWS_ENV) $(VIEWS_OPENROAD) checks/views_spef.tcl) \
	for mode in $(VIEWS_MODES); do \
	  $(call views_step,reference_$$mode,VIEWS_MODE=$$mode VIEWS_ROLE=reference $(VIEWS_ENV) $(VIEWS_OPENROAD) checks/views_timing.tcl) \
	  $(call views_step,timing_$$mode,VIEWS_MODE=$$mode VIEWS_ROLE=view $(VIEWS_ENV) $(VIEWS_OPENROAD) checks/views_timing.tcl) \
	done; \
	if [ $$failed -ne 0 ]; then \
	  echo "FAIL views_check  $$failed steps failed" | tee -a $(VIEWS_RECORD); exit 1; \
	fi; \
	echo "PASS views_check  every view read back" | tee -a $(VIEWS_RECORD)

# ------------------------------------------------------------------------------
# Bad input
# ------------------------------------------------------------------------------

# The views again, linked, with the abstract cut in half and the shift SDC
# left out. The check must fail on both and on nothing else.
views-check-fault:
	@rm -rf $(VIEWS_FAULT_DIR)
	@mkdir -p $(VIEWS_FAULT_DIR)/views
	@for file in $(VIEWS_DIR)/ocotillo*; do ln -s $$(realpath $$file) $(VIEWS_FAULT_DIR)/views/; done
	@rm -f $(VIEWS_FAULT_DIR)/views/ocotillo.lef $(VIEWS_FAULT_DIR)/views/ocotillo_shift.sdc
	@head -c $$(( $$(stat -c %s $(VIEWS_DIR)/ocotillo.lef) / 2 )) $(VIEWS_DIR)/ocotillo.lef \
	  > $(VIEWS_FAULT_DIR)/views/ocotillo.lef
	@if $(SUBMAKE) --no-print-directory -f checks/views.mk views-check VIEWS_DIR=$(VIEWS_FAULT_DIR)/views \
	    VIEWS_CHECK_DIR=$(VIEWS_FAULT_DIR)/check VIEWS_LOGS=$(VIEWS_FAULT_DIR)/logs \
	    > $(VIEWS_FAULT_DIR)/views_check.log 2>&1; then \
	  echo "FAIL views_check_fault  the check passed a cut abstract and a missing SDC"; exit 1; \
	fi
	@grep -E '^FAIL ' $(VIEWS_FAULT_DIR)/views_check.log
	@if [ "$$(grep -cE '^FAIL (lef|liberty|timing_shift) ' $(VIEWS_FAULT_DIR)/views_check.log)" -ne 3 ] \
	    || grep -qE '^FAIL (gds|netlist|spef|reference_[a-z]+|timing_(func|bist)|sdc_[a-z]+) ' \
	         $(VIEWS_FAULT_DIR)/views_check.log; then \
	  echo "FAIL views_check_fault  the check did not fail on exactly the three steps that read the bad views"; exit 1; \
	fi
	@echo "PASS views_check_fault  the check failed on the cut abstract and the missing SDC"
