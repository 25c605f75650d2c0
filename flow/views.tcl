source $::env(FLOW_DIR)/corners.tcl

read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_modes

# The modes are read again on the final stage's parasitics, so that each corner's port budgets take the register
# nearest that corner's mean clock arrival on extracted wires, as sign-off does. The layout tool's timer can still
# pick a register other than sign-off's, about as near the mean.
source $::env(FLOW_DIR)/parasitics.tcl
read_spef $::env(SPEF)
read_modes

# ABSTRACT
# The writer leaves the cut layers and the cells' base layers without obstructions. flow/abstract_obstructions.py
# adds them, so this file is only its input.
write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/$::env(DESIGN)_abstract.lef

# CONSTRAINTS OF EACH MODE
foreach scene [scene_names] { write_sdc -mode $scene $::env(OUT_DIR)/$::env(DESIGN)_$scene.sdc }

# NETLISTS
# The logical netlist leaves out taps and fillers. The physical one keeps them, with the supply connections, for
# LVS at the top.
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(OUT_DIR)/$::env(DESIGN).v
write_verilog -include_pwr_gnd $::env(OUT_DIR)/$::env(DESIGN)_physical.v
