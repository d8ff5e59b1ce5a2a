source flow/setup.tcl
source flow/checks.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set handoff_dir $::env(HANDOFF)
load_stage final

# PARASITICS
# The main mode's session extracts the corner and writes its SPEF, and the other modes read that file back, so
# every timing view of a corner comes from the same parasitics.
set spef $handoff_dir/beryl_fcx_$corner.spef
if {$mode eq $::env(MAIN_MODE)} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

# CONSTRAINTS
# Port drivers stay out of the timing views, since the block's user gives its own, and a driver written into
# every arc would hide hold at the top.
set ::clock_tree_built 1
set ::abstract_views 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# TIMING VIEW
# Each mode and corner is written in a session of its own, since a session with several corners loaded writes
# the slow delays into every view.
write_timing_model -corner $corner -library_name beryl_fcx_${mode}_$corner $handoff_dir/beryl_fcx_${mode}_$corner.lib

# ABSTRACT AND NETLIST
# These are the same in every session, and the main mode's slow session writes them.
if {$mode eq $::env(MAIN_MODE) && $corner eq "slow"} {
    write_abstract_lef $handoff_dir/beryl_fcx.lef
    write_verilog -remove_cells [list $tap_cell DECAP* FILLER*] $handoff_dir/beryl_fcx.v
}
