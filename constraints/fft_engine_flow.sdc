# fft_engine constraints for the flow

set clk_period 909
set reg_clk_period 4000
set scan_mode free

source constraints/fft_engine.sdc

# scan enable
# scan_en is left free here so that repair sees the shift paths at the
# functional period and gives them hold buffers. Its own setup is left out
# at the functional period, because it changes only between shift and
# capture, at the shift rate. The shift mode times it there.
set_false_path -setup -from [get_ports scan_en]

# Data slew
# Sign-off allows 320 ps, but a partition's input wire runs on inside the
# partition past what the top sees: the pair bus reached the split's hold
# buffers at 793 ps and missed setup by 17.5 ps over all levels (run top-26).
# Repair at the top therefore aims at 200 ps.
set_max_transition 200 [current_design]
