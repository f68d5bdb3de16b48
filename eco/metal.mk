# ------------------------------------------------------------------------------
# metal.mk    Release 1.2 metal-only ECO on the routed 1.1 database
# ------------------------------------------------------------------------------

METAL_DIR   := build/metal
METAL_SRC   := $(METAL_DIR)/src
METAL_SYNTH := $(METAL_DIR)/synth
METAL_FLOW  := $(METAL_DIR)/flow
METAL_CHECK := $(METAL_DIR)/check

# The 1.1 final stage is the start. No 1.2 rule names its files as
# prerequisites, so a start at hand is never rebuilt for its date, and
# start.ok (digest.mk) decides by content whether it is the released one.
METAL_START := $(ECO_FLOW)/9_final

include eco/digest.mk

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

metal-source: $(METAL_SRC)/patched

# Both patches in order, on a copy of the 1.0 sources
$(METAL_SRC)/patched: $(RTL) $(wildcard tb/*.sv) design.json flow/synth.tcl flow/settings.tcl \
                      eco/guard.patch eco/events.patch
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl tb flow design.json $(METAL_SRC)/
	patch -d $(METAL_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < eco/guard.patch
	patch -d $(METAL_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < eco/events.patch
	touch $@

metal-function: $(METAL_SRC)/patched
	signoff run signoff/ocotillo_metal.toml --only lock,design,bench,coverage,mutants -j 8 \
	  --out $(METAL_DIR)/signoff/function

# The bench alone, for every landing
metal-bench: $(METAL_SRC)/patched
	signoff run signoff/ocotillo_metal.toml --only lock,design,bench -j 8 --out $(METAL_DIR)/signoff/bench

# ------------------------------------------------------------------------------
# Synthesis and the change on spares
# ------------------------------------------------------------------------------

metal-synth: $(METAL_SYNTH)/ocotillo.v
metal-map:   $(METAL_SYNTH)/change.json

$(METAL_SYNTH)/ocotillo.v: $(METAL_SRC)/patched
	$(call timed,metal_1_synth,(cd $(METAL_SRC) && yosys -c flow/synth.tcl))
	mkdir -p $(METAL_SYNTH)
	cp $(METAL_SRC)/build/synth/ocotillo.v $(METAL_SRC)/build/synth/stat.txt $(METAL_SYNTH)/

# Changed points of the patched synthesis against the 1.1 final netlist,
# each rebuilt from 1.1 nets and spare gates, and the spliced netlist
$(METAL_SYNTH)/change.json: $(METAL_SYNTH)/ocotillo.v eco/metal_map.py eco/netlist.py eco/splice.py \
                            $(METAL_DIR)/start.ok
	$(call timed,metal_2_map,python3 eco/metal_map.py $(METAL_START).v $(METAL_SYNTH)/ocotillo.v \
	  --def $(METAL_START).def --spares $(ECO_FLOW)/spares.txt \
	  --netlist $(METAL_SYNTH)/ocotillo_spliced.v --change $@ --report $(METAL_SYNTH)/map.txt)
	@grep -E '^(PASS|FAIL)' $(METAL_SYNTH)/map.txt

# In functional mode the spliced netlist equals the patched synthesis at
# every compare point, and the 1.1 netlist does not
metal-splice-check: $(METAL_SYNTH)/change.json
	$(call timed,metal_splice_check,python3 eco/metal_map.py $(METAL_SYNTH)/ocotillo_spliced.v \
	  $(METAL_SYNTH)/ocotillo.v --expect-none --report $(METAL_CHECK)/splice.txt)
	@grep -E '^(PASS|FAIL)' $(METAL_CHECK)/splice.txt

metal-splice-check-fault: $(METAL_SYNTH)/change.json
	@mkdir -p $(METAL_CHECK)
	@if python3 eco/metal_map.py $(METAL_START).v $(METAL_SYNTH)/ocotillo.v --expect-none \
	    --report $(METAL_CHECK)/fault.txt > $(LOG_DIR)/metal_splice_check_fault.log 2>&1; then \
	  echo "FAIL metal-splice-check  passed the 1.1 netlist against the patched synthesis"; exit 1; fi
	@grep '^FAIL' $(METAL_CHECK)/fault.txt
	@echo "PASS metal-splice-check  failed on the 1.1 netlist, as it must"

# ------------------------------------------------------------------------------
# Database stages
# ------------------------------------------------------------------------------

METAL_ENV := STAGE_DIR=$(abspath $(METAL_FLOW))

metal-rewire: $(METAL_FLOW)/m1_rewired.odb
metal-route:  $(METAL_FLOW)/m2_routed.odb
metal-final:  $(METAL_FLOW)/9_final.odb
metal-gds:    $(METAL_FLOW)/9_final.gds

# Connections only: used spares leave their tie nets and drive the changed pins
$(METAL_FLOW)/m1_rewired.odb: $(METAL_SYNTH)/change.json eco/metal_rewire.tcl eco/procs.tcl $(FLOW_COMMON) \
                              $(METAL_DIR)/start.ok
	@mkdir -p $(METAL_FLOW)
	$(call timed,metal_3_rewire,$(METAL_ENV) METAL_START=$(METAL_START).odb METAL_CHANGE=$(METAL_SYNTH)/change.json \
	  METAL_NETS=$(METAL_FLOW)/changed_nets.txt METAL_TO=$(abspath $(METAL_FLOW))/m1_rewired \
	  $(OPENROAD) eco/metal_rewire.tcl)

# The changed nets alone are routed, with every other wire held
$(METAL_FLOW)/m2_routed.odb: $(METAL_FLOW)/m1_rewired.odb eco/metal_route.tcl $(FLOW_COMMON)
	$(call timed,metal_4_route,$(METAL_ENV) METAL_FROM=$(abspath $(METAL_FLOW))/m1_rewired \
	  METAL_NETS=$(abspath $(METAL_FLOW))/changed_nets.txt METAL_TO=$(abspath $(METAL_FLOW))/m2_routed \
	  $(OPENROAD) eco/metal_route.tcl)

# The final stage of the flow reads 8_skew
$(METAL_FLOW)/9_final.odb: $(METAL_FLOW)/m2_routed.odb flow/final.tcl $(FLOW_COMMON) $(SDC)
	cp $(METAL_FLOW)/m2_routed.odb $(METAL_FLOW)/8_skew.odb
	$(call timed,metal_5_final,$(METAL_ENV) $(OPENROAD) flow/final.tcl)

$(METAL_FLOW)/9_final.gds: $(METAL_FLOW)/9_final.odb flow/gds.py flow/gds.sh flow/fill.py
	$(call timed,metal_6_gds,GDS_DIR=$(abspath $(METAL_FLOW)) flow/gds.sh)

# Every net but the changed ones keeps its 1.1 wiring
metal-wires-check: $(METAL_FLOW)/9_final.odb
	$(call timed,metal_wires_check,python3 eco/wires_compare.py $(METAL_START).def $(METAL_FLOW)/9_final.def \
	  $(METAL_FLOW)/changed_nets.txt --routed $(METAL_FLOW)/m2_changed_nets.txt)

# Worst setup and hold paths through the changed nets
metal-paths: $(METAL_FLOW)/9_final.odb $(METAL_SYNTH)/change.json eco/metal_paths.tcl
	$(call timed,metal_paths_slow,$(METAL_ENV) FLOW_CORNER=slow METAL_CHANGE=$(abspath $(METAL_SYNTH))/change.json \
	  $(OPENROAD) eco/metal_paths.tcl)
	$(call timed,metal_paths_fast,$(METAL_ENV) FLOW_CORNER=fast METAL_CHANGE=$(abspath $(METAL_SYNTH))/change.json \
	  $(OPENROAD) eco/metal_paths.tcl)

# Picture with the used spares marked
metal-image: $(METAL_FLOW)/metal.png

$(METAL_FLOW)/metal.png: $(METAL_FLOW)/9_final.odb $(METAL_SYNTH)/change.json eco/metal_image.tcl
	$(call timed,metal_image,$(METAL_ENV) METAL_CHANGE=$(abspath $(METAL_SYNTH))/change.json IMAGE_FILE=$(abspath $@) \
	  xvfb-run -a -s "-screen 0 1280x1024x24" openroad -no_init -gui eco/metal_image.tcl)

# ------------------------------------------------------------------------------
# Views and sign-off of release 1.2
# ------------------------------------------------------------------------------

METAL_VIEWS := $(METAL_DIR)/views

metal-views: $(METAL_FLOW)/9_final.gds
	@mkdir -p $(METAL_VIEWS)
	$(call timed,metal_views_slow,$(METAL_ENV) FLOW_CORNER=slow VIEWS_DIR=$(METAL_VIEWS) $(OPENROAD) flow/views.tcl)
	$(call timed,metal_views_fast,$(METAL_ENV) FLOW_CORNER=fast VIEWS_DIR=$(METAL_VIEWS) $(OPENROAD) flow/views.tcl)
	$(call timed,metal_views_typ,$(METAL_ENV) FLOW_CORNER=typ VIEWS_DIR=$(METAL_VIEWS) $(OPENROAD) flow/views.tcl)
	$(call timed,metal_views_bist,$(METAL_ENV) FLOW_CORNER=typ VIEWS_MODE=bist VIEWS_DIR=$(METAL_VIEWS) $(OPENROAD) flow/views.tcl)
	$(call timed,metal_views_shift,$(METAL_ENV) FLOW_CORNER=typ VIEWS_MODE=shift VIEWS_DIR=$(METAL_VIEWS) $(OPENROAD) flow/views.tcl)
	cp $(METAL_FLOW)/9_final.gds $(METAL_VIEWS)/ocotillo.gds
	rm -f $(METAL_VIEWS)/ocotillo.sdc

# A plain run records the figures of 1.2, METAL_RELEASE=1 applies the
# release bars against that record
METAL_SIGNOFF_OUT := $(METAL_DIR)/signoff/$(if $(METAL_RELEASE),release,full)
METAL_CHECK_VARS  := CHECK_FLOW=$(METAL_FLOW) CHECKS_DIR=$(METAL_DIR)/checks CHECK_LOGS=$(METAL_DIR)/logs \
                     RESET_NETLISTS="$(METAL_SYNTH)/ocotillo_spliced.v $(METAL_FLOW)/9_final.v" \
                     EM_IR_DIR=$(METAL_SIGNOFF_OUT)/ir
METAL_BIST_VARS   := FINAL_NETLIST=$(METAL_FLOW)/9_final.v FINAL_DB=$(METAL_FLOW)/9_final.odb \
                     BIST_DIR=$(METAL_DIR)/checks/bist BIST_LOGS=$(METAL_DIR)/logs
METAL_VIEWS_VARS  := VIEWS_DIR=$(METAL_VIEWS) VIEWS_CHECK_DIR=$(METAL_DIR)/checks/views VIEWS_LOGS=$(METAL_DIR)/logs

metal-checks: metal-splice-check metal-splice-check-fault metal-wires-check metal-gds-check metal-digest-fault

metal-signoff: metal-views metal-checks
	@failed=0; \
	signoff run signoff/ocotillo_metal.toml -j 8 $(if $(METAL_RELEASE),--release,--record) \
	  --out $(METAL_SIGNOFF_OUT) || failed=$$((failed + 1)); \
	$(SUBMAKE) --no-print-directory own-checks $(METAL_CHECK_VARS) || failed=$$((failed + 1)); \
	$(SUBMAKE) --no-print-directory bist-netlist bist-netlist-sdf $(METAL_BIST_VARS) || failed=$$((failed + 1)); \
	$(SUBMAKE) --no-print-directory views-check $(METAL_VIEWS_VARS) || failed=$$((failed + 1)); \
	echo "release 1.2 sign-off: $$failed steps failed"; [ $$failed -eq 0 ]

.PHONY: metal-source metal-function metal-bench metal-synth metal-map metal-splice-check metal-splice-check-fault \
        metal-rewire metal-route metal-final metal-gds metal-wires-check metal-paths metal-image \
        metal-views metal-checks metal-signoff
