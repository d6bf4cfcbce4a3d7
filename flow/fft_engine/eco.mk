# Settings of the top's ECO rounds

# They stand apart from the flow settings, so that a change here reruns the
# ECO rounds alone (scripts/stage.py).

# ECO on the routed stage, with the partitions' margins
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 12
export ECO_SLVT_TARGET = 27.5
export ECO_SWAP_MARGIN = 20
# Every signal net loses its wires and is routed again from its guides. On
# top-31 and top-32 the route of the changed nets alone (1,572 on top-32, with
# the rest's wires kept) began at 21,217 and 22,326 violations in the
# crossbar's rows and stopped with DRT-1231 at the start of a later iteration
# on pins that the ECO never touched (top-32: u_crossbar/out_data[161] SE,
# then u_crossbar/hold_data[171] D); each retry routes from the start.
# The flow's route of the whole top from the same guides took 53 minutes
# to 6 violations.
export ECO_REROUTE = all
# A branch of the register tree whose leaves all stand more than 50 ps ahead
# of the 99th percentile of the top's register arrivals at SS takes a BUFx2
# on its input, up to four rounds (eco_leaf_window.tcl)
export ECO_LEAF_SPAN = 50
export ECO_LEAF_LATE = 99
export ECO_LEAF_ROUNDS = 4
export ECO_LEAF_BUFFER = BUFx2_ASAP7_75t_R
# A partition whose registers stand more than 8 ps off the top's mean at SS
# gains or loses a delay buffer ahead of its root gate (eco_trunks.tcl)
export ECO_TRUNK_TOLERANCE = 8
export ECO_TRUNK_DELAY_BUFFER = BUFx2_ASAP7_75t_R
# Leaves whose port registers all stand over 40 ps ahead of the latest
# port register at SS take a BUFx2 on their input, up to six rounds
# (port_window.tcl); clock sinks over 65 ps of slew at SS (60 ps at TT) move to
# the nearest leaf; drivers of nets within 15 ps of the 320 ps slew limit at
# SS are sized up, and where a cell input stays over, its loads over 250 ps
# get a BUFx4 (flow/fft_engine/eco_limits.tcl gives the reasons)
export ECO_PORT_SPAN = 40
export ECO_PORT_ROUNDS = 6
# Port registers past the 99th percentile of their arrivals by more than
# 5 ps move first to an earlier leaf within 40 um (eco_port_window.tcl)
export ECO_PORT_LATE = 99
export ECO_PORT_REACH = 40
export ECO_PORT_BUFFER = BUFx2_ASAP7_75t_R
export ECO_CLOCK_SLEW = 65
export ECO_SLEW_LIMIT = 320
export ECO_SLEW_MARGIN = 15
export ECO_SLEW_SPLIT = 250
export ECO_SPLIT_BUFFER = BUFx4_ASAP7_75t_L
# A cell with a pin within 0.3 um of a leftover violation on a supply net
# moves 0.648 um (12 sites) sideways, past the 0.544 um M7 strap and its
# stacks (flow/fft_engine/eco_leftover.tcl).
export ECO_LEFTOVER_REACH = 0.3
export ECO_LEFTOVER_SHIFT = 0.648

# The threshold round swaps to SLVT, three cells a path, the slowest stages
# of the setup paths under 10 ps at SS, while setup rises and hold at FF
# keeps the 12 ps margin, and the top's SLVT share stays at or under 28%
# (flow/common/eco_vt_round.tcl)
export ECO_VT_MARGIN = 10
export ECO_VT_CELLS = 3
export ECO_VT_SLVT_MAX = 28

# The route repair routes the nets that the second round's route left in
# violation again, with up to 64 iterations, and tries twice more on what
# remains (flow/common/eco_route_repair.tcl)
export ECO_REPAIR_ITERATIONS = 64
export ECO_REPAIR_ATTEMPTS = 3

# The hold threshold round swaps, four cells a path, the fastest data stages
# of the hold paths under 5 ps at FF to the next slower flavour, while hold
# rises and setup at SS keeps its margin or does not fall
# (flow/common/eco_hold_vt.tcl)
export ECO_HOLD_VT_MARGIN = 5
export ECO_HOLD_VT_CELLS = 4
