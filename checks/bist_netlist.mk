# ------------------------------------------------------------------------------
# bist_netlist.mk    Memory BIST on the routed netlist and pad table
# ------------------------------------------------------------------------------

export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

BIST_MK       := $(lastword $(MAKEFILE_LIST))
BIST_DIR      ?= build/checks/bist
BIST_LOGS     ?= build/logs
PAD_TABLE     ?= build/checks/pad_table.rst
FINAL_NETLIST ?= build/flow/9_final.v
FINAL_DB      ?= build/flow/9_final.odb
FINAL_SPEF    ?=

# vvp ignores SIGTERM while it reads an SDF, so a kill follows the timeout.
# A run with SDF took 831 to 895 s at the slow corner on the release 1.1
# netlist with sign-off beside it, and the fast corner, with more wire delays
# kept, did not end in 900 s; a run without SDF takes about 10 s.
BIST_OPENROAD := timeout 1800 openroad -no_init -exit
BIST_SIM_TIME := timeout -k 30 2700

# One stuck bit a macro, spread over the word widths 16, 32 and 48
BIST_FAULTS := u_hist_a:0 u_hist_b:7 u_hist_c:15 u_coef:9 u_delay_a:47 u_delay_b:5 \
               u_delay_c:24 u_band_a:31 u_band_b:16 u_band_c:3
BIST_RUNS   := clean $(subst :,-,$(BIST_FAULTS))

