# Metal-only ECO on release 1.3's routed database: a list of edits that wires
# spare cells in, in a build folder of its own. The trial list keeps the
# function (two spare inverters in series on one net) and is not released.

ifndef ECO_NESTED
.PHONY: metal-edit metal-gds metal-refusal metal-trial-signoff

METAL_BUILD   ?= build/metal_trial
METAL_EDITS   ?= eco/metal_trial.tsv
METAL_START   ?= build/spare
METAL_REFUSED ?= tests/cases/metal_eco/not_spare_driver.tsv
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

# A list that makes a released cell drive a new net must be refused, with
# nothing written
METAL_REFUSAL_BUILD := $(METAL_BUILD)/refusal
metal-refusal: $(METAL_START)/final.odb
	@rm -rf $(METAL_REFUSAL_BUILD) && mkdir -p $(METAL_REFUSAL_BUILD)
	@if $(MAKE) --no-print-directory METAL_BUILD=$(METAL_REFUSAL_BUILD) METAL_EDITS=$(METAL_REFUSED) metal-edit \
	    > $(METAL_REFUSAL_BUILD)/make.log 2>&1; then \
	  echo "FAIL metal-refusal: $(METAL_REFUSED) was accepted"; exit 1; fi
	@if ls $(METAL_REFUSAL_BUILD)/final.* > /dev/null 2>&1; then \
	  echo "FAIL metal-refusal: the refused list left $$(ls $(METAL_REFUSAL_BUILD)/final.*)"; exit 1; fi
	@if grep -h "eco_metal: refused, .*is not a spare" $(METAL_REFUSAL_BUILD)/edit.log; then \
	  echo "PASS metal-refusal: $(METAL_REFUSED) refused, nothing written"; \
	else echo "FAIL metal-refusal: the stage stopped without refusing the list"; tail -n 5 $(METAL_REFUSAL_BUILD)/edit.log; exit 1; fi

# Scratch sign-off of the trial: frozen base layers, equivalence with release
# 1.1's netlist, routing and timing
metal-trial-signoff: $(METAL_BUILD)/final.gds
	signoff run signoff/sic_spare_trial.toml -j $(THREADS) --only frozen,equiv,routing,slack --out $(SIGNOFF)/spare_trial
endif
