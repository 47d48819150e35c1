# Possumhaw-PCU flow settings

export DESIGN_NAME = pcu
export DESIGN_NICKNAME = pcu
export PLATFORM = asap7

RTL_DIR ?= rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE = constraints/pcu_flow.sdc

# Slang reads every file at once, so the package needs no place in the order.
export SYNTH_HDL_FRONTEND = slang

# memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                        $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# threshold voltages, the first for flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# signal layers, M8 and M9 being left to the chip's straps
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# corners for timing repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export CORNER = WC
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# Register arrays are mapped to flops as they are read (flow/synth_memories.tcl).
export SYNTH_CANONICALIZE_TCL = flow/synth_memories.tcl
# ABC's area script maps for delay here. It met the core period at placement
# where the speed script missed by 146 ps, for 14% more cells.
export ABC_AREA = 1
# The SDC creates its clocks in a file it sources, where the flow does not
# look for the period.
export ABC_CLOCK_PERIOD_IN_PS = 941

# floorplan
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 1.4
export CORE_MARGIN = 2.16
# The core height of RTL freeze (85ca683), derived from its area at 53%.
# The port registers added later take utilization to about 53.8%.
export FROZEN_CORE_HEIGHT = 252.72
export POST_FLOORPLAN_TCL = flow/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = flow/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = flow/connect_supplies.tcl


# clock tree
# Each memory clock pin gets its own buffer, fed from the free register tree
# at the arrival that brings the pin to the register mean, the control clock
# is delayed to the core clock and the constraints are re-read before repair
# (flow/clock_tree_finish.tcl). SLVT BUFx16f in clusters of 20 gave the
# lowest insertion of eight trial trees (runs/clock_tree.rst).
export PRE_CTS_TCL = flow/clock_tree_prepare.tcl
export POST_CTS_TCL = flow/clock_tree_finish.tcl
export FLOW_SDC = constraints/pcu_flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
export HOLD_SLACK_MARGIN = 10
# Setup is repaired to 10 ps here and to 30 ps at the end of global route
# (flow/global_route_finish.tcl), the loss measured from global to detailed
# routing in the first pass.
export SETUP_SLACK_MARGIN = 10
export CLOCK_MEMORY_CELL = BUFx4_ASAP7_75t_L
export CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L
# A leaf of the register tree farther than this (um) from its parent is fed
# from the tree by arrival. It is the distance from the centre to a corner
# of a third-level region of the tree (71 x 59 um), which holds a leaf that
# its own branch serves.
export CLOCK_LEAF_REACH = 65
# Placement parasitics put the core tree's mean 27 ps later against its
# routed mean than the control chain's, at SS (runs/clock_tree.rst).
export CLOCK_CTRL_CORRECTION = 27

# global route
export PRE_GLOBAL_ROUTE_TCL = flow/global_route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = flow/global_route_finish.tcl
# Routed slews came out 18 to 22% above the global-route estimate in the
# first pass, so design repair here keeps that much below the limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SKIP_INCREMENTAL_REPAIR = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# engineering change
# Setup may fall to the margin (ps) while SLVT cells are swapped to LVT. The
# repair with new wires runs when setup is below that margin, or hold,
# slew, capacitance or an output buffer is missed. It aims at the same setup
# margin, a hold margin (ps) and a slew and capacitance margin (percent),
# which cover the nets that it changes until the finishing stage extracts
# them. Cells are added only with ECO_NEW_WIRES. Its detailed
# route runs in a session of its own (flow/eco_route.tcl) along every net's
# guides, needs about the time and memory of the routing stage, and takes
# up old wires around at most ECO_ROUTE_ACCESS_RETRIES pins that lost
# their access (flow/eco_route.tcl).
export ECO_SLVT_SHARE = 24.5
export ECO_SETUP_MARGIN = 15
export ECO_ROUTE_ACCESS_RETRIES = 5
export ECO_ROUTE_ACCESS_RADIUS = 20
export ECO_HOLD_MARGIN = 8
export ECO_SLEW_MARGIN = 10
export ECO_PORT_BUFFER = BUFx4_ASAP7_75t_L
export ECO_ROUTE_ITERATIONS = 20
export ECO_NEW_WIRES = 1

# finish
export GDS_ALLOW_EMPTY = fakeram.*
