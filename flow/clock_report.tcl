# Early and late clock arrival at a pin in one scene, from the rising edge of the clock.
proc clock_arrival {pin scene} {
    set clock [get_name [lindex [all_clocks] 0]]
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no clock arrival at [get_full_name $pin] in $scene"
    }
    return [list $early $late]
}

# Registers that take data from a port other than the clock, or drive one, in any mode, as clock pins. Sign-off
# holds all of them to the port window, the reset synchronizer's first stage and the ends of the scan chains too.
proc port_registers {} {
    set inputs {}
    foreach port [get_ports -filter "direction == input" *] {
        if {[get_full_name $port] ne $::env(CLOCK_PORT)} { lappend inputs $port }
    }
    set outputs [get_ports -filter "direction == output" *]
    set found {}
    foreach mode $::env(MODES) {
        set_mode ${mode}_[lindex $::timing_corners 0]
        foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
            set end [get_property $path endpoint]
            if {[get_property $end is_port]} continue
            foreach pin [get_pins -of_objects [get_cells -of_objects $end] -filter "is_register_clock == 1"] {
                dict set found [get_full_name $pin] $pin
            }
        }
        foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
            set start [get_property $path startpoint]
            if {[get_property $start is_port]} continue
            foreach pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"] {
                dict set found [get_full_name $pin] $pin
            }
        }
    }
    set_mode [lindex [scene_names] 0]
    return [dict values $found]
}

# Registers that capture a path from the port in the first mode, as clock pins. Only flops count: a clock gate or
# an SRAM behind the port stops the session, since the queue's window was derived for flops alone.
proc queue_registers {port} {
    if {[llength [get_ports -quiet $port]] != 1} { error "no port $port" }
    set_mode [lindex $::env(MODES) 0]_[lindex $::timing_corners 0]
    set found {}
    foreach path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        if {[get_property $end is_port]} continue
        set cell [get_cells -of_objects $end]
        set master [get_property $cell ref_name]
        if {$master eq $::env(SRAM_MASTER) || [string match ICG* $master]} {
            error "$port reaches [get_full_name $end] of $master, which is no flop"
        }
        foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
            dict set found [get_full_name $pin] $pin
        }
    }
    set_mode [lindex [scene_names] 0]
    if {![dict size $found]} { error "no register captures a path from $port" }
    return [dict values $found]
}

# One line for each register, clock gate and SRAM clock pin at each corner of the session in the first mode: its
# kind, the SRAM it launches into or clocks if any, and the early and late arrival in ps. The cell in front of each
# SRAM is a clock gate or, with tap_kind buffer, a buffer (kind sram_gate or sram_buffer). With CLOCK_QUEUE_PORT set,
# the registers that capture that port are listed again as queue_register.
proc write_clock_arrivals {file launch_registers sram_taps {tap_kind gate}} {
    set port_pins [port_registers]
    set queue_pins {}
    if {[info exists ::env(CLOCK_QUEUE_PORT)] && $::env(CLOCK_QUEUE_PORT) ne ""} {
        set queue_pins [queue_registers $::env(CLOCK_QUEUE_PORT)]
    }
    set kinds [dict create]
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        # Spare flops have their clock tied low, so they have no arrival.
        if {[string match $::env(SPARE_NAMES) [get_full_name $cell]]} continue
        set master [get_property $cell ref_name]
        if {$master eq $::env(SRAM_MASTER)} {
            dict set kinds [get_full_name $pin] [list $pin sram [get_full_name $cell]]
        } elseif {[string match ICG* $master]} {
            dict set kinds [get_full_name $pin] [list $pin gate -]
        } else {
            dict set kinds [get_full_name $pin] [list $pin register -]
        }
    }
    foreach pin $port_pins { dict set kinds [get_full_name $pin] [list $pin port_register -] }
    dict for {sram tap} $sram_taps {
        set pin [tap_clock_pin $tap $tap_kind]
        dict set kinds [get_full_name $pin] [list $pin sram_$tap_kind $sram]
    }

    set out [open $file w]
    puts $out "pin\tkind\tsram\tscene\tearly\tlate"
    foreach corner $::timing_corners {
        set scene [lindex $::env(MODES) 0]_$corner
        dict for {name entry} $kinds {
            lassign $entry pin kind sram
            puts $out [join [list $name $kind $sram $scene {*}[clock_arrival $pin $scene]] \t]
        }
        dict for {sram pins} $launch_registers {
            foreach name $pins {
                puts $out [join [list $name launch $sram $scene {*}[clock_arrival [get_pins $name] $scene]] \t]
            }
        }
        foreach pin $queue_pins {
            puts $out [join [list [get_full_name $pin] queue_register - $scene {*}[clock_arrival $pin $scene]] \t]
        }
    }
    close $out
}

# Rising and falling edge at the clock pins of each SRAM and of its gate or buffer, with the net that feeds each,
# and the slowest register and clock gate of the design. A pin's slew property is the worst of the session's scenes,
# so the session must hold exactly one corner.
proc write_clock_slews {file sram_taps {tap_kind gate}} {
    if {[llength $::timing_corners] != 1} { error "clock slews need a session of one corner, not $::timing_corners" }
    set scene [lindex $::env(MODES) 0]_[lindex $::timing_corners 0]
    set out [open $file w]
    puts $out "pin\tkind\tsram\tscene\trise\tfall\tnet"
    dict for {sram tap} $sram_taps {
        set sram_pin [get_pins -of_objects [get_cells $sram] -filter "lib_pin_name == clk"]
        foreach {pin kind} [list [tap_clock_pin $tap $tap_kind] sram_$tap_kind $sram_pin sram] {
            puts $out [join [list [get_full_name $pin] $kind $sram $scene {*}[edge_slews $pin]] \t]
        }
    }

    set gate_names [lmap tap [dict values $sram_taps] { get_full_name $tap }]
    set worst [dict create]
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[string match $::env(SPARE_NAMES) [get_full_name $cell]]} continue
        if {[get_property $cell ref_name] eq $::env(SRAM_MASTER)} continue
        set worst [keep_slowest $worst register_worst $pin]
    }
    foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
        if {[get_full_name $cell] ni $gate_names} { set worst [keep_slowest $worst gate_worst [gate_clock_pin $cell]] }
    }
    foreach kind {register_worst gate_worst} {
        if {![dict exists $worst $kind]} { error "no clock pin of kind $kind" }
        set pin [lindex [dict get $worst $kind] 0]
        puts $out [join [list [get_full_name $pin] $kind - $scene {*}[edge_slews $pin]] \t]
    }
    close $out
}

# The pin with the slowest edge so far under each kind, as {pin slew}.
proc keep_slowest {worst kind pin} {
    set slew [tcl::mathfunc::max {*}[lrange [edge_slews $pin] 0 1]]
    if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 1]} { dict set worst $kind [list $pin $slew] }
    return $worst
}

# Rising and falling slew at a pin in ps, and the net that feeds it.
proc edge_slews {pin} {
    set slews {}
    foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {$slew eq "" || $slew eq "INF"} { error "no $edge slew at [get_full_name $pin]" }
        lappend slews [format %.2f $slew]
    }
    return [list {*}$slews [get_full_name [get_nets -of_objects $pin]]]
}
