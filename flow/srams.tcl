# The SRAMs by their names: a dict with the grid buffer under "grid" and the LUT banks under "banks" by index.
proc find_srams {} {
    set banks [dict create]
    set grid_buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
        set name [$inst getName]
        if {[string match -nocase *grid* $name]} {
            lappend grid_buffers $inst
        } elseif {[regexp -nocase {bank[^0-9]*([0-9]+)} $name -> index]} {
            dict set banks $index $inst
        } else {
            error "SRAM $name is neither a LUT bank nor the grid buffer"
        }
    }
    if {[llength $grid_buffers] != 1} { error "expected one grid buffer, found [llength $grid_buffers]" }
    for {set index 0} {$index < 8} {incr index} {
        if {![dict exists $banks $index]} { error "LUT bank $index not found" }
    }
    if {[dict size $banks] != 8} { error "expected eight LUT banks, found indexes [dict keys $banks]" }
    return [dict create grid [lindex $grid_buffers 0] banks $banks]
}
