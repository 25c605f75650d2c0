source $::env(FLOW_DIR)/corners.tcl

read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_modes

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/$::env(DESIGN).lef

# CONSTRAINTS OF EACH MODE
# Written after the tree, so that the port budgets name the register at the mean clock arrival.
foreach mode $::env(MODES) { write_sdc -mode $mode $::env(OUT_DIR)/$::env(DESIGN)_$mode.sdc }
