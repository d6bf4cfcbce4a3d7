# Split ECO settings

# The setup repair sizes cells and swaps pins only. Every run that could
# buffer, clone, unbuffer or swap thresholds stopped with RSZ-0074 on the
# global route of u_multiplier.re_negative[12] on split-10, the last at
# -18.6 ps; sizing and pin swaps alone took it from -24.2 to +4.7 ps with 68
# cells sized up.
export ECO_SETUP_OPTIONS = -sequence sizeup,swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
  -skip_last_gasp -skip_vt_swap -skip_crit_vt_swap

# Only the nets that the repairs change lose their wires, as on the lane.
export ECO_REROUTE = changed

# Before the repairs, clock buffers of the setup misses' flops may take a
# faster or slower master where that gains setup and keeps hold
# (flow/fft_split/eco_clock.tcl). On split-11's routed database four leaf
# and branch buffers in SLVT took setup from -11.2 to -5.4 ps, with hold at
# FF unchanged at +12.0 ps.
export ECO_CLOCK_TCL = $(CURDIR)/flow/fft_split/eco_clock.tcl
export ECO_CLOCK_GAIN = 0.5
export ECO_CLOCK_PATHS = 200
export ECO_CLOCK_ROUNDS = 6
# The threshold round after the repairs (flow/common/eco_vt_round.tcl): up
# to three of the slowest stages on each path under 2 ps, while the SLVT
# share stays at or under the 28% limit.
export ECO_VT_MARGIN = 2
export ECO_VT_CELLS = 3
export ECO_VT_SLVT_MAX = 28
