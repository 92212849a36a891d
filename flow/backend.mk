# Clock tree, routing, GDS, hand-off views and sign-off, from the placed database

.PHONY: cts cts_repair global_route detail_route eco final gds handoff-views views check-abstract power-sources doc-picture \
        clock-report cell-mix skew-schedule signoff signoff-timing

BACKEND_COMMON := flow/corners.tcl $(LAYOUT_ROUTE_HOOKS) flow/settings/cts.tcl flow/settings/route.tcl $(SDC_FILES)
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
VIEWS          ?= build/views
REPORTS        := $(BUILD)/reports

$(eval $(call stage,cts,$(BUILD)/detail_place.odb,$(BACKEND_COMMON)))
$(eval $(call stage,cts_repair,$(BUILD)/cts.odb,$(BACKEND_COMMON)))
$(eval $(call stage,global_route,$(BUILD)/cts_repair.odb,$(BACKEND_COMMON)))
$(eval $(call stage,detail_route,$(BUILD)/global_route.odb,$(BACKEND_COMMON)))
$(eval $(call stage,eco,$(BUILD)/detail_route.odb,$(BACKEND_COMMON)))

# Antennas and fill; the database that sign-off reads
$(BUILD)/finish.sig: FORCE
	$(call signature,flow/finish.tcl $(STAGE_COMMON) $(BACKEND_COMMON),finish)
$(BUILD)/final.odb: $(BUILD)/finish.sig $(BUILD)/eco.odb
	@echo "layout: finish"
	@mkdir -p $(REPORTS)
	@$(LAYOUT) flow/finish.tcl > $(BUILD)/finish.log 2>&1 || { tail -n 30 $(BUILD)/finish.log; rm -f $@; exit 1; }
	@grep -h "^finish:\|^final:" $(BUILD)/finish.log || true
final: $(BUILD)/final.odb

$(BUILD)/final.gds: $(BUILD)/final.odb flow/gds.py
	@$(KLAYOUT_PYTHON) flow/gds.py $(BUILD)/final.def $@ > $(BUILD)/gds.log 2>&1 || { tail -n 30 $(BUILD)/gds.log; rm -f $@; exit 1; }
	@grep -h "^gds:" $(BUILD)/gds.log
gds: $(BUILD)/final.gds

# Picture of the routed design, with its wires
$(BUILD)/final.png: $(BUILD)/final.odb flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$@ $(OPENROAD) flow/picture.tcl > $(BUILD)/final_picture.log 2>&1

# The README's picture of the routed design: the full picture at 0.1 um a
# pixel, averaged over 4 x 4 pixels (doc/layout.png is this target's output)
doc-picture: $(BUILD)/final.odb flow/picture.tcl scripts/thumbnail.py
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$(BUILD)/final_full.ppm \
	$(OPENROAD) flow/picture.tcl > $(BUILD)/doc_picture.log 2>&1
	@python3 scripts/thumbnail.py $(BUILD)/final_full.ppm doc/layout.png 4

# Feed points of the supply grid for static IR analysis (writes signoff/power.toml)
power-sources: $(BUILD)/final.odb flow/power_sources.tcl
	@$(LAYOUT) flow/power_sources.tcl > $(BUILD)/power_sources.log 2>&1 || { tail -n 30 $(BUILD)/power_sources.log; exit 1; }
	@grep -h "^power_sources:" $(BUILD)/power_sources.log

# Hand-off views: each corner's Liberty in a session of its own
VIEW_CORNERS := SS TT FF
$(VIEWS)/sic_top.lef: $(BUILD)/final.odb flow/views.tcl $(BACKEND_COMMON)
	@mkdir -p $(VIEWS)
	@VIEWS_DIR=$(VIEWS) $(LAYOUT) flow/views.tcl > $(VIEWS)/views.log 2>&1 || { tail -n 30 $(VIEWS)/views.log; exit 1; }
	@grep -h "^views:" $(VIEWS)/views.log
$(VIEWS)/sic_top_%.lib: $(BUILD)/final.odb flow/views.tcl $(BACKEND_COMMON)
	@mkdir -p $(VIEWS)
	@VIEWS_DIR=$(VIEWS) VIEWS_CORNER=$* $(LAYOUT) flow/views.tcl > $(VIEWS)/views_$*.log 2>&1 || { tail -n 30 $(VIEWS)/views_$*.log; exit 1; }
	@grep -h "^views:" $(VIEWS)/views_$*.log
$(VIEWS)/sic_top.gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@
views: $(VIEWS)/sic_top.lef $(VIEW_CORNERS:%=$(VIEWS)/sic_top_%.lib) $(VIEWS)/sic_top.gds

# Each corner's model against the routed block's own port timing, and the
# LEF against the DEF
CHECK_VIEWS := $(VIEWS)/check
$(CHECK_VIEWS)/block_%.tsv: $(BUILD)/final.odb scripts/check_abstract.tcl $(SDC_FILES)
	@mkdir -p $(CHECK_VIEWS)
	@ABSTRACT_CORNER=$* ABSTRACT_SIDE=block VIEWS_DIR=$(VIEWS) $(LAYOUT) scripts/check_abstract.tcl > $(CHECK_VIEWS)/block_$*.log 2>&1 || { tail -n 30 $(CHECK_VIEWS)/block_$*.log; exit 1; }
