# Output buffer clocks, an ECO step on the routed top

# After three ECO rounds every setup miss of the top (86 endpoints in
# sign-off, 101 in the flow's constraints) ended at the output buffer's data
# registers, from m_axis_tready through the load enable's fan-out (run
# top-23). Those registers are clocked 539 to 583 ps at SS, ahead of the
# mean arrival that the port budgets count from, and their data inputs keep
# at least 31.9 ps of hold at FF and their outputs 191.8 ps of setup. Each
# one with less than ECO_SKEW_MARGIN of setup slack gets one delay buffer in
# front of its clock pin for every ECO_SKEW_STEP of slack that it lacks, at
# most ECO_SKEW_MAX; the round's hold repair then sees the new arrivals.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set delay_cell $::env(ECO_SKEW_BUFFER)
set margin $::env(ECO_SKEW_MARGIN)
set step $::env(ECO_SKEW_STEP)
set most $::env(ECO_SKEW_MAX)
set registers [get_cells $::env(ECO_SKEW_REGISTERS)]
if {![llength $registers]} {
  utl::error FLW 898 "eco_ports: no register matches $::env(ECO_SKEW_REGISTERS)"
}
set delayed 0
set added 0
foreach cell $registers {
  set name [get_full_name $cell]
  set slack [get_property [get_pins -of_objects $cell -filter "lib_pin_name == D"] slack_max]
  if {![string is double -strict $slack] || $slack >= $margin} {
    continue
  }
  set count [expr {min($most, int(ceil(($margin - $slack) / double($step))))}]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    # The database keeps the brackets of a flop's name escaped
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 899 "eco_ports: no instance $name in the database"
  }
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  for {set k 1} {$k <= $count} {incr k} {
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] \
      -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
      -buffer_name clk_skew_[incr added] -net_name clk_skew_${added}_net]
    [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
  }
  incr delayed
}
puts "eco_ports: $added delay buffers ahead of $delayed of [llength $registers] registers"
