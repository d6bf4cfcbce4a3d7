# Settings of the top's ECO rounds

# They stand apart from the flow settings, so that a change here reruns the
# ECO rounds alone (scripts/stage.py).

# ECO on the routed stage, with the partitions' margins
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 12
export ECO_SLVT_TARGET = 27.5
export ECO_SWAP_MARGIN = 20
export ECO_REROUTE = changed
# Taps of up to six flops within 30 um on each riser step (the ECO's last
# round)
export ECO_RISER_TAP_BUFFER = BUFx4_ASAP7_75t_L
export ECO_RISER_TAP_FLOPS = 6
export ECO_RISER_TAP_SPAN = 30
# Delay the output buffer's data registers that miss setup from
# m_axis_tready, one BUFx2 for every 15 ps short of a 10 ps margin, at most
# two (the ECO's fourth round)
export ECO_SKEW_REGISTERS = u_output_port/m_axis_tdata*
export ECO_SKEW_BUFFER = BUFx2_ASAP7_75t_R
export ECO_SKEW_MARGIN = 10
export ECO_SKEW_STEP = 15
export ECO_SKEW_MAX = 2
# The fifth round: port registers later than 626 ps (derated SS) lose
# delay buffers; clock sinks over 65 ps of slew at SS (60 ps at TT) move to
# the nearest leaf; drivers of nets within 15 ps of the 320 ps slew limit at
# SS are sized up, and where a cell input stays over, its loads over 250 ps
# get a BUFx4 (flow/fft_engine/eco_limits.tcl gives the reasons)
export ECO_PORT_CEILING = 626
export ECO_CLOCK_SLEW = 65
export ECO_SLEW_LIMIT = 320
export ECO_SLEW_MARGIN = 15
export ECO_SLEW_SPLIT = 250
export ECO_SPLIT_BUFFER = BUFx4_ASAP7_75t_L
