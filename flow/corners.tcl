set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_lef $::env(SRAM_LEF)
foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] { read_liberty $lib }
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
    foreach mode $::env(MODES) { foreach corner {slow fast} { lappend names ${mode}_$corner } }
    return $names
}

proc read_scene_sdc {scene mode} {
    rename ::sta::scenes ::sta::every_scene
    proc ::sta::scenes {} [format {
        lmap scene [::sta::every_scene] { expr {[$scene name] eq "%s" ? $scene : [continue]} }
    } $scene]
    set failed [catch { read_sdc -mode $scene $::env(CONSTRAINTS_DIR)/$mode.sdc } message]
    rename ::sta::scenes {}
    rename ::sta::every_scene ::sta::scenes
    if {$failed} { error $message }
}

# Read the modes again whenever the parasitics change after the tree, so that the reference pins follow them.
proc read_modes {} {
    set existing [lmap scene [sta::scenes] { $scene name }]
    foreach mode $::env(MODES) {
        foreach {corner libs} [list slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS)] {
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
