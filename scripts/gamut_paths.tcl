# LIBRARIES AND LAYOUT
# The kit's libraries are read as sign-off read them at SS, its patched sequential views included.
suppress_message STA 1212
set signoff $::env(SIGNOFF_DIR)
set script [open $signoff/timing/func/SS/sta.tcl]
set text [read $script]
close $script
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libs]} {
    error "no library list in $signoff/timing/func/SS/sta.tcl"
}
foreach lib $libs {
    regsub {^.*/signoff/[^/]+/liberty/} $lib $signoff/liberty/ lib
    read_liberty $lib
}
read_db $signoff/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $signoff/parasitics/SS.spef] 1]
read_spef $signoff/parasitics/SS.spef
sta::set_path_divider /

# CONSTRAINTS
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
source $::env(SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# ENDPOINTS BY BANK
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[regexp {^u_gamut\.g_bank\[(\d)\]\.u_bank\.(access_s11|write_s11|address_s11)} $name -> bank group]} {
        lappend ends($bank,$group) [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    } elseif {[regexp {^u_gamut\.g_bank\[(\d)\]\.u_bank\.u_sram\.u_ram$} $name -> bank]} {
        lappend ends($bank,ce_in) [get_pins -of_objects $cell -filter "lib_pin_name == ce_in"]
    } elseif {[regexp {^u_gamut\.g_bank\[(\d)\]\.u_bank\.u_gate_(s1[123])\.u_icg$} $name -> bank stage] ||
              [regexp {^clone_\d+_u_gamut_g_bank_(\d)__u_bank_u_gate_(s1[123])_u_icg$} $name -> bank stage]} {
        lappend ends($bank,gate_$stage) [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
    } elseif {[regexp {^u_gamut\.data_s13\[(\d+)\]} $name -> bit] && ($bit % 12) < 8 && $bit < 32} {
        lappend fractions [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    } elseif {[regexp {^u_gamut\.vertex_s14} $name]} {
        lappend vertices [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    } elseif {[regexp {^u_gamut\.weight(_first)?_s14} $name]} {
        lappend weights [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
}

proc worst {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {![llength $paths]} { error "no path for $args" }
    return [lindex $paths 0]
}

proc describe {path} {
    set points [get_property $path points]
    set cells {}
    foreach point $points {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {$cell ni $cells} { lappend cells $cell }
    }
    set first [get_property [lindex $points 0] arrival]
    set last [get_property [lindex $points end] arrival]
    return [format "%8.1f %6d %8.1f  %s -> %s" [get_property $path slack] [expr {[llength $cells] - 2}] \
                [expr {$last - $first}] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
}

# SLACKS
puts "GAMUT bank group slack_ps levels delay_ps start -> end"
foreach bank {0 1 2 3 4 5 6 7} {
    foreach group {access_s11 write_s11 address_s11 ce_in gate_s11 gate_s12 gate_s13} {
        if {![info exists ends($bank,$group)]} { error "bank $bank has no $group endpoint" }
        puts "GAMUT $bank $group [describe [worst -to $ends($bank,$group)]]"
    }
}

# CLOCKS OF THE ENABLE PATHS
foreach end [list $ends(0,ce_in) $ends(0,gate_s12) $ends(7,ce_in) $ends(7,gate_s12)] {
    report_checks -path_delay max -to $end -format full_clock_expanded -digits 1
}

# COMPARE AND SELECT IN S13
puts "SELECT vertex [describe [worst -from $fractions -to $vertices]]"
puts "SELECT weight [describe [worst -from $fractions -to $weights]]"
report_checks -path_delay max -from $fractions -to $vertices -format full_clock_expanded -digits 1
