# Release 2.0, the dense derivative: release 1.4's function with INFO.REV = 3,
# laid out anew in the SoC's slot of 224.748 x 149.85 um.
#
# The source is release 1.1's with eco/clip_bins.patch, eco/clip_sat.patch and
# eco/dense_rev.patch applied to a copy. As for the speed grade, the released
# Makefile and stage scripts run in a work folder of the derivative's own,
# where a file of flow/dense takes the place of the released one of its name,
# so no file that a released stage reads changes.

ifndef DENSE_NESTED
.PHONY: dense-src dense-model-tests dense-work dense-synth dense-place dense-timing dense-congestion dense-path-classes \
        dense-picture-units dense-global-route dense-final dense-spare dense-gds dense-check-floorplan dense-check-placed \
        dense-ring-reach dense-clock-report dense-cell-mix dense-scan-sim dense-reset-sim dense-reset-edge-sim dense-spare-report dense-checks \
        dense-equiv dense-equiv-final dense-early dense-power-sources dense-pin-table dense-skew-schedule dense-handoff \
        dense-picture dense-integration-tables dense-signoff dense-signoff-timing

# Releases 2.1, 2.2 and 2.3 (flow/dense21.mk, flow/dense22.mk,
# flow/dense23.mk) run these targets
# with their own build folders, patches, configurations and outputs given on
# make's command line.
DENSE_BUILD    := build/dense
DENSE_SRC      := $(DENSE_BUILD)/src
DENSE_PATCHES  := eco/clip_bins.patch eco/clip_sat.patch eco/dense_rev.patch
DENSE_TARGET   := dense
DENSE_CONFIG   := signoff/sic_dense.toml
DENSE_DOC      := dense
DENSE_SDC_DIR  := constraints
DENSE_EXTRA_CHECKS :=
DENSE_DESIGN   := $(DENSE_SRC)/design.json
DENSE_RTL       = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DENSE_DESIGN)"))["files"]))')
DENSE_NETLIST  := $(DENSE_BUILD)/synth/sic_top.v
DENSE_FILES    := flow/dense
DENSE_SCHEDULE := signoff/skew_schedule_dense.csv
DENSE_POWER    := signoff/power_dense.toml
DENSE_WORK     := $(DENSE_BUILD)/work
DENSE_SPARE    := $(DENSE_BUILD)/spare
DENSE_VIEWS    := build/views_dense
DENSE_SIGNOFF  := $(SIGNOFF)/sic_dense
DENSE_REPORTS  := $(DENSE_BUILD)/reports

# The patched copy, made anew whenever a patch or a released source changes
$(DENSE_BUILD)/src.sig: FORCE
	$(call signature,$(DENSE_PATCHES) scripts/eco_design.py $(shell find $(ECO_COPIED) -type f | sort),$(DENSE_TARGET)-src)
