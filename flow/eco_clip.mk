# Release 1.1: the clipped-bin counter, by ECO on release 1.0's routed database.
# The patch in eco/ is applied to a copy of the released RTL, model and bench
# under the build folder; the copy is synthesized with the release's settings,
# the delta of the changed cones is taken onto release 1.0's final netlist,
# and the layout stages work on release 1.0's routed database.

ifndef ECO_NESTED
.PHONY: handoff eco-integration-tables eco-equiv eco-frozen eco-skew-schedule eco-src eco-synth eco-delta eco-apply eco-repair eco-final eco-gds eco-checks eco-signoff \
        eco-check-floorplan eco-clock-report eco-cell-mix eco-scan-sim eco-reset-sim eco-model-tests

ECO_BUILD   := build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCH   := eco/clip_bins.patch
ECO_COPIED  := rtl tb model tests/model tests/cases design.json
ECO_DESIGN  := $(ECO_SRC)/design.json
ECO_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_NETLIST := $(ECO_BUILD)/synth/sic_top.v
ECO_ENV     := ECO_BUILD=$(ECO_BUILD) ECO_START_DIR=$(BUILD) ECO_DELTA=$(ECO_BUILD)/delta.tsv FLOW_BUILD=$(ECO_BUILD)

# The patched copy, made anew whenever the patch or a released source changes
$(ECO_BUILD)/src.sig: FORCE
	$(call signature,$(ECO_PATCH) scripts/eco_design.py $(shell find $(ECO_COPIED) -type f | sort),eco-src)
$(ECO_DESIGN): $(ECO_BUILD)/src.sig
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb model design.json $(ECO_SRC)/
	@cp -r tests/model tests/cases $(ECO_SRC)/tests/
	@patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet -d $(ECO_SRC) < $(ECO_PATCH) || { echo "eco-src: $(ECO_PATCH) does not apply exactly"; exit 1; }
	@python3 $(ECO_SRC)/tests/cases/gen_cases.py > $(ECO_BUILD)/gen_cases.log 2>&1 || { tail -n 20 $(ECO_BUILD)/gen_cases.log; exit 1; }
	@python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $(ECO_DESIGN).new && mv $(ECO_DESIGN).new $@
	@echo "eco-src: $(ECO_PATCH) applied to a copy in $(ECO_SRC)"
eco-src: $(ECO_DESIGN)

# The patched model's own tests
eco-model-tests: $(ECO_DESIGN)
	python3 -m pytest -q $(ECO_SRC)/tests/model

# Synthesis of the patched copy with the release's script, constraints and settings
$(ECO_BUILD)/synth.sig: $(ECO_DESIGN) FORCE
	$(call signature,$(ECO_RTL) tools/synth.tcl $(SDC_FILES),LANES=$(LANES) TOP=$(TOP))
$(ECO_NETLIST): $(ECO_BUILD)/synth.sig
	@rm -rf $(ECO_BUILD)/synth && mkdir -p $(ECO_BUILD)/synth
	@echo "synthesis of the patched copy: LANES=$(LANES)"
	@SYNTH_OUT=$(ECO_BUILD)/synth SYNTH_LANES=$(LANES) SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_THREADS=$(THREADS) $(SYNTH) > $(ECO_BUILD)/synth/synth.log 2>&1 || { tail -n 30 $(ECO_BUILD)/synth/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(ECO_BUILD)/synth/synth.log
eco-synth: $(ECO_NETLIST)

# The delta: new and changed cones of the patched synthesis on release 1.0's final netlist
ECO_LIBERTY = $(shell tclsh flow/eco_clip/liberty.tcl)
$(ECO_BUILD)/delta.tsv: $(ECO_NETLIST) $(BUILD)/final.odb scripts/eco_delta.py flow/settings/eco_clip.tcl
	@python3 scripts/eco_delta.py --released $(BUILD)/final.v --patched $(ECO_NETLIST) --liberty $(ECO_LIBERTY) \
	  --changed $(shell tclsh flow/eco_clip/liberty.tcl changed) --output $@.new > $(ECO_BUILD)/delta.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/delta.log; exit 1; }
	@mv $@.new $@
	@grep -h "^eco_delta:" $(ECO_BUILD)/delta.log
eco-delta: $(ECO_BUILD)/delta.tsv

# Layout stages on release 1.0's routed database
ECO_COMMON := flow/settings/eco_clip.tcl $(LAYOUT_ECO_HOOKS) $(STAGE_COMMON) $(BACKEND_COMMON)
define eco_stage
$(ECO_BUILD)/$(1).sig: FORCE
	$$(call signature,flow/eco_clip/$(2).tcl $(ECO_COMMON),$(1))
$(ECO_BUILD)/$(1).odb: $(ECO_BUILD)/$(1).sig $(3)
	@echo "ECO layout: $(2)"
	@$(ECO_ENV) $(LAYOUT) flow/eco_clip/$(2).tcl > $(ECO_BUILD)/$(2).log 2>&1 || { tail -n 30 $(ECO_BUILD)/$(2).log; rm -f $$@; exit 1; }
	@grep -h "^eco_$(2):\|^final:" $(ECO_BUILD)/$(2).log | grep -v "clocked from" || true
endef
$(eval $(call eco_stage,eco_apply,apply,$(ECO_BUILD)/delta.tsv $(BUILD)/final.odb $(BUILD)/scan_chains.tsv))
$(eval $(call eco_stage,eco_repair,repair,$(ECO_BUILD)/eco_apply.odb))
$(eval $(call eco_stage,final,finish,$(ECO_BUILD)/eco_repair.odb))
eco-apply: $(ECO_BUILD)/eco_apply.odb
eco-repair: $(ECO_BUILD)/eco_repair.odb
eco-final: $(ECO_BUILD)/final.odb

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb flow/gds.py
	@$(KLAYOUT_PYTHON) flow/gds.py $(ECO_BUILD)/final.def $@ > $(ECO_BUILD)/gds.log 2>&1 || { tail -n 30 $(ECO_BUILD)/gds.log; rm -f $@; exit 1; }
	@grep -h "^gds:" $(ECO_BUILD)/gds.log
