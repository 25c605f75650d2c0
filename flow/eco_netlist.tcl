source $::env(FLOW_DIR)/eco_patch.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_lef $::env(SRAM_LEF)
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_liberty $::env(SRAM_LIB)
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set block [ord::get_db_block]

# PATCH
# Each gate is a new cell of the spare kind, named after its output net with _gate appended. A tree query takes
# its root net, since the netlist has no places to choose by.
set gates [resolve_patch $block [read_patch $::env(ECO_PATCH)]]
dict for {name gate} $gates {
    set kind [dict get $gate kind]
    set masters [lsort -unique [lsearch -all -inline -glob $::env(SPARE_CELLS) ${kind}_*]]
    if {[llength $masters] != 1} { error "$name: $kind is not one spare kind" }
    set master [[ord::get_db] findMaster [lindex $masters 0]]
    if {$master eq "NULL" || [$master isSequential]} { error "$name: $kind can not be used" }
    set inst [odb::dbInst_create $block $master eco_${name}_gate]
    set inputs [dict create]
    foreach {pin nets} [dict get [bind_gate_inputs $block $gate] inputs] { dict set inputs $pin [lindex $nets 0] }
    set touched [apply_gate $block eco_$name $inst $inputs [dict get $gate moves]]
    puts "PATCH eco_${name}_gate: [lindex $masters 0], [llength $touched] nets touched"
}
dict for {name gate} $gates { check_gate $block eco_$name $gate }

write_verilog $::env(OUT_NETLIST)
puts "PATCH [dict size $gates] gates in $::env(OUT_NETLIST)"
