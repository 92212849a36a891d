# Release 1.4: CLIP_BINS stops at 0xFFFF and INFO.REV reads 2, by a
# metal-only ECO on release 1.3's routed database (flow/eco_spare.mk builds
# it), in a build folder of its own. The patched copy is release 1.1's
# sources with eco/clip_bins.patch and then eco/clip_sat.patch applied.

ifndef SAT_NESTED
ifndef ECO_NESTED
.PHONY: sat-src sat-model-tests sat-synth sat-dry sat-dry-equiv sat-final sat-gds sat-layers \
        sat-check-floorplan sat-clock-report sat-cell-mix sat-scan-sim sat-reset-sim sat-report sat-checks \
        sat-counter-timing sat-equiv sat-equiv-negative sat-skew-schedule sat-handoff sat-picture sat-integration-tables \
        sat-signoff sat-signoff-timing fault-gds-cell-moved

SAT_BUILD   := build/sat
SAT_SRC     := $(SAT_BUILD)/src
SAT_PATCHES := eco/clip_bins.patch eco/clip_sat.patch
SAT_DESIGN  := $(SAT_SRC)/design.json
SAT_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SAT_DESIGN)"))["files"]))')
SAT_NETLIST := $(SAT_BUILD)/synth/sic_top.v
SAT_EDITS   := eco/clip_sat.tsv
SAT_VIEWS   := build/views_sat
SAT_SIGNOFF := $(SIGNOFF)/sic_sat
SAT_REPORTS := $(SAT_BUILD)/reports

# The patched copy, made anew whenever a patch or a released source changes
$(SAT_BUILD)/src.sig: FORCE
	$(call signature,$(SAT_PATCHES) scripts/eco_design.py $(shell find $(ECO_COPIED) -type f | sort),sat-src)
