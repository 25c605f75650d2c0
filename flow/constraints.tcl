source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(PLACED_DB)
source $::env(FLOW_DIR)/parasitics.tcl

# Queries of the constraints that match nothing are noted as they are read.
set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename ::$query ::flow_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list ::flow_QUERY {*}$args]]
        if {![llength $found] && "-quiet" ni $args} { lappend ::empty_queries "QUERY $args" }
        return $found
    }]
}

# An endpoint that check_setup calls unconstrained is still timed if a path delay bounds it.
proc untimed_endpoints {} {
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
    set untimed {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { set pin [get_ports -quiet $name] }
        if {[llength $pin] && [llength [find_timing_paths -to $pin -path_delay max]]} continue
        lappend untimed $name
    }
    return $untimed
}

set untimed_everywhere ""
foreach mode $::env(MODES) {
    read_sdc -mode $mode $::env(CONSTRAINTS_DIR)/$mode.sdc
    set_mode $mode
    estimate_parasitics -placement
    set untimed [untimed_endpoints]
    puts "CONSTRAINTS $mode: [llength $untimed] endpoints untimed, [llength $::empty_queries] queries match nothing"
    if {$untimed_everywhere eq ""} {
        set untimed_everywhere $untimed
    } else {
        set untimed_everywhere [lmap name $untimed_everywhere { expr {$name in $untimed ? $name : [continue]} }]
    }
}
if {[llength $::empty_queries]} { error "constraints that match nothing:\n[join $::empty_queries \n]" }
if {[llength $untimed_everywhere]} { error "endpoints that no mode times: [lrange $untimed_everywhere 0 19]" }
puts "CONSTRAINTS every endpoint timed in some mode, every query matches"
