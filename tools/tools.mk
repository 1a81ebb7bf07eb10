# Tool bindings of the fmd flow: synthesis, layout, simulation and equivalence

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# The testbenches are built by the simulator's compiling front end, which takes Verilator's
# options, so that they run as the sign-off's own testbench check runs them.
export BENCH_SIM ?= $(SIM_EXE) verilate

# synthesis
$(SYNTH_DIR)/fmd.v: $(RTL) $(FLOW_SDC_FILE) constraints/fmd_flow.sdc tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	FMD_RTL="$(RTL)" FMD_SDC=$(FLOW_SDC_FILE) NUM_CORES=$(NUM_CORES) \
	  $(SYNTH_EXE) tools/synth.tcl $(SYNTH_DIR) $(TAPS) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	tail -5 $(SYNTH_DIR)/synth.log

# the same synthesis with the units kept apart, for cell counts by unit only
$(UNIT_COUNT_DIR)/cells_by_module.rpt: $(RTL) constraints/fmd_flow.sdc tools/synth.tcl
	mkdir -p $(UNIT_COUNT_DIR)
	FMD_RTL="$(RTL)" FMD_SDC=constraints/fmd_flow.sdc NUM_CORES=$(NUM_CORES) FMD_KEEP_UNITS="$(UNIT_MODULES)" \
	  $(SYNTH_EXE) tools/synth.tcl $(UNIT_COUNT_DIR) $(TAPS) > $(UNIT_COUNT_DIR)/synth.log 2>&1 \
	  || { tail -40 $(UNIT_COUNT_DIR)/synth.log; exit 1; }

# layout steps run the flow's scripts in the place and route tool
PNR_RUN = $(PNR_EXE) -exit -no_init

# The layout tool's tree builder otherwise delays a whole tree for the hold of
# paths into a later one (its CTS-0957), which put the core tree 0.7 to 0.8 ns
# later with the leaf clock gates of release 1.1; hold repair covers those
# paths instead.
export CTS_TOOL_ARGS = -no_tree_balance

# lines of the layout tool's global route log that report overflow
ROUTE_OVERFLOW = grep -E "GRT-90(10|14|16)|Tightest area"
