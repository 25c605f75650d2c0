# Worst setup slack from the enable copies to each endpoint group: pipeline flops, clock gates, SRAM ce_in and
# pix_in_ready. Spare cells are no endpoints of the enable.
proc report_enable_paths {} {
    set copies {}
    foreach pattern $::env(ENABLE_REGISTERS) {
        foreach cell [get_cells $pattern] {
            if {[string match SDF* [get_property $cell ref_name]]} { lappend copies $cell }
        }
    }
    if {![llength $copies]} { error "no enable copies match $::env(ENABLE_REGISTERS)" }

    set flops {}
    set gates {}
    set srams {}
    foreach cell [get_cells *] {
        if {[string match $::env(SPARE_NAMES) [get_full_name $cell]]} continue
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            lappend gates [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
        } elseif {$master eq $::env(SRAM_MASTER)} {
            lappend srams [get_pins -of_objects $cell -filter "lib_pin_name == ce_in"]
        } elseif {[string match SDF* $master]} {
            lappend flops [get_pins -of_objects $cell -filter "lib_pin_name == D"]
        }
    }

    puts "ENABLE copies: [llength $copies]"
    foreach {group ends} [list "pipeline flops" $flops "clock gates" $gates "SRAM ce_in" $srams \
                              "pix_in_ready" [get_ports pix_in_ready]] {
        set paths [find_timing_paths -from $copies -to $ends -path_delay max -group_path_count 1]
        if {![llength $paths]} {
            puts [format "ENABLE %-15s no path" $group]
            continue
        }
        set path [lindex $paths 0]
        puts [format "ENABLE %-15s worst slack %8.1f ps at %s (%d endpoints)" $group \
                  [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]] [llength $ends]]
    }
}
