# The buffers and inverters of the scan_en tree, and the widest fan-out of its nets.
proc scan_enable_tree {} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm scan_en] getNet]]
    set buffers {}
    set loads 0
    set widest 0
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set fanout 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr fanout
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend buffers [$inst getName]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } else {
                incr loads
            }
        }
        set widest [expr {max($widest, $fanout)}]
    }
    return [list $buffers $loads $widest]
}

proc scan_enable_buffers {} { return [get_cells [lindex [scan_enable_tree] 0]] }

# Repairs see no slew on nets that case analysis holds, so the weakest cells of the tree are swapped for their x3
# (x4 for buffers) in the same Vt. An INVx1 driving a full net of the tree misses the slew limit at SS.
proc strengthen_scan_enable_tree {} {
    set swapped 0
    foreach cell [scan_enable_buffers] {
        set master [get_property $cell ref_name]
        if {[regexp {^INVx[12]_(ASAP7_75t_.*)$} $master -> vt]} {
            replace_cell $cell INVx3_$vt
        } elseif {[regexp {^BUFx[23]_(ASAP7_75t_.*)$} $master -> vt]} {
            replace_cell $cell BUFx4f_$vt
        } else {
            continue
        }
        incr swapped
    }
    puts "SCAN $swapped cells of the scan_en tree made stronger"
}

# Stops the stage on a net of the scan_en tree with more loads than the fan-out limit.
proc report_scan_enable {} {
    lassign [scan_enable_tree] buffers loads widest
    puts "SCAN scan_en reaches $loads pins through [llength $buffers] buffers, at most $widest loads a net"
    if {$widest > $::env(MAX_FANOUT)} { error "a net of the scan_en tree drives $widest loads" }
}
