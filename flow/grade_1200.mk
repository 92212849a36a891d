# Release 1.2, the 1.2 GHz speed grade: release 1.1's RTL laid out anew with
# clk_core at 833.3 ps, in release 1.1's footprint.
#
# The grade runs the released Makefile and stage scripts in a work folder of
# its own. There flow/settings and constraints hold the grade's files, the
# released ones where the grade keeps them, so no file that a released stage
# reads changes and both releases still rebuild byte for byte. A grade stage
# script in flow/grade_1200 takes the place of the released one of its name.

ifndef GRADE_NESTED
.PHONY: grade-src grade-work grade-synth grade-place grade-path-classes grade-final grade-gds grade-timing grade-congestion \
        grade-check-floorplan grade-clock-report grade-cell-mix grade-scan-sim grade-reset-sim grade-checks \
        grade-equiv grade-early grade-integration-tables grade-skew-schedule grade-handoff grade-signoff grade-signoff-timing \
        grade-picture

GRADE_BUILD    := build/grade_1200
GRADE_FILES    := flow/grade_1200
GRADE_SDC_DIR  := constraints/grade_1200
GRADE_SYNTH    := tools/synth_1200.tcl
GRADE_SCHEDULE := signoff/skew_schedule_1200.csv
GRADE_DESIGN   := $(GRADE_BUILD)/design.json
GRADE_PERIOD   := 0.833333
GRADE_WORK     := $(GRADE_BUILD)/work
GRADE_VIEWS    := build/views_1200
GRADE_SIGNOFF  := $(SIGNOFF)/sic_1200

# The grade's design description: the patched copy's, at the grade's clock
$(GRADE_DESIGN): $(ECO_DESIGN) scripts/grade_design.py
	@mkdir -p $(GRADE_BUILD)
	@python3 scripts/grade_design.py $(ECO_DESIGN) $@.new --period-ns $(GRADE_PERIOD) --sdc $(GRADE_SDC_DIR)/func.sdc
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "grade-src: $@ written"; fi
grade-src: $(GRADE_DESIGN)

