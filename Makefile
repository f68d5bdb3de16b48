# ------------------------------------------------------------------------------
# Makefile    Build, flow and checks of the Ocotillo-DFE chip
# ------------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk
export TMPDIR    := /tmp

SYNTH_DIR := build/synth
FLOW_DIR  := build/flow
LOG_DIR   := build/logs

RTL         := $(wildcard rtl/*.sv)
FLOW_COMMON := flow/settings.tcl flow/setup.tcl
SDC         := $(wildcard constraints/*.sdc)
OPENROAD    := openroad -no_init -exit

# Recipes that run tools and sub-makes in one shell line call make by this
# name: make -n runs any line that names $(MAKE) itself
SUBMAKE      = $(MAKE)

# Each step writes its log and the time it took
define timed
	@mkdir -p $(LOG_DIR)
	@start=$$(date +%s); \
	$(2) > $(LOG_DIR)/$(1).log 2>&1; status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(LOG_DIR)/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(LOG_DIR)/$(1).log; fi; \
	exit $$status
endef

.PHONY: test signoff-function views signoff signoff-base all synth synth-modules floorplan pdn place flow scan cts grt route eco final gds \
        final-image congestion-image corner-reports corner-report ci-flow check-sdc-names \
        check-floorplan check-floorplan-fault early image cases check-cases clean-flow

all: place

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(SYNTH_DIR)/ocotillo.v

$(SYNTH_DIR)/ocotillo.v: $(RTL) design.json flow/synth.tcl flow/settings.tcl
	$(call timed,1_synth,yosys -c flow/synth.tcl)

# Hierarchical run for the cell count of each module
synth-modules: $(RTL) design.json flow/synth.tcl flow/settings.tcl
	$(call timed,1_synth_modules,SYNTH_BY_MODULE=1 yosys -c flow/synth.tcl)
	@cat $(SYNTH_DIR)/modules/cell_count.txt

# ------------------------------------------------------------------------------
# Floorplan, power grid and placement
# ------------------------------------------------------------------------------

floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn:       $(FLOW_DIR)/3_pdn.odb
place:     $(FLOW_DIR)/4_place.odb
flow:      place

$(FLOW_DIR)/2_floorplan.odb: $(SYNTH_DIR)/ocotillo.v flow/floorplan.tcl $(FLOW_COMMON)
	$(call timed,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call timed,3_pdn,$(OPENROAD) flow/pdn.tcl)

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/3_pdn.odb flow/place.tcl $(FLOW_COMMON) $(SDC)
	$(call timed,4_place,$(OPENROAD) flow/place.tcl)

# ------------------------------------------------------------------------------
# Scan, clock tree and routing
# ------------------------------------------------------------------------------

scan:  $(FLOW_DIR)/5_scan.odb
cts:   $(FLOW_DIR)/6_cts.odb
grt:   $(FLOW_DIR)/7_grt.odb
route: $(FLOW_DIR)/8_route.odb
eco:   $(FLOW_DIR)/8_eco.odb
final: $(FLOW_DIR)/9_final.odb
gds:   $(FLOW_DIR)/9_final.gds

$(FLOW_DIR)/5_scan.odb: $(FLOW_DIR)/4_place.odb flow/scan.tcl $(FLOW_COMMON) $(SDC)
	$(call timed,5_scan,$(OPENROAD) flow/scan.tcl)

# Timing is repaired one corner a session: setup at slow, then hold at
# fast and at slow in the flow and shift constraints
REPAIR := $(OPENROAD) flow/repair.tcl

$(FLOW_DIR)/6_cts.odb: $(FLOW_DIR)/5_scan.odb flow/cts.tcl flow/repair.tcl $(FLOW_COMMON) $(SDC)
	$(call timed,6_1_tree,$(OPENROAD) flow/cts.tcl)
	$(call timed,6_2_setup,FLOW_CORNER=slow REPAIR_CHECK=setup REPAIR_FROM=6_1_tree REPAIR_TO=6_2_setup $(REPAIR))
	$(call timed,6_3_hold,FLOW_CORNER=fast REPAIR_CHECK=hold REPAIR_FROM=6_2_setup REPAIR_TO=6_3_hold $(REPAIR))
	$(call timed,6_4_shift,FLOW_CORNER=fast REPAIR_MODE=shift REPAIR_CHECK=hold REPAIR_FROM=6_3_hold REPAIR_TO=6_4_shift $(REPAIR))
	$(call timed,6_5_shift,FLOW_CORNER=slow REPAIR_MODE=shift REPAIR_CHECK=hold REPAIR_FROM=6_4_shift REPAIR_TO=6_5_shift $(REPAIR))
	$(call timed,6_cts,FLOW_CORNER=slow REPAIR_CHECK=hold REPAIR_FROM=6_5_shift REPAIR_TO=6_cts $(REPAIR))

# The same sessions again on the global routes, design repair first
ROUTED_REPAIR := REPAIR_ROUTED=1 $(REPAIR)

$(FLOW_DIR)/7_grt.odb: $(FLOW_DIR)/6_cts.odb flow/global_route.tcl flow/repair.tcl $(FLOW_COMMON) $(SDC)
	$(call timed,7_1_grt,FLOW_CORNER=slow $(OPENROAD) flow/global_route.tcl)
	$(call timed,7_2_setup,FLOW_CORNER=slow REPAIR_CHECK=setup REPAIR_FROM=7_1_grt REPAIR_TO=7_2_setup $(ROUTED_REPAIR))
	$(call timed,7_3_hold,FLOW_CORNER=fast REPAIR_CHECK=hold REPAIR_FROM=7_2_setup REPAIR_TO=7_3_hold $(ROUTED_REPAIR))
	$(call timed,7_4_shift,FLOW_CORNER=fast REPAIR_MODE=shift REPAIR_CHECK=hold REPAIR_FROM=7_3_hold REPAIR_TO=7_4_shift $(ROUTED_REPAIR))
	$(call timed,7_5_shift,FLOW_CORNER=slow REPAIR_MODE=shift REPAIR_CHECK=hold REPAIR_FROM=7_4_shift REPAIR_TO=7_5_shift $(ROUTED_REPAIR))
	$(call timed,7_grt,FLOW_CORNER=slow REPAIR_CHECK=hold REPAIR_FROM=7_5_shift REPAIR_TO=7_grt REPAIR_ANTENNAS=1 $(ROUTED_REPAIR))

$(FLOW_DIR)/8_route.odb: $(FLOW_DIR)/7_grt.odb flow/route.tcl $(FLOW_COMMON)
	$(call timed,8_route,$(OPENROAD) flow/route.tcl)

# Design repair on extracted parasitics, then routing of the changed nets
$(FLOW_DIR)/8_eco.odb: $(FLOW_DIR)/8_route.odb flow/extract.tcl flow/eco.tcl $(FLOW_COMMON) $(SDC)
	$(call timed,8_extract,FLOW_CORNER=slow EXTRACT_STAGE=8_route $(OPENROAD) flow/extract.tcl)
	$(call timed,8_eco,FLOW_CORNER=slow ECO_CHECK=setup ECO_FROM=8_route ECO_TO=8_eco $(OPENROAD) flow/eco.tcl)

# A second round on the ECO's own extraction, with the clock nets over the
# fanout limit split and gates sized for sign-off's slower long wires
$(FLOW_DIR)/8_clock.odb: $(FLOW_DIR)/8_eco.odb flow/extract.tcl flow/eco.tcl $(FLOW_COMMON) $(SDC)
	$(call timed,8_extract_eco,FLOW_CORNER=slow EXTRACT_STAGE=8_eco $(OPENROAD) flow/extract.tcl)
	$(call timed,8_clock,FLOW_CORNER=slow ECO_CHECK=clock ECO_FROM=8_eco ECO_TO=8_clock $(OPENROAD) flow/eco.tcl)

# A last round on heavier wires keeps a margin under sign-off's slew and
# capacitance limits, and moves the late clock branches up the tree
$(FLOW_DIR)/8_margin.odb: $(FLOW_DIR)/8_clock.odb flow/extract_margin.tcl flow/eco_margin.tcl $(FLOW_COMMON) $(SDC)
	$(call timed,8_extract_clock,FLOW_CORNER=slow EXTRACT_STAGE=8_clock $(OPENROAD) flow/extract_margin.tcl)
	$(call timed,8_margin,FLOW_CORNER=slow ECO_FROM=8_clock ECO_TO=8_margin $(OPENROAD) flow/eco_margin.tcl)

# The clk tree is balanced at the fast corner on the routed database, with the
# slow corner's arrivals taken from a session of their own
$(FLOW_DIR)/8_skew.odb: $(FLOW_DIR)/8_margin.odb flow/extract.tcl flow/clock_arrivals.tcl flow/eco_skew.tcl $(FLOW_COMMON) $(SDC)
	$(call timed,8_extract_margin,FLOW_CORNER=slow EXTRACT_STAGE=8_margin $(OPENROAD) flow/extract.tcl)
	$(call timed,8_arrivals,FLOW_CORNER=slow ARRIVAL_STAGE=8_margin $(OPENROAD) flow/clock_arrivals.tcl)
	$(call timed,8_skew,FLOW_CORNER=fast ECO_FROM=8_margin ECO_TO=8_skew $(OPENROAD) flow/eco_skew.tcl)

$(FLOW_DIR)/9_final.odb: $(FLOW_DIR)/8_skew.odb flow/final.tcl $(FLOW_COMMON) $(SDC)
	$(call timed,9_final,$(OPENROAD) flow/final.tcl)

$(FLOW_DIR)/9_final.gds: $(FLOW_DIR)/9_final.odb flow/gds.py flow/gds.sh flow/fill.py
	$(call timed,9_gds,flow/gds.sh)

# An SDC name that matches nothing is only a warning to the timer
check-sdc-names: $(FLOW_DIR)/4_place.odb
	@if grep -E '\[WARNING STA-[0-9]+\].*not found' $(LOG_DIR)/4_place.log; then \
	  echo "constraints name objects that do not exist"; exit 1; \
	fi
	@echo "every SDC name matches"

# CI leaves out setup repair, which takes minutes
ci-flow: export PLACE_REPAIR_TIMING = 0
ci-flow:
	@rm -f $(FLOW_DIR)/4_place.odb
	$(MAKE) place
	$(MAKE) check-sdc-names

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-floorplan: $(FLOW_DIR)/4_place.odb
	$(call timed,check_floorplan,$(OPENROAD) flow/check_floorplan.tcl)
	@grep -E '^(pass|FAIL|note) ' $(LOG_DIR)/check_floorplan.log

# Each fault case under tests/cases must make the check fail

check-floorplan-fault: $(FLOW_DIR)/4_place.odb
	@mkdir -p $(LOG_DIR)
	@$(OPENROAD) tests/cases/floorplan_rotated_macro.tcl > $(LOG_DIR)/fault_rotated_macro_build.log 2>&1
	@if CHECK_DB=$(FLOW_DIR)/fault_rotated_macro.odb $(OPENROAD) flow/check_floorplan.tcl \
	    > $(LOG_DIR)/fault_rotated_macro.log 2>&1; then \
	  echo "check_floorplan passed a rotated macro"; exit 1; \
	fi
	@grep '^FAIL' $(LOG_DIR)/fault_rotated_macro.log
	@if CHECK_SETTINGS=tests/cases/floorplan_wrong_layer.tcl $(OPENROAD) flow/check_floorplan.tcl \
	    > $(LOG_DIR)/fault_wrong_layer.log 2>&1; then \
	  echo "check_floorplan passed a signal layer above Metal5"; exit 1; \
	fi
	@grep '^FAIL' $(LOG_DIR)/fault_wrong_layer.log
	@echo "check_floorplan failed on both fault cases, as it must"

# Constraints and port budgets on the placed design
EARLY_DB ?= $(FLOW_DIR)/4_place.odb
early: $(EARLY_DB)
	$(call timed,early,signoff run signoff/ocotillo.toml --early $(EARLY_DB))
	@tail -3 $(LOG_DIR)/early.log

# Test inputs written by the model are committed and must be current
cases:
	python3 model/generate_cases.py

check-cases:
	rm -rf build/cases_check
	python3 model/generate_cases.py build/cases_check
	diff -r -x 'floorplan_*' -x 'checks_*' build/cases_check tests/cases

# ------------------------------------------------------------------------------
# Pictures and cleanup
# ------------------------------------------------------------------------------

image: $(FLOW_DIR)/placed.png

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/4_place.odb flow/image.tcl
	$(call timed,image,xvfb-run -a -s "-screen 0 1280x1024x24" openroad -no_init -gui flow/image.tcl)

final-image: $(FLOW_DIR)/final.png

$(FLOW_DIR)/final.png: $(FLOW_DIR)/9_final.odb flow/image.tcl
	$(call timed,final_image,IMAGE_STAGE=9_final IMAGE_FILE=$@ xvfb-run -a -s "-screen 0 1280x1024x24" openroad -no_init -gui flow/image.tcl)

congestion-image: $(FLOW_DIR)/congestion.png

$(FLOW_DIR)/congestion.png: $(FLOW_DIR)/6_cts.odb flow/image.tcl
	$(call timed,congestion_image,IMAGE_STAGE=6_cts IMAGE_CONGESTION=1 IMAGE_FILE=$@ xvfb-run -a -s "-screen 0 1280x1024x24" openroad -no_init -gui flow/image.tcl)

# Timing reports of the final database, each mode at each corner
corner-reports: $(FLOW_DIR)/9_final.odb flow/corner_report.tcl
	@for mode in func bist shift; do for corner in slow fast; do \
	  $(MAKE) --no-print-directory corner-report REPORT_MODE=$$mode REPORT_CORNER=$$corner || exit 1; \
	done; done

corner-report:
	$(call timed,report_$(REPORT_MODE)_$(REPORT_CORNER),FLOW_CORNER=$(REPORT_CORNER) STAGE=9_final MODE=$(REPORT_MODE) $(OPENROAD) flow/corner_report.tcl)
	@grep -E "^worst" $(LOG_DIR)/report_$(REPORT_MODE)_$(REPORT_CORNER).log

clean-flow:
	rm -rf $(FLOW_DIR) $(SYNTH_DIR)

# ------------------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------------------

# Function checks of signoff on the sources: lock, bench, coverage, mutants
signoff-function:
	signoff run signoff/ocotillo.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

TEST_STEPS := check-cases signoff-function ci-flow early check-floorplan check-floorplan-fault \
              check-reset-x check-reset-fault check-tm2 check-tm2-fault formal-mutants formal-mutants-fault \
              skew-report-fault layout-function layout-formal

test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "--- $$step: pass"; \
	  else \
	    failed=$$((failed + 1)); echo "--- $$step: FAIL"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ------------------------------------------------------------------------------
# Hand-off views and sign-off
# ------------------------------------------------------------------------------

VIEWS_DIR := build/views

views: $(FLOW_DIR)/9_final.gds
	@mkdir -p $(VIEWS_DIR)
	$(call timed,views_slow,FLOW_CORNER=slow VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/views.tcl)
	$(call timed,views_fast,FLOW_CORNER=fast VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/views.tcl)
	$(call timed,views_typ,FLOW_CORNER=typ VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/views.tcl)
	$(call timed,views_bist,FLOW_CORNER=typ VIEWS_MODE=bist VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/views.tcl)
	$(call timed,views_shift,FLOW_CORNER=typ VIEWS_MODE=shift VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/views.tcl)
	cp $(FLOW_DIR)/9_final.gds $(VIEWS_DIR)/ocotillo.gds
	rm -f $(VIEWS_DIR)/ocotillo.sdc

# The delivered chip from a clean checkout: release 1.3, laid out from the
# patched sources, then signoff and the project's checks. A plain run records
# its figures and RELEASE=1 applies the release bars against that record.
SIGNOFF_OUT := build/signoff/$(if $(BASE_RECORD),full,release)

signoff:
	$(SUBMAKE) --no-print-directory layout-signoff $(if $(RELEASE),LAYOUT_RELEASE=1)

# Release 1.0 under the release bars against its committed record
# (BASE_RECORD=1 records it again)
signoff-base: views
	@failed=0; \
	signoff run signoff/ocotillo.toml -j 8 $(if $(BASE_RECORD),--record,--release) \
	  --out $(SIGNOFF_OUT) || failed=$$((failed + 1)); \
	$(SUBMAKE) --no-print-directory own-checks EM_IR_DIR=$(SIGNOFF_OUT)/ir || failed=$$((failed + 1)); \
	echo "make signoff-base: $$failed steps failed"; [ $$failed -eq 0 ]

# Project checks that signoff does not make
include checks/checks.mk
include formal/formal.mk
include checks/bist_netlist.mk
include checks/views.mk
include eco/eco.mk
include eco/metal.mk
include eco/layout.mk
