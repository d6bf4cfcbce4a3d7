# Split partition

export DESIGN_NAME = fft_split
include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk

# Floorplan
export FLOORPLAN_DIE_WIDTH = 67.932
export FLOORPLAN_MIDDLE_BANKS = u_pair_store.*
export FLOORPLAN_PIN_ORDER = pair_in_* seq_* scan_in* rst_n clk scan_en scan_out* spec_out_*

# Clock tree stage repair
# With the platform's estimate, split-10's routed database read -1.9 ps of
# setup slack at SS against -24.2 ps extracted; at 1.1 times the resistance
# and capacitance per um it read -21.7 ps. The clock tree stage's repair then
# left -4.0 ps, and global route found -56.5 ps and repaired only to -25.5.
export CTS_SIGNAL_RC_SCALE = 1.1
