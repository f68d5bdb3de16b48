# ------------------------------------------------------------------------------
# formal.mk    Formal proofs on the surviving mutants
# ------------------------------------------------------------------------------

FORMAL_DIR     ?= build/formal
FORMAL_MUTANTS := $(FORMAL_DIR)/mutants
FORMAL_SBY     := timeout 900 sby -f
FORMAL_OUTPUTS := controller_outputs|framer_outputs|port_outputs|write_data|control_outputs

# Control registers under proof, rtl/ unless a patched copy is named
FORMAL_CONTROL_RTL ?= rtl/control_registers.sv

# Runs one task of a proof and checks its verdict. A proof that is undecided,
# times out or stops leaves no PASS and fails the target. A bad input passes
# only with a counterexample on one of the outputs.
# $(1) proof, $(2) task, $(3) verdict due
define formal_task
	@mkdir -p $(FORMAL_DIR)
	@start=$$(date +%s); \
	FORMAL_MUTANTS=$(FORMAL_MUTANTS) FORMAL_CONTROL_RTL=$(FORMAL_CONTROL_RTL) \
	  $(FORMAL_SBY) -d $(FORMAL_DIR)/$(1)_$(2) formal/$(1).sby $(2) \
	  > $(FORMAL_DIR)/$(1)_$(2).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $(FORMAL_DIR)/$(1)_$(2).log); \
	grep -E 'summary: +(successful|failed assertion|reached cover)' $(FORMAL_DIR)/$(1)_$(2).log | sed 's/.*summary: */  /'; \
	echo "$(1)_$(2): $$seconds s, $${verdict:-no verdict}, exit $$status" >> $(FORMAL_DIR)/times.txt; \
	if [ "$(3)" = PASS ] && [ "$$verdict" = PASS ] && [ $$status -eq 0 ]; then \
	  echo "PASS $(1)_$(2)  $$seconds s"; \
	elif [ "$(3)" = FAIL ] && [ "$$verdict" = FAIL ] && \
	     grep -qE 'failed assertion [^ ]*\.($(FORMAL_OUTPUTS)) ' $(FORMAL_DIR)/$(1)_$(2).log; then \
	  echo "PASS $(1)_$(2)  the proof failed on its bad input, $$seconds s"; \
	else \
	  echo "FAIL $(1)_$(2)  $${verdict:-no verdict} where $(3) was due, see $(FORMAL_DIR)/$(1)_$(2).log"; \
	  exit 1; \
	fi
endef

.PHONY: formal-mutants formal-mutants-fault formal-control-idle formal-control-idle-fault formal-force

# ------------------------------------------------------------------------------
# Mutant copies
# ------------------------------------------------------------------------------

$(FORMAL_MUTANTS)/mbist_status_valid.sv: rtl/mbist.sv formal/mutate.py
	@mkdir -p $(@D)
	python3 formal/mutate.py $< status_valid $@

$(FORMAL_MUTANTS)/collar_data_q.sv: rtl/mbist_collar.sv formal/mutate.py
	@mkdir -p $(@D)
	python3 formal/mutate.py $< data_q $@

# Bad inputs: the status flop held through the reset, as a simulator reads the
# block without its reset line, and a collar fail bit without a reset
$(FORMAL_MUTANTS)/mbist_status_valid_hold.sv: rtl/mbist.sv formal/mutate.py
	@mkdir -p $(@D)
	python3 formal/mutate.py --hold $< status_valid $@

$(FORMAL_MUTANTS)/collar_fail.sv: rtl/mbist_collar.sv formal/mutate.py
	@mkdir -p $(@D)
	python3 formal/mutate.py $< fail $@

# The control copies are made again on every run, because FORMAL_CONTROL_RTL
# can name another copy of the source whose date says nothing about the last
# mutant. The bad input clears the datapath for one cycle only.
$(FORMAL_MUTANTS)/control_idle_frames.sv: formal-force
	@mkdir -p $(@D)
	python3 formal/mutate.py --stuck clear_last $(FORMAL_CONTROL_RTL) idle_frames $@

$(FORMAL_MUTANTS)/control_dp_clear.sv: formal-force
	@mkdir -p $(@D)
	python3 formal/mutate.py --stuck clear_last $(FORMAL_CONTROL_RTL) dp_clear $@

formal-force:

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

formal-mutants: $(FORMAL_MUTANTS)/mbist_status_valid.sv $(FORMAL_MUTANTS)/collar_data_q.sv
	$(call formal_task,mbist_status,proof,PASS)
	$(call formal_task,mbist_status,cover,PASS)
	$(call formal_task,collar_data,proof,PASS)
	$(call formal_task,collar_data,cover,PASS)

formal-mutants-fault: $(FORMAL_MUTANTS)/mbist_status_valid_hold.sv $(FORMAL_MUTANTS)/collar_fail.sv
	$(call formal_task,mbist_status,fault,FAIL)
	$(call formal_task,collar_data,fault,FAIL)

formal-control-idle: $(FORMAL_MUTANTS)/control_idle_frames.sv
	$(call formal_task,control_idle,proof,PASS)
	$(call formal_task,control_idle,cover,PASS)

formal-control-idle-fault: $(FORMAL_MUTANTS)/control_dp_clear.sv
	$(call formal_task,control_idle,fault,FAIL)