$(SAT_DESIGN): $(SAT_BUILD)/src.sig
	@rm -rf $(SAT_SRC) && mkdir -p $(SAT_SRC)/tests
	@cp -r rtl tb model design.json $(SAT_SRC)/
	@cp -r tests/model tests/cases $(SAT_SRC)/tests/
	@for patch in $(SAT_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet -d $(SAT_SRC) < $$patch || { echo "sat-src: $$patch does not apply exactly"; exit 1; }; \
	done
	@python3 $(SAT_SRC)/tests/cases/gen_cases.py > $(SAT_BUILD)/gen_cases.log 2>&1 || { tail -n 20 $(SAT_BUILD)/gen_cases.log; exit 1; }
	@python3 scripts/eco_design.py $(SAT_SRC)/design.json $(SAT_SRC) $(SAT_DESIGN).new && mv $(SAT_DESIGN).new $@
	@echo "sat-src: $(SAT_PATCHES) applied to a copy in $(SAT_SRC)"
sat-src: $(SAT_DESIGN)

sat-model-tests: $(SAT_DESIGN)
	python3 -m pytest -q $(SAT_SRC)/tests/model

# Synthesis of the patched copy with the release's script, constraints and
# settings: the reference of equivalence and sign-off, never laid out
$(SAT_BUILD)/synth.sig: $(SAT_DESIGN) FORCE
	$(call signature,$(SAT_RTL) tools/synth.tcl $(SDC_FILES),LANES=$(LANES) TOP=$(TOP))
$(SAT_NETLIST): $(SAT_BUILD)/synth.sig
	@rm -rf $(SAT_BUILD)/synth && mkdir -p $(SAT_BUILD)/synth
	@echo "synthesis of the patched copy: LANES=$(LANES)"
	@SYNTH_OUT=$(SAT_BUILD)/synth SYNTH_LANES=$(LANES) SYNTH_RTL="$(SAT_RTL)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_THREADS=$(THREADS) $(SYNTH) > $(SAT_BUILD)/synth/synth.log 2>&1 || { tail -n 30 $(SAT_BUILD)/synth/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(SAT_BUILD)/synth/synth.log
sat-synth: $(SAT_NETLIST)

# The edit list on release 1.3 without routing: each tapped driver priced on
# placement estimates, and the edited netlist proved equal to the patched RTL
# before any wire is laid
SAT_DRY := $(SAT_BUILD)/dry
$(SAT_DRY)/edited_cells.v: $(SAT_EDITS) flow/eco_metal/edit.tcl $(METAL_COMMON) $(SPARE_BUILD)/final.odb
	@mkdir -p $(SAT_DRY)
	@METAL_DRY=1 METAL_BUILD=$(SAT_DRY) METAL_START_DIR=$(SPARE_BUILD) METAL_EDITS=$(SAT_EDITS) FLOW_BUILD=$(SAT_DRY) \
	  THREADS=$(THREADS) $(LAYOUT) flow/eco_metal/edit.tcl > $(SAT_DRY)/edit.log 2>&1 \
	  || { grep -h "^eco_metal:" $(SAT_DRY)/edit.log; tail -n 5 $(SAT_DRY)/edit.log; rm -f $@; exit 1; }
	@grep -h "^eco_metal:" $(SAT_DRY)/edit.log
sat-dry: $(SAT_DRY)/edited_cells.v
sat-dry-equiv: $(SAT_DRY)/edited_cells.v $(SAT_NETLIST)
	$(EQUIV) $(SAT_DRY)/edited_cells.v $(SAT_BUILD)/synth/stages $(SAT_DRY)/equiv $(LANES) $(SAT_RTL)

# The metal-only stage on release 1.3's final database
$(eval $(call metal_stage,$(SAT_BUILD),$(SAT_EDITS),$(SPARE_BUILD)))
sat-final: $(SAT_BUILD)/final.odb

$(SAT_BUILD)/final.gds: $(SAT_BUILD)/final.odb flow/gds.py
	@$(KLAYOUT_PYTHON) flow/gds.py $(SAT_BUILD)/final.def $@ > $(SAT_BUILD)/gds.log 2>&1 || { tail -n 30 $(SAT_BUILD)/gds.log; rm -f $@; exit 1; }
	@grep -h "^gds:" $(SAT_BUILD)/gds.log
sat-gds: $(SAT_BUILD)/final.gds

# The project's own checks on release 1.4's database, as it stands (-o holds
# the databases). The scan chains are release 1.1's; the clock report takes
# the placed paths of release 1.0, whose placement every later release keeps.
SAT_HELD := $(SPARE_HELD) -o $(SAT_NETLIST) -o $(SAT_BUILD)/synth.sig -o $(SAT_BUILD)/final.odb -o $(SAT_BUILD)/detail_place.odb \
            -o $(SAT_BUILD)/final.gds
SAT_MAKE  = $(MAKE) --no-print-directory ECO_NESTED=1 SPARE_NESTED=1 SAT_NESTED=1 BUILD=$(SAT_BUILD) $(SAT_HELD)
sat-check-floorplan: $(SAT_BUILD)/final.odb
	@CHECK_DEF=$(SAT_BUILD)/final.def CHECK_CHAINS=$(ECO_BUILD)/scan_chains.tsv FLOW_BUILD=$(SAT_BUILD) \
	  $(LAYOUT) scripts/check_floorplan.tcl > $(SAT_BUILD)/check_floorplan.log 2>&1; status=$$?; \
	grep -h "^PASS\|^FAIL\|^check_floorplan" $(SAT_BUILD)/check_floorplan.log; exit $$status
sat-clock-report: $(SAT_BUILD)/final.odb
	@rm -rf $(SAT_REPORTS)/clock
	@cp $(BUILD)/detail_place.odb $(SAT_BUILD)/detail_place.odb
	@$(SAT_MAKE) CLOCK_REPORT_RUN=$(CLOCK_REPORT_RUN) clock-report
sat-cell-mix: $(SAT_BUILD)/final.odb
	@$(SAT_MAKE) cell-mix
sat-scan-sim: $(SAT_BUILD)/final.odb
	@rm -rf $(SAT_BUILD)/simchecks/scan
	@$(SAT_MAKE) SIM_BUILD=$(SAT_BUILD)/simchecks SCAN_NETLIST=$(SAT_BUILD)/final_cells.v \
	  SCAN_CHAINS=$(ECO_BUILD)/scan_chains.tsv scan-sim
sat-reset-sim: $(SAT_BUILD)/final.odb $(SAT_NETLIST)
	@rm -rf $(SAT_BUILD)/simchecks/reset
	@$(SAT_MAKE) SIM_BUILD=$(SAT_BUILD)/simchecks RESET_RTL="$(SAT_RTL)" RESET_NETLIST=$(SAT_NETLIST) reset-sim

# The spare report with the edit list, beside release 1.3's figures
SAT_SPARE_REPORT := $(SAT_REPORTS)/spare_report.txt
SAT_DEF          ?= $(SAT_BUILD)/final.def
SAT_LIST         ?= $(SAT_EDITS)
sat-report: $(SAT_BUILD)/final.odb $(SPARE_BUILD)/final.odb scripts/spare_report.py flow/settings/eco_spare.tcl
	@mkdir -p $(SAT_REPORTS)
	@python3 scripts/spare_report.py --def $(SAT_DEF) --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
	  --settings flow/settings/eco_spare.tcl --near-critical $(SPARE_BUILD)/near_critical.txt \
	  --edits $(SAT_LIST) --baseline-def $(SPARE_BUILD)/final.def --output $(SAT_SPARE_REPORT)

# The layers that the fix changes against release 1.3, shape by shape: the
# masks of the fix. Below M1 nothing may change, and M1 only at edited pins.
SAT_GDS ?= $(SAT_BUILD)/final.gds
sat-layers: $(SAT_BUILD)/final.gds $(SPARE_BUILD)/final.gds scripts/gds_layers.py
	@mkdir -p $(SAT_REPORTS)
	@$(KLAYOUT_PYTHON) scripts/gds_layers.py --base $(SPARE_BUILD)/final.gds --new $(SAT_GDS) --edits $(SAT_EDITS) \
	  --def $(SAT_BUILD)/final.def --lef-dir $(FLOW_HOME)/platforms/asap7/lef --output $(SAT_REPORTS)/layers.tsv \
	  --threads $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)

