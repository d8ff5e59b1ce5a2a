source flow/setup.tcl
source flow/checks.tcl
load_stage scan
read_constraints $sdc_file
check_constraints

# DENSITY AT THE START
# Scan flops are larger than the plain flops that synthesis gave, so the density that placement starts from,
# cells, taps and macros over the core less the keep-out, lies above the floorplan's.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set start_area [expr {$start_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set free_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - 15.0 * 15.0}]
puts [format "placement start: %d cells, %.1f um2, utilization %.2f%%" \
    [llength [$block getInsts]] $start_area [expr {100.0 * $start_area / $free_area}]]

# GLOBAL PLACEMENT
# Timing-driven at the real clocks, before the tree: the ports count against ideal clock arrival.
set place_density 0.62
global_placement -timing_driven -density $place_density
save_stage global_place

# SCAN CHAINS
source flow/stitch.tcl
save_stage stitched

# REPAIR
# Every switching port gets its own buffer beside the pin. scan_en reaches every scan flop and clock gate, and
# repair_design gives it its buffer tree.
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -skip_pin_swap

# PORT BUFFERS
# Setup repair may take out a port's buffer and join the port to logic, as it did on line_rst_n. Such a port
# gets a buffer back here, and its net is held so that no later repair takes it out again.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports || $net eq "NULL"} continue
    set cells {}
    foreach iterm [$net getITerms] { lappend cells [[[$iterm getInst] getMaster] getName] }
    if {[llength $cells] == 1 && [string match BUF* [lindex $cells 0]]} {
        set_dont_touch [get_nets [$net getName]]
        continue
    }
    if {![llength $cells]} continue
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] -buffer_name port_buffer \
        -net_name port_net
    set_dont_touch [get_nets [[$bterm getNet] getName]]
    puts "port buffer: [$bterm getName] ([join $cells {, }])"
}

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose
check_macros
global_connect
check_supplies

# CELL COUNT
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set registers 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_SL [$master getName]]} { incr slvt }
    if {[regexp {^(SDF|DFF)} [$master getName]]} { incr registers }
}
set report [open $build_dir/placed_cells.rpt w]
puts $report "placed_cells $cells"
puts $report "registers $registers"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "slvt_share_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
close $report
if {100.0 * $slvt / $cells > 35.0} {
    puts "FLOW FAIL cells: SLVT is [format %.1f [expr {100.0 * $slvt / $cells}]]% of the cells, over 35%"
    exit 1
}

save_stage placed
write_verilog -remove_cells [list $tap_cell] $build_dir/placed.v
