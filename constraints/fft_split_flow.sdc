# Split constraints for the flow

create_clock -name clk -period 909 [get_ports clk]

source constraints/fft_split.sdc

# Scan enable
# scan_en is left free here so that repair sees the shift paths at the
# functional period and gives them hold buffers. Its own setup is left out
# at the functional period, because it changes only between shift and
# capture, at the shift period. The shift mode times it there.
set_false_path -setup -from [get_ports scan_en]
