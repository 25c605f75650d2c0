source $::env(FLOW_DIR)/corners.tcl

read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_modes
source $::env(FLOW_DIR)/parasitics.tcl
source $::env(TIMER_SETTINGS)
read_spef $::env(SPEF)
read_modes

set port $::env(HOLD_TRIM_PORT)
set block [ord::get_db_block]

# Swaps a cell to the next threshold of the list, of the same footprint, and gives its old master's name, or nothing
# where the cell already has the list's last threshold.
proc swap_threshold {name order} {
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master - stem vt]} { error "$master: no threshold in its name" }
    set next [lsearch -exact $order $vt]
    if {$next < 0} { error "$master: threshold $vt is not in $order" }
    if {$next == [llength $order] - 1} { return "" }
    set target [[ord::get_db] findMaster $stem[lindex $order $next+1]]
    if {$target eq "NULL"} { error "no cell $stem[lindex $order $next+1]" }
    $inst swapMaster $target
    return $master
}
proc restore_master {name master} { [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master] }

# CAPTURE GATES
# The chip top reads a port's hold requirement from its fastest path, so the trim raises the port's endpoints whose
# hold slack at FF lies under HOLD_TRIM_TARGET ps, and no others. Their registers can be clocked earlier: in each
# round, every clock gate that directly clocks the register of such an endpoint takes the next faster threshold, of
# the same footprint, so that no wire moves. This comes
# first, since it moves every register on the gate at once, and a data cell swapped first would leave it no setup.
# The swap is taken back unless the port's fastest hold at FF improves, every register on the gate keeps
# HOLD_TRIM_SETUP_MARGIN ps of setup at SS on its data pins, and every path that the gate's registers launch keeps
# HOLD_TRIM_HOLD_MARGIN ps of hold at SS and at FF. The routed clock check of the final stage then judges the tree
# with the new gates.
proc port_fastest_hold {port} {
    set_mode func_fast
    set paths [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $paths]} { error "no hold path from $port" }
    return [list [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]] $paths]
}
proc register_gate {endpoint} {
    set clock_pin [get_pins -of_objects [get_cells -of_objects $endpoint] -filter "is_clock"]
    if {[llength $clock_pin] != 1} { error "[get_full_name $endpoint]: [llength $clock_pin] clock pins" }
    set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    if {[llength $driver] != 1} { error "[get_full_name $clock_pin]: [llength $driver] drivers" }
    set cell [get_cells -of_objects $driver]
    if {![string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} { return "" }
    return $cell
}
proc gate_registers {gate} {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    return [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
}
proc worst_slack {paths} {
    if {![llength $paths]} { return 1e9 }
    return [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}
proc register_margins {registers} {
    set data {}
    foreach register $registers {
        foreach pin [get_pins -of_objects $register -filter "direction == input && !is_clock"] { lappend data $pin }
    }
    set_mode func_slow
    set setup [worst_slack [find_timing_paths -to $data -path_delay max -group_path_count 1000 -endpoint_path_count 1]]
    set hold_slow [worst_slack [find_timing_paths -from $registers -path_delay min -group_path_count 1000 -endpoint_path_count 1]]
    set_mode func_fast
    set hold_fast [worst_slack [find_timing_paths -from $registers -path_delay min -group_path_count 1000 -endpoint_path_count 1]]
    return [list $setup [expr {min($hold_slow, $hold_fast)}]]
}
proc gate_margins {gate} { return [register_margins [gate_registers $gate]] }
set start [lindex [port_fastest_hold $port] 0]
for {set round 1} {$round <= $::env(HOLD_TRIM_ROUNDS)} {incr round} {
    lassign [port_fastest_hold $port] worst paths
    set gates {}
    foreach path $paths {
        if {[get_property $path slack] >= $::env(HOLD_TRIM_TARGET)} continue
        set gate [register_gate [get_property $path endpoint]]
        if {$gate ne "" && [lsearch -exact $gates [get_full_name $gate]] < 0} { lappend gates [get_full_name $gate] }
    }
    set swapped 0
    foreach name $gates {
        set master [swap_threshold $name {R L SL}]
        if {$master eq ""} continue
        set target [[[$block findInst $name] getMaster] getName]
        set after [lindex [port_fastest_hold $port] 0]
        lassign [gate_margins [get_cells $name]] setup hold
        if {$after <= $worst || $setup < $::env(HOLD_TRIM_SETUP_MARGIN) || $hold < $::env(HOLD_TRIM_HOLD_MARGIN)} {
            restore_master $name $master
            puts [format "TRIM gate round %d %-45s %s kept: %s gives hold %.1f ps at the port, setup %.1f, launch hold %.1f" \
                      $round $name $master $target $after $setup $hold]
            continue
        }
        incr swapped
        puts [format "TRIM gate round %d %-45s %s to %s: port hold %.1f to %.1f ps, setup %.1f, launch hold %.1f" \
                  $round $name $master $target $worst $after $setup $hold]
        set worst $after
    }
    if {!$swapped} break
}

# DATA CELLS
# Then, in each round, the endpoints under HOLD_TRIM_TARGET ps at FF get the cell that drives their data pin one
# threshold slower, a swap of the same footprint. A swap that leaves the endpoint under
# HOLD_TRIM_SETUP_MARGIN ps of setup at SS is taken back. The final stage times the layout again on its extracted
# wires after the swaps.
for {set round 1} {$round <= $::env(HOLD_TRIM_ROUNDS)} {incr round} {
    set_mode func_fast
    set paths [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $paths]} { error "no hold path from $port" }
    set worst [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
    set chosen {}
    foreach path $paths {
        if {[get_property $path slack] >= $::env(HOLD_TRIM_TARGET)} continue
        set endpoint [get_property $path endpoint]
        set driver [lindex [get_pins -of_objects [get_nets -of_objects $endpoint] -filter "direction == output"] 0]
        set name [get_full_name [get_cells -of_objects $driver]]
        if {![dict exists $chosen $name]} { dict set chosen $name [list $endpoint [get_property $path slack]] }
    }
    set_mode func_slow
    set swapped 0
    dict for {name entry} $chosen {
        lassign $entry endpoint slack
        set master [swap_threshold $name {SL L R}]
        if {$master eq ""} continue
        set target [[[$block findInst $name] getMaster] getName]
        set setup [get_property [lindex [find_timing_paths -to $endpoint -path_delay max] 0] slack]
        if {$setup < $::env(HOLD_TRIM_SETUP_MARGIN)} {
            restore_master $name $master
            puts [format "TRIM data round %d %-45s hold %5.1f ps, %s kept: %s leaves %.1f ps of setup" $round \
                      [get_full_name $endpoint] $slack $master $target $setup]
            continue
        }
        incr swapped
        puts [format "TRIM data round %d %-45s hold %5.1f ps, %s to %s, setup %.1f ps" $round [get_full_name $endpoint] \
                  $slack $master $target $setup]
    }
    if {!$swapped} break
}

# SETUP
# Last, each endpoint of the port whose setup at SS lies under HOLD_TRIM_SETUP_FLOOR ps gets the cell that drives its
# data pin one threshold faster, and then its register, a swap of the same footprint each. A register that times a
# path to an output port keeps its cell, as its clock-to-output delay is the chip top's hold there. A swap is taken
# back unless the endpoint's setup improves, the port's fastest hold at FF does not fall, and, for a register, the
# paths that it launches keep HOLD_TRIM_HOLD_MARGIN ps of hold.
proc port_setup_paths {port} {
    set_mode func_slow
    return [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000 -endpoint_path_count 1]
}
proc endpoint_setup {endpoint} {
    set_mode func_slow
    return [worst_slack [find_timing_paths -to $endpoint -path_delay max -group_path_count 10 -endpoint_path_count 1]]
}
set floor_hold [lindex [port_fastest_hold $port] 0]
for {set round 1} {$round <= $::env(HOLD_TRIM_ROUNDS)} {incr round} {
    set swapped 0
    foreach path [port_setup_paths $port] {
        set slack [get_property $path slack]
        if {$slack >= $::env(HOLD_TRIM_SETUP_FLOOR)} continue
        set endpoint [get_property $path endpoint]
        set register [get_cells -of_objects $endpoint]
        set driver [get_cells -of_objects [lindex [get_pins -of_objects [get_nets -of_objects $endpoint] -filter "direction == output"] 0]]
        set candidates [list [get_full_name $driver] data]
        if {![llength [find_timing_paths -from $register -to [all_outputs] -path_delay max]]} {
            lappend candidates [get_full_name $register] register
        }
        foreach {name kind} $candidates {
            set before [endpoint_setup $endpoint]
            if {$before >= $::env(HOLD_TRIM_SETUP_FLOOR)} break
            set master [swap_threshold $name {R L SL}]
            if {$master eq ""} continue
            set target [[[$block findInst $name] getMaster] getName]
            set after [endpoint_setup $endpoint]
            set hold [lindex [port_fastest_hold $port] 0]
            set launch 1e9
            if {$kind eq "register"} { lassign [register_margins [get_cells $name]] - launch }
            if {$after <= $before || $hold < $floor_hold || $launch < $::env(HOLD_TRIM_HOLD_MARGIN)} {
                restore_master $name $master
                puts [format "TRIM setup round %d %-45s %s kept: %s gives setup %.1f ps, port hold %.1f, launch hold %.1f" \
                          $round $name $master $target $after $hold $launch]
                continue
            }
            incr swapped
            puts [format "TRIM setup round %d %-45s %s to %s: setup %.1f to %.1f ps at %s, port hold %.1f" $round $name \
                      $master $target $before $after [get_full_name $endpoint] $hold]
        }
    }
    if {!$swapped} break
}

set worst [lindex [port_fastest_hold $port] 0]
puts [format "TRIM %s: fastest hold %.1f ps at FF before, %.1f ps after" $port $start $worst]

write_db $::env(OUT_DIR)/$::env(DESIGN).odb
write_def $::env(OUT_DIR)/$::env(DESIGN).def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(OUT_DIR)/$::env(DESIGN).v
