# ------------------------------------------------------------------------------
# layout.mk    Release 1.3 layout of the patched sources
# ------------------------------------------------------------------------------

LAYOUT_DIR     := build/layout
LAYOUT_SRC     := $(LAYOUT_DIR)/src
LAYOUT_BUILD   := $(LAYOUT_SRC)/build
LAYOUT_PATCHES := eco/guard.patch eco/events.patch eco/run.patch
LAYOUT_THREADS := 12

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

layout-source: $(LAYOUT_SRC)/patched

# The copy is a whole project tree, so that the 1.0 flow and the project's
# checks run in it unchanged and write to its own build folder. It is patched
# in a scratch folder first, and only files whose content differs are copied
# over, so that a stage of the copy's flow is redone when its inputs change
# and not for their dates.
LAYOUT_TREE := rtl tb flow constraints checks formal eco signoff tests doc design.json Makefile
LAYOUT_NEXT := $(LAYOUT_DIR)/next

$(LAYOUT_SRC)/patched: $(RTL) $(wildcard tb/*.sv) design.json $(wildcard flow/*) $(SDC) $(wildcard doc/*.rst doc/*/*.rst) \
                       $(LAYOUT_PATCHES) $(wildcard eco/*.tcl eco/*.py eco/*.txt)
	rm -rf $(LAYOUT_NEXT)
	mkdir -p $(LAYOUT_NEXT) $(LAYOUT_SRC)
	cp -r $(LAYOUT_TREE) $(LAYOUT_NEXT)/
	for patch_file in $(LAYOUT_PATCHES); do \
	  patch -d $(LAYOUT_NEXT) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $$patch_file || exit 1; \
	done
	cd $(LAYOUT_NEXT) && find . -type f | while read -r file; do \
	  cmp -s "$$file" "$(abspath $(LAYOUT_SRC))/$$file" || \
	    install -D -m $$(stat -c %a "$$file") "$$file" "$(abspath $(LAYOUT_SRC))/$$file" || exit 1; \
	done
	cd $(LAYOUT_SRC) && find $(LAYOUT_TREE) -type f | while read -r file; do \
	  [ -e "$(abspath $(LAYOUT_NEXT))/$$file" ] || rm -f "$$file"; \
	done
	rm -rf $(LAYOUT_NEXT)
	touch $@

# Function checks of signoff on the delivered sources
layout-function: $(LAYOUT_SRC)/patched
	signoff run signoff/ocotillo_1v3.toml --only lock,design,bench,coverage,mutants -j 8 \
	  --out $(LAYOUT_DIR)/signoff/function

# The proof that the surviving idle_frames mutant cannot be seen, and its
# bad input, on the delivered control registers
layout-formal: $(LAYOUT_SRC)/patched
	$(SUBMAKE) --no-print-directory formal-control-idle formal-control-idle-fault \
	  FORMAL_CONTROL_RTL=$(LAYOUT_SRC)/rtl/control_registers.sv FORMAL_DIR=$(LAYOUT_DIR)/formal

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# Every stage of the 1.0 flow, at a thread count of its own
LAYOUT_MAKE := $(SUBMAKE) --no-print-directory -C $(LAYOUT_SRC) FLOW_THREADS=$(LAYOUT_THREADS)
LAYOUT_FLOW := $(LAYOUT_BUILD)/flow

layout-route: $(LAYOUT_FLOW)/8_skew.odb

# ------------------------------------------------------------------------------
# Closing ECO on the routed database
# ------------------------------------------------------------------------------

# The 1.3 database leaves the skew round with one setup miss and hold misses
# between the preamble correlator's gated clock copies. The ECO repair of
# release 1.1 mends them over the whole design: setup at slow on the heavier
# wires, then hold at fast, each routing only the nets that it changed. Its
# list of held start cells is empty, so every net is free.
LAYOUT_ECO     := $(LAYOUT_DIR)/eco
LAYOUT_ECO_ENV := STAGE_DIR=$(abspath $(LAYOUT_ECO)) FLOW_THREADS=$(LAYOUT_THREADS)
LAYOUT_RUN      = cd $(LAYOUT_SRC) && $(LAYOUT_ECO_ENV)
LAYOUT_LOGS    := $(abspath $(LAYOUT_DIR)/logs)

layout-eco: $(LAYOUT_ECO)/9_final.gds

# The copy's own make decides by content whether its flow is current, so the
# start is taken again only when the routed database itself is new
$(LAYOUT_FLOW)/8_skew.odb: $(LAYOUT_SRC)/patched
	$(LAYOUT_MAKE) build/flow/8_skew.odb

$(LAYOUT_ECO)/l0_start.odb: $(LAYOUT_FLOW)/8_skew.odb
	@mkdir -p $(LAYOUT_ECO)
	cp $(LAYOUT_FLOW)/8_skew.odb $@
	: > $(LAYOUT_ECO)/start_cells.txt

# Three rounds of written clk tree edits (eco/skew_1.txt to skew_3.txt) bring
# the register arrivals within the specification's skew bounds at both
# corners, on routed wires, ahead of the timing repair. Each round's edits
# were read from the arrivals of the stage before it, which
# layout-skew-report prints.
# The rounds run the copy's scripts and edit lists, whose dates change only
# with their content.
LAYOUT_SKEW_FILES := $(addprefix $(LAYOUT_SRC)/eco/,skew.tcl skew_1.txt skew_2.txt skew_3.txt clock_arrivals.tcl)
$(LAYOUT_SKEW_FILES): $(LAYOUT_SRC)/patched ;

$(LAYOUT_ECO)/s1_skew.odb: $(LAYOUT_ECO)/l0_start.odb $(LAYOUT_SRC)/eco/skew.tcl $(LAYOUT_SRC)/eco/skew_1.txt $(FLOW_COMMON) $(SDC)
	$(call timed,layout_s1_skew,$(LAYOUT_RUN) ECO_FROM=l0_start ECO_TO=s1_skew SKEW_EDITS=eco/skew_1.txt \
	  $(OPENROAD) eco/skew.tcl)

$(LAYOUT_ECO)/s2_skew.odb: $(LAYOUT_ECO)/s1_skew.odb $(LAYOUT_SRC)/eco/skew.tcl $(LAYOUT_SRC)/eco/skew_2.txt $(FLOW_COMMON) $(SDC)
	$(call timed,layout_s2_skew,$(LAYOUT_RUN) ECO_FROM=s1_skew ECO_TO=s2_skew SKEW_EDITS=eco/skew_2.txt \
	  $(OPENROAD) eco/skew.tcl)

$(LAYOUT_ECO)/s3_skew.odb: $(LAYOUT_ECO)/s2_skew.odb $(LAYOUT_SRC)/eco/skew.tcl $(LAYOUT_SRC)/eco/skew_3.txt $(FLOW_COMMON) $(SDC)
	$(call timed,layout_s3_skew,$(LAYOUT_RUN) ECO_FROM=s2_skew ECO_TO=s3_skew SKEW_EDITS=eco/skew_3.txt \
	  $(OPENROAD) eco/skew.tcl)

# Register arrivals of a stage at one corner, and the spread of both
$(LAYOUT_ECO)/%_clock_slow.tsv $(LAYOUT_ECO)/%_clock_fast.tsv: $(LAYOUT_ECO)/%.odb $(LAYOUT_SRC)/eco/clock_arrivals.tcl
	$(call timed,layout_$*_clock_slow,$(LAYOUT_RUN) FLOW_THREADS=1 FLOW_CORNER=slow CLOCK_STAGE=$* \
	  $(OPENROAD) eco/clock_arrivals.tcl)
	$(call timed,layout_$*_clock_fast,$(LAYOUT_RUN) FLOW_THREADS=1 FLOW_CORNER=fast CLOCK_STAGE=$* \
	  $(OPENROAD) eco/clock_arrivals.tcl)

SKEW_STAGE ?= s3_skew
layout-skew-report: $(LAYOUT_ECO)/$(SKEW_STAGE)_clock_slow.tsv
	python3 eco/skew_report.py $(LAYOUT_ECO)/$(SKEW_STAGE)_clock_slow.tsv $(LAYOUT_ECO)/$(SKEW_STAGE)_clock_fast.tsv \
	  doc/specification.rst

# The report fails on a table with one leaf over the fast bound
skew-report-fault:
	$(call fault_check,skew_report_fault,python3 eco/skew_report.py tests/cases/checks_skew_late_leaf_slow.tsv \
	  tests/cases/checks_skew_late_leaf_fast.tsv doc/specification.rst,^FAIL skew_report  fast: 3 registers)

$(LAYOUT_ECO)/l1_setup.odb: $(LAYOUT_ECO)/s3_skew.odb eco/repair.tcl flow/extract_margin.tcl $(FLOW_COMMON) $(SDC)
	$(call timed,layout_1_extract,$(LAYOUT_RUN) FLOW_CORNER=slow EXTRACT_STAGE=s3_skew \
	  $(OPENROAD) flow/extract_margin.tcl)
	$(call timed,layout_1_setup,$(LAYOUT_RUN) FLOW_CORNER=slow ECO_CHECK=setup ECO_FROM=s3_skew ECO_TO=l1_setup \
	  $(OPENROAD) eco/repair.tcl)

$(LAYOUT_ECO)/l2_hold.odb: $(LAYOUT_ECO)/l1_setup.odb eco/repair.tcl flow/extract.tcl $(FLOW_COMMON) $(SDC)
	$(call timed,layout_2_extract,$(LAYOUT_RUN) FLOW_CORNER=fast EXTRACT_STAGE=l1_setup \
	  $(OPENROAD) flow/extract.tcl)
	$(call timed,layout_2_hold,$(LAYOUT_RUN) FLOW_CORNER=fast ECO_CHECK=hold ECO_FROM=l1_setup ECO_TO=l2_hold \
	  $(OPENROAD) eco/repair.tcl)

# The final stage of the flow reads 8_skew
$(LAYOUT_ECO)/9_final.odb: $(LAYOUT_ECO)/l2_hold.odb flow/final.tcl $(FLOW_COMMON) $(SDC)
	cp $(LAYOUT_ECO)/l2_hold.odb $(LAYOUT_ECO)/8_skew.odb
	$(call timed,layout_3_final,$(LAYOUT_RUN) $(OPENROAD) flow/final.tcl)

$(LAYOUT_ECO)/9_final.gds: $(LAYOUT_ECO)/9_final.odb flow/gds.py flow/gds.sh flow/fill.py
	$(call timed,layout_4_gds,cd $(LAYOUT_SRC) && GDS_DIR=$(abspath $(LAYOUT_ECO)) flow/gds.sh)

layout-image: $(LAYOUT_ECO)/final.png

$(LAYOUT_ECO)/final.png: $(LAYOUT_ECO)/9_final.odb flow/image.tcl
	$(call timed,layout_image,$(LAYOUT_RUN) IMAGE_STAGE=9_final IMAGE_FILE=$(abspath $@) xvfb-run -a -s "-screen 0 1280x1024x24" \
	  openroad -no_init -gui flow/image.tcl)

# ------------------------------------------------------------------------------
# Views and sign-off
# ------------------------------------------------------------------------------

LAYOUT_VIEWS := $(LAYOUT_DIR)/views

layout-views: $(LAYOUT_ECO)/9_final.gds
	@mkdir -p $(LAYOUT_VIEWS)
	$(call timed,layout_views_slow,$(LAYOUT_RUN) FLOW_CORNER=slow VIEWS_DIR=$(abspath $(LAYOUT_VIEWS)) $(OPENROAD) flow/views.tcl)
	$(call timed,layout_views_fast,$(LAYOUT_RUN) FLOW_CORNER=fast VIEWS_DIR=$(abspath $(LAYOUT_VIEWS)) $(OPENROAD) flow/views.tcl)
	$(call timed,layout_views_typ,$(LAYOUT_RUN) FLOW_CORNER=typ VIEWS_DIR=$(abspath $(LAYOUT_VIEWS)) $(OPENROAD) flow/views.tcl)
	$(call timed,layout_views_bist,$(LAYOUT_RUN) FLOW_CORNER=typ VIEWS_MODE=bist VIEWS_DIR=$(abspath $(LAYOUT_VIEWS)) \
	  $(OPENROAD) flow/views.tcl)
	$(call timed,layout_views_shift,$(LAYOUT_RUN) FLOW_CORNER=typ VIEWS_MODE=shift VIEWS_DIR=$(abspath $(LAYOUT_VIEWS)) \
	  $(OPENROAD) flow/views.tcl)
	cp $(LAYOUT_ECO)/9_final.gds $(LAYOUT_VIEWS)/ocotillo.gds
	rm -f $(LAYOUT_VIEWS)/ocotillo.sdc

# A plain run records the figures, LAYOUT_RELEASE=1 applies the release bars
# against that record. The project's checks run in the copy on the closing
# ECO's database. The BIST runs on the netlist and the read-back of the views
# need nothing of signoff's, so they run beside it with their output in
# layout_checks.log; the own checks read signoff's IR maps and follow it.
LAYOUT_SIGNOFF_OUT := $(LAYOUT_DIR)/signoff/$(if $(LAYOUT_RELEASE),release,full)
LAYOUT_CHECK_VARS  := CHECK_FLOW=$(abspath $(LAYOUT_ECO)) CHECKS_DIR=$(abspath $(LAYOUT_DIR)/checks) \
                      CHECK_LOGS=$(LAYOUT_LOGS) \
                      RESET_NETLISTS="$(abspath $(LAYOUT_BUILD)/synth/ocotillo.v) $(abspath $(LAYOUT_ECO)/9_final.v)" \
                      EM_IR_DIR=$(abspath $(LAYOUT_SIGNOFF_OUT))/ir
LAYOUT_BIST_VARS   := FINAL_NETLIST=$(abspath $(LAYOUT_ECO)/9_final.v) FINAL_DB=$(abspath $(LAYOUT_ECO)/9_final.odb) \
                      BIST_DIR=$(abspath $(LAYOUT_DIR)/checks/bist) BIST_LOGS=$(LAYOUT_LOGS)
LAYOUT_VIEWS_VARS  := VIEWS_DIR=$(abspath $(LAYOUT_VIEWS)) VIEWS_CHECK_DIR=$(abspath $(LAYOUT_DIR)/checks/views) \
                      VIEWS_LOGS=$(LAYOUT_LOGS)

layout-own-checks:
	$(LAYOUT_MAKE) own-checks $(LAYOUT_CHECK_VARS)

layout-signoff: layout-views
	@mkdir -p $(LAYOUT_LOGS)
	@( failed=0; \
	   $(LAYOUT_MAKE) bist-netlist bist-netlist-sdf $(LAYOUT_BIST_VARS) || failed=$$((failed + 1)); \
	   $(LAYOUT_MAKE) views-check $(LAYOUT_VIEWS_VARS) || failed=$$((failed + 1)); \
	   exit $$failed ) > $(LAYOUT_LOGS)/layout_checks.log 2>&1 & checks=$$!; \
	failed=0; \
	signoff run signoff/ocotillo_1v3.toml -j 8 $(if $(LAYOUT_RELEASE),--release,--record) \
	  --out $(LAYOUT_SIGNOFF_OUT) || failed=$$((failed + 1)); \
	$(SUBMAKE) --no-print-directory layout-own-checks || failed=$$((failed + 1)); \
	wait $$checks; checks_failed=$$?; \
	echo "=== BIST on the netlist and views read-back ($(LAYOUT_LOGS)/layout_checks.log)"; \
	cat $(LAYOUT_LOGS)/layout_checks.log; \
	failed=$$((failed + checks_failed)); \
	echo "Release 1.3 sign-off: $$failed steps failed"; [ $$failed -eq 0 ]

.PHONY: layout-source layout-function layout-formal layout-route layout-eco layout-skew-report skew-report-fault layout-views layout-image \
        layout-own-checks layout-signoff
