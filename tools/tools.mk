# Tool commands, included by the Makefiles

# simulation
SIM            ?= poppy sim
SIM_THREADS    ?= 4
SIM_FLAGS      ?= --threads $(SIM_THREADS)
VERILATE       ?= poppy verilate

# netlist runs on the kit's cell models, without their timing checks
SIM_NETLIST_FLAGS ?= -nospecify

# random two-state start of one module: $(call SIM_RANDOM_START_OF,SEED,MODULE)
SIM_RANDOM_START_OF = --two-state=random:$(1) --two-state-module $(2)

# kit cell models for simulation of RTL that instantiates kit cells
KIT_VERILOG    ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS = $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(KIT_VERILOG)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $(KIT_VERILOG)/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(KIT_VERILOG)/asap7sc7p5t_AO_RVT_TT_201020.v $(KIT_VERILOG)/asap7sc7p5t_OA_RVT_TT_201020.v
# taps, fillers and decaps of a placed netlist
KIT_EMPTY_MODELS = $(KIT_VERILOG)/empty.v

# synthesis, layout and equivalence
SYNTH          ?= gatesyn tools/synth.tcl
# the synthesis log's summary line of cells, registers and the clock estimate
SYNTH_SUMMARY  ?= grep -h "FLOW-040"
LAYOUT         ?= laypnr -exit -no_splash
EQUIV          ?= sh tools/equiv.sh
# the same check where the netlist must differ from the RTL
EQUIV_DIFFERS  ?= sh tools/equiv.sh --differs
# the router's incremental session and routed repair, for the ECO stages
export LAYOUT_ECO_HOOKS ?= tools/layout_eco.tcl
# the router's checks, trials, finishing and routed repair, for every layout stage
export LAYOUT_ROUTE_HOOKS ?= tools/layout_route.tcl
