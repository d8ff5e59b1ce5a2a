source flow/eco1_libraries.tcl
source flow/setup.tcl
source flow/checks.tcl
set mode $::env(MODE)
load_stage final
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# PARASITICS
# The router's own extraction, or a SPEF that another extractor wrote for this layout.
if {$::env(SPEF) eq ""} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/router_slow.spef
    read_spef $build_dir/router_slow.spef
    set source router
} else {
    read_spef $::env(SPEF)
    set source spef
}

set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack]
set path [lindex $paths 0]
puts [format "timing: %s %s setup slow %.1f %s -> %s" $mode $source [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded -fields {cap slew} \
    -digits 1 > $build_dir/spef_timing_${mode}_$source.rpt
