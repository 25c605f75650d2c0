# Clock pins of the registers that launch into each SRAM, by the SRAM's name. Taken with ideal clocks, before the
# SRAM clocks leave the net.
proc sram_launch_registers {srams} {
    set found [dict create]
    foreach sram $srams {
        set inputs [get_pins -of_objects $sram -filter "direction == input && lib_pin_name != clk"]
        set pins {}
        foreach path [find_timing_paths -to $inputs -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
            set start [get_property $path startpoint]
            if {[get_property $start is_port]} continue
            foreach pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"] {
                if {[get_full_name $pin] ni $pins} { lappend pins [get_full_name $pin] }
            }
        }
        if {![llength $pins]} { error "no register launches into [get_full_name $sram]" }
        dict set found [get_full_name $sram] $pins
    }
    return $found
}

# Buffer outputs on the paths from the clock port to the given register clock pins, above any clock gate, with
# the number of those registers behind each.
proc tree_ancestors {clock_pins} {
    set found [dict create]
    foreach name $clock_pins {
        set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
        set chain {}
        while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
            set driver [$net getFirstOutput]
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                # What lies below a gate is gated.
                set chain {}
                set net [[$inst findITerm CLK] getNet]
                continue
            }
            if {![string match BUF* $master] || [string match sram_clock_tap* [$inst getName]]} break
            lappend chain $driver
            set net [[$inst findITerm A] getNet]
        }
        foreach driver $chain { dict incr found $driver }
    }
    return $found
}

proc late_arrival {pin} {
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || $time eq "INF" || $time eq "-INF"} { error "no clock arrives at [get_full_name $pin]" }
    return $time
}

proc mean_late_arrival {names} {
    set sum 0.0
    foreach name $names { set sum [expr {$sum + [late_arrival [get_pins $name]]}] }
    return [expr {$sum / [llength $names]}]
}

proc microns {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# The pin of the tap's net nearest to a point, as {x y distance} in microns. Other SRAMs' buffers on the net
# don't count, so that no branch grows from one of them to the next.
proc nearest_point {tap x y} {
    set best ""
    foreach iterm [[$tap getNet] getITerms] {
        if {[string match sram_clock_tap* [[$iterm getInst] getName]]} continue
        set box [[$iterm getInst] getBBox]
        set distance [microns [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]]
        if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list [microns [$box xCenter]] [microns [$box yCenter]] $distance]
        }
    }
    return $best
}

proc tap_pin {tap} { return [get_pins "[[$tap getInst] getName]/[[$tap getMTerm] getName]"] }

# The tap whose arrival, with the buffer's delay and half a picosecond for each micron of wire from the tap to
# the SRAM, comes nearest the target.
proc choose_tap {taps target delay x y} {
    set ranked {}
    foreach tap $taps {
        set distance [lindex [nearest_point $tap $x $y] 2]
        lappend ranked [list [expr {abs([late_arrival [tap_pin $tap]] + $delay + 0.5 * $distance - $target)}] $tap]
    }
    return [lindex [lsort -real -index 0 $ranked] 0 1]
}

# Moves the buffer's input to the tap, and the buffer beside the tap's pin nearest to the SRAM, so that the tree's
# net gains no more than a short branch.
proc hang_buffer {buffer tap x y} {
    set input [get_pins -of_objects $buffer -filter "direction == input"]
    set net [get_nets -quiet -of_objects $input]
    if {[llength $net]} { disconnect_pin [get_full_name $net] $input }
    connect_pin [[$tap getNet] getName] $input
    place_inst -name [get_full_name $buffer] -location [lrange [nearest_point $tap $x $y] 0 1]
}
