# Settings of the ECO stage on a routed partition

# They stand apart from the flow settings, so that a change here reruns the
# ECO stage alone (scripts/stage.py).

# ECO on the routed stage
# Setup and hold are repaired past zero, because the new route moves slack
# by a few ps, and flat timing over all levels reads hold inside a block 4 to
# 6 ps worse than the block alone. The Vt swap keeps 20 ps on every path that
# it slows, because it slows thousands of paths at once and one of them
# moved by 14 ps between repair and route on the split (record ECO on the
# routed partitions). The SLVT target sits under the 28% limit so that the
# later repairs cannot cross it.
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 12
export ECO_SWAP_MARGIN = 20
export ECO_SLVT_TARGET = 27.5
