# Every endpoint's worst path in one scene, with its start, slack and depth, for scripts/path_classes.py.
proc write_path_classes {scene side file} {
    set out [open $file w]
    puts $out "query\tside\tslack_ps\tstart\tstart_master\tend\tend_master\tlevels\thold_buffers"
    set paths [find_timing_paths -scenes $scene -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
                   -unique_paths_to_endpoint]
    foreach path $paths { puts $out [join [concat endpoint [path_fields $path $side]] "\t"] }

    # SRAM reads are seldom an endpoint's worst path, so the paths from the macros are listed apart.
    set srams [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *]
    set paths [find_timing_paths -scenes $scene -path_delay $side -from $srams -group_path_count 100000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths { puts $out [join [concat from_sram [path_fields $path $side]] "\t"] }
    close $out
}

proc path_fields {path side} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set cells {}
    set hold_buffers 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {$name ni $cells} {
            lappend cells $name
            if {[string match hold* $name]} { incr hold_buffers }
        }
    }
    set levels [llength $cells]
    if {![get_property $start is_port]} { incr levels -1 }
    if {![get_property $end is_port]} { incr levels -1 }
    return [list $side [format %.1f [get_property $path slack]] [get_full_name $start] \
                [pin_master $start] [get_full_name $end] [pin_master $end] $levels $hold_buffers]
}

proc pin_master {pin} {
    if {[get_property $pin is_port]} { return port }
    return [get_property [get_cells -of_objects $pin] ref_name]
}
