# Flat timing session over all levels

# Reads every level's netlist and parasitics into one OpenSTA session, with
# the top's constraints of FLAT_MODE at FLAT_CORNER, and leaves in
# $failures what the session found wrong with its inputs. The flat timing
# check (scripts/flat_timing.tcl) and the top's flat threshold round
# (flow/fft_engine/eco_flat_select.tcl) source it.

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set dropped_spef [expr {[info exists ::env(FLAT_DROP_SPEF)] ? $::env(FLAT_DROP_SPEF) : ""}]
set session "$mode $corner"
set failures {}

proc abort {message} {
  puts "flat_timing: $::session: $message"
  puts "flat_timing: mode=$::mode corner=$::corner result=FAIL"
  exit 1
}

# Check the inputs
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [dict get {slow SS fast FF} $corner]
set libraries {}
foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach threshold {LVT RVT SLVT} {
    set pattern asap7sc7p5t_${group}_${threshold}_${corner_tag}_nldm_${version}.lib*
    set found [glob -nocomplain $library_dir/$pattern]
    if {[llength $found] != 1} {
      abort "expected one Liberty file $pattern, found [llength $found]"
    }
    lappend libraries {*}$found
  }
}
# The bank has only a typical view, which serves every corner.
lappend libraries $library_dir/fakeram_256x64.lib

set levels {fft_lane fft_split fft_engine}
set sdc constraints/fft_engine_$mode.sdc
set inputs [list {*}$libraries $sdc]
foreach level $levels {
  lappend inputs $::env(FLAT_NETLIST_$level)
}
foreach input $inputs {
  if {![file readable $input]} {
    abort "missing $input"
  }
}

# Read the cells and the netlists
foreach library $libraries {
  read_liberty $library
}
foreach level $levels {
  read_verilog $::env(FLAT_NETLIST_$level)
}
if {[catch {link_design -no_black_boxes fft_engine} message]} {
  abort "link failed, a cell or module has no definition: $message"
}
puts "flat_timing: $session: linked [llength [get_cells -hierarchical *]] instances"

# Read the parasitics of every copy
# The top comes first. OpenSTA joins a partition's port nets to the top's
# network for the same net, and a later top-level read would replace that
# network with the top's part alone.
set copies {{} fft_engine u_lane0 fft_lane u_lane1 fft_lane u_lane2 fft_lane u_lane3 fft_lane u_split fft_split}
set spef_read 0
foreach {instance level} $copies {
  if {$instance ne ""} {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || [get_property $cell ref_name] ne $level} {
      abort "the top has no $level instance named $instance"
    }
  }
  set name [expr {$instance eq "" ? "the top" : $instance}]
  if {$instance in $dropped_spef || ($instance eq "" && "top" in $dropped_spef)} {
    puts "flat_timing: $session: parasitics of $name left out on request"
    continue
  }
  set spef $::env(FLAT_SPEF_$level)
  if {![file readable $spef]} {
    lappend failures "missing parasitics $spef for $name"
    continue
  }
  set path_option [expr {$instance eq "" ? {} : [list -path $instance]}]
  sta::redirect_string_begin
  set status [catch {read_spef {*}$path_option $spef} message]
  set spef_log [sta::redirect_string_end]
  if {$status} {
    abort "read_spef failed on $spef for $name: $message"
  }

  # Count names that the netlist lacks, because a stale SPEF reads with warnings only
  set unknown [regexp -all -line {^Warning 16(4[7-9]|5[0-7]):} $spef_log]
  if {$unknown} {
    regexp -line {^Warning 16(4[7-9]|5[0-7]):.*$} $spef_log first
    puts "flat_timing: $session: $first"
    lappend failures "$unknown names in $spef for $name are not in the netlist"
  }
  incr spef_read
  puts "flat_timing: $session: read $spef for $name"
}

