# The scan twin of a plain flop, or "" for a cell that has none. DFFHQNx1 becomes SDFHx1 and so on, in the same Vt.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    return ""
}
