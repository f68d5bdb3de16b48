# ------------------------------------------------------------------------------
# eco.mk    Release 1.1 functional ECO on the routed 1.0 database
# ------------------------------------------------------------------------------

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

eco-source: $(ECO_SRC)/patched

# The copy holds the flow scripts and design file too, so that synthesis runs
# unchanged on the patched RTL and writes inside the copy
$(ECO_SRC)/patched: $(RTL) $(wildcard tb/*.sv) design.json flow/synth.tcl flow/settings.tcl eco/guard.patch
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb flow design.json $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < eco/guard.patch
	touch $@

# Function checks of signoff on the patched sources
eco-function: $(ECO_SRC)/patched
	signoff run signoff/ocotillo_eco.toml --only lock,design,bench,coverage,mutants -j 8 --out $(ECO_DIR)/signoff/function

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

ECO_SYNTH := $(ECO_DIR)/synth

eco-synth: $(ECO_SYNTH)/ocotillo.v

$(ECO_SYNTH)/ocotillo.v: $(ECO_SRC)/patched
	$(call timed,eco_1_synth,(cd $(ECO_SRC) && yosys -c flow/synth.tcl))
	mkdir -p $(ECO_SYNTH)
	cp $(ECO_SRC)/build/synth/ocotillo.v $(ECO_SRC)/build/synth/stat.txt $(ECO_SYNTH)/

# ------------------------------------------------------------------------------
# Netlist patch
# ------------------------------------------------------------------------------

# The changed registers' cones of the patched netlist replace those of the
# 1.0 netlist, which gives the patch for the database and files.synth
eco-splice: $(ECO_SYNTH)/patch.json

$(ECO_SYNTH)/patch.json: $(SYNTH_DIR)/ocotillo.v $(ECO_SYNTH)/ocotillo.v eco/splice.py eco/netlist.py
	$(call timed,eco_2_splice,python3 eco/splice.py $(SYNTH_DIR)/ocotillo.v $(ECO_SYNTH)/ocotillo.v \
	  --netlist $(ECO_SYNTH)/ocotillo_spliced.v --patch $@ --report $(ECO_SYNTH)/splice.txt)
	@cat $(ECO_SYNTH)/splice.txt

# The spliced netlist must equal the patched synthesis at every compare point
eco-splice-check: $(ECO_SYNTH)/patch.json
	$(call timed,eco_splice_check,python3 eco/splice.py $(ECO_SYNTH)/ocotillo_spliced.v $(ECO_SYNTH)/ocotillo.v \
	  --netlist $(ECO_DIR)/check/spliced_again.v --patch $(ECO_DIR)/check/patch.json \
	  --report $(ECO_DIR)/check/splice.txt --expect-none)

# The same comparison of the 1.0 netlist with the patched one must fail
eco-splice-check-fault: $(ECO_SYNTH)/patch.json
	@mkdir -p $(ECO_DIR)/check
	@if python3 eco/splice.py $(SYNTH_DIR)/ocotillo.v $(ECO_SYNTH)/ocotillo.v \
	    --netlist $(ECO_DIR)/check/fault.v --patch $(ECO_DIR)/check/fault.json \
	    --report $(ECO_DIR)/check/fault.txt --expect-none > $(LOG_DIR)/eco_splice_check_fault.log 2>&1; then \
	  echo "FAIL eco-splice-check  passed the 1.0 netlist against the patched one"; exit 1; fi
	@grep '^FAIL' $(ECO_DIR)/check/fault.txt
	@echo "PASS eco-splice-check  failed on the 1.0 netlist, as it must"

# ------------------------------------------------------------------------------
# Database stages
# ------------------------------------------------------------------------------

ECO_FLOW  := $(ECO_DIR)/flow
ECO_START := $(FLOW_DIR)/9_final.odb
ECO_ENV   := STAGE_DIR=$(abspath $(ECO_FLOW))

eco-patch:  $(ECO_FLOW)/e2_spares.odb
eco-repair: $(ECO_FLOW)/e3_repair.odb
eco-hold:   $(ECO_FLOW)/e4_hold.odb
eco-final:  $(ECO_FLOW)/9_final.odb
eco-gds:    $(ECO_FLOW)/9_final.gds

# The patch places the ECO cells (e1_patch), then the spare cells, and routes
# the nets that either changed (e2_spares)
$(ECO_FLOW)/e2_spares.odb: $(ECO_START) $(ECO_SYNTH)/patch.json eco/patch.tcl eco/spares.tcl eco/procs.tcl $(FLOW_COMMON)
	@mkdir -p $(ECO_FLOW)
	$(call timed,eco_3_patch,$(ECO_ENV) ECO_START=$(ECO_START) ECO_PATCH=$(ECO_SYNTH)/patch.json \
	  ECO_TO=e2_spares $(OPENROAD) eco/patch.tcl)

# Slew, capacitance and setup at slow on heavier wires, then hold at fast
$(ECO_FLOW)/e3_repair.odb: $(ECO_FLOW)/e2_spares.odb eco/repair.tcl flow/extract_margin.tcl $(FLOW_COMMON) $(SDC)
	$(call timed,eco_5_extract,$(ECO_ENV) FLOW_CORNER=slow EXTRACT_STAGE=e2_spares $(OPENROAD) flow/extract_margin.tcl)
	$(call timed,eco_5_setup,$(ECO_ENV) FLOW_CORNER=slow ECO_CHECK=setup ECO_FROM=e2_spares ECO_TO=e3_repair \
	  $(OPENROAD) eco/repair.tcl)

$(ECO_FLOW)/e4_hold.odb: $(ECO_FLOW)/e3_repair.odb eco/repair.tcl flow/extract.tcl $(FLOW_COMMON) $(SDC)
	$(call timed,eco_6_extract,$(ECO_ENV) FLOW_CORNER=fast EXTRACT_STAGE=e3_repair $(OPENROAD) flow/extract.tcl)
	$(call timed,eco_6_hold,$(ECO_ENV) FLOW_CORNER=fast ECO_CHECK=hold ECO_FROM=e3_repair ECO_TO=e4_hold \
	  $(OPENROAD) eco/repair.tcl)

# The final stage of the flow reads 8_skew
$(ECO_FLOW)/9_final.odb: $(ECO_FLOW)/e4_hold.odb flow/final.tcl $(FLOW_COMMON) $(SDC)
	cp $(ECO_FLOW)/e4_hold.odb $(ECO_FLOW)/8_skew.odb
	$(call timed,eco_7_final,$(ECO_ENV) $(OPENROAD) flow/final.tcl)

$(ECO_FLOW)/9_final.gds: $(ECO_FLOW)/9_final.odb flow/gds.py flow/gds.sh flow/fill.py
	$(call timed,eco_8_gds,GDS_DIR=$(abspath $(ECO_FLOW)) flow/gds.sh)

# Picture with the ECO cells and the spares marked
eco-image: $(ECO_FLOW)/eco.png

$(ECO_FLOW)/eco.png: $(ECO_FLOW)/9_final.odb eco/image.tcl
	$(call timed,eco_image,$(ECO_ENV) IMAGE_FILE=$(abspath $@) xvfb-run -a -s "-screen 0 1280x1024x24" \
	  openroad -no_init -gui eco/image.tcl)

# Worst setup and hold paths through the ECO logic
eco-paths: $(ECO_FLOW)/9_final.odb eco/paths.tcl
	$(call timed,eco_paths_slow,$(ECO_ENV) FLOW_CORNER=slow ECO_PATCH=$(ECO_SYNTH)/patch.json $(OPENROAD) eco/paths.tcl)
	$(call timed,eco_paths_fast,$(ECO_ENV) FLOW_CORNER=fast ECO_PATCH=$(ECO_SYNTH)/patch.json $(OPENROAD) eco/paths.tcl)

# ------------------------------------------------------------------------------
# Views and sign-off of the ECO database
# ------------------------------------------------------------------------------

ECO_VIEWS := $(ECO_DIR)/views

eco-views: $(ECO_FLOW)/9_final.gds
	@mkdir -p $(ECO_VIEWS)
	$(call timed,eco_views_slow,$(ECO_ENV) FLOW_CORNER=slow VIEWS_DIR=$(ECO_VIEWS) $(OPENROAD) flow/views.tcl)
	$(call timed,eco_views_fast,$(ECO_ENV) FLOW_CORNER=fast VIEWS_DIR=$(ECO_VIEWS) $(OPENROAD) flow/views.tcl)
	$(call timed,eco_views_typ,$(ECO_ENV) FLOW_CORNER=typ VIEWS_DIR=$(ECO_VIEWS) $(OPENROAD) flow/views.tcl)
	$(call timed,eco_views_bist,$(ECO_ENV) FLOW_CORNER=typ VIEWS_MODE=bist VIEWS_DIR=$(ECO_VIEWS) $(OPENROAD) flow/views.tcl)
	$(call timed,eco_views_shift,$(ECO_ENV) FLOW_CORNER=typ VIEWS_MODE=shift VIEWS_DIR=$(ECO_VIEWS) $(OPENROAD) flow/views.tcl)
	cp $(ECO_FLOW)/9_final.gds $(ECO_VIEWS)/ocotillo.gds
	rm -f $(ECO_VIEWS)/ocotillo.sdc

# A plain run records the ECO's figures, ECO_RELEASE=1 applies the release
# bars against that record
ECO_SIGNOFF_OUT := $(ECO_DIR)/signoff/$(if $(ECO_RELEASE),release,full)
ECO_CHECK_VARS  := CHECK_FLOW=$(ECO_FLOW) CHECKS_DIR=$(ECO_DIR)/checks CHECK_LOGS=$(ECO_DIR)/logs \
                   RESET_NETLISTS="$(ECO_SYNTH)/ocotillo_spliced.v $(ECO_FLOW)/9_final.v" \
                   EM_IR_DIR=$(ECO_SIGNOFF_OUT)/ir
ECO_BIST_VARS   := FINAL_NETLIST=$(ECO_FLOW)/9_final.v FINAL_DB=$(ECO_FLOW)/9_final.odb \
                   BIST_DIR=$(ECO_DIR)/checks/bist BIST_LOGS=$(ECO_DIR)/logs
ECO_VIEWS_VARS  := VIEWS_DIR=$(ECO_VIEWS) VIEWS_CHECK_DIR=$(ECO_DIR)/checks/views VIEWS_LOGS=$(ECO_DIR)/logs

eco-signoff: eco-views eco-splice-check
	@failed=0; \
	signoff run signoff/ocotillo_eco.toml -j 8 $(if $(ECO_RELEASE),--release,--record) \
	  --out $(ECO_SIGNOFF_OUT) || failed=$$((failed + 1)); \
	$(SUBMAKE) --no-print-directory own-checks $(ECO_CHECK_VARS) || failed=$$((failed + 1)); \
	$(SUBMAKE) --no-print-directory bist-netlist bist-netlist-sdf $(ECO_BIST_VARS) || failed=$$((failed + 1)); \
	$(SUBMAKE) --no-print-directory views-check $(ECO_VIEWS_VARS) || failed=$$((failed + 1)); \
	echo "ECO sign-off: $$failed steps failed"; [ $$failed -eq 0 ]

.PHONY: eco-views eco-signoff

.PHONY: eco-source eco-function eco-synth eco-splice eco-splice-check eco-splice-check-fault eco-patch eco-repair eco-hold \
        eco-final eco-gds eco-paths eco-image
