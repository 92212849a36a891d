# Release 1.3: spare cell groups added by ECO on release 1.1's routed
# database (flow/eco_clip.mk builds it), in a build folder of their own. No
# file that a released stage reads is changed here.

ifndef SPARE_NESTED
.PHONY: spare-insert spare-final spare-gds spare-check-floorplan spare-clock-report spare-cell-mix spare-scan-sim \
        spare-reset-sim spare-report spare-checks spare-equiv spare-frozen spare-skew-schedule spare-handoff \
        spare-picture spare-integration-tables spare-signoff spare-signoff-timing release-hashes

SPARE_BUILD   := build/spare
SPARE_VIEWS   := build/views_spare
SPARE_SIGNOFF := $(SIGNOFF)/sic_spare
SPARE_ENV     := ECO_BUILD=$(SPARE_BUILD) ECO_START_DIR=$(ECO_BUILD) FLOW_BUILD=$(SPARE_BUILD)
SPARE_COMMON  := flow/settings/eco_spare.tcl $(LAYOUT_ECO_HOOKS) $(STAGE_COMMON) $(BACKEND_COMMON)

# Layout stages on release 1.1's routed database
define spare_stage
$(SPARE_BUILD)/$(1).sig: FORCE
	$$(call signature,flow/eco_spare/$(2).tcl $(SPARE_COMMON),$(1))
$(SPARE_BUILD)/$(1).odb: $(SPARE_BUILD)/$(1).sig $(3)
	@echo "spare layout: $(2)"
	@$(SPARE_ENV) $(LAYOUT) flow/eco_spare/$(2).tcl > $(SPARE_BUILD)/$(2).log 2>&1 || { tail -n 30 $(SPARE_BUILD)/$(2).log; rm -f $$@; exit 1; }
	@grep -h "^spare_$(2):\|^final:" $(SPARE_BUILD)/$(2).log | grep -v "group by query" || true
endef
$(eval $(call spare_stage,spare_insert,insert,$(ECO_BUILD)/final.odb))
$(eval $(call spare_stage,final,finish,$(SPARE_BUILD)/spare_insert.odb))
spare-insert: $(SPARE_BUILD)/spare_insert.odb
spare-final: $(SPARE_BUILD)/final.odb

$(SPARE_BUILD)/final.gds: $(SPARE_BUILD)/final.odb flow/gds.py
	@$(KLAYOUT_PYTHON) flow/gds.py $(SPARE_BUILD)/final.def $@ > $(SPARE_BUILD)/gds.log 2>&1 || { tail -n 30 $(SPARE_BUILD)/gds.log; rm -f $@; exit 1; }
	@grep -h "^gds:" $(SPARE_BUILD)/gds.log
spare-gds: $(SPARE_BUILD)/final.gds

# The project's own checks on the spares' database, as it stands (-o holds
# the databases). The scan chains are release 1.1's; the clock report takes
# the placed paths of release 1.0, whose placement both ECOs keep.
SPARE_HELD := $(ECO_HELD) -o $(SPARE_BUILD)/final.odb -o $(SPARE_BUILD)/detail_place.odb -o $(SPARE_BUILD)/final.gds
SPARE_MAKE  = $(MAKE) --no-print-directory ECO_NESTED=1 SPARE_NESTED=1 BUILD=$(SPARE_BUILD) $(SPARE_HELD)
spare-check-floorplan: $(SPARE_BUILD)/final.odb
	@CHECK_DEF=$(SPARE_BUILD)/final.def CHECK_CHAINS=$(ECO_BUILD)/scan_chains.tsv FLOW_BUILD=$(SPARE_BUILD) \
	  $(LAYOUT) scripts/check_floorplan.tcl > $(SPARE_BUILD)/check_floorplan.log 2>&1; status=$$?; \
	grep -h "^PASS\|^FAIL\|^check_floorplan" $(SPARE_BUILD)/check_floorplan.log; exit $$status
spare-clock-report: $(SPARE_BUILD)/final.odb
	@rm -rf $(SPARE_BUILD)/reports/clock
	@cp $(BUILD)/detail_place.odb $(SPARE_BUILD)/detail_place.odb
	@$(SPARE_MAKE) CLOCK_REPORT_RUN=$(CLOCK_REPORT_RUN) clock-report
spare-cell-mix: $(SPARE_BUILD)/final.odb
	@$(SPARE_MAKE) cell-mix
spare-scan-sim: $(SPARE_BUILD)/final.odb
	@rm -rf $(SPARE_BUILD)/simchecks/scan
	@$(SPARE_MAKE) SIM_BUILD=$(SPARE_BUILD)/simchecks SCAN_NETLIST=$(SPARE_BUILD)/final_cells.v \
	  SCAN_CHAINS=$(ECO_BUILD)/scan_chains.tsv scan-sim
spare-reset-sim: $(SPARE_BUILD)/final.odb
	@rm -rf $(SPARE_BUILD)/simchecks/reset
	@$(SPARE_MAKE) SIM_BUILD=$(SPARE_BUILD)/simchecks RESET_RTL="$(ECO_RTL)" RESET_NETLIST=$(ECO_NETLIST) reset-sim

# The spare report: groups, cells, area, reach and clock leaves
SPARE_REPORT := $(SPARE_BUILD)/reports/spare_report.txt
SPARE_DEF    ?= $(SPARE_BUILD)/final.def
spare-report: $(SPARE_BUILD)/final.odb scripts/spare_report.py flow/settings/eco_spare.tcl
	@mkdir -p $(dir $(SPARE_REPORT))
	@python3 scripts/spare_report.py --def $(SPARE_DEF) --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
	  --settings flow/settings/eco_spare.tcl --near-critical $(SPARE_BUILD)/near_critical.txt --output $(SPARE_REPORT)

