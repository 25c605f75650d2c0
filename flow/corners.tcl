set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_lef $::env(SRAM_LEF)
foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] { read_liberty $lib }
read_liberty $::env(SRAM_LIB)
set_dont_use $::env(LAYOUT_DONT_USE)

# MODES AND CORNERS
# Every mode is timed at SS and FF. The SRAM view is typical only, so one file serves both corners, and the SDC
# puts its own derate on it. Reading a mode again after the tree moves its port budgets to the mean arrival.
proc read_modes {} {
    foreach mode $::env(MODES) { read_sdc -mode $mode $::env(CONSTRAINTS_DIR)/$mode.sdc }
    set scenes [lmap scene [sta::scenes] { $scene name }]
    foreach mode $::env(MODES) {
        foreach {corner libs} [list slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS)] {
            if {"${mode}_$corner" in $scenes} continue
            define_scene ${mode}_$corner -mode $mode -liberty [concat $libs $::env(SRAM_LIB)]
        }
    }
    set_mode [lindex $::env(MODES) 0]
}
