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
LAYOUT_TREE := rtl tb flow constraints checks formal eco signoff tests design.json Makefile
LAYOUT_NEXT := $(LAYOUT_DIR)/next

$(LAYOUT_SRC)/patched: $(RTL) $(wildcard tb/*.sv) design.json $(wildcard flow/*) $(SDC) $(LAYOUT_PATCHES)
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

layout-gds: $(LAYOUT_SRC)/patched
	$(LAYOUT_MAKE) gds

layout-views: $(LAYOUT_SRC)/patched
	$(LAYOUT_MAKE) views

layout-image: $(LAYOUT_SRC)/patched
	$(LAYOUT_MAKE) final-image

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# A plain run records the figures, LAYOUT_RELEASE=1 applies the release bars
# against that record
LAYOUT_SIGNOFF_OUT := $(LAYOUT_DIR)/signoff/$(if $(LAYOUT_RELEASE),release,full)

layout-signoff: layout-views
	@failed=0; \
	signoff run signoff/ocotillo_1v3.toml -j 8 $(if $(LAYOUT_RELEASE),--release,--record) \
	  --out $(LAYOUT_SIGNOFF_OUT) || failed=$$((failed + 1)); \
	$(LAYOUT_MAKE) own-checks EM_IR_DIR=$(abspath $(LAYOUT_SIGNOFF_OUT))/ir || failed=$$((failed + 1)); \
	$(LAYOUT_MAKE) bist-netlist bist-netlist-sdf || failed=$$((failed + 1)); \
	$(LAYOUT_MAKE) views-check || failed=$$((failed + 1)); \
	echo "Release 1.3 sign-off: $$failed steps failed"; [ $$failed -eq 0 ]

.PHONY: layout-source layout-function layout-formal layout-gds layout-views layout-image layout-signoff
