# Static IR drop of the placed top

# Load the placed top at the typical corner, where the drop is judged
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "3_place"}]
foreach library [concat $::env(TC_NLDM_LIB_FILES) \
    $::env(PARTITION_VIEWS)/fft_lane_typical.lib $::env(PARTITION_VIEWS)/fft_split_typical.lib] {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# Report the top's own power
estimate_parasitics -placement
report_power

# Write the bump footprints as source points on the M7 straps, the grid's
# pins
set bump_pitch 40.0
set pad_size 16.0
set point_step 2.0
proc write_sources {net_name x_offset y_offset file_name} {
    global bump_pitch pad_size point_step microns supply block
    set die [$block getDieArea]
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
                lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    set points 0
    set bumps 0
    set channel [open $file_name w]
    for {set x [expr {$x_offset * $microns}]} {$x < [$die xMax]} {set x [expr {$x + $bump_pitch * $microns}]} {
        for {set y [expr {$y_offset * $microns}]} {$y < [$die yMax]} {set y [expr {$y + $bump_pitch * $microns}]} {
            set half [expr {$pad_size * $microns / 2}]
            set used 0
            foreach strap $straps {
                lassign $strap left bottom right top
                if {$right < $x - $half || $left > $x + $half} {
                    continue
                }
                set centre [expr {($left + $right) / 2.0}]
                set low [expr {max($bottom, $y - $half)}]
                set high [expr {min($top, $y + $half)}]
                for {set point $low} {$point <= $high} {set point [expr {$point + $point_step * $microns}]} {
                    puts $channel [format "%.3f, %.3f, 1.0, %.3f" [expr {$centre / $microns}] \
                        [expr {$point / $microns}] [expr {$net_name eq "VDD" ? $supply : 0.0}]]
                    incr points
                    set used 1
                }
            }
            incr bumps $used
        }
    }
    close $channel
    puts "ir: $net_name $bumps bumps as $points source points on M7"
}

# Place VDD and VSS bumps on one checkerboard
set sources $::env(OBJECTS_DIR)/ir
file mkdir $sources
write_sources VDD 20.0 20.0 $sources/VDD.vsrc
write_sources VSS 40.0 40.0 $sources/VSS.vsrc

# Analyze the top's own cells
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $sources/$net.vsrc \
        -voltage_file $::env(REPORTS_DIR)/ir_top_$net.csv
}

# Read a partition's cell power and bank count from its own typical report.
# The banks are counted at the specified 3 mW each instead of their view's.
proc partition_power {report} {
    set total 0.0
    set macro 0.0
    set banks 0
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
            set total $value
        } elseif {[regexp {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
            set macro $value
        } elseif {[regexp {^Banks\s+(\d+)} $line -> value]} {
            set banks $value
        }
    }
    close $channel
    return [list [expr {$total - $macro}] $banks]
}

# Analyze again with the partitions' power added. IR_CELL_SHARE scales
# their cell power, so that 0 leaves the banks alone.
set bank_power 0.003
set cell_share [expr {[info exists ::env(IR_CELL_SHARE)] ? $::env(IR_CELL_SHARE) : 1.0}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    lassign [partition_power $::env(PARTITION_VIEWS)/[$master getName]_power.rpt] cells banks
    set cells [expr {$cells * $cell_share}]
    set power [expr {$banks * $bank_power + $cells}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    puts [format "ir: %s draws %.1f mW (%d banks and %.1f mW of cells)" \
        [$inst getName] [expr {$power * 1000}] $banks [expr {$cells * 1000}]]
}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $sources/$net.vsrc \
        -voltage_file $::env(REPORTS_DIR)/ir_partitions_${cell_share}_$net.csv
}