$(DENSE_DESIGN): $(DENSE_BUILD)/src.sig
	@rm -rf $(DENSE_SRC) && mkdir -p $(DENSE_SRC)/tests
	@cp -r rtl tb model design.json $(DENSE_SRC)/
	@cp -r tests/model tests/cases $(DENSE_SRC)/tests/
	@for patch in $(DENSE_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet -d $(DENSE_SRC) < $$patch || { echo "$(DENSE_TARGET)-src: $$patch does not apply exactly"; exit 1; }; \
	done
	@python3 $(DENSE_SRC)/tests/cases/gen_cases.py > $(DENSE_BUILD)/gen_cases.log 2>&1 || { tail -n 20 $(DENSE_BUILD)/gen_cases.log; exit 1; }
	@python3 scripts/eco_design.py $(DENSE_SRC)/design.json $(DENSE_SRC) $(DENSE_DESIGN).new && mv $(DENSE_DESIGN).new $@
	@echo "$(DENSE_TARGET)-src: $(DENSE_PATCHES) applied to a copy in $(DENSE_SRC)"
dense-src: $(DENSE_DESIGN)

dense-model-tests: $(DENSE_DESIGN)
	python3 -m pytest -q $(DENSE_SRC)/tests/model

# The work folder: links only, laid again in place on each call and never
# removed, since a run may be working in it
dense-work: $(DENSE_DESIGN)
	@mkdir -p $(DENSE_WORK)/flow/settings $(DENSE_WORK)/tools $(DENSE_WORK)/signoff
	@for entry in Makefile build doc eco model models rtl scripts tb tests; do \
	  ln -sfn $(CURDIR)/$$entry $(DENSE_WORK)/$$entry; done
	@ln -sfn $(CURDIR)/$(DENSE_SDC_DIR) $(DENSE_WORK)/constraints
	@ln -sfn $(CURDIR)/$(DENSE_DESIGN) $(DENSE_WORK)/design.json
	@ln -sfn $(CURDIR)/$(DENSE_FILES) $(DENSE_WORK)/flow/dense
	@for file in flow/*.tcl flow/*.mk flow/*.py flow/eco_clip flow/eco_spare flow/settings/*.tcl tools/*; do \
	  ln -sfn $(CURDIR)/$$file $(DENSE_WORK)/$$file; done
	@for file in $(DENSE_FILES)/*.tcl; do [ -e "$$file" ] || continue; \
	  ln -sfn $(CURDIR)/$$file $(DENSE_WORK)/flow/$$(basename $$file); done
	@for file in $(DENSE_FILES)/settings/*.tcl; do [ -e "$$file" ] || continue; \
	  ln -sfn $(CURDIR)/$$file $(DENSE_WORK)/flow/settings/$$(basename $$file); done
	@ln -sfn $(CURDIR)/$(DENSE_SCHEDULE) $(DENSE_WORK)/signoff/skew_schedule.csv
	@ln -sfn $(CURDIR)/signoff/sic_dense.limits.toml $(DENSE_WORK)/signoff/sic.limits.toml
	@ln -sfn $(CURDIR)/$(DENSE_POWER) $(DENSE_WORK)/signoff/power.toml

# The spare stage of release 1.3 runs on the derivative's finished database
# into a folder of its own, which holds release 2.0's final database
DENSE_MAKE = $(MAKE) --no-print-directory -C $(DENSE_WORK) DENSE_NESTED=1 ECO_NESTED=1 GRADE_NESTED=1 THREADS=$(THREADS) \
	BUILD=$(DENSE_BUILD) SIGNOFF=$(DENSE_SIGNOFF) VIEWS=$(DENSE_VIEWS) SIM_BUILD=$(DENSE_BUILD)/simchecks \
	ECO_BUILD=$(DENSE_BUILD) SPARE_BUILD=$(DENSE_SPARE)

# Synthesis, layout and the placed design's reports
dense-synth: dense-work
	@$(DENSE_MAKE) synth
dense-place: dense-work
	@$(DENSE_MAKE) place
dense-timing: dense-place
	@$(DENSE_MAKE) timing
dense-congestion: dense-place
	@$(DENSE_MAKE) congestion
dense-global-route: dense-work
	@$(DENSE_MAKE) global_route
dense-final: dense-work
	@$(DENSE_MAKE) final
dense-spare: dense-work
	@$(DENSE_MAKE) spare-final
dense-gds: dense-work
	@$(DENSE_MAKE) $(DENSE_SPARE)/final.gds

# Worst placed path of each path class, before the tree
dense-path-classes: dense-work
	@cd $(DENSE_WORK) && FLOW_BUILD=$(DENSE_BUILD) $(LAYOUT) scripts/path_classes.tcl > $(CURDIR)/$(DENSE_REPORTS)/path_classes.log 2>&1 \
	  || { tail -n 30 $(CURDIR)/$(DENSE_REPORTS)/path_classes.log; exit 1; }
	@grep -h "^path_classes:" $(DENSE_REPORTS)/path_classes.log

# The placed design by unit
dense-picture-units: dense-place
	$(if $(RUN),,$(error $(DENSE_TARGET)-picture-units: give the run that made the build, e.g. RUN=r13))
	$(KLAYOUT_PYTHON) scripts/unit_picture.py $(DENSE_BUILD)/detail_place.def doc/placement_units_$(DENSE_DOC).png \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --title "run $(RUN), detailed placement"

# The project's own checks on the derivative's database, as it stands: make
# is told to hold the databases (-o), so that a check never rebuilds them
DENSE_HELD := -o $(DENSE_NETLIST) -o $(DENSE_BUILD)/synth.sig -o $(DENSE_BUILD)/detail_place.odb \
	-o $(DENSE_BUILD)/final.odb -o $(DENSE_SPARE)/final.odb -o $(DENSE_SPARE)/final.gds
DENSE_CHECK_DEF ?= $(DENSE_SPARE)/final.def
# The outline sets the utilization, which is judged at the first placement
# (dense-check-placed) and given for the routed design
dense-check-floorplan: dense-work
	@$(DENSE_MAKE) $(DENSE_HELD) CHECK_DEF=$(DENSE_CHECK_DEF) CHECK_UTILIZATION=placement check-floorplan
dense-check-placed: dense-work
	@$(DENSE_MAKE) $(DENSE_HELD) CHECK_DEF=$(DENSE_BUILD)/detail_place.def CHECK_UTILIZATION=placement check-floorplan

# Ring read reach of the placed design: every bank's read data within the
# plan's bound of the window register
dense-ring-reach: dense-work
	@mkdir -p $(DENSE_REPORTS)
	@cd $(DENSE_WORK) && RING_REACH_DEF=$(DENSE_BUILD)/detail_place.def $(LAYOUT) scripts/ring_reach.tcl \
	  > $(CURDIR)/$(DENSE_REPORTS)/ring_reach.log 2>&1; status=$$?; \
	grep -h "ring_reach" $(CURDIR)/$(DENSE_REPORTS)/ring_reach.log; exit $$status

# The project's own checks on release 2.0's database. The scan chains are
# the derivative's own; the clock report takes its placed paths.
DENSE_SPARE_MAKE = $(DENSE_MAKE) SPARE_NESTED=1 $(DENSE_HELD) BUILD=$(DENSE_SPARE)
dense-clock-report: dense-work
	@rm -rf $(DENSE_SPARE)/reports/clock
	@cp $(DENSE_BUILD)/detail_place.odb $(DENSE_SPARE)/detail_place.odb
	@$(DENSE_SPARE_MAKE) -o $(DENSE_SPARE)/detail_place.odb CLOCK_REPORT_RUN=$(CLOCK_REPORT_RUN) clock-report
dense-cell-mix: dense-work
	@$(DENSE_SPARE_MAKE) cell-mix
dense-scan-sim: dense-work
	@rm -rf $(DENSE_SPARE)/simchecks/scan
	@$(DENSE_SPARE_MAKE) -o $(DENSE_SPARE)/detail_place.odb SIM_BUILD=$(DENSE_SPARE)/simchecks \
	  SCAN_NETLIST=$(DENSE_SPARE)/final_cells.v SCAN_CHAINS=$(DENSE_BUILD)/scan_chains.tsv scan-sim
dense-reset-sim: dense-work
	@rm -rf $(DENSE_BUILD)/simchecks/reset
	@$(DENSE_MAKE) $(DENSE_HELD) reset-sim
dense-reset-edge-sim: dense-work
	@rm -rf $(DENSE_BUILD)/simchecks/reset_edge
	@$(DENSE_MAKE) $(DENSE_HELD) RESET_RTL="$(DENSE_RTL)" reset-edge-sim

# The spare report of the derivative's groups
DENSE_SPARE_REPORT := $(DENSE_SPARE)/reports/spare_report.txt
DENSE_SPARE_DEF    ?= $(DENSE_SPARE)/final.def
dense-spare-report: scripts/spare_report.py flow/settings/eco_spare.tcl
	@mkdir -p $(dir $(DENSE_SPARE_REPORT))
	@python3 scripts/spare_report.py --def $(DENSE_SPARE_DEF) --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
	  --settings flow/settings/eco_spare.tcl --near-critical $(DENSE_SPARE)/near_critical.txt --output $(DENSE_SPARE_REPORT)

dense-checks: dense-work
	@status=0; \
	$(MAKE) --no-print-directory dense-check-placed || status=1; \
	$(MAKE) --no-print-directory dense-check-floorplan || status=1; \
	$(MAKE) --no-print-directory dense-ring-reach || status=1; \
	$(MAKE) --no-print-directory dense-clock-report || status=1; \
	$(MAKE) --no-print-directory dense-cell-mix || status=1; \
	$(MAKE) --no-print-directory dense-scan-sim || status=1; \
	$(MAKE) --no-print-directory dense-reset-sim || status=1; \
	$(MAKE) --no-print-directory dense-spare-report || status=1; \
	$(MAKE) --no-print-directory dense-equiv-final || status=1; \
	for check in $(DENSE_EXTRA_CHECKS); do $(MAKE) --no-print-directory dense-$$check || status=1; done; \
	exit $$status

# Equivalence: the placed netlist (as CI runs it) and release 2.0's final
# netlist, scan held off, against the derivative's RTL
dense-equiv: dense-place
	@$(DENSE_MAKE) equiv
dense-equiv-final: dense-work
	$(EQUIV) $(DENSE_SPARE)/final_cells.v $(DENSE_BUILD)/synth/stages $(DENSE_SPARE)/equiv $(LANES) $(DENSE_RTL)

# Constraints, taps and placement on the placed design, as CI runs them
dense-early: dense-place
	signoff run $(DENSE_CONFIG) -j $(THREADS) --early $(DENSE_BUILD)/detail_place.def --out $(DENSE_SIGNOFF)_early

# The derivative's supply feed points (writes signoff/power_dense.toml)
dense-power-sources: dense-work
	@$(DENSE_MAKE) $(DENSE_HELD) power-sources
	@sed -i "s/run 'make power-sources'/run 'make dense-power-sources'/" $(DENSE_POWER)

# Pins of release 1.x, whose order the derivative keeps (writes
# flow/dense/pins_release1.tsv from release 1.0's final DEF)
dense-pin-table: $(BUILD)/final.odb scripts/pin_table.py
	python3 scripts/pin_table.py $(BUILD)/final.def --source "release 1.0's final DEF, whose pins releases 1.1 to 1.4 keep" \
	  --output $(DENSE_FILES)/pins_release1.tsv

# Hand-off views of release 2.0, in a folder of their own, with its skew schedule
dense-skew-schedule: dense-clock-report
	sed 's/(make skew-schedule)/(make $(DENSE_TARGET)-skew-schedule)/' $(DENSE_SPARE)/reports/skew_schedule.csv > $(DENSE_SCHEDULE)
dense-handoff: dense-work
	@$(DENSE_SPARE_MAKE) VIEWS=$(DENSE_VIEWS) check-abstract
	cp $(DENSE_SCHEDULE) $(DENSE_VIEWS)/skew_schedule.csv

# The routed layout with its spare groups marked (doc/layout_dense.png is
# this target's output, doc/layout_dense21.png, doc/layout_dense22.png and
# doc/layout_dense23.png those of releases 2.1, 2.2 and 2.3)
dense-picture: dense-work flow/picture.tcl scripts/thumbnail.py scripts/mark_spares.py
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(DENSE_SPARE)/final.def PICTURE_PNG=$(DENSE_SPARE)/final_full.ppm \
	$(OPENROAD) flow/picture.tcl > $(DENSE_SPARE)/doc_picture.log 2>&1
	@python3 scripts/mark_spares.py $(DENSE_SPARE)/final_full.ppm $(DENSE_SPARE)/final.def $(DENSE_SPARE)/final_marked.ppm
	@python3 scripts/thumbnail.py $(DENSE_SPARE)/final_marked.ppm doc/layout_$(DENSE_DOC).png 4

# The integration notes' figure tables of release 2.0, from its build and
# sign-off, and the table of its spare groups
dense-integration-tables: scripts/spare_table.py scripts/integration_tables.py
	$(if $(RUN),,$(error $(DENSE_TARGET)-integration-tables: give the run that made the build, e.g. RUN=r13))
	@cp $(DENSE_BUILD)/scan_chains.tsv $(DENSE_SPARE)/scan_chains.tsv
	@$(DENSE_SPARE_MAKE) RUN=$(RUN) SIGNOFF_REPORT=$(DENSE_SIGNOFF)/report.json \
	  INTEGRATION_FIGURES=doc/integration_figures_$(DENSE_DOC).rst INTEGRATION_TARGET=$(DENSE_TARGET)-integration-tables \
	  port-timing integration-tables
	python3 scripts/spare_table.py --def $(DENSE_SPARE)/final.def --groups $(DENSE_SPARE)/spare_groups.tsv \
	  --settings flow/settings/eco_spare.tcl --run $(RUN) --target $(DENSE_TARGET)-integration-tables --output doc/integration_$(DENSE_DOC)_spares.rst

# Release 2.0's final DEF joins the released hashes once recorded
release-hashes: dense-gds

# Sign-off of release 2.0, in a folder of its own
dense-signoff: dense-gds
	@status=0; \
	$(MAKE) --no-print-directory dense-checks || status=1; \
	signoff run $(DENSE_CONFIG) -j $(THREADS) --out $(DENSE_SIGNOFF) || status=1; \
	exit $$status
dense-signoff-timing: dense-gds
	signoff run $(DENSE_CONFIG) -j $(THREADS) --only slack,electrical --out $(DENSE_SIGNOFF)_timing
endif
