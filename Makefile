# Acerola-SIC: synthesis, placement and the checks held in CI

export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include flow/one_make.mk

BUILD      ?= build/flow
SIGNOFF    ?= build/signoff
LANES      ?= 6
THREADS    ?= 8
TOP        := sic_top

# The RTL as design.json lists it
RTL_FILES  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES  := $(sort $(wildcard constraints/*.sdc))
FUNC_SDC   := constraints/func.sdc
NETLIST    := $(BUILD)/synth/$(TOP).v
PLACED     := $(BUILD)/detail_place

OPENROAD   ?= openroad -exit -no_splash

export FLOW_BUILD := $(BUILD)
export FLOW_NETLIST := $(NETLIST)

.PHONY: all synth floorplan keepout macros pins pdn scan_swap global_place scan_stitch detail_place \
        place picture timing congestion equiv check-floorplan early ci-flow clean-flow FORCE
.DELETE_ON_ERROR:

all: place

# Signatures
# Each stage reruns when the content of its own inputs changes. A signature is
# rewritten only when the hash of those inputs differs, so make sees a new date
# only then; edits that leave a file as it was start nothing.
define signature
	@mkdir -p $(dir $@)
	@{ echo "$(2)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

STAGE_COMMON := flow/stage.tcl flow/settings.tcl flow/settings/common.tcl

$(BUILD)/synth.sig: FORCE
	$(call signature,$(RTL_FILES) tools/synth.tcl $(SDC_FILES),LANES=$(LANES) TOP=$(TOP))

# Synthesis
$(NETLIST): $(BUILD)/synth.sig
	@rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth
	@echo "synthesis: LANES=$(LANES)"
	@SYNTH_OUT=$(BUILD)/synth SYNTH_LANES=$(LANES) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_THREADS=$(THREADS) $(SYNTH) > $(BUILD)/synth/synth.log 2>&1 || { tail -n 30 $(BUILD)/synth/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(BUILD)/synth/synth.log
synth: $(NETLIST)

# Layout stages: name, previous stage, inputs besides the common ones
define stage
$(BUILD)/$(1).sig: FORCE
	$$(call signature,flow/$(1).tcl $(STAGE_COMMON) $(3),$(1))
$(BUILD)/$(1).odb: $(BUILD)/$(1).sig $(2)
	@echo "layout: $(1)"
	@$(LAYOUT) flow/$(1).tcl > $(BUILD)/$(1).log 2>&1 || { tail -n 30 $(BUILD)/$(1).log; rm -f $$@; exit 1; }
	@grep -h "^$(1):" $(BUILD)/$(1).log || true
$(1): $(BUILD)/$(1).odb
endef

$(eval $(call stage,floorplan,$(NETLIST),flow/settings/floorplan.tcl flow/settings/keepout.tcl flow/settings/scan.tcl))
$(eval $(call stage,keepout,$(BUILD)/floorplan.odb,flow/settings/keepout.tcl))
$(eval $(call stage,macros,$(BUILD)/keepout.odb,flow/settings/macros.tcl))
$(eval $(call stage,pins,$(BUILD)/macros.odb,flow/settings/pins.tcl))
$(eval $(call stage,pdn,$(BUILD)/pins.odb,flow/settings/pdn.tcl flow/settings/macros.tcl))
$(eval $(call stage,scan_swap,$(BUILD)/pdn.odb,flow/settings/scan.tcl))
$(eval $(call stage,global_place,$(BUILD)/scan_swap.odb,flow/settings/place.tcl $(SDC_FILES)))
$(eval $(call stage,scan_stitch,$(BUILD)/global_place.odb,flow/settings/scan.tcl $(SDC_FILES)))
$(eval $(call stage,detail_place,$(BUILD)/scan_stitch.odb,flow/settings/place.tcl $(SDC_FILES)))

place: detail_place

# Picture and placed timing
$(PLACED).png: $(PLACED).odb flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED).def PICTURE_PNG=$@ $(OPENROAD) flow/picture.tcl > $(BUILD)/picture.log 2>&1
picture: $(PLACED).png

$(BUILD)/reports/placed_timing.rpt: $(PLACED).odb flow/report_timing.tcl $(SDC_FILES)
	@mkdir -p $(dir $@)
	@$(LAYOUT) flow/report_timing.tcl > $(BUILD)/report_timing.log 2>&1 || { tail -n 30 $(BUILD)/report_timing.log; exit 1; }
	@grep -h "^timing:" $(BUILD)/report_timing.log
timing: $(BUILD)/reports/placed_timing.rpt

$(BUILD)/reports/congestion.rpt: $(PLACED).odb flow/report_congestion.tcl
	@mkdir -p $(dir $@)
	@$(LAYOUT) flow/report_congestion.tcl > $(BUILD)/report_congestion.log 2>&1 || { tail -n 30 $(BUILD)/report_congestion.log; exit 1; }
	@sed -n '/Final congestion report/,/Total wirelength/p' $(BUILD)/report_congestion.log
congestion: $(BUILD)/reports/congestion.rpt

# Checks
equiv: $(PLACED).odb
	$(EQUIV) $(PLACED).v $(BUILD)/synth/stages $(BUILD)/equiv $(LANES) $(RTL_FILES)

check-floorplan: $(PLACED).odb
	@$(LAYOUT) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1; status=$$?; \
	grep -h "^PASS\|^FAIL\|^NOTE\|^check_floorplan" $(BUILD)/check_floorplan.log; exit $$status

early: $(PLACED).odb
	signoff run signoff/sic.toml -j $(THREADS) --early $(PLACED).def --out $(SIGNOFF)/early

ci-flow: place
	$(MAKE) check-floorplan
	$(MAKE) equiv
	$(MAKE) early

clean-flow:
	rm -rf $(BUILD)

# Unit benches of the primitives, FIFO, memories and datapath units
.PHONY: unit-tests
unit-tests:
	cd tests/unit && ./run.sh
	$(MAKE) -C tests/unit/ctrl
	$(MAKE) -C tests/unit/conv sim
include tests/sim.mk
include flow/backend.mk

# Integration notes: port timing by interface, the figure tables and the
# placed picture by unit. RUN names the run whose build the tables read.
.PHONY: port-timing integration-tables unit-picture
RUN                 ?=
SIGNOFF_REPORT      ?= $(SIGNOFF)/sic/report.json
INTEGRATION_FIGURES := doc/integration_figures.rst
INTEGRATION_TARGET  ?= integration-tables
UNIT_PICTURE        := doc/placement_units.png

$(REPORTS)/port_timing.tsv: $(BUILD)/final.odb scripts/port_timing.tcl $(SDC_FILES) flow/settings/pins.tcl
	@mkdir -p $(REPORTS)
	@THREADS=$(THREADS) $(LAYOUT) scripts/port_timing.tcl > $(REPORTS)/port_timing.log 2>&1 || { tail -n 30 $(REPORTS)/port_timing.log; exit 1; }
	@grep -h "^port_timing:" $(REPORTS)/port_timing.log
port-timing: $(REPORTS)/port_timing.tsv

integration-tables: scripts/integration_tables.py $(REPORTS)/port_timing.tsv
	$(if $(RUN),,$(error integration-tables: give the run that made the build, e.g. RUN=r06))
	python3 scripts/integration_tables.py --run $(RUN) --report $(SIGNOFF_REPORT) --build $(BUILD) \
		--target $(INTEGRATION_TARGET) --output $(INTEGRATION_FIGURES)

unit-picture: $(PLACED).def scripts/unit_picture.py
	$(if $(RUN),,$(error unit-picture: give the run that made the build, e.g. RUN=r06))
	$(KLAYOUT_PYTHON) scripts/unit_picture.py $(PLACED).def $(UNIT_PICTURE) --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
		--title "run $(RUN), detailed placement"

include tests/faults/faults.mk
include flow/eco_clip.mk
include flow/grade_1200.mk
include flow/eco_spare.mk
include flow/eco_metal.mk
include flow/eco_sat.mk
include flow/dense.mk
include flow/dense21.mk
include flow/dense22.mk
include flow/dense23.mk