spare-checks: $(SPARE_BUILD)/final.gds
	@status=0; \
	$(MAKE) --no-print-directory spare-check-floorplan || status=1; \
	$(MAKE) --no-print-directory spare-clock-report || status=1; \
	$(MAKE) --no-print-directory spare-cell-mix || status=1; \
	$(MAKE) --no-print-directory spare-scan-sim || status=1; \
	$(MAKE) --no-print-directory spare-reset-sim || status=1; \
	$(MAKE) --no-print-directory spare-report || status=1; \
	exit $$status

# The spares' netlist proved equal to the patched RTL, scan held off
spare-equiv: $(SPARE_BUILD)/final.odb $(ECO_NETLIST)
	$(EQUIV) $(SPARE_BUILD)/final_cells.v $(ECO_BUILD)/synth/stages $(SPARE_BUILD)/equiv $(LANES) $(ECO_RTL)

# The [frozen] table of signoff/sic_spare.toml, from the spares' build
spare-frozen: $(SPARE_BUILD)/final.odb scripts/spare_frozen.py
	python3 scripts/spare_frozen.py --def $(SPARE_BUILD)/final.def --start $(ECO_BUILD)/final.def \
	  --removed-fill $(SPARE_BUILD)/removed_fill.txt --output signoff/sic_spare_frozen.toml

# Hand-off views of release 1.3, in a folder of their own, with its skew
# schedule. Its LEF must be release 1.1's, byte for byte.
spare-skew-schedule: $(SPARE_BUILD)/final.odb
	@rm -rf $(SPARE_BUILD)/reports/clock
	@cp $(BUILD)/detail_place.odb $(SPARE_BUILD)/detail_place.odb
	@$(SPARE_MAKE) CLOCK_REPORT_RUN=$(CLOCK_REPORT_RUN) clock-report
	cp $(SPARE_BUILD)/reports/skew_schedule.csv signoff/skew_schedule_spare.csv
spare-handoff: $(SPARE_BUILD)/final.gds
	@$(SPARE_MAKE) VIEWS=$(SPARE_VIEWS) check-abstract
	cp signoff/skew_schedule_spare.csv $(SPARE_VIEWS)/skew_schedule.csv
	@$(MAKE) --no-print-directory handoff > $(SPARE_BUILD)/release_handoff.log 2>&1 || { tail -n 20 $(SPARE_BUILD)/release_handoff.log; exit 1; }
	@if cmp -s $(VIEWS)/sic_top.lef $(SPARE_VIEWS)/sic_top.lef; then \
	  echo "PASS lef: $(SPARE_VIEWS)/sic_top.lef equals release 1.1's $(VIEWS)/sic_top.lef"; \
	else echo "FAIL lef: $(SPARE_VIEWS)/sic_top.lef differs from release 1.1's $(VIEWS)/sic_top.lef"; exit 1; fi

# The routed layout with the spare groups marked (doc/layout_spare.png is
# this target's output)
spare-picture: $(SPARE_BUILD)/final.odb flow/picture.tcl scripts/thumbnail.py scripts/mark_spares.py
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SPARE_BUILD)/final.def PICTURE_PNG=$(SPARE_BUILD)/final_full.ppm \
	$(OPENROAD) flow/picture.tcl > $(SPARE_BUILD)/doc_picture.log 2>&1
	@python3 scripts/mark_spares.py $(SPARE_BUILD)/final_full.ppm $(SPARE_BUILD)/final.def $(SPARE_BUILD)/final_marked.ppm
	@python3 scripts/thumbnail.py $(SPARE_BUILD)/final_marked.ppm doc/layout_spare.png 4

# The integration notes' table of spare groups
spare-integration-tables: $(SPARE_BUILD)/final.odb scripts/spare_table.py
	$(if $(RUN),,$(error spare-integration-tables: give the run that made the build, e.g. RUN=r11))
	python3 scripts/spare_table.py --def $(SPARE_BUILD)/final.def --groups $(SPARE_BUILD)/spare_groups.tsv \
	  --settings flow/settings/eco_spare.tcl --run $(RUN) --output doc/integration_spares.rst

# The released final DEFs against their hashes: releases 1.0 and 1.1 (runs
# r07 and r08), release 1.2 (the grade's layout of run r09, signed off in
# run r10), release 1.3 (run r11) and release 1.4 (run r12,
# flow/eco_sat.mk). No later build may change one.
RELEASED_HASHES := runs/released_defs.sha256
release-hashes: $(BUILD)/final.odb $(ECO_BUILD)/final.odb grade-gds $(SPARE_BUILD)/final.gds build/sat/final.gds
	@sha256sum --strict -c $(RELEASED_HASHES)

# Sign-off of release 1.3, in a folder of its own
spare-signoff: $(SPARE_BUILD)/final.gds
	@status=0; \
	$(MAKE) --no-print-directory spare-checks || status=1; \
	signoff run signoff/sic_spare.toml -j $(THREADS) --out $(SPARE_SIGNOFF) || status=1; \
	exit $$status
spare-signoff-timing: $(SPARE_BUILD)/final.gds
	signoff run signoff/sic_spare.toml -j $(THREADS) --only slack,electrical --out $(SPARE_SIGNOFF)_timing
endif
