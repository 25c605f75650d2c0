# Worst setup and hold slack in each scene, and the total negative slack over all of them.
proc report_scene_slacks {stage} {
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        set figures {}
        foreach side {max min} {
            set worst ""
            foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            lappend figures [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
        }
        puts [format "TIMING %-8s %-12s setup %8s ps  hold %8s ps" $stage $scene {*}$figures]
    }
    report_tns -digits 1
    report_tns -min -digits 1
}