BIST_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BIST_MODELS := $(BIST_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(BIST_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(BIST_KIT)/sg13g2_io/verilog/sg13g2_io.v \
               checks/bondpad_70x70.sv \
               $(BIST_DIR)/models/sram_model_256x16.sv \
               $(BIST_DIR)/models/sram_model_256x32.sv \
               $(BIST_DIR)/models/sram_model_256x48.sv
BIST_SOURCES := checks/bist_tb.sv tb/host_driver.sv

.PHONY: bist-netlist bist-netlist-fault bist-netlist-sdf bist-netlist-image pad-table

# ------------------------------------------------------------------------------
# Models and image
# ------------------------------------------------------------------------------

# The bench's SRAM models are copied with three changes. Icarus cannot call a
# method on the result of substr, so the bit number is read with $sscanf. The
# models take their inputs 1 ps late. In a netlist without delays the collar
# flops and the macro clock change in the same time step, and without the
# delay six of the ten macros saw the next cycle's enables and failed a clean
# run. A read path from A_CLK lets the SDF runs give the outputs the macros'
# own read delay. Without -gspecify Icarus ignores it.
$(BIST_DIR)/models/sram_model_256x%.sv: tb/sram_model_256x%.sv $(BIST_MK)
	@mkdir -p $(dir $@)
	@{ echo '`timescale 1ns/1ps'; \
	  sed -e 's/bit_index = fault\.substr(\(.*\))\.atoi();/void'"'"'($$sscanf(fault.substr(\1), "%d", bit_index));/' \
	      -e '/A_BIST_EN ? A_BIST_CLK/b' \
	      -e 's/^\(  wire\( *\[[^]]*\]\)\?\)\( *[a-z_]* *= A_BIST_EN ? A_BIST_\)/\1 #(0.001)\3/' \
	      -e 's/^endmodule/  specify\n    (A_CLK *> A_DOUT) = (0.0, 0.0);\n  endspecify\n\nendmodule/' $<; } > $@.new
	@if [ $$(grep -cF '$$sscanf(fault' $@.new) -ne 1 ] || [ $$(grep -cF '#(0.001)' $@.new) -ne 6 ] || \
	    [ $$(grep -cF '(A_CLK *> A_DOUT)' $@.new) -ne 1 ]; then \
	  echo "FAIL bist_models  $< no longer matches the patterns of $(BIST_MK)"; rm -f $@.new; exit 1; fi
	@mv $@.new $@

# Flow outputs are read, never made, so the image is always built afresh.
# $(1) image, $(2) netlist, $(3) extra Icarus options
define bist_compile
	@mkdir -p $(BIST_LOGS) $(dir $(1))
	@rm -f $(1)
	@if [ ! -f $(2) ]; then echo "FAIL bist_netlist  no netlist $(2)"; exit 1; fi
	@iverilog -g2012 -Wno-timescale $(3) -o $(1) -s bist_tb $(BIST_SOURCES) $(2) $(BIST_MODELS) \
	  > $(BIST_LOGS)/bist_$(basename $(notdir $(1)))_compile.log 2>&1; status=$$?; \
	grep -v 'sorry: ifnone\|Timing checks are not supported\|Omitting $$sdf_annotate' $(BIST_LOGS)/bist_$(basename $(notdir $(1)))_compile.log | head -20; \
	if [ $$status -ne 0 ] || [ ! -f $(1) ]; then \
	  echo "FAIL bist_netlist  Icarus stopped with exit $$status"; exit 1; fi
endef

BIST_MODEL_COPIES := $(BIST_DIR)/models/sram_model_256x16.sv $(BIST_DIR)/models/sram_model_256x32.sv \
                     $(BIST_DIR)/models/sram_model_256x48.sv

bist-netlist-image: $(BIST_MODEL_COPIES)
	$(call bist_compile,$(BIST_DIR)/netlist.vvp,$(FINAL_NETLIST))

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# Runs one simulation and prints its line. A log without exactly one result
# line and one verdict of its own, without the model's note of each stuck bit
# asked for, or with an SDF error, is a failure.
# $(1) log name, $(2) run label, $(3) image, $(4) plusargs, $(5) stuck bits
define bist_run
	start=$$(date +%s); \
	$(BIST_SIM_TIME) vvp -n $(3) $(4) > $(BIST_LOGS)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(1): $$seconds s, exit $$status" >> $(BIST_LOGS)/times.txt; \
	awk -v run=$(2) -v stuck=$(5) -v seconds=$$seconds -v status=$$status ' \
	  /^result / { results++; line = sprintf("%-13s fail bits %-4s (expected %s)  bist_fail %s  bist_done %s  cycles %-5s  adc_sclk lag %s ns", \
	                 run, $$6, $$4, $$8, $$10, $$12, $$14) } \
	  /^sram model .* stuck at 0$$/ { notes++ } \
	  /^PASS bist_/ { passes++ } \
	  /^(SDF ERROR|Error: )/ { sdf_errors++ } \
	  /^FAIL / { failures++ } \
	  END { verdict = (results == 1 && passes == 1 && !failures && !sdf_errors && notes == stuck && status == 0) ? "PASS" : "FAIL"; \
	        if (results != 1) line = sprintf("%-13s no result line", run); \
	        else if (notes != stuck) line = sprintf("%s  %d stuck bits set", line, notes); \
	        if (sdf_errors) line = sprintf("%s  %d SDF errors", line, sdf_errors); \
	        printf "%s  %s  %d s\n", line, verdict, seconds; exit verdict != "PASS" }' \
	  $(BIST_LOGS)/$(1).log
endef

bist-netlist: bist-netlist-image
	@failed=""; \
	{ $(call bist_run,bist_netlist_clean,clean,$(BIST_DIR)/netlist.vvp,,0) ; } || failed="$$failed clean"; \
	for fault in $(BIST_FAULTS); do \
	  run=$$(echo $$fault | tr : -); \
	  { $(call bist_run,bist_netlist_$$run,$$fault,$(BIST_DIR)/netlist.vvp,+sram_fault=$$fault,1) ; } || failed="$$failed $$run"; \
	done; \
	for run in $(BIST_RUNS); do \
	  if [ ! -s $(BIST_LOGS)/bist_netlist_$$run.log ]; then \
	    echo "FAIL bist_netlist  missing or empty log of $$run"; \
	    case " $$failed " in *" $$run "*) ;; *) failed="$$failed $$run";; esac; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL bist_netlist  $$(echo $$failed | wc -w) of 11 runs failed:$$failed"; exit 1; fi; \
	echo "PASS bist_netlist  11 runs, each macro's fault found in its own bit alone"

