source $::env(FLOW_DIR)/corners.tcl

read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_modes

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/$::env(DESIGN).lef

# CONSTRAINTS OF EACH MODE
# Written after the tree for each corner, so that the port budgets name the register at that corner's mean clock arrival.
foreach scene [scene_names] { write_sdc -mode $scene $::env(OUT_DIR)/$::env(DESIGN)_$scene.sdc }
