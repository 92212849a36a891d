# Metal-only ECO on release 1.3's routed database: a list of edits that wires
# spare cells in, in a build folder of its own. The trial list keeps the
# function (two spare inverters in series on one net) and is not released.

ifndef ECO_NESTED
.PHONY: metal-edit metal-gds metal-refusal metal-trial-signoff

METAL_BUILD   ?= build/metal_trial
METAL_EDITS   ?= eco/metal_trial.tsv
METAL_START   ?= build/spare
METAL_COMMON  := flow/settings/eco_spare.tcl $(LAYOUT_ECO_HOOKS) $(STAGE_COMMON) $(BACKEND_COMMON)

# One metal-only stage: build folder, edit list, start folder
define metal_stage
$(1)/edit.sig: FORCE
	$$(call signature,flow/eco_metal/edit.tcl $(2) $(METAL_COMMON),metal_edit $(3))
$(1)/final.odb: $(1)/edit.sig $(3)/final.odb
	@echo "metal-only ECO: $(2) on $(3)/final.odb"
	@METAL_BUILD=$(1) METAL_START_DIR=$(3) METAL_EDITS=$(2) FLOW_BUILD=$(1) THREADS=$(THREADS) \
	  $(LAYOUT) flow/eco_metal/edit.tcl > $(1)/edit.log 2>&1 \
	  || { grep -h "^eco_metal:" $(1)/edit.log; tail -n 5 $(1)/edit.log; rm -f $$@; exit 1; }
	@grep -h "^eco_metal:\|^final:" $(1)/edit.log || true
endef
$(eval $(call metal_stage,$(METAL_BUILD),$(METAL_EDITS),$(METAL_START)))
metal-edit: $(METAL_BUILD)/final.odb

$(METAL_BUILD)/final.gds: $(METAL_BUILD)/final.odb flow/gds.py
	@$(KLAYOUT_PYTHON) flow/gds.py $(METAL_BUILD)/final.def $@ > $(METAL_BUILD)/gds.log 2>&1 || { tail -n 30 $(METAL_BUILD)/gds.log; rm -f $@; exit 1; }
	@grep -h "^gds:" $(METAL_BUILD)/gds.log
metal-gds: $(METAL_BUILD)/final.gds

# Lists that the stage must refuse, each with nothing written: a released
# cell as the driver of a new net, and an edit of a spare flop's pin
METAL_REFUSAL_BUILD := $(METAL_BUILD)/refusal
METAL_REFUSALS      := not_spare_driver:is\ not\ a\ spare spare_flop_pin:is\ a\ spare\ flop
metal-refusal: $(METAL_START)/final.odb
	@status=0; for entry in $(METAL_REFUSALS); do \
	  case=$${entry%%:*}; expected="$${entry#*:}"; list=tests/cases/metal_eco/$$case.tsv; folder=$(METAL_REFUSAL_BUILD)/$$case; \
	  rm -rf $$folder && mkdir -p $$folder; \
	  if $(MAKE) --no-print-directory METAL_BUILD=$$folder METAL_EDITS=$$list metal-edit > $$folder/make.log 2>&1; then \
	    echo "FAIL metal-refusal: $$list was accepted"; status=1; continue; fi; \
	  if ls $$folder/final.* > /dev/null 2>&1; then \
	    echo "FAIL metal-refusal: $$list left $$(ls $$folder/final.*)"; status=1; continue; fi; \
	  if grep -h "eco_metal: refused, .*$$expected" $$folder/edit.log; then \
	    echo "PASS metal-refusal: $$list refused, nothing written"; \
	  else echo "FAIL metal-refusal: $$list stopped without the expected refusal"; tail -n 5 $$folder/edit.log; status=1; fi; \
	done; exit $$status

# Scratch sign-off of the trial: frozen base layers, equivalence with release
# 1.1's netlist, routing and timing
metal-trial-signoff: $(METAL_BUILD)/final.gds
	signoff run signoff/sic_spare_trial.toml -j $(THREADS) --only frozen,equiv,routing,slack --out $(SIGNOFF)/spare_trial
endif