# A stuck bit in u_delay_b checked against the clean result must fail, and
# only the bench's own verdict counts, so that a run that cannot start does
# not pass as a detected fault.
bist-netlist-fault: bist-netlist-image
	@if { $(call bist_run,bist_netlist_fault,u_delay_b:5,$(BIST_DIR)/netlist.vvp,+sram_fault=u_delay_b:5 +expect=none,1) ; }; then \
	  echo "FAIL bist_netlist_fault  the check passed a wrong expectation"; exit 1; fi
	@if ! grep -qE '^FAIL bist_u_delay_b  [0-9]+ errors' $(BIST_LOGS)/bist_netlist_fault.log || \
	    ! grep -qE '^ERROR .*status packet done 1 fail 1 bits 020, expected bits 000' $(BIST_LOGS)/bist_netlist_fault.log; then \
	  echo "FAIL bist_netlist_fault  the run stopped before its verdict"; exit 1; fi
	@echo "PASS bist_netlist_fault  the check failed on a wrong expectation"

# ------------------------------------------------------------------------------
# Runs with SDF delays
# ------------------------------------------------------------------------------

SDF_CORNERS     := slow fast
SDF_WIRE_MIN_NS ?= 0.005

# SDF of the routed database and SPEF, rewritten for Icarus, then a clean run
# at each corner. FINAL_SPEF left empty extracts the final database instead.
bist-netlist-sdf: $(BIST_MODEL_COPIES)
	@mkdir -p $(BIST_LOGS) $(BIST_DIR)/sdf
	@for corner in $(SDF_CORNERS); do \
	  CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(FINAL_SPEF) CHECK_CORNER=$$corner CHECK_SDF=$(BIST_DIR)/sdf/$$corner.sdf \
	    $(BIST_OPENROAD) checks/bist_sdf.tcl > $(BIST_LOGS)/bist_sdf_$$corner.log 2>&1; \
	  grep -E '^(PASS|FAIL) |unannotated drivers' $(BIST_LOGS)/bist_sdf_$$corner.log; \
	  grep -q '^PASS' $(BIST_LOGS)/bist_sdf_$$corner.log || exit 1; \
	  python3 checks/icarus_sdf.py $(FINAL_NETLIST) $(BIST_DIR)/sdf/$$corner.sdf $$corner $(SDF_WIRE_MIN_NS) \
	    $(BIST_DIR)/sdf/netlist.v $(BIST_DIR)/sdf/$${corner}_icarus.sdf || exit 1; \
	done
	$(call bist_compile,$(BIST_DIR)/sdf.vvp,$(BIST_DIR)/sdf/netlist.v,-gspecify -ginterconnect)
	@failed=0; \
	for corner in $(SDF_CORNERS); do \
	  { $(call bist_run,bist_netlist_sdf_$$corner,clean-$$corner,$(BIST_DIR)/sdf.vvp,+sdf=$(BIST_DIR)/sdf/$${corner}_icarus.sdf,0) ; } \
	    || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL bist_netlist_sdf  $$failed of $(words $(SDF_CORNERS)) corners failed"; exit 1; fi; \
	echo "PASS bist_netlist_sdf  clean runs passed at $(SDF_CORNERS)"

# ------------------------------------------------------------------------------
# Pad table
# ------------------------------------------------------------------------------

pad-table:
	@mkdir -p $(BIST_LOGS) $(dir $(PAD_TABLE))
	@PAD_DB=$(FINAL_DB) PAD_TABLE=$(PAD_TABLE) timeout 600 openroad -python -exit checks/pad_table.py \
	  > $(BIST_LOGS)/pad_table.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) ' $(BIST_LOGS)/pad_table.log; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS' $(BIST_LOGS)/pad_table.log; then \
	  tail -5 $(BIST_LOGS)/pad_table.log; exit 1; fi
