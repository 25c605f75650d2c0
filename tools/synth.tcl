lassign $argv out_dir file_list knots
set top $::env(DESIGN)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# LIBRARIES
# The first library sets the units, so the SRAM view (in ns) comes last.
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_liberty $::env(SRAM_LIB)
set_dont_use $::env(DONT_USE)

# SOURCES
# The file list holds one source or +incdir+ a line. Paths count from the project's root, else from the list.
set sources {}
set include_dirs {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
    set line [string trim [regsub {(//|#).*$} $line ""]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> dir]} {
        lappend include_dirs {*}[split [string trimright $dir +] +]
    } else {
        if {![file exists $line]} { set line [file join [file dirname $file_list] $line] }
        lappend sources $line
    }
}
close $list_file
set rtl_options [list -top $top -parameter KNOTS=$knots]
foreach dir $include_dirs { lappend rtl_options -include $dir }
read_rtl {*}$rtl_options {*}$sources

# REGISTERS
# Every register of the RTL stays under its own name and polarity. The enable copies and registers that are
# constant from reset would otherwise be joined, which the sign-off comparison with the RTL can't follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_layout_estimate -figures $::env(SYNTH_FIGURES)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/$top.v
