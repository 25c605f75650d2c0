# The layout is read from its DEF, and the kit's via resistances are set before extraction.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_lef $::env(SRAM_LEF)
read_def $::env(FINAL_DEF)
# The kit's resistances are in the Liberty's units.
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
source $::env(PLATFORM_DIR)/setRC.tcl

# EXTRACTION
# ASAP7 has one set of extraction rules, so one SPEF serves SS and FF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