eco-gds: $(ECO_BUILD)/final.gds

# The project's own checks on the ECO's database. The clock report takes the
# placed paths of release 1.0, whose placement the ECO keeps. make is told to
# hold the databases as they are (-o), so cached results are removed first.
ECO_HELD := -o $(ECO_NETLIST) -o $(ECO_BUILD)/synth.sig -o $(ECO_BUILD)/final.odb -o $(ECO_BUILD)/detail_place.odb -o $(BUILD)/detail_place.odb -o $(BUILD)/final.odb
eco-check-floorplan: $(ECO_BUILD)/final.odb
	@CHECK_DEF=$(ECO_BUILD)/final.def FLOW_BUILD=$(ECO_BUILD) $(LAYOUT) scripts/check_floorplan.tcl > $(ECO_BUILD)/check_floorplan.log 2>&1; status=$$?; \
	grep -h "^PASS\|^FAIL\|^check_floorplan" $(ECO_BUILD)/check_floorplan.log; exit $$status
eco-clock-report: $(ECO_BUILD)/final.odb
	@rm -rf $(ECO_BUILD)/reports/clock
	@cp $(BUILD)/detail_place.odb $(ECO_BUILD)/detail_place.odb
	@$(MAKE) --no-print-directory ECO_NESTED=1 BUILD=$(ECO_BUILD) $(ECO_HELD) clock-report
eco-cell-mix: $(ECO_BUILD)/final.odb
	@$(MAKE) --no-print-directory ECO_NESTED=1 BUILD=$(ECO_BUILD) $(ECO_HELD) cell-mix
eco-scan-sim: $(ECO_BUILD)/final.odb
	@rm -rf $(ECO_BUILD)/simchecks/scan
	@$(MAKE) --no-print-directory ECO_NESTED=1 BUILD=$(ECO_BUILD) SIM_BUILD=$(ECO_BUILD)/simchecks $(ECO_HELD) \
	  SCAN_NETLIST=$(ECO_BUILD)/final_cells.v SCAN_CHAINS=$(ECO_BUILD)/scan_chains.tsv scan-sim
eco-reset-sim: $(ECO_BUILD)/final.odb
	@rm -rf $(ECO_BUILD)/simchecks/reset
	@$(MAKE) --no-print-directory ECO_NESTED=1 BUILD=$(ECO_BUILD) SIM_BUILD=$(ECO_BUILD)/simchecks $(ECO_HELD) \
	  RESET_RTL="$(ECO_RTL)" RESET_NETLIST=$(ECO_NETLIST) reset-sim

eco-checks: $(ECO_BUILD)/final.gds
	@status=0; \
	$(MAKE) --no-print-directory eco-check-floorplan || status=1; \
	$(MAKE) --no-print-directory eco-clock-report || status=1; \
	$(MAKE) --no-print-directory eco-cell-mix || status=1; \
	$(MAKE) --no-print-directory eco-scan-sim || status=1; \
	$(MAKE) --no-print-directory eco-reset-sim || status=1; \
	exit $$status

# The ECO's netlist proved equal to the patched RTL, scan held off
eco-equiv: $(ECO_BUILD)/final.odb
	$(EQUIV) $(ECO_BUILD)/final_cells.v $(ECO_BUILD)/synth/stages $(ECO_BUILD)/equiv $(LANES) $(ECO_RTL)

# The [frozen] table of signoff/sic_clip.toml, from the ECO's build
eco-frozen: $(ECO_BUILD)/final.odb scripts/eco_frozen.py
	python3 scripts/eco_frozen.py --delta $(ECO_BUILD)/delta.tsv --removed-fill $(ECO_BUILD)/removed_fill.txt \
	  --new-cells $(ECO_BUILD)/new_cells.txt --start $(BUILD)/final.def --output signoff/sic_clip_frozen.toml

# Hand-off views of release 1.1 from the ECO's database, with its skew schedule
eco-skew-schedule: $(ECO_BUILD)/final.odb
	@rm -rf $(ECO_BUILD)/reports/clock
	@cp $(BUILD)/detail_place.odb $(ECO_BUILD)/detail_place.odb
	@$(MAKE) --no-print-directory ECO_NESTED=1 BUILD=$(ECO_BUILD) $(ECO_HELD) skew-schedule
handoff: $(ECO_BUILD)/final.gds
	@$(MAKE) --no-print-directory ECO_NESTED=1 BUILD=$(ECO_BUILD) $(ECO_HELD) -o $(ECO_BUILD)/final.gds handoff-views

# The integration notes' figure tables from the ECO's build and sign-off
eco-integration-tables: $(ECO_BUILD)/final.odb
	$(if $(RUN),,$(error eco-integration-tables: give the run that made the build, e.g. RUN=r08))
	@$(MAKE) --no-print-directory ECO_NESTED=1 BUILD=$(ECO_BUILD) $(ECO_HELD) RUN=$(RUN) \
	  SIGNOFF_REPORT=$(SIGNOFF)/sic_clip/report.json port-timing integration-tables

# Sign-off of release 1.1, in a folder of its own
eco-signoff: $(ECO_BUILD)/final.gds
	@status=0; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	signoff run signoff/sic_clip.toml -j $(THREADS) --out $(SIGNOFF)/sic_clip || status=1; \
	exit $$status
endif
