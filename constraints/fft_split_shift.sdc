# Split constraints, scan shift mode

create_clock -name clk -period 10000 [get_ports clk]

# Reset
# The top keeps the core reset released in shift, so rst_n carries no
# transition here. scan_en is left free, so that its rise before shift and
# its fall before capture are timed from its port budget.
set_case_analysis 1 [get_ports rst_n]

source constraints/fft_split.sdc
