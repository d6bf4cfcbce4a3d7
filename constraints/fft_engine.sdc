# fft_engine constraints shared by both modes

# Times are in ps and loads in fF, as in the ASAP7 libraries. The mode file
# sets clk_period, reg_clk_period and scan_mode before it sources this file.

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode
# The functional mode holds scan_en at 0. The shift mode and the flow leave
# it free, and it is timed below.
if {$scan_mode eq "0"} {
    set_case_analysis 0 [get_ports scan_en]
}
if {$scan_mode eq "1"} {
    # Hold both resets inactive while shifting, because the reset synchronizers
    # are outside the chains and would clear the flops that they feed.
    set_case_analysis 1 [get_ports {rst_n reg_rst_n}]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port clocks at their registers' mean arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# input stream, west edge
set input_stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_clock -max 360 $input_stream_in
set_input_delay {*}$core_clock -min 0 $input_stream_in
set_output_delay {*}$core_clock -max 360 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_tready]

# output stream, east edge
set output_stream_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core_clock -max 410 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_clock -max 410 $output_stream_out
set_output_delay {*}$core_clock -min 0 $output_stream_out

# register port, south edge
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_clock -max 2000 $register_in
set_input_delay {*}$register_clock -min 0 $register_in
set_output_delay {*}$register_clock -max 2000 $register_out
set_output_delay {*}$register_clock -min 0 $register_out

# scan ports, south edge
# Chains 0 to 22 run on clk (four in each partition and three of the top's)
# and chain 23 on reg_clk. Each port gets 40% of its clock's period outside.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$core_clock -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]
set register_scan_budget [expr {0.4 * $reg_clk_period}]
set_input_delay {*}$register_clock -max $register_scan_budget [get_ports {scan_in[23]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$register_clock -max $register_scan_budget [get_ports {scan_out[23]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[23]}]

# scan enable, south edge
# scan_en feeds every scan flop's SE, the root clock gates' test enable and
# the partitions' reset ORs straight from its pin. It changes between shift
# and capture at the shift rate, so it takes the scan ports' 40% share of
# each clock's period, against clk and against reg_clk.
if {$scan_mode ne "0"} {
    set scan_enable [get_ports scan_en]
    set_input_delay {*}$core_clock -max $scan_budget $scan_enable
    set_input_delay {*}$core_clock -min 0 $scan_enable
    set_input_delay {*}$register_clock -max $register_scan_budget -add_delay $scan_enable
    set_input_delay {*}$register_clock -min 0 -add_delay $scan_enable
    # Each domain's flops are timed against their own clock's copy of the
    # budget, because the tester moves scan_en in step with both clocks. The
    # copy on the other clock is bounded by the capturing clock's period
    # instead of the one core period of the register handshake.
    set_max_delay $reg_clk_period -ignore_clock_latency -from [get_clocks clk] -through $scan_enable -to [get_clocks reg_clk]
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -through $scan_enable -to [get_clocks clk]
}

# clock crossings
# The register handshake holds address, write data and read data stable for
# two synchronizer cycles before they are sampled, so one core period bounds
# every path from reg_clk to clk and back.
set_max_delay 909 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Bound the acknowledge and read data like the request.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# asynchronous resets
if {$scan_mode ne "1"} {
    # rst_n and reg_rst_n assert asynchronously and are released through
    # reset_sync, so only their wire to the synchronizers is bounded.
    set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
    # Hold has no meaning for an asynchronous input.
    set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
}