# Planted fault of the layer compare: one released cell of release 1.4's GDS
# moved by three sites, in place
fault-gds-cell-moved: $(SAT_BUILD)/final.gds tests/faults/gds_cell_moved.py
	@$(KLAYOUT_PYTHON) tests/faults/gds_cell_moved.py $(SAT_BUILD)/final.gds $(SAT_BUILD)/final.gds --def $(SAT_BUILD)/final.def

sat-checks: $(SAT_BUILD)/final.gds
	@status=0; \
	$(MAKE) --no-print-directory sat-check-floorplan || status=1; \
	$(MAKE) --no-print-directory sat-clock-report || status=1; \
	$(MAKE) --no-print-directory sat-cell-mix || status=1; \
	$(MAKE) --no-print-directory sat-scan-sim || status=1; \
	$(MAKE) --no-print-directory sat-reset-sim || status=1; \
	$(MAKE) --no-print-directory sat-report || status=1; \
	$(MAKE) --no-print-directory sat-layers || status=1; \
	$(MAKE) --no-print-directory sat-counter-timing || status=1; \
	exit $$status

# The counter's paths, ul_tready's and those through every net that the stage
# laid again, on release 1.3 and on release 1.4
sat-counter-timing: $(SAT_BUILD)/final.odb $(SPARE_BUILD)/final.odb scripts/counter_timing.tcl
	@mkdir -p $(SAT_REPORTS)
	@for release in spare sat; do \
	  TIMING_BUILD=build/$$release TIMING_OUTPUT=$(SAT_REPORTS)/counter_timing_$$release.tsv TIMING_NETS=$(SAT_BUILD)/rerouted_nets.tsv \
	    THREADS=$(THREADS) $(LAYOUT) scripts/counter_timing.tcl > $(SAT_REPORTS)/counter_timing_$$release.log 2>&1 \
	    || { tail -n 20 $(SAT_REPORTS)/counter_timing_$$release.log; exit 1; }; \
	done
	@echo "sat-counter-timing: $(SAT_REPORTS)/counter_timing_spare.tsv (release 1.3) and counter_timing_sat.tsv (release 1.4)"

# Release 1.4's netlist proved equal to the patched RTL, scan held off
sat-equiv: $(SAT_BUILD)/final.odb $(SAT_NETLIST)
	$(EQUIV) $(SAT_BUILD)/final_cells.v $(SAT_BUILD)/synth/stages $(SAT_BUILD)/equiv $(LANES) $(SAT_RTL)

