# Before the clock tree

source [file join [file dirname [info script]] chains.tcl]

# Estimate clock wires on M5
# The platform's estimate uses 51 ohm/um, and the tree is routed on M5 with
# about 19.
set_wire_rc -clock -layer M5

# Take the banks and spare flops off the clock
# The tree builder gives macros a tree of their own, clocked well ahead of the
# registers, and leaves lone spare flops at the end of long leaf wires (77 ps
# of clock slew at the typical corner). Each is hung on its nearest leaf net
# afterwards. At the top most spares stand in the channels, far from any
# leaf, so they stay with the tree builder there.
set ::bank_clocks {}
set ::spare_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    set pin [$inst findITerm clk]
    lappend ::bank_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
  } elseif {$::env(SPARE_FLOPS_ON_LEAVES) && [string match spare_* [$inst getName]]
      && [$inst findITerm CLK] ne "NULL"} {
    set pin [$inst findITerm CLK]
    lappend ::spare_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
  }
}
puts "cts_pre: [expr {[llength $::bank_clocks] / 2}] bank and [expr {[llength $::spare_clocks] / 2}] spare flop clock pins set aside"

# Take the flops above the top's strip off the clock
# The builder's tree spans the whole die when a few flops stand high in the
# channels, and its branch points then detour through them (east strip
# registers came 170 ps late). Those flops get risers after the tree.
set ::riser_clocks {}
if {[info exists ::env(CLOCK_RISERS_ABOVE)]} {
  set block [ord::get_db_block]
  set floor [expr {$::env(CLOCK_RISERS_ABOVE) * [$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "clk"
        || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {[lindex [$inst getLocation] 1] > $floor} {
      lappend ::riser_clocks [$inst getName] [[$pin getNet] getName]
      $pin disconnect
    }
  }
  puts "cts_pre: [expr {[llength $::riser_clocks] / 2}] flops above the strip set aside for risers"
}
