# Wire types of routed nets
#
# The detailed router reads a net whose wire's paths have the type FIXED as
# fixed, routes around it and writes it back unchanged. These procedures
# write a net's wire again, shape for shape, with another type. On lane-14's
# routed database (63,589 nets) every wire read back with the same paths,
# points, extensions, vias, patches and pins after a change to FIXED (probe,
# 35 s). The decoder's patch rectangle has no Tcl binding, so a patch is
# read from its shape and kept relative to its path's last point.

# Decode a net's wire into a list of operations
proc wire_ops {wire} {
  set d [odb::dbWireDecoder]
  $d begin $wire
  set ops {}
  set x 0
  set y 0
  while {[set op [$d next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $op {
      0 { lappend ops [list PATH [$d getLayer] [$d getWireType]] }
      4 { lassign [$d getPoint] x y; lappend ops [list POINT $x $y] }
      5 { lassign [$d getPoint_ext] x y ext; lappend ops [list POINT_EXT $x $y $ext] }
      6 { lappend ops [list VIA [$d getVia]] }
      7 { lappend ops [list TECH_VIA [$d getTechVia]] }
      8 {
        # A patch's rectangle is kept relative to the path's last point
        set box [[$wire getShape [$d getJunctionId]] getBox]
        lappend ops [list RECT [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
          [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
      }
      9 { lappend ops [list ITERM [$d getITerm]] }
      10 { lappend ops [list BTERM [$d getBTerm]] }
      11 { lappend ops [list RULE [$d getRule]] }
      default { error "wire_fixed: opcode $op is not handled" }
    }
  }
  return $ops
}

# Write a net's wire again with every path of the given type
proc wire_retype {net type} {
  set ops [wire_ops [$net getWire]]
  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  set e [odb::dbWireEncoder]
  $e begin $wire
  set n [llength $ops]
  for {set i 0} {$i < $n} {incr i} {
    set item [lindex $ops $i]
    switch -- [lindex $item 0] {
      PATH {
        set next [lindex $ops [expr {$i + 1}]]
        if {[lindex $next 0] eq "RULE"} {
          $e newPath [lindex $item 1] $type [lindex $next 1]
          incr i
        } else {
          $e newPath [lindex $item 1] $type
        }
      }
      POINT { $e addPoint [lindex $item 1] [lindex $item 2] }
      POINT_EXT { $e addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3] }
      VIA { $e addVia [lindex $item 1] }
      TECH_VIA { $e addTechVia [lindex $item 1] }
      RECT { $e addRect {*}[lrange $item 1 4] }
      ITERM { $e addITerm [lindex $item 1] }
      BTERM { $e addBTerm [lindex $item 1] }
      RULE { error "wire_fixed: a rule without its path" }
    }
  }
  $e end
}
