# Scan shift and four-state reset simulations, included by the Makefile

SIM_BUILD     ?= build/simchecks
MACRO_MODELS  := $(sort $(wildcard models/*.v))
NETLIST_CELLS  = $(KIT_CELL_MODELS) $(KIT_EMPTY_MODELS)

.PHONY: scan-sim reset-sim reset-edge-sim FORCE

# Scan shift through the stitched chains
SCAN_NETLIST  ?= $(PLACED).v
SCAN_CHAINS   ?= $(BUILD)/scan_chains.tsv
SCAN_DIR      := $(SIM_BUILD)/scan

scan-sim: $(PLACED).odb
	@mkdir -p $(SCAN_DIR)
	@python3 tests/scan/chain_table.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) \
	  --out $(SCAN_DIR)/scan_chains.svh > $(SCAN_DIR)/chain_table.log || { echo "SCAN FAIL (chain table)"; exit 1; }
	@python3 tests/scan/vt_cells.py --netlist $(SCAN_NETLIST) --out $(SCAN_DIR)/vt_cells.v $(KIT_CELL_MODELS) > /dev/null
	@start=$$(date +%s.%N); \
	$(SIM) $(SIM_FLAGS) $(SIM_NETLIST_FLAGS) --top scan_shift_tb --timescale 1ns/1ps -I$(SCAN_DIR) \
	  $(NETLIST_CELLS) $(SCAN_DIR)/vt_cells.v $(MACRO_MODELS) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv \
	  > $(SCAN_DIR)/scan_shift.log 2>&1; status=$$?; \
	seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	grep -E '^(chain |scan_shift:)' $(SCAN_DIR)/scan_shift.log; \
	printf 'scan-sim: %s, %.1f s\n' $(SCAN_NETLIST) $$seconds; \
	if [ $$status -ne 0 ] || ! grep -qx 'SCAN PASS' $(SCAN_DIR)/scan_shift.log; then \
	  grep -q '^scan_shift:' $(SCAN_DIR)/scan_shift.log || tail -n 5 $(SCAN_DIR)/scan_shift.log; \
	  echo "SCAN FAIL (log: $(SCAN_DIR)/scan_shift.log)"; exit 1; \
	fi; \
	echo "SCAN PASS"

# Reset from unknown and from random start states, on the RTL and the synthesized netlist
RESET_RTL     ?= $(RTL_FILES)
RESET_NETLIST ?= $(NETLIST)
RESET_SEEDS   ?= 1 2 3
RESET_DIR     := $(SIM_BUILD)/reset
RESET_RUNS    := rtl_four_state $(addprefix rtl_random_,$(RESET_SEEDS)) netlist_four_state netlist_random_1

$(RESET_DIR)/rtl_%.run: RESET_SOURCES = $(KIT_CELL_MODELS) $(MACRO_MODELS) $(RESET_RTL)
$(RESET_DIR)/netlist_%.run: RESET_SOURCES = $(NETLIST_CELLS) $(RESET_DIR)/vt_cells.v $(MACRO_MODELS) $(RESET_NETLIST)
$(addprefix $(RESET_DIR)/,$(addsuffix .run,$(filter netlist_%,$(RESET_RUNS)))): $(RESET_DIR)/vt_cells.v
$(RESET_DIR)/%_four_state.run: RESET_OPTIONS = --seed 1
$(RESET_DIR)/%.run: RESET_OPTIONS = --seed $(lastword $(subst _, ,$*)) $(call SIM_RANDOM_START_OF,$(lastword $(subst _, ,$*)),sic_top)
$(RESET_DIR)/netlist_%.run: RESET_NETLIST_OPTIONS = $(SIM_NETLIST_FLAGS)

$(RESET_DIR)/vt_cells.v: $(RESET_NETLIST)
	@mkdir -p $(RESET_DIR)
	@python3 tests/scan/vt_cells.py --netlist $(RESET_NETLIST) --out $@ $(KIT_CELL_MODELS) > /dev/null

# One run: its result line goes to the .run file, and only the summary fails
$(RESET_DIR)/%.run: FORCE
	@mkdir -p $(RESET_DIR)
	@start=$$(date +%s.%N); \
	$(SIM) $(SIM_FLAGS) $(RESET_NETLIST_OPTIONS) $(RESET_OPTIONS) --top reset_tb --timescale 1ns/1ps \
	  $(RESET_SOURCES) tests/reset/reset_tb.sv > $(RESET_DIR)/$*.log 2>&1; status=$$?; \
	seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	result=$$(grep -E '^RESET (PASS|FAIL)$$' $(RESET_DIR)/$*.log | tail -n 1); \
	if [ $$status -ne 0 ] && [ "$$result" = "RESET PASS" ]; then result="exit $$status"; fi; \
	grep -E '^unknown:|expected' $(RESET_DIR)/$*.log | head -n 10; \
	printf '%-20s %-12s %6.1f s\n' $* "$${result:-no result}" $$seconds | tee $@

reset-sim: $(addprefix $(RESET_DIR)/,$(addsuffix .run,$(RESET_RUNS)))
	@passed=$$(cat $^ | grep -c ' RESET PASS '); \
	echo "reset-sim: $$passed of $(words $(RESET_RUNS)) runs passed"; \
	if [ $$passed -eq $(words $(RESET_RUNS)) ]; then echo "RESET PASS"; else echo "RESET FAIL"; exit 1; fi

# Reset synchronizers on the RTL: every synchronized reset changes on an edge
# of its clock, and an assertion split across an edge leaves no symbol open
RESET_EDGE_DIR := $(SIM_BUILD)/reset_edge

reset-edge-sim:
	@mkdir -p $(RESET_EDGE_DIR)
	@start=$$(date +%s.%N); \
	$(SIM) $(SIM_FLAGS) --seed 1 --top reset_edge_tb --timescale 1ns/1ps \
	  $(KIT_CELL_MODELS) $(MACRO_MODELS) $(RESET_RTL) tests/reset/reset_edge_tb.sv > $(RESET_EDGE_DIR)/reset_edge.log 2>&1; status=$$?; \
	seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	result=$$(grep -E '^RESET EDGE (PASS|FAIL)$$' $(RESET_EDGE_DIR)/reset_edge.log | tail -n 1); \
	grep -E '^reset_edge:' $(RESET_EDGE_DIR)/reset_edge.log; \
	printf 'reset-edge-sim: %.1f s\n' $$seconds; \
	if [ $$status -ne 0 ] || [ "$$result" != "RESET EDGE PASS" ]; then \
	  grep -v '^reset_edge:' $(RESET_EDGE_DIR)/reset_edge.log | tail -n 12; \
	  echo "RESET EDGE FAIL (log: $(RESET_EDGE_DIR)/reset_edge.log)"; exit 1; \
	fi; \
	echo "RESET EDGE PASS"
