# Flat timing across the hierarchy

set skew_limit $::env(FLAT_SKEW_LIMIT)
set report_dir $::env(FLAT_REPORT_DIR)
source [file join [file dirname [info script]] flat_session.tcl]

# Report setup and hold
file mkdir $report_dir
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
foreach {check value} [list setup $setup_wns hold $hold_wns] {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    abort "no $check path was timed"
  }
}
sta::redirect_file_begin $report_dir/paths_${mode}_${corner}.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1
sta::redirect_file_end
if {$setup_wns < 0} {
  lappend failures [format "setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
}
if {$hold_wns < 0} {
  lappend failures [format "hold WNS %.1f ps" $hold_wns]
}

# Measure the clock arrival at every register of clk
set falling [all_registers -fall_clock clk -clock_pins]
if {[llength $falling]} {
  lappend failures "[llength $falling] registers on the falling edge of clk are not measured"
}
set earliest {}
set latest {}
set unclocked 0
set spread {}
set registers [all_registers -rise_clock clk -clock_pins]
foreach pin $registers {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    incr unclocked
    continue
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
  set name [get_full_name $pin]
  set group [expr {[regexp {^(u_lane[0-9]+|u_split)/} $name -> level] ? $level : "top"}]
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    append group " banks"
  }
  if {![dict exists $spread $group]} {
    dict set spread $group [list $arrival $arrival 0 0.0]
  }
  lassign [dict get $spread $group] low high count sum
  dict set spread $group [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] [incr count] [expr {$sum + $arrival}]]
}
dict for {group range} $spread {
  puts [format "flat_timing: %s: clock arrival %s %.1f to %.1f ps (%d pins)" $session $group {*}[lrange $range 0 2]]
}
if {$unclocked} {
  lappend failures "$unclocked of [llength $registers] register clock pins have no arrival of clk"
}
if {$earliest eq ""} {
  abort "no register of clk has a clock arrival"
}
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts [format "flat_timing: %s: earliest clock %.1f ps at %s" $session {*}$earliest]
puts [format "flat_timing: %s: latest clock %.1f ps at %s" $session {*}$latest]
if {$skew > $skew_limit} {
  lappend failures [format "skew %.1f ps over the limit of %s ps" $skew $skew_limit]
}

# Report the register that the port delays count from
set reference [array names ::clock_arrival::chosen clk,*]
if {[llength $reference] != 1} {
  abort "the SDC gave clk [llength $reference] reference registers"
}
set reference_pin $::clock_arrival::chosen([lindex $reference 0])
set count 0
set sum 0.0
dict for {group range} $spread {
  incr count [lindex $range 2]
  set sum [expr {$sum + [lindex $range 3]}]
}
if {![dict exists $spread top]} {
  abort "the top has no register of clk"
}
lassign [dict get $spread top] - - own_count own_sum
puts [format "flat_timing: %s: port delays count from %s at %.1f ps; the top's own %d registers average %.1f ps, all %d %.1f ps" \
  $session [get_full_name $reference_pin] [get_property $reference_pin arrival_max_rise] \
  $own_count [expr {$own_sum / $own_count}] $count [expr {$sum / $count}]]

# Summary
foreach failure $failures {
  puts "flat_timing: $session: FAIL $failure"
}
set result [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "flat_timing: mode=%s corner=%s wns_ps=%.1f tns_ps=%.1f hold_ps=%.1f skew_ps=%.1f registers=%d parasitics=%s unannotated_drivers=%d result=%s" \
  $mode $corner $setup_wns $setup_tns $hold_wns $skew [llength $registers] $parasitics $unannotated $result]
exit [expr {$result eq "PASS" ? 0 : 1}]
