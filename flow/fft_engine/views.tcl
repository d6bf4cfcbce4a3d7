# Partition views for the top

# Run once for each corner, each in a session of its own, because with
# several corners loaded every view gets the slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PARTITION_ODB)
set design [[ord::get_db_block] getName]
set corner $::env(CORNERS)

# Read the partition's constraints without its input drivers, because the
# timing model would count the driver's delay into every arc. Leave out the
# flow's false path on scan_en's setup too, so that the model carries
# scan_en's setup arcs for the top's shift mode.
set filtered $::env(VIEW_DIR)/${design}_${corner}.sdc
set source [open $::env(PARTITION_SDC)]
set target [open $filtered w]
foreach line [split [read $source] "\n"] {
    if {[string match "set_driving_cell*" $line]} {
        continue
    }
    if {[string match "set_false_path*scan_en*" $line]} {
        continue
    }
    puts $target $line
}
close $source
close $target
read_sdc $filtered
# Read the extracted parasitics of a routed partition
# A placed partition is estimated and keeps an ideal clock.
set spef [file rootname $::env(PARTITION_ODB)].spef
if {[file exists $spef]} {
    read_spef $spef
    set_propagated_clock [all_clocks]
    puts "views: $design $corner from the routed database"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# Write the timing model, and the abstract once
write_timing_model -library_name ${design}_${corner} $::env(VIEW_DIR)/${design}_${corner}.lib
puts "views: $design $corner timing model written"
if {$corner eq "typical"} {
    report_power > $::env(VIEW_DIR)/${design}_power.rpt
    set banks 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            incr banks
        }
    }
    set report [open $::env(VIEW_DIR)/${design}_power.rpt a]
    puts $report "Banks $banks"
    close $report
    puts "views: $design typical power report written"
}
if {$corner eq "slow"} {
    # Record the registers' mean clock arrival, which the top's trunks
    # balance against, since the tree's shortest and longest paths spread
    # unevenly around it
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {!$count} {
        error "views: $design has no register with a clock arrival"
    }
    set report [open $::env(VIEW_DIR)/${design}_insertion.txt w]
    puts $report [format "%.2f" [expr {$total / $count}]]
    close $report
    puts [format "views: %s registers' mean clock arrival %.1f ps at SS (%d registers)" $design [expr {$total / $count}] $count]
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
    puts "views: $design abstract written"
}
