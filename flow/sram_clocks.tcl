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
            if {![string match BUF* $master]} break
            lappend chain $driver
            set net [[$inst findITerm A] getNet]
        }
        foreach driver $chain { dict incr found $driver }
    }
    return $found
}

# Clock arrival at a pin, the middle of early and late in the functional mode at SS, as the own clock tree check
# takes it. The pin's own arrival properties mix the corners.
proc clock_time {pin} {
    lassign [clock_arrival $pin func_slow] early late
    return [expr {($early + $late) / 2.0}]
}

proc mean_clock_time {names} {
    set sum 0.0
    foreach name $names { set sum [expr {$sum + [clock_time [get_pins $name]]}] }
    return [expr {$sum / [llength $names]}]
}

proc microns {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# The pin of the tap's net nearest to a point, as {x y distance pin} in microns. Other SRAMs' gates on the net don't
# count, so that no branch grows from one of them to the next.
proc nearest_point {tap x y} {
    set best ""
    foreach pin [get_pins -of_objects [get_nets [[$tap getNet] getName]]] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[$inst getName] in $::sram_clock_gate_names} continue
        set box [$inst getBBox]
        set distance [microns [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]]
        if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list [microns [$box xCenter]] [microns [$box yCenter]] $distance $pin]
        }
    }
    return $best
}

# The tap whose arrival at its pin nearest the SRAM, with the delay of the cells and half a picosecond for each
# micron of wire from there to the SRAM, comes nearest the target, as {tap miss}. A trim buffer can delay an early
# clock but nothing can speed a late one, so a tap later than the target by more than SRAM_CLOCK_TRIM is taken only
# where no other is. Only taps within reach um of the SRAM are taken, and none if none is.
proc choose_tap {taps target delay x y reach} {
    set ranked {}
    foreach tap $taps {
        lassign [nearest_point $tap $x $y] - - distance pin
        if {$distance > $reach} continue
        set miss [expr {[clock_time $pin] + $delay + 0.5 * $distance - $target}]
        lappend ranked [list [expr {$miss > $::env(SRAM_CLOCK_TRIM)}] [expr {abs($miss)}] $tap]
    }
    if {![llength $ranked]} { return [list "" inf] }
    lassign [lindex [lsort -integer -index 0 [lsort -real -index 1 $ranked]] 0] - miss tap
    return [list $tap $miss]
}

# Whether a tap is a buffer that the root drives.
proc is_trunk_tap {tap root_tap} {
    set inst [$tap getInst]
    if {$inst eq [$root_tap getInst]} { return 0 }
    set input [$inst findITerm A]
    return [expr {$input ne "NULL" && [$input getNet] eq [$root_tap getNet]}]
}

# Moves the gate's clock input to the tap, with the gate beside the SRAM's clock pin.
proc hang_gate {gate tap x y} {
    set input [gate_clock_pin $gate]
    set net [[sta::sta_to_db_pin $input] getNet]
    if {$net ne "NULL"} { disconnect_pin [$net getName] $input }
    connect_pin [[$tap getNet] getName] $input
    place_inst -name [get_full_name $gate] -location [list [microns $x] [microns $y]]
}

proc gate_clock_pin {gate} { return [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] }

# The clock gate in front of each SRAM, by the SRAM's name. The SRAM's clock pin must be the only load of a gate
# whose own clock pin is on the clock net, so that nothing else rides on the SRAM's clock when the gate moves.
# Without a clock net, as on a built tree, the gate's clock may come from any net.
proc sram_clock_gates {srams {clock_net ""}} {
    set found [dict create]
    foreach sram $srams {
        set name [get_full_name $sram]
        set driver [sram_clock_driver $sram "a clock gate"]
        set gate [get_cells -of_objects $driver]
        # A trim buffer may stand between the gate and the SRAM, as the tree stage puts it there.
        if {[get_property [get_lib_cells -of_objects $gate] is_buffer]} {
            set driver [sole_driver [get_pins -of_objects $gate -filter "direction == input"] "$name's trim buffer"]
            set gate [get_cells -of_objects $driver]
        }
        set master [get_property $gate ref_name]
        if {![string match ICG* $master] || [get_property $driver lib_pin_name] ne "GCLK"} {
            error "$name has its clock pin on [get_full_name $driver] of $master, not on a clock gate's output"
        }
        set gate_net [get_nets -quiet -of_objects [gate_clock_pin $gate]]
        if {$clock_net eq "" && ![llength $gate_net]} { error "[get_full_name $gate], the clock gate of $name, has no clock" }
        if {$clock_net ne "" && (![llength $gate_net] || [get_full_name $gate_net] ne $clock_net)} {
            error "[get_full_name $gate], the clock gate of $name, does not take its clock from $clock_net"
        }
        dict set found $name $gate
    }
    set ::sram_clock_gate_names [lmap gate [dict values $found] { [sta::sta_to_db_inst $gate] getName }]
    return $found
}

# The only other pin on the net of an SRAM's clock pin. The error names what should stand there.
proc sram_clock_driver {sram what} {
    set name [get_full_name $sram]
    set pin [get_pins -of_objects $sram -filter "lib_pin_name == clk"]
    if {![llength [get_nets -quiet -of_objects $pin]]} { error "$name has its clock pin unconnected" }
    return [sole_driver $pin "$name has its clock pin" $what]
}

