# Probe of the wire type rewrite on a routed database
#
# Writes every signal net's wire again as FIXED and compares its raw stream,
# path types aside, with the stream before, as the respin does for the nets
# that it holds. It fails when any net differs.
#
#   WIRE_TYPE_DB=build/fft_lane/results/asap7/fft_lane/base/7_eco.odb \
#     openroad -no_init -exit flow/eco/wire_type_probe.tcl
#
# WIRE_TYPE_FAULT=shape reads each patch as the rewrite of 5d66472 did,
# from its shape, which reads back as an empty box, so that the probe must
# fail. WIRE_TYPE_NETS limits the probe to the first nets. On lane-14 the
# probe passes on all 63,589 nets (33 s) and fails with the fault on 2,470
# of the first 3,001.
source [file join [file dirname [info script]] wire_type.tcl]
read_db $::env(WIRE_TYPE_DB)
set block [ord::get_db_block]
set fault [expr {[info exists ::env(WIRE_TYPE_FAULT)] ? $::env(WIRE_TYPE_FAULT) : ""}]
set limit [expr {[info exists ::env(WIRE_TYPE_NETS)] ? $::env(WIRE_TYPE_NETS) : 0}]

if {$fault eq "shape"} {
  rename wire_ops wire_ops_raw
  proc wire_ops {wire} {
    set x 0
    set y 0
    lmap item [wire_ops_raw $wire] {
      switch -- [lindex $item 0] {
        POINT - POINT_EXT { lassign [lrange $item 1 2] x y }
        RECT { set item [list RECT [expr {-$x}] [expr {-$y}] [expr {-$x}] [expr {-$y}]] }
      }
      set item
    }
  }
  puts "wire_type_probe: fault shape, each patch read as an empty box at the origin"
} elseif {$fault ne ""} {
  error "wire_type_probe: unknown fault $fault"
}

set count 0
set differ 0
set start [clock milliseconds]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set before [wire_raw [$net getWire]]
  wire_retype $net FIXED
  if {[wire_raw [$net getWire]] ne $before || [lsort -unique [wire_path_types [$net getWire]]] ne "FIXED"} {
    if {[incr differ] <= 3} {
      puts "wire_type_probe: [$net getName] differs"
    }
  }
  if {[incr count] == $limit} {
    break
  }
}
set seconds [expr {([clock milliseconds] - $start) / 1000}]
if {!$count} {
  error "wire_type_probe: no routed signal net in $::env(WIRE_TYPE_DB)"
}
if {$differ} {
  puts "wire_type_probe: FAIL $differ of $count nets differ ($seconds s)"
  exit 1
}
puts "wire_type_probe: PASS $count nets read back the same raw stream as FIXED ($seconds s)"
