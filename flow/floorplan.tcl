source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/srams.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/checks.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC)

# OUTLINE
source $::env(FLOW_DIR)/outline.tcl
source $::env(FLOW_DIR)/parasitics.tcl

# MACROS
source $::env(FLOW_DIR)/macros.tcl
check_macros

# SCAN FLOPS
source $::env(FLOW_DIR)/scan_swap.tcl

# TAPS
# Rows stop MACRO_HALO short of every macro, which keeps the LUT channels' rows over 14 um wide, so they get taps.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# PINS
source $::env(FLOW_DIR)/pins.tcl

# POWER GRID
source $::env(FLOW_DIR)/pdn.tcl
check_supplies

write_db $::env(OUT_DIR)/$::env(DESIGN).odb
write_def $::env(OUT_DIR)/$::env(DESIGN).def
