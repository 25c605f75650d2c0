set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_lef $::env(SRAM_LEF)
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_liberty $::env(SRAM_LIB)
set_dont_use $::env(LAYOUT_DONT_USE)
