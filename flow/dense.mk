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
        dense-picture-units dense-global-route dense-final dense-spare dense-gds

DENSE_BUILD    := build/dense
DENSE_SRC      := $(DENSE_BUILD)/src
DENSE_PATCHES  := eco/clip_bins.patch eco/clip_sat.patch eco/dense_rev.patch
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
	$(call signature,$(DENSE_PATCHES) scripts/eco_design.py $(shell find $(ECO_COPIED) -type f | sort),dense-src)
$(DENSE_DESIGN): $(DENSE_BUILD)/src.sig
	@rm -rf $(DENSE_SRC) && mkdir -p $(DENSE_SRC)/tests
	@cp -r rtl tb model design.json $(DENSE_SRC)/
	@cp -r tests/model tests/cases $(DENSE_SRC)/tests/
	@for patch in $(DENSE_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet -d $(DENSE_SRC) < $$patch || { echo "dense-src: $$patch does not apply exactly"; exit 1; }; \
	done
	@python3 $(DENSE_SRC)/tests/cases/gen_cases.py > $(DENSE_BUILD)/gen_cases.log 2>&1 || { tail -n 20 $(DENSE_BUILD)/gen_cases.log; exit 1; }
	@python3 scripts/eco_design.py $(DENSE_SRC)/design.json $(DENSE_SRC) $(DENSE_DESIGN).new && mv $(DENSE_DESIGN).new $@
	@echo "dense-src: $(DENSE_PATCHES) applied to a copy in $(DENSE_SRC)"
dense-src: $(DENSE_DESIGN)

dense-model-tests: $(DENSE_DESIGN)
	python3 -m pytest -q $(DENSE_SRC)/tests/model

# The work folder: links only, laid again in place on each call and never
# removed, since a run may be working in it
dense-work: $(DENSE_DESIGN)
	@mkdir -p $(DENSE_WORK)/flow/settings $(DENSE_WORK)/tools $(DENSE_WORK)/signoff
	@for entry in Makefile build constraints doc eco model models rtl scripts tb tests; do \
	  ln -sfn $(CURDIR)/$$entry $(DENSE_WORK)/$$entry; done
	@ln -sfn $(CURDIR)/$(DENSE_DESIGN) $(DENSE_WORK)/design.json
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
dense-path-classes: dense-place
	@cd $(DENSE_WORK) && FLOW_BUILD=$(DENSE_BUILD) $(LAYOUT) scripts/path_classes.tcl > $(CURDIR)/$(DENSE_REPORTS)/path_classes.log 2>&1 \
	  || { tail -n 30 $(CURDIR)/$(DENSE_REPORTS)/path_classes.log; exit 1; }
	@grep -h "^path_classes:" $(DENSE_REPORTS)/path_classes.log

# The placed design by unit
dense-picture-units: dense-place
	$(if $(RUN),,$(error dense-picture-units: give the run that made the build, e.g. RUN=r13))
	$(KLAYOUT_PYTHON) scripts/unit_picture.py $(DENSE_BUILD)/detail_place.def doc/placement_units_dense.png \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --title "run $(RUN), detailed placement"
endif