# Find the root clock gates, whose clock reaches a partition
set root_gates {}
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  set output [get_pins -of_objects $gate -filter "direction == output"]
  foreach cell [get_fanout -from $output -flat -only_cells -endpoints_only] {
    if {[regexp {^(u_lane[0-9]+|u_split)/} [get_full_name $cell]]} {
      lappend root_gates $gate
      break
    }
  }
}
if {[llength $root_gates] != [llength $copies] / 2 - 1} {
  abort "found [llength $root_gates] root clock gates for [expr {[llength $copies] / 2 - 1}] partitions"
}

# Read the constraints with a built tree
# Hold the root gates shut while the SDC is read, so that at_mean_arrival
# picks the ports' reference register among the top's own registers, as
# sign-off does with the partitions as views.
set_disable_timing -from CLK -to GCLK $root_gates
set ::clock_tree_built 1
source $sdc
unset_disable_timing -from CLK -to GCLK $root_gates
set_propagated_clock [all_clocks]

# The top's constraints see the partitions as views and give the banks no
# derate of their own. Give the banks the 10% that the partitions use,
# because they have only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# OpenSTA passes no rising edge through an integrated clock gate whose test
# enable is held at 1, so in shift mode every register behind the root gates
# would be left unclocked. Holding the test enable at 0 instead leaves the
# enable free, and the clock then takes the same arc through the gate.
if {$mode eq "shift"} {
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
  if {[llength $gates]} {
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  }
  puts "flat_timing: $session: test enable of [llength $gates] clock gates held at 0"
}

# Leave out the scan input checks in function mode
# ASAP7's scan flop has a setup and hold check on SI without a condition
# beside the two that need SE, and OpenSTA keeps that one with SE held at 0,
# so scan_in and every chain link would be timed as data at 1.1 GHz. Only
# flops whose SE this session holds at 0 lose it, and the shift sessions time
# the same paths with SE at 1.
if {$mode eq "func"} {
  set flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]
  set held {}
  set free {}
  foreach pin [get_pins -quiet -of_objects $flops -filter "lib_pin_name == SE"] {
    if {[sta::pin_sim_logic_value $pin] eq "0"} {
      lappend held [$pin instance]
    } else {
      lappend free [get_full_name $pin]
    }
  }
  if {[llength $held] + [llength $free] != [llength $flops]} {
    abort "found [expr {[llength $held] + [llength $free]}] SE pins on [llength $flops] scan flops"
  }
  if {[llength $free]} {
    puts "flat_timing: $session: SE not held at 0 at [lindex $free 0]"
    lappend failures "[llength $free] of [llength $flops] scan flops have SE not held at 0"
  }
  if {[llength $held]} {
    set_disable_timing -from CLK -to SI $held
  }
  puts "flat_timing: $session: SI checks of [llength $held] scan flops left out, SE held at 0"
}

# Check the annotation
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
        $annotation -> unannotated_count unannotated_list partial]} {
  abort "unparsed annotation report: [string range $annotation 0 200]"
}
set unannotated_names [split [string trim $unannotated_list] "\n"]
if {[llength $unannotated_names] != $unannotated_count} {
  abort "annotation report lists [llength $unannotated_names] of $unannotated_count unannotated drivers"
}

# Count only drivers with a load, because neither the extractor nor the
# estimate writes a net without one (spare outputs, unused bank bits and
# unused inputs).
set unannotated 0
set unloaded 0
foreach name $unannotated_names {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  set loads -1
  if {$net ne "" && $net ne "NULL"} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  }
  if {$loads > 0} {
    if {$unannotated < 5} {
      puts "flat_timing: $session: no parasitics on $name"
    }
    incr unannotated
  } else {
    incr unloaded
  }
}
puts "flat_timing: $session: $unloaded unannotated drivers have no load and are left out"
set unannotated [expr {$unannotated + $partial}]
if {$spef_read == 0} {
  set parasitics none
} elseif {$unannotated > 0} {
  set parasitics partial
} else {
  set parasitics annotated
}
if {$unannotated > 0} {
  lappend failures "$unannotated drivers with loads lack parasitics ($partial partly)"
}
