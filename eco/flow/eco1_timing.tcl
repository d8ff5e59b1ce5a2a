set threads [thread_count]
source flow/eco1_libraries.tcl
source flow/setup.tcl
source flow/checks.tcl
source flow/eco1_procs.tcl
set_thread_count $threads
set mode $::env(MODE)
load_stage final
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
check_constraints
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# PATHS THROUGH THE ECO
# Setup at the slow corner and hold at both, through any pin of a cell that the start did not have, beside the
# worst of the whole layout.
set start [start_cells]
set pins {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}

set report [open $build_dir/eco1_timing_$mode.rpt w]
foreach {scope through} [list eco [list -through $pins] layout {}] {
    foreach {check corner} {max slow min slow min fast} {
        set paths [find_timing_paths {*}$through -path_delay $check -corner $corner -group_path_count 1 -sort_by_slack]
        set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
        set kind [expr {$check eq "max" ? "setup" : "hold"}]
        puts $report "$mode $scope $kind $corner $slack"
        puts "timing: $mode $scope $kind $corner $slack"
    }
}
puts $report ""
close $report
report_checks -through $pins -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1 \
    >> $build_dir/eco1_timing_$mode.rpt
report_checks -through $pins -path_delay min -corner fast -group_path_count 3 -digits 1 \
    >> $build_dir/eco1_timing_$mode.rpt
