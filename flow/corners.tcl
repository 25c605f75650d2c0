set_thread_count $::env(THREADS)

# LIBRARIES
# A session times SS and FF, unless its script sets ::timing_corners to one of them before sourcing this file.
if {![info exists ::timing_corners]} { set ::timing_corners {slow fast} }
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_lef $::env(SRAM_LEF)
foreach corner $::timing_corners {
    foreach lib $::env([string toupper $corner]_LIBS) { read_liberty $lib }
}
read_liberty $::env(SRAM_LIB)
set_dont_use $::env(LAYOUT_DONT_USE)

# MODES AND CORNERS
# Each mode is timed at SS and FF, and each pair of mode and corner is a mode of its own, named like its scene
# (func_slow, func_fast, shift_slow, shift_fast). Once the tree stands, the SDC's port budgets take the register
# nearest the mean clock arrival as their reference pin, and sign-off picks that register with one corner loaded.
# The SDC of each scene is therefore read while the session shows only that scene to the budget helper. The SRAM
# view is typical only, so one file serves both corners, and the SDC puts its own derate on it.
proc scene_names {} {
    set names {}
    foreach mode $::env(MODES) { foreach corner $::timing_corners { lappend names ${mode}_$corner } }
    return $names
}

proc read_scene_sdc {scene mode} {
    rename ::sta::scenes ::sta::every_scene
    proc ::sta::scenes {} [format {
        lmap scene [::sta::every_scene] { expr {[$scene name] eq "%s" ? $scene : [continue]} }
    } $scene]
    rename ::set_output_delay ::flow_set_output_delay
    interp alias {} ::set_output_delay {} ::set_output_delay_at_reference $scene
    set failed [catch { read_sdc -mode $scene $::env(CONSTRAINTS_DIR)/$mode.sdc } message]
    rename ::set_output_delay {}
    rename ::flow_set_output_delay ::set_output_delay
    rename ::sta::scenes {}
    rename ::sta::every_scene ::sta::scenes
    if {$failed} { error $message }
}

# Read the modes again whenever the parasitics change after the tree, so that the reference pins follow them.
proc read_modes {} {
    set existing [lmap scene [sta::scenes] { $scene name }]
    foreach mode $::env(MODES) {
        foreach corner $::timing_corners {
            set libs $::env([string toupper $corner]_LIBS)
            set scene ${mode}_$corner
            read_scene_sdc $scene $mode
            if {$scene ni $existing} {
                define_scene $scene -mode $scene -liberty [concat $libs $::env(SRAM_LIB)]
                if {[info exists ::clock_tree_built] && $::clock_tree_built} { read_scene_sdc $scene $mode }
            }
            set_mode $scene
            set_max_fanout $::env(MAX_FANOUT) [current_design]
        }
    }
    set_mode [lindex [scene_names] 0]
}

# OUTPUT BUDGETS
# Sign-off's timer counts an output delay from its reference pin's clock arrival on the side of the check, late for
# setup and early for hold, with no credit for the clock path that the pin shares with the launching register. The
# layout tool times the pin as a capturing clock instead, early for setup and late for hold less that credit, which
# read the grade's outputs 21.7 ps worse at SS and 10.3 ps worse at FF. Each such delay is therefore set against the
# clock's own edge, less the pin's arrival in this scene.
proc set_output_delay_at_reference {scene args} {
    set at [lsearch -exact $args -reference_pin]
    if {$at < 0} { return [::flow_set_output_delay {*}$args] }
    set pin [lindex $args $at+1]
    set args [lreplace $args $at $at+1]
    set at [lsearch -exact $args -clock]
    if {$at < 0} { error "set_output_delay: -reference_pin without -clock" }
    set clock [get_name [get_clocks [lindex $args $at+1]]]

    # The pin's clock arrival, from a line such as "(clk ^) r 199.7:236.7 f ---:---".
    set head [format "(%s %s) " $clock [expr {"-clock_fall" in $args ? "v" : "^"}]]
    set edge [expr {"-clock_fall" in $args ? "f" : "r"}]
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set found 0
    foreach line [split $text \n] {
        if {[string first $head $line] != 0} continue
        set times [string range $line [string length $head] end]
        set found [expr {[dict exists $times $edge] && [scan [dict get $times $edge] %f:%f early late] == 2}]
    }
    if {!$found} { error "set_output_delay: no arrival of $clock at [get_full_name $pin] in $scene" }

    set delay [lindex $args end-1]
    set ports [lindex $args end]
    set options [lsearch -all -inline -not -regexp [lrange $args 0 end-2] {^-(max|min)$}]
    set sides [lmap side {-max -min} { expr {$side in $args ? $side : [continue]} }]
    if {![llength $sides]} { set sides {-max -min} }
    foreach side $sides {
        set arrival [expr {$side eq "-max" ? $late : $early}]
        ::flow_set_output_delay {*}$options $side [expr {$delay - $arrival}] $ports
    }
}
