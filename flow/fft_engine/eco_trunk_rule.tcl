# Trunk rule widths that the kit's deck allows (sourced by eco_clock.tcl)
#
# The clock tree stage gives the trunks the rule clock_trunk at twice the
# default width and spacing, with the layer's own width on M4 to M7
# (clock_routes.tcl, trunk_rule.tcl). This step gives a routed database
# whose rule has other widths the same ones, and checks the rule's spacing
# against the technology LEF's table as the flow does (trunk_rule.tcl).
# Where a width changed, every net with the rule then loses its wires, so
# that the ECO's route draws them again at the new widths; a flow from
# clock_routes.tcl's present widths keeps them.

set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
  utl::error FLW 965 "eco_trunk_rule: the database has no rule clock_trunk"
}
source [file join [file dirname [info script]] trunk_rule.tcl]
set widened [expr {[trunk_rule_widths $trunk_rule $trunk_rule_multiples eco_trunk_rule] > 0}]
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $trunk_rule} {
    incr trunk_nets
    if {$widened && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
if {$trunk_nets < 5} {
  utl::error FLW 967 "eco_trunk_rule: $trunk_nets nets with clock_trunk, fewer than the five root gates' trunks"
}
puts "eco_trunk_rule: [expr {$widened ? "wires taken off" : "widths kept on"}] $trunk_nets trunk nets"
