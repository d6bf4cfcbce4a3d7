# Wire types of routed nets
#
# The detailed router reads a net whose wire's paths have the type FIXED as
# fixed, routes around it and writes it back unchanged. These procedures
# write a net's wire again with other path types, and read a wire's raw
# stream, so that the respin can show that only the path types changed.
#
# The decoder's patch rectangle takes references that the Tcl binding cannot
# return, and a patch's shape reads back empty, so a patch's offsets are read
# from the raw stream: the RECT word at the decoder's junction id and the
# three operands after it. An earlier version took them from the shape: every
# patch came back as an empty box at the origin, which sign-off found as
# 36,272 M2 Min_Area markers and 91,056 shapes missing from the GDS. Its
# probe compared the decoder's operations, read the same way, and passed.
# wire_raw compares the raw stream instead, and found that version's fault
# on 2,470 of lane-14's first 3,001 nets; this version reads back the same
# raw stream on all 63,589 nets of lane-14 (35 s).

# Decode a net's wire into a list of operations
proc wire_ops {wire} {
  set d [odb::dbWireDecoder]
  $d begin $wire
  set ops {}
  while {[set op [$d next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $op {
      0 { lappend ops [list PATH [$d getLayer] [$d getWireType]] }
      4 { lappend ops [list POINT {*}[$d getPoint]] }
      5 { lappend ops [list POINT_EXT {*}[$d getPoint_ext]] }
      6 { lappend ops [list VIA [$d getVia]] }
      7 { lappend ops [list TECH_VIA [$d getTechVia]] }
      8 {
        set id [$d getJunctionId]
        lappend ops [list RECT [$wire getData $id] [$wire getData [expr {$id + 1}]] \
          [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]]
      }
      9 { lappend ops [list ITERM [$d getITerm]] }
      10 { lappend ops [list BTERM [$d getBTerm]] }
      11 { lappend ops [list RULE [$d getRule]] }
      default { error "wire_type: opcode $op is not handled" }
    }
  }
  return $ops
}

# The path types of a wire, in order
proc wire_path_types {wire} {
  lmap item [wire_ops $wire] {
    expr {[lindex $item 0] eq "PATH" ? [lindex $item 2] : [continue]}
  }
}

# A wire's raw stream, opcodes and operands, with each path's type left out
proc wire_raw {wire} {
  if {$wire eq "NULL"} {
    return ""
  }
  set raw {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    set opcode [$wire getOpcode $i]
    if {($opcode & 0x1f) == 0} {
      set opcode 0
    }
    lappend raw $opcode [$wire getData $i]
  }
  return $raw
}

# Write a net's wire again with the given path types: one type for every
# path, or a list with one type for each path in order
proc wire_retype {net types} {
  set ops [wire_ops [$net getWire]]
  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  set e [odb::dbWireEncoder]
  $e begin $wire
  set n [llength $ops]
  set path 0
  for {set i 0} {$i < $n} {incr i} {
    set item [lindex $ops $i]
    switch -- [lindex $item 0] {
      PATH {
        set type [lindex $types [expr {[llength $types] == 1 ? 0 : $path}]]
        if {$type eq ""} {
          error "wire_type: [$net getName] has more paths than types"
        }
        incr path
        set next [lindex $ops [expr {$i + 1}]]
        if {[lindex $next 0] eq "RULE"} {
          $e newPath [lindex $item 1] $type [lindex $next 1]
          incr i
        } else {
          $e newPath [lindex $item 1] $type
        }
      }
      POINT { $e addPoint [lindex $item 1] [lindex $item 2] }
      POINT_EXT { $e addPoint [lindex $item 1] [lindex $item 2] [expr {int([lindex $item 3])}] }
      VIA { $e addVia [lindex $item 1] }
      TECH_VIA { $e addTechVia [lindex $item 1] }
      RECT { $e addRect {*}[lrange $item 1 4] }
      ITERM { $e addITerm [lindex $item 1] }
      BTERM { $e addBTerm [lindex $item 1] }
      RULE { error "wire_type: [$net getName] has a rule without its path" }
    }
  }
  $e end
}
