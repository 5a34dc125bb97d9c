export DESIGN_NAME     = fft_engine
export DESIGN_NICKNAME = fft_engine
export PLATFORM        = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE       = $(PROJECT_DIR)/constraints/flow.sdc

# libraries
# The first flavour gives the flops and clock buffers. The SRAM has one
# typical view, which both corners read.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = WC BC
export WC_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# core_clk's period, from the design description that the constraints and the power script also read
DESIGN_DESCRIPTION := $(PROJECT_DIR)/designs/fft_engine_1g2.json
CORE_PERIOD_PS := $(shell python3 -c 'import json, sys; clocks = {clock["port"]: clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"]}; print(round(clocks["core_clk"] * 1000))' $(DESIGN_DESCRIPTION) 2>/dev/null)
ifeq ($(CORE_PERIOD_PS),)
$(error no period for core_clk in $(DESIGN_DESCRIPTION))
endif

# synthesis
# With no adder map and no generic ABC pass in the coarse steps, ABC's speed
# script maps the lanes' products for delay. It left 18% of the cells in
# SLVT, under the cap of 25%. DFFHQx4, which has no scan twin, is kept out on
# make's command line because the platform sets DONT_USE_CELLS itself.
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = $(CORE_PERIOD_PS)
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_names.tcl

# floorplan
# OUTLINE_SIDE is the side of the bounding square. The northeast quarter is
# cut out for the router, so the core is an L.
export OUTLINE_SIDE ?= 158
export CORE_INSET    = 1.08
CORE_FAR            := $(shell awk 'BEGIN { printf "%.3f", $(OUTLINE_SIDE) - $(CORE_INSET) }')
export DIE_AREA      = 0 0 $(OUTLINE_SIDE) $(OUTLINE_SIDE)
export CORE_AREA     = $(CORE_INSET) $(CORE_INSET) $(CORE_FAR) $(CORE_FAR)
export BRICK_CHANNEL = 40
export EXCHANGE_GAP  = 20

# The pins are placed with the outline, since the notch edges lie inside the
# die where the pin placer does not go. The floorplan hook then cuts the
# notch out and swaps in the scan flops.
export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl

# repair
# Slews are repaired to 10% under the Liberty limit. Runs 23a and 25 had 22 and 40 pins at 0.327 ns at FF on one
# BUFx10 net of 108 loads, against the limit of 0.32 ns, which the flow's estimate had passed at half that slew;
# the flow's constraints now bound fanout at 64 loads (constraints/flow.sdc), where routed slews stayed under 0.21 ns.
export SLEW_MARGIN = 10

# placement
# Chains are stitched by location once global placement has placed the flops.
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.62
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/scan_stitch.tcl

# routing
# Signals stay on M1 to M7, and M1 is left to the cells' own pins.
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_pre.tcl

# Run 12 stopped the router after its third pass (passes 0 to 2 took 1 h 55 min at 8 threads, with 12,065,
# 1,036 and 537 violations after them). The route now runs on to pass 12 at most, so that one stubborn spot
# cannot hold the run for hours; what remains after it is listed as a routing miss.
export DETAILED_ROUTE_END_ITERATION = 12

# reports
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/upper_layer_rc.tcl

# clock tree
# The tree is built without timing repair; the post-tree hook reads the SDC again on the built tree (port
# budgets from the mean arrival), places the macros' clock pins 60 ps early, delays cfg_clk to core_clk's
# insertion and then repairs setup and hold at both corners.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_post.tcl
export PROJECT_SDC            = $(PROJECT_DIR)/constraints/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Hold is repaired to 12 ps, release 1.0's gap of 8.6 ps between the flow's view and the routed block at FF plus
# the block's +3.5 ps floor. Run 23a's one path with a larger gap (16.4 ps, a core_clk to cfg_clk crossing) is
# left to the ECO stage, which mends hold to the floor on the routed block: a 20 ps margin took 5,930 cells on the
# scan hops alone (run 24).
export HOLD_SLACK_MARGIN      = 12
# Setup is repaired to 15 ps: run 25 closed at +6 ps in the flow's view after global route (margin 5) and read
# +15.3 ps at sign-off, on the edge of release 1.2's +15 ps target.
export SETUP_SLACK_MARGIN     = 15

# final
# The fakeram macros come with an abstract only, so the merged GDS holds an empty cell for each.
export GDS_ALLOW_EMPTY = fakeram7_128x64