# Release 1.3's netlist must differ from the patched RTL, which shows that
# the check above tells the two releases apart. It fails on a proof of
# equivalence, an error or no answer.
SAT_NEGATIVE_NETLIST ?= $(SPARE_BUILD)/final_cells.v
sat-equiv-negative: $(SPARE_BUILD)/final.odb $(SAT_NETLIST)
	$(EQUIV_DIFFERS) $(SAT_NEGATIVE_NETLIST) $(SAT_BUILD)/synth/stages $(SAT_BUILD)/equiv_negative $(LANES) $(SAT_RTL)

# Hand-off views of release 1.4, in a folder of their own, with its skew
# schedule. Its LEF must be release 1.3's, byte for byte.
sat-skew-schedule: $(SAT_BUILD)/final.odb
	@rm -rf $(SAT_REPORTS)/clock
	@cp $(BUILD)/detail_place.odb $(SAT_BUILD)/detail_place.odb
	@$(SAT_MAKE) CLOCK_REPORT_RUN=$(CLOCK_REPORT_RUN) clock-report
	cp $(SAT_REPORTS)/skew_schedule.csv signoff/skew_schedule_sat.csv
sat-handoff: $(SAT_BUILD)/final.gds
	@$(SAT_MAKE) VIEWS=$(SAT_VIEWS) check-abstract
	cp signoff/skew_schedule_sat.csv $(SAT_VIEWS)/skew_schedule.csv
	@$(MAKE) --no-print-directory spare-handoff > $(SAT_BUILD)/release_handoff.log 2>&1 || { tail -n 20 $(SAT_BUILD)/release_handoff.log; exit 1; }
	@if cmp -s $(SPARE_VIEWS)/sic_top.lef $(SAT_VIEWS)/sic_top.lef; then \
	  echo "PASS lef: $(SAT_VIEWS)/sic_top.lef equals release 1.3's $(SPARE_VIEWS)/sic_top.lef"; \
	else echo "FAIL lef: $(SAT_VIEWS)/sic_top.lef differs from release 1.3's $(SPARE_VIEWS)/sic_top.lef"; exit 1; fi

# The routed layout with the spare groups and the used spares marked
# (doc/layout_sat.png is this target's output)
sat-picture: $(SAT_BUILD)/final.odb flow/picture.tcl scripts/thumbnail.py scripts/mark_spares.py
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SAT_BUILD)/final.def PICTURE_PNG=$(SAT_BUILD)/final_full.ppm \
	$(OPENROAD) flow/picture.tcl > $(SAT_BUILD)/doc_picture.log 2>&1
	@python3 scripts/mark_spares.py $(SAT_BUILD)/final_full.ppm $(SAT_BUILD)/final.def $(SAT_BUILD)/final_marked.ppm --edits $(SAT_EDITS)
	@python3 scripts/thumbnail.py $(SAT_BUILD)/final_marked.ppm doc/layout_sat.png 4

# The integration notes' tables of release 1.4: changed layers, spares used,
# spares left and the reach by role, from the layer compare and spare report
sat-integration-tables: $(SAT_BUILD)/final.odb scripts/sat_table.py
	$(if $(RUN),,$(error sat-integration-tables: give the run that made the build, e.g. RUN=r12))
	python3 scripts/sat_table.py --def $(SAT_BUILD)/final.def --edits $(SAT_EDITS) --layers $(SAT_REPORTS)/layers.tsv \
	  --settings flow/settings/eco_spare.tcl --spare-report $(SAT_SPARE_REPORT) --run $(RUN) --output doc/integration_sat.rst

# Sign-off of release 1.4, in a folder of its own
sat-signoff: $(SAT_BUILD)/final.gds
	@status=0; \
	$(MAKE) --no-print-directory sat-checks || status=1; \
	signoff run signoff/sic_sat.toml -j $(THREADS) --out $(SAT_SIGNOFF) || status=1; \
	exit $$status
sat-signoff-timing: $(SAT_BUILD)/final.gds
	signoff run signoff/sic_sat.toml -j $(THREADS) --only slack,electrical --out $(SAT_SIGNOFF)_timing
endif
endif