check-abstract: views $(VIEW_CORNERS:%=$(CHECK_VIEWS)/block_%.tsv)
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
		ABSTRACT_CORNER=$$corner ABSTRACT_SIDE=model VIEWS_DIR=$(VIEWS) $(LAYOUT) scripts/check_abstract.tcl > $(CHECK_VIEWS)/model_$$corner.log 2>&1 || status=1; \
		grep -h "^check_abstract:\|^PASS\|^FAIL" $(CHECK_VIEWS)/model_$$corner.log; \
	done; \
	python3 scripts/check_lef.py $(VIEWS)/sic_top.lef $(BUILD)/final.def || status=1; \
	exit $$status

# The schedule's first line is a comment; every other line has the header's fields.
# make handoff writes the views of the current release (flow/eco_clip.mk);
# handoff-views those of the database in $(BUILD).
handoff-views: check-abstract
	cp signoff/skew_schedule.csv $(VIEWS)/
	@awk -F, '/^#/ { next } !fields { fields = NF; next } NF != fields { print "skew schedule: line " NR " has " NF " fields, not " fields; bad = 1 } END { exit bad }' $(VIEWS)/skew_schedule.csv

# Own checks of the targets that sign-off does not measure

# Clock report: a session for each database and corner, since with several
# corners loaded a macro clock's latency can mix them; the last step joins
# them and writes the schedule
CLOCK_SESSIONS   := placed_SS placed_FF final_SS final_TT final_FF
CLOCK_DIR        := $(REPORTS)/clock
CLOCK_REPORT_RUN ?= unrecorded

$(CLOCK_DIR)/placed_%.tsv: $(BUILD)/detail_place.odb scripts/clock_report.tcl $(BACKEND_COMMON)
	@mkdir -p $(CLOCK_DIR)
	@CLOCK_REPORT_SESSION=placed_$* $(LAYOUT) scripts/clock_report.tcl > $(CLOCK_DIR)/placed_$*.log 2>&1 || { tail -n 30 $(CLOCK_DIR)/placed_$*.log; exit 1; }
$(CLOCK_DIR)/final_%.tsv: $(BUILD)/final.odb scripts/clock_report.tcl $(BACKEND_COMMON) $(CLOCK_DIR)/placed_SS.tsv $(CLOCK_DIR)/placed_FF.tsv
	@mkdir -p $(CLOCK_DIR)
	@CLOCK_REPORT_SESSION=final_$* $(LAYOUT) scripts/clock_report.tcl > $(CLOCK_DIR)/final_$*.log 2>&1 || { tail -n 30 $(CLOCK_DIR)/final_$*.log; exit 1; }

clock-report: $(CLOCK_SESSIONS:%=$(CLOCK_DIR)/%.tsv)
	@CLOCK_REPORT_RUN=$(CLOCK_REPORT_RUN) $(LAYOUT) scripts/clock_report.tcl > $(REPORTS)/clock_report.log 2>&1; status=$$?; \
	grep -h "^clock_report:\|^PASS\|^FAIL" $(CLOCK_SESSIONS:%=$(CLOCK_DIR)/%.log) $(REPORTS)/clock_report.log; exit $$status

# The schedule as the last clock report wrote it
skew-schedule: clock-report
	cp $(REPORTS)/skew_schedule.csv signoff/skew_schedule.csv

cell-mix: $(BUILD)/final.odb scripts/cell_mix.tcl
	@mkdir -p $(REPORTS)
	@$(LAYOUT) scripts/cell_mix.tcl > $(REPORTS)/cell_mix.log 2>&1; status=$$?; \
	grep -h "^cell_mix:\|^PASS\|^FAIL" $(REPORTS)/cell_mix.log; exit $$status

# Everything from a clean checkout: the layout to GDS, the own checks and the
# sign-off command, each run even when one before it fails; release 1.0, then
# release 1.1, the 1.2 GHz grade, the spares, the saturating count, the
# dense derivative and its mend, and every released DEF against its
# recorded hash
signoff: $(BUILD)/final.gds
	@status=0; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory cell-mix || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory reset-sim || status=1; \
	signoff run signoff/sic.toml -j $(THREADS) --out $(SIGNOFF)/sic || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory grade-signoff || status=1; \
	$(MAKE) --no-print-directory spare-signoff || status=1; \
	$(MAKE) --no-print-directory sat-signoff || status=1; \
	$(MAKE) --no-print-directory dense-signoff || status=1; \
	$(MAKE) --no-print-directory dense21-signoff || status=1; \
	$(MAKE) --no-print-directory dense22-signoff || status=1; \
	$(MAKE) --no-print-directory dense23-signoff || status=1; \
	$(MAKE) --no-print-directory release-hashes || status=1; \
	exit $$status

# Timing and electrical checks alone, between layouts
signoff-timing: $(BUILD)/final.gds
	signoff run signoff/sic.toml -j $(THREADS) --only slack,electrical --out $(SIGNOFF)/timing
