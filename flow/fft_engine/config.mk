# fft_engine top level

export DESIGN_NAME = fft_engine
export DESIGN_NICKNAME = fft_engine
export PLATFORM = asap7

# partition views
export PARTITION_VIEWS ?= build/fft_engine/views
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/fft_lane.lef $(PARTITION_VIEWS)/fft_split.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/fft_lane_slow.lib $(PARTITION_VIEWS)/fft_split_slow.lib \
    $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/fft_lane_slow.lib $(PARTITION_VIEWS)/fft_split_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/fft_lane_fast.lib $(PARTITION_VIEWS)/fft_split_fast.lib

# synthesis
# The partitions come from their Liberty views, so their own top files are
# left out: the elaborator would otherwise hand their local parameters to the
# black boxes. The bank's view above lets it accept the unused bank wrapper.
export TOP_RTL ?= rtl/fft_pkg.sv $(filter-out rtl/fft_pkg.sv rtl/fft_lane.sv rtl/fft_split.sv,$(sort $(wildcard rtl/*.sv)))
export VERILOG_FILES = $(TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export YOSYS_FLAGS = -v 3 -m slang
export SDC_FILE = constraints/fft_engine_func.sdc
export CORNER = WC
# Keep every module whole, so that the placement region can name each cell
# of the control modules.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ASAP7_USE_VT = LVT RVT SLVT
# Map adders to parallel prefix trees, because the kit's adder cells ripple
# and the 32-bit column counters then miss the core period.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan
export PRE_FLOORPLAN_TCL = flow/fft_engine/outline.tcl
export TOP_ASPECT = 1.6
export TOP_END_REGION = 16.5
export TOP_STRIP_MIN = 80
# The die-area goal at RTL freeze is 165,300 um2. With the partitions' fixed
# outlines the row is 515.0 um wide, so the die is 517.536 x 319.14 um
# (1.622:1, strip 82.6 um).
export TOP_DIE_AREA_MAX = 165300
export TOP_ASPECT_TOLERANCE = 0.03
export PARTITION_CHANNEL = 10
export MACRO_PLACEMENT_TCL = flow/fft_engine/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export POST_FLOORPLAN_TCL = flow/fft_engine/scan.tcl
export PDN_TCL = flow/fft_engine/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PRE_IO_PLACEMENT_TCL = flow/fft_engine/pins.tcl
export PRE_GLOBAL_PLACE_TCL = flow/fft_engine/pre_place.tcl
export CLUSTER_INSTANCES = u_lane_gate* u_split_gate* u_sequencer* u_register_file* u_register_port* u_core_reset* u_register_reset*
export CLUSTER_NEIGHBOURS = u_input_port*
export CLUSTER_REACH = 150
# Lock the root gates where global placement put them, and put a respin spare
# group beside each and beside the input port's valid register.
export POST_GLOBAL_PLACE_TCL = flow/fft_engine/spare_groups.tcl
export PRE_DETAIL_PLACE_TCL = flow/fft_engine/release_regions.tcl
# Let the legalizer move a cell up to 60 um, because global placement can
# leave one over a partition, 50 um from the strip.
export DETAIL_PLACEMENT_ARGS = -max_displacement {60 60}
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# spares
# The share is set above the 2% target because repair and the clock tree add
# about a fifth to the cell area after this point. They are placed ahead of
# global placement (pre_place.tcl).
export SPARE_PITCH = 35
export SPARE_SHARE = 2.5

# scan chains and clock tree
# The top's own flops form three chains on clk and one on reg_clk, after the
# partitions' twenty. The tree balances the partitions' clock pins with the
# insertion delay that their timing views give.
export PRE_CTS_TCL = flow/common/cts_pre.tcl
export POST_CTS_TCL = flow/common/cts_post.tcl
export FLOW_SDC_FILE = constraints/fft_engine_flow.sdc
export SCAN_CHAINS = clk 3 reg_clk 1
export SCAN_FIRST_PORT = 20
# Stitch in rows that loop from the scan pins, because chains in columns
# ended up to 385 um from scan_out and missed its budget.
export SCAN_CHAIN_BANDS = rows
export SPARE_FLOPS_ON_LEAVES = 0
export SKIP_CTS_REPAIR_TIMING = 1
# Build the register tree over the strip alone, and hang the flops in the
# channels on risers of two BUFx16f steps fed one level above the nearest
# leaf. A tree over the whole die put its branch points in the channels and
# clocked the east strip up to 170 ps late, and its hold repair then stalled
# at -38.8 ps with 3,700 buffers.
export CLOCK_RISERS_ABOVE = 86
export CLOCK_RISERS_TCL = flow/fft_engine/risers.tcl
export CLOCK_RISER_PITCH = 125
export CLOCK_RISER_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_RISER_LEVELS_UP = 1
# Each riser step drives its flops through taps of up to six flops within
# 30 um.
export CLOCK_RISER_TAP_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_RISER_TAP_FLOPS = 6
export CLOCK_RISER_TAP_SPAN = 30

# Repeat each root gate's trunk every 100 um and delay the gate until its
# partition's registers meet the top's mean arrival at SS.
export CLOCK_TRUNKS_TCL = flow/fft_engine/trunks.tcl
export CLOCK_TRUNK_PITCH = 100
export CLOCK_TRUNK_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_TRUNK_GATE = ICGx4_ASAP7_75t_R
export CLOCK_TRUNK_DELAY_BUFFER = BUFx2_ASAP7_75t_R
export CLOCK_TRUNK_TOLERANCE = 8
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10
# The clock tree stage repairs hold at the crossbar's registers with 35 ps
# more than the clock's 8 ps of hold uncertainty. On top-28's tree their
# captures from the lanes read +10.0 ps at FF there and -24.8 ps with the
# trunks globally routed, and repair at global route then spent 80 minutes
# on 1,093 endpoints. A 45 ps margin on every register (top-29) stopped
# with RSZ-0064 at -69.4 ps on the register file's scan input.
export CTS_HOLD_PINS = u_crossbar/*
export CTS_HOLD_PIN_UNCERTAINTY = 43
export SKIP_REPORT_METRICS = 1

# routing and final report
# Repair at global route runs. It once stalled for over ten minutes on the
# scan_out ports' paths, and the routed top then landed at -82 ps (run
# top-19). With the partitions at one insertion delay it ended at -5.7 ps on
# one endpoint, scan_out[16], in a 14-minute stage (run top-27).
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = flow/fft_engine/clock_routes.tcl
# The detailed router stops after its eighth iteration (0 to 7). On top-30
# the violations stood at 45, 44 and 44 in iterations 5 to 7, and the next,
# on stubborn tiles, grew to 48.9 GB on four threads and past 34 GB within
# a minute on six, and the machine killed it both times. The ECO stage moves the
# cells at what is left and routes those nets again (eco_leftover.tcl).
export DETAILED_ROUTE_END_ITERATION = 7
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# The top's GDS carries the partitions' routed layouts, from the stage that
# wrote their views.
export PARTITION_STAGE ?= 7_eco
export ADDITIONAL_GDS = build/fft_lane/results/asap7/fft_lane/base/$(PARTITION_STAGE).gds \
    build/fft_split/results/asap7/fft_split/base/$(PARTITION_STAGE).gds
