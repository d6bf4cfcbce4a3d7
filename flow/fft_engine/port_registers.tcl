# Port registers of the top, shared by the clock tree stage and the ECO

# Sign-off holds the registers on the two streams' port paths within 5% of
# the period of their mean clock arrival at every corner (the statement of
# work, timing). These procedures find them in the database and read their
# clock arrivals.

proc db_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    # The database keeps the brackets of a flop's name escaped
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 890 "port_registers: no instance $name in the database"
  }
  return $inst
}

proc clock_arrival {cell} {
  get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] arrival_max_rise
}

# Port registers
# The first registers behind an input of the two streams, through any logic,
# and the registers that drive one of their outputs through buffers and
# inverters alone (515 registers on top-24; sign-off counts 521). Scan and
# reset ports are left out.
proc is_register {master} {
  expr {[$master findMTerm CLK] ne "NULL" && ![$master isBlock]}
}
proc is_repeater {master} {
  regexp {^(BUF|INV|HB)} [$master getName]
}
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![string match s_axis_* $port] && ![string match m_axis_* $port]} {
      continue
    }
    set queue [list [$bterm getNet]]
    set seen {}
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
          if {[is_register $master]} {
            dict set found [$inst getName] 1
          } elseif {![$master isBlock]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal]} {
                lappend queue [$output getNet]
              }
            }
          }
        } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
          if {[is_register $master]} {
            dict set found [$inst getName] 1
          } elseif {[is_repeater $master]} {
            lappend queue [[$inst findITerm A] getNet]
          }
        }
      }
    }
  }
  set registers {}
  foreach name [dict keys $found] {
    set cell [get_cells -quiet $name]
    if {![llength $cell]} {
      set cell [get_cells -quiet [string map {\\ ""} $name]]
    }
    if {[llength $cell] != 1} {
      utl::error FLW 894 "port_registers: register $name is not one cell in the timing graph"
    }
    lappend registers $cell
  }
  return $registers
}

proc mean_arrival {registers} {
  set total 0.0
  foreach cell $registers {
    set total [expr {$total + [clock_arrival $cell]}]
  }
  expr {$total / [llength $registers]}
}