# The work folder: links only, so nothing reruns unless a linked file's
# content changed. They are laid again in place on each call, never removed,
# since a run may be working in the folder.
grade-work: $(GRADE_DESIGN)
	@mkdir -p $(GRADE_WORK)/flow/settings $(GRADE_WORK)/tools $(GRADE_WORK)/signoff
	@for entry in Makefile build doc eco model models rtl scripts tb tests; do \
	  ln -sfn $(CURDIR)/$$entry $(GRADE_WORK)/$$entry; done
	@ln -sfn $(CURDIR)/$(GRADE_SDC_DIR) $(GRADE_WORK)/constraints
	@ln -sfn $(CURDIR)/$(GRADE_DESIGN) $(GRADE_WORK)/design.json
	@for file in flow/*.tcl flow/*.mk flow/*.py flow/eco_clip flow/settings/*.tcl tools/*; do \
	  ln -sfn $(CURDIR)/$$file $(GRADE_WORK)/$$file; done
	@for file in $(GRADE_FILES)/*.tcl; do [ -e "$$file" ] || continue; \
	  ln -sfn $(CURDIR)/$$file $(GRADE_WORK)/flow/$$(basename $$file); done
	@for file in $(GRADE_FILES)/settings/*.tcl; do [ -e "$$file" ] || continue; \
	  ln -sfn $(CURDIR)/$$file $(GRADE_WORK)/flow/settings/$$(basename $$file); done
	@ln -sfn $(CURDIR)/$(GRADE_SYNTH) $(GRADE_WORK)/tools/synth.tcl
	@ln -sfn $(CURDIR)/$(GRADE_SCHEDULE) $(GRADE_WORK)/signoff/skew_schedule.csv
	@ln -sfn $(CURDIR)/signoff/sic_1200.limits.toml $(GRADE_WORK)/signoff/sic.limits.toml
	@ln -sfn $(CURDIR)/signoff/power.toml $(GRADE_WORK)/signoff/power.toml

GRADE_MAKE = $(MAKE) --no-print-directory -C $(GRADE_WORK) ECO_NESTED=1 GRADE_NESTED=1 THREADS=$(THREADS) \
	BUILD=$(GRADE_BUILD) SIGNOFF=$(GRADE_SIGNOFF) VIEWS=$(GRADE_VIEWS) SIM_BUILD=$(GRADE_BUILD)/simchecks

# Synthesis and layout; the pins come from release 1.1's final DEF
grade-synth: grade-work
	@$(GRADE_MAKE) synth
grade-place: grade-work $(ECO_BUILD)/final.odb
	@$(GRADE_MAKE) place
grade-timing: grade-place
	@$(GRADE_MAKE) timing
grade-congestion: grade-place
	@$(GRADE_MAKE) congestion

# Worst placed path of each path class, before the tree
grade-path-classes: grade-place
	@cd $(GRADE_WORK) && FLOW_BUILD=$(GRADE_BUILD) $(LAYOUT) scripts/path_classes.tcl > $(CURDIR)/$(GRADE_BUILD)/reports/path_classes.log 2>&1 \
	  || { tail -n 30 $(CURDIR)/$(GRADE_BUILD)/reports/path_classes.log; exit 1; }
	@grep -h "^path_classes:" $(GRADE_BUILD)/reports/path_classes.log
grade-final: grade-work $(ECO_BUILD)/final.odb
	@$(GRADE_MAKE) final
grade-gds: grade-work $(ECO_BUILD)/final.odb
	@$(GRADE_MAKE) gds

# The grade's routed layout, drawn as doc-picture draws a release's
# (doc/layout_1200.png is this target's output)
grade-picture: grade-final flow/picture.tcl scripts/thumbnail.py
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(GRADE_BUILD)/final.def PICTURE_PNG=$(GRADE_BUILD)/final_full.ppm \
	$(OPENROAD) flow/picture.tcl > $(GRADE_BUILD)/doc_picture.log 2>&1
	@python3 scripts/thumbnail.py $(GRADE_BUILD)/final_full.ppm doc/layout_1200.png 4

# The project's own checks on the grade's database, as it stands: make is
# told to hold the databases (-o), so that a check never rebuilds them
GRADE_HELD := -o $(GRADE_BUILD)/synth/sic_top.v -o $(GRADE_BUILD)/synth.sig -o $(GRADE_BUILD)/detail_place.odb \
	-o $(GRADE_BUILD)/final.odb -o $(GRADE_BUILD)/final.gds
grade-check-floorplan: grade-work
	@$(GRADE_MAKE) $(GRADE_HELD) CHECK_DEF=$(GRADE_BUILD)/final.def check-floorplan

# The clock report, and each functional clock's mean arrival against
# release 1.1's, from the same report on release 1.1's database
grade-clock-report: grade-work
	@status=0; \
	rm -rf $(GRADE_BUILD)/reports/clock; \
	$(GRADE_MAKE) $(GRADE_HELD) CLOCK_REPORT_RUN=$(CLOCK_REPORT_RUN) clock-report || status=1; \
	$(MAKE) --no-print-directory eco-clock-report > $(GRADE_BUILD)/release_clock_report.log 2>&1 || status=1; \
	tclsh scripts/mean_arrival.tcl $(ECO_BUILD)/reports/clock $(GRADE_BUILD)/reports/clock || status=1; \
	exit $$status
grade-cell-mix: grade-work
	@$(GRADE_MAKE) $(GRADE_HELD) cell-mix
grade-scan-sim: grade-work
	@rm -rf $(GRADE_BUILD)/simchecks/scan
	@$(GRADE_MAKE) $(GRADE_HELD) scan-sim
grade-reset-sim: grade-work
	@rm -rf $(GRADE_BUILD)/simchecks/reset
	@$(GRADE_MAKE) $(GRADE_HELD) reset-sim

grade-checks: grade-work
	@status=0; \
	$(MAKE) --no-print-directory grade-check-floorplan || status=1; \
	$(MAKE) --no-print-directory grade-clock-report || status=1; \
	$(MAKE) --no-print-directory grade-cell-mix || status=1; \
	$(MAKE) --no-print-directory grade-scan-sim || status=1; \
	$(MAKE) --no-print-directory grade-reset-sim || status=1; \
	exit $$status

grade-equiv: grade-place
	@$(GRADE_MAKE) equiv

# Constraints and taps on the synthesized netlist, as CI runs them
grade-early: grade-synth
	signoff run signoff/sic_1200.toml -j $(THREADS) --early $(GRADE_BUILD)/synth/sic_top.v --out $(GRADE_SIGNOFF)_early

# Hand-off views of the grade, with its own skew schedule. Its LEF must be
# release 1.1's, byte for byte: the same pins, outline and keep-out opening.
grade-skew-schedule: grade-work
	@rm -rf $(GRADE_BUILD)/reports/clock
	@$(GRADE_MAKE) $(GRADE_HELD) CLOCK_REPORT_RUN=$(CLOCK_REPORT_RUN) skew-schedule
grade-handoff: grade-gds
	@$(GRADE_MAKE) $(GRADE_HELD) handoff-views
	@$(MAKE) --no-print-directory handoff > $(GRADE_BUILD)/release_handoff.log 2>&1 || { tail -n 20 $(GRADE_BUILD)/release_handoff.log; exit 1; }
	@if cmp -s $(VIEWS)/sic_top.lef $(GRADE_VIEWS)/sic_top.lef; then \
	  echo "PASS lef: $(GRADE_VIEWS)/sic_top.lef equals release 1.1's $(VIEWS)/sic_top.lef"; \
	else echo "FAIL lef: $(GRADE_VIEWS)/sic_top.lef differs from release 1.1's $(VIEWS)/sic_top.lef"; exit 1; fi

# The integration notes' figure tables of the grade, from its build and sign-off
grade-integration-tables: grade-work
	$(if $(RUN),,$(error grade-integration-tables: give the run that made the build, e.g. RUN=r09))
	@$(GRADE_MAKE) $(GRADE_HELD) RUN=$(RUN) SIGNOFF_REPORT=$(GRADE_SIGNOFF)/report.json \
	  INTEGRATION_FIGURES=doc/integration_figures_1200.rst INTEGRATION_TARGET=grade-integration-tables \
	  port-timing integration-tables

# Sign-off of the grade, in a folder of its own
grade-signoff: grade-gds
	@status=0; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	signoff run signoff/sic_1200.toml -j $(THREADS) --out $(GRADE_SIGNOFF) || status=1; \
	exit $$status
grade-signoff-timing: grade-gds
	signoff run signoff/sic_1200.toml -j $(THREADS) --only slack,electrical --out $(GRADE_SIGNOFF)_timing
endif
