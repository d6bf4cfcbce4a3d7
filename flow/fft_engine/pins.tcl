# Top pin placement

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Find the strip below the partitions and lane 1's span
set strip_top [$core yMax]
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
        if {[[$inst getMaster] getName] eq "fft_lane"} {
            lappend lanes [list [$inst getName] [$inst getBBox]]
        }
    }
}
set lane_one [lindex [lsort -dictionary -index 0 $lanes] 1 1]

# Keep the south group at lane 1's west corner, with clk first, so that the
# clock root stays next to the control cluster and the input port
set south_start [microns [$lane_one xMin]]

# Input stream on the west edge, output stream on the east edge, both at the strip's height
set stream_low [microns [$core yMin]]
set stream_high [microns $strip_top]
set input_stream [concat [bus_bits s_axis_tdata 256] s_axis_tvalid s_axis_tlast s_axis_tready]
set output_stream [concat [bus_bits m_axis_tdata 256] m_axis_tvalid m_axis_tlast m_axis_tready]
set_io_pin_constraint -pin_names $input_stream -region left:$stream_low-$stream_high -group -order
set_io_pin_constraint -pin_names $output_stream -region right:$stream_low-$stream_high -group -order

# Put each partition's scan ports on the south edge below it
# From one group below lane 1, the split's scan inputs ran 340 um to its
# pins, and their setup at global route stayed at -37.7 ps (run top-29).
set partition_scan {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match fakeram* [[$inst getMaster] getName]]} {
        continue
    }
    set ports {}
    foreach iterm [$inst getITerms] {
        if {![regexp {^scan_(in|out)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach bterm [[$iterm getNet] getBTerms] {
            lappend ports [$bterm getName]
        }
    }
    if {![llength $ports]} {
        continue
    }
    set ports [lsort -dictionary $ports]
    set box [$inst getBBox]
    set_io_pin_constraint -pin_names $ports -region bottom:[microns [$box xMin]]-[microns [$box xMax]] -group -order
    lappend partition_scan {*}$ports
    puts "pins: [llength $ports] scan ports of [$inst getName] below it"
}

# Register port, clocks, resets and the top's own scan on the south edge below lane 1
set south {}
foreach pin [concat clk rst_n reg_clk reg_rst_n scan_en \
    reg_req reg_write [bus_bits reg_addr 8] [bus_bits reg_wdata 32] reg_ack [bus_bits reg_rdata 32] \
    [bus_bits scan_in 24] [bus_bits scan_out 24]] {
    if {$pin ni $partition_scan} {
        lappend south $pin
    }
}
set south_end [expr {$south_start + 0.2 * [llength $south]}]
set_io_pin_constraint -pin_names $south -region bottom:$south_start-$south_end -group -order

puts [format "pins: streams at y %.2f to %.2f, south pins at x %.2f to %.2f" \
    $stream_low $stream_high $south_start $south_end]
