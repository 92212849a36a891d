# Metal-only ECO on release 1.3's routed database: a list of edits that wires
# spare cells in, in a build folder of its own. The trial list keeps the
# function (two spare inverters in series on one net) and is not released.

ifndef ECO_NESTED
.PHONY: metal-edit metal-gds metal-refusal metal-trial-signoff

METAL_BUILD   ?= build/metal_trial
METAL_EDITS   ?= eco/metal_trial.tsv
METAL_START   ?= build/spare
METAL_ENV      = METAL_BUILD=$(METAL_BUILD) METAL_START_DIR=$(METAL_START) METAL_EDITS=$(METAL_EDITS) \
                 FLOW_BUILD=$(METAL_BUILD) THREADS=$(THREADS)
METAL_COMMON  := flow/settings/eco_spare.tcl $(LAYOUT_ECO_HOOKS) $(STAGE_COMMON) $(BACKEND_COMMON)

$(METAL_BUILD)/edit.sig: FORCE
	$(call signature,flow/eco_metal/edit.tcl $(METAL_EDITS) $(METAL_COMMON),metal_edit $(METAL_START))
$(METAL_BUILD)/final.odb: $(METAL_BUILD)/edit.sig $(METAL_START)/final.odb
	@echo "metal-only ECO: $(METAL_EDITS) on $(METAL_START)/final.odb"
	@$(METAL_ENV) $(LAYOUT) flow/eco_metal/edit.tcl > $(METAL_BUILD)/edit.log 2>&1 \
	  || { grep -h "^eco_metal:" $(METAL_BUILD)/edit.log; tail -n 5 $(METAL_BUILD)/edit.log; rm -f $@; exit 1; }
	@grep -h "^eco_metal:\|^final:" $(METAL_BUILD)/edit.log || true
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
