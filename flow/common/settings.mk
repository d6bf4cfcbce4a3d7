# Partition flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_COMMON := $(PROJECT_ROOT)/flow/common

export PLATFORM = asap7

# Libraries and banks
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The RTL list is the one that sign-off reads, from the level's design file.
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PROJECT_ROOT)/designs/$(DESIGN_NAME).json))
export SYNTH_HDL_FRONTEND = slang
export YOSYS_FLAGS = -v 3 -m slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/$(DESIGN_NAME)_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Map with the ABC script that meets the delay target. The default script
# mapped the multiplier's carry chains as ripple adders, 218 ps short at
# placement. This one costs about 40% more logic area and maps more SLVT.
export ABC_AREA = 1

# Floorplan
# Both partitions stand in one row of the same height. The height makes the
# top a 1.6:1 die with an 80 um strip (doc/implementation.rst, Top outline):
# 1.6 (h + 86) = (4 A_lane + A_split) / h + 73 gives h = 245 um for the
# first synthesis. A 40 um strip left the crossbar's buses about 7,500 tiles
# short of horizontal tracks. The height must at least hold a column of five
# banks over a 10 um strip for the port registers.
export FLOORPLAN_UTILIZATION = 54
export FLOORPLAN_CORE_HEIGHT = 245

# Outline at RTL freeze
# The outlines follow the locked die-area goals: the signed-off routed area
# (lane-8, split-8) at 54% of the core less the banks, at one common height.
# The goals count the standard cells without the taps. The floorplan check
# counts cells and taps and wants 53% to 54%, so each width here is the
# widest on the 0.054 um site grid that keeps the die inside its goal:
# lane 93.528 x 234.36 um (21,919 um2, 7,630 um2 of cells and taps at
# 53.8%), split 67.932 x 234.36 um (15,921 um2, 5,953 um2 at 53.8%). The
# height is 434 row pairs, a core of 232.2 um, which holds the bank column
# (224 um).
export FLOORPLAN_DIE_HEIGHT = 234.36
export FLOORPLAN_COLUMN_BANKS = 5
export FLOORPLAN_PORT_STRIP = 10
export PRE_FLOORPLAN_TCL = $(FLOW_COMMON)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_COMMON)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_COMMON)/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_COMMON)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/post_place.tcl

# Spares
# The share is set above the 2% target because repair and the clock tree add
# about a fifth to the cell area after this point.
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/spares.tcl
export SPARE_PITCH = 35
export SPARE_SHARE = 2.5

# Scan chains and clock tree
# The chains are stitched by location ahead of the tree. The flow's SDC keeps
# scan_en free from here on, so that the shift paths get hold repair.
export PRE_CTS_TCL = $(FLOW_COMMON)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_COMMON)/cts_post.tcl
export FLOW_SDC_FILE = $(PROJECT_ROOT)/constraints/$(DESIGN_NAME)_flow.sdc
export SCAN_CHAINS = clk 4
export SCAN_FIRST_PORT = 0
export SPARE_FLOPS_ON_LEAVES = 1
# A spare group whose flops hang more than 40 um from their leaves gets a
# clock buffer of its own at the group (cts_post.tcl)
export SPARE_CLOCK_REACH = 40
export SPARE_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10

# Insertion delay
# Every partition's tree reaches its registers at one mean insertion delay
# at SS, so that the top reaches each partition's clock pin that long ahead
# of its own registers. Delay buffers between the clock port and the tree's
# root make up what the tree leaves short, each about 26 ps. With placement
# parasitics, the measure that the clock tree stage takes, the trees of runs
# lane-8 and split-8 read 272.6 and 245.1 ps; the target stands above both.
export CLOCK_INSERTION_TARGET = 290
export CLOCK_INSERTION_BUFFER = BUFx4_ASAP7_75t_L
export SKIP_REPORT_METRICS = 1

# Routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
