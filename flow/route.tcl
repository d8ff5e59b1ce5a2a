source flow/setup.tcl
source flow/checks.tcl
load_stage cts
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Signals on M2 to M7, clocks from M4. The supply straps hold M8 and M9.
global_route -congestion_report_file $build_dir/congestion.rpt -verbose
save_stage global_route

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE
# The route stops after 45 minutes with what is left, so that a run always reaches the sign-off.
detailed_route -output_drc $build_dir/route_drc.rpt -droute_time_limit 2700 -verbose 1
check_antennas -report_file $build_dir/antenna.rpt
save_stage routed
