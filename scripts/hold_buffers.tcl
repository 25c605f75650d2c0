source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/timing_report.tcl

foreach name {HOLD_DB HOLD_OUT HOLD_MARGIN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
file mkdir $::env(HOLD_OUT)

read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_modes
source $::env(FLOW_DIR)/parasitics.tcl

# WIRES
# A routed database is extracted as the flow extracts it, or timed on the flow's own SPEF. An earlier stage is
# timed on the estimates that its repair saw. The modes are read again on the new wires, so that the port
# budgets take their reference pin from them.
set wires [expr {[info exists ::env(HOLD_WIRES)] ? $::env(HOLD_WIRES) : "extract"}]
switch -- $wires {
    extract { extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules }
    spef { read_spef $::env(HOLD_SPEF) }
    placement {
        # The clock tree stage prices clock wires on M5, where the tree is routed.
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    global_routing { estimate_parasitics -global_routing }
    default { error "HOLD_WIRES is $wires, not extract, spef, placement or global_routing" }
}
read_modes
report_scene_slacks WIRES

proc ps {seconds} { sta::time_sta_ui $seconds }

proc pin_kind {pin} {
    if {[get_property $pin is_port]} { return port }
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} { return sram }
    if {[string match ICG* [get_property $cell ref_name]]} { return gate }
    return register
}

proc endpoint_row {scene path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    # The launch edge is not a property of a path end. It follows from the skew term, which the timer gives as
    # launch minus the capture edge with uncertainty and CRPR, and from the required time. That term leaves out
    # the reference clock of an input port, so a port path is taken from its arrival at the port.
    set required [ps [$path required]]
    set requirement [ps [$path margin]]
    set capture [ps [$path target_clk_arrival]]
    set credit [expr {-[ps [$path crpr]]}]
    if {[get_property $start is_port]} {
        set launch [get_property [lindex [get_property $path points] 0] arrival]
    } else {
        set launch [expr {[ps [$path clk_skew]] + $required - $requirement}]
    }
    set data [expr {[ps [$path arrival]] - $launch}]
    return [join [list $scene [get_full_name $end] [pin_kind $end] [get_full_name $start] [pin_kind $start] \
                      [format %.2f [get_property $path slack]] [format %.2f $launch] [format %.2f $capture] \
                      [format %.2f $credit] [format %.2f $data] [format %.2f $requirement]] \t]
}

# The worst path of every endpoint within the hold margin in each scene, or of the endpoints given for it.
proc write_endpoints {out pass {given {}}} {
    set found {}
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        if {[dict exists $given $scene]} {
            set paths [find_timing_paths -scenes $scene -path_delay min -to [dict get $given $scene] \
                           -group_path_count 10000000 -endpoint_path_count 1]
        } elseif {![dict size $given]} {
            set paths [find_timing_paths -scenes $scene -path_delay min -group_path_count 10000000 \
                           -endpoint_path_count 1 -slack_max $::env(HOLD_MARGIN)]
        } else {
            set paths {}
        }
        set rows {}
        foreach path $paths {
            lappend rows [endpoint_row $scene $path]
            dict lappend found $scene [get_property $path endpoint]
        }
        foreach row [lsort -unique $rows] { puts $out "$pass\t$row" }
        puts "HOLD $pass $scene: [llength $rows] endpoints"
    }
    return $found
}

# HOLD BUFFERS
# remove_buffers with an empty list strips every buffer in the design, the clock tree included, so the list is
# checked before it is used.
set buffers {}
foreach cell [get_cells hold*] {
    if {![regexp {^hold[0-9]+$} [get_full_name $cell]]} continue
    if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        error "[get_full_name $cell] ([get_property $cell ref_name]) is not a buffer"
    }
    lappend buffers $cell
}
if {![llength $buffers]} { error "no hold buffers in $::env(HOLD_DB)" }
puts "HOLD [llength $buffers] hold buffers"

set out [open $::env(HOLD_OUT)/buffers.tsv w]
puts $out "buffer\tmaster\tendpoints\tslack\tend\tend_kind\tstart\tstart_kind"
foreach cell $buffers {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set worst ""
    foreach path [find_timing_paths -through $output -path_delay min -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    set fanout [llength [get_fanout -from $output -flat -endpoints_only]]
    if {$worst eq ""} {
        puts $out [join [list [get_full_name $cell] [get_property $cell ref_name] $fanout - - - - -] \t]
        continue
    }
    set start [get_property $worst startpoint]
    set end [get_property $worst endpoint]
    puts $out [join [list [get_full_name $cell] [get_property $cell ref_name] $fanout \
                         [format %.2f [get_property $worst slack]] [get_full_name $end] [pin_kind $end] \
                         [get_full_name $start] [pin_kind $start]] \t]
}
puts $out end
close $out

# TIMING WITHOUT THEM
# Estimates are made again for the merged nets. Extracted ones keep the wire of their driver's side, which ends
# at the first buffer, and lack the wire from the last buffer to the load, so their data paths read slightly fast.
remove_buffers $buffers
set left [llength [get_cells -quiet hold*]]
if {$left} { error "$left hold buffers are left after remove_buffers" }
if {$wires in {placement global_routing}} { estimate_parasitics -$wires }
report_scene_slacks REMOVED

set out [open $::env(HOLD_OUT)/endpoints.tsv w]
puts $out "pass\tscene\tend\tend_kind\tstart\tstart_kind\tslack\tlaunch\tcapture\tcrpr\tdata\trequirement"
set short [write_endpoints $out derated]

# The same endpoints with the clock derates off and the data derates kept, to show how much of the need the 5%
# on the tree makes.
set modes [lmap mode [get_modes] { get_name $mode }]
foreach mode $modes {
    set_mode $mode
    set_timing_derate -clock -early 1.0 -cell_delay -net_delay
    set_timing_derate -clock -late 1.0 -cell_delay -net_delay
}
set_mode [lindex $modes 0]
write_endpoints $out clock_derates_off $short
puts $out end
close $out