proc sole_driver {pin owner {what "one driver"}} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} { error "$owner: [get_full_name $pin] is unconnected" }
    if {[llength [get_ports -quiet -of_objects $net]]} { error "$owner on a port" }
    set others {}
    foreach other [get_pins -of_objects $net] {
        if {[get_full_name $other] ne [get_full_name $pin]} { lappend others $other }
    }
    if {[llength $others] != 1} {
        error "$owner on [get_full_name $net] with\
               [join [lmap other $others { get_full_name $other }] {, }], not on $what alone"
    }
    return [lindex $others 0]
}

# The buffer in front of each SRAM, by the SRAM's name, as the 1.25 GHz grade taps the register tree. The cell is
# taken as a buffer by its Liberty function, not by its name.
proc sram_clock_buffers {srams} {
    set found [dict create]
    foreach sram $srams {
        set name [get_full_name $sram]
        set driver [sram_clock_driver $sram "a buffer"]
        set buffer [get_cells -of_objects $driver]
        set master [get_property $buffer ref_name]
        set is_buffer [get_property [get_lib_cells -of_objects $buffer] is_buffer]
        if {!$is_buffer || [get_property $driver direction] ne "output"} {
            error "$name has its clock pin on [get_full_name $driver] of $master, not on a buffer's output"
        }
        if {![llength [get_nets -quiet -of_objects [tap_clock_pin $buffer buffer]]]} {
            error "[get_full_name $buffer], the clock buffer of $name, has no clock"
        }
        dict set found $name $buffer
    }
    return $found
}

# The cell in front of each SRAM's clock pin, of the kind that SRAM_CLOCK_TAP gives.
proc sram_clock_taps {srams kind} {
    switch -- $kind {
        gate { return [sram_clock_gates $srams] }
        buffer { return [sram_clock_buffers $srams] }
        default { error "SRAM_CLOCK_TAP is '$kind', not gate or buffer" }
    }
}

proc tap_clock_pin {tap kind} {
    if {$kind eq "gate"} { return [gate_clock_pin $tap] }
    return [get_pins -of_objects $tap -filter "direction == input"]
}

proc late_slew {pin} {
    set slew [get_property $pin slew_max_rise]
    if {$slew eq "" || $slew eq "INF"} { error "no slew at [get_full_name $pin]" }
    return $slew
}

# A trim buffer between an SRAM's clock gate and the SRAM's clock pin, at the pin.
proc add_sram_clock_buffer {pin cell index} {
    set block [ord::get_db_block]
    set sram_pin [sta::sta_to_db_pin $pin]
    set gate_net [$sram_pin getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] sram_clock_trim_$index]
    set net [odb::dbNet_create $block sram_clock_trim_${index}_net]
    $net setSigType CLOCK
    $sram_pin disconnect
    $sram_pin connect $net
    foreach iterm [$buffer getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        $iterm connect [expr {[$iterm isInputSignal] ? $gate_net : $net}]
    }
    set box [$sram_pin getBBox]
    $buffer setLocation [$box xCenter] [$box yCenter]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc remove_sram_clock_buffer {pin buffer} {
    set sram_pin [sta::sta_to_db_pin $pin]
    set net [$sram_pin getNet]
    set gate_net [[$buffer findITerm A] getNet]
    $sram_pin disconnect
    $sram_pin connect $gate_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

# Sizes a trim buffer among the given cells as trim_sram_clock sizes a gate, and gives the error left, or nothing
# where no cell held the slew.
proc size_sram_clock_buffer {buffer cells pin target} {
    set best ""
    foreach cell $cells {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        if {[late_slew $pin] > $::env(SRAM_CLOCK_SLEW) - $::env(SRAM_CLOCK_SLEW_MARGIN)} continue
        set error [expr {abs([clock_time $pin] - $target)}]
        if {$best eq "" || $error < $best_error} {
            set best $cell
            set best_error $error
        }
        if {$error <= $::env(SRAM_CLOCK_TRIM)} break
    }
    if {$best eq ""} { return "" }
    $buffer swapMaster [[ord::get_db] findMaster $best]
    estimate_parasitics -placement
    return $best_error
}

# Sizes the cell that drives an SRAM's clock pin among the given cells, and tells whether one held the slew. The
# first cell within SRAM_CLOCK_TRIM of the target is kept. Else, with early set, the nearest that leaves the pin
# early is taken, since a buffer behind it can still delay the pin, and failing that the nearest of all.
proc trim_sram_clock {driver cells pin target {early 0}} {
    set best ""
    set best_early ""
    foreach cell $cells {
        replace_cell $driver $cell
        estimate_parasitics -placement
        if {[late_slew $pin] > $::env(SRAM_CLOCK_SLEW) - $::env(SRAM_CLOCK_SLEW_MARGIN)} continue
        set offset [expr {[clock_time $pin] - $target}]
        set error [expr {abs($offset)}]
        if {$best eq "" || $error < $best_error} {
            set best $cell
            set best_error $error
        }
        if {$offset < 0 && ($best_early eq "" || $error < $best_early_error)} {
            set best_early $cell
            set best_early_error $error
        }
        if {$error <= $::env(SRAM_CLOCK_TRIM)} {
            set best_early ""
            break
        }
    }
    if {$best eq ""} { return 0 }
    replace_cell $driver [expr {$early && $best_early ne "" ? $best_early : $best}]
    return 1
}
