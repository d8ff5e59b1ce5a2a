set threads [thread_count]
source flow/eco1_libraries.tcl
source flow/setup.tcl
source flow/checks.tcl
source flow/eco2_procs.tcl
set_thread_count $threads
set mode $::env(MODE)
load_stage $::env(FROM)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
check_constraints
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# ECO NETS ALONE
# Repair may change the new cells and the ECO's nets alone: every other cell and net is held by dont_touch for
# the round, and given back its own flag afterwards.
set start [start_cells]
set eco_nets [eco_nets $start]
set held_cells {}
set held_nets {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held_cells $inst
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
    if {[dict exists $eco_nets [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
puts "eco: $mode round on [dict size $eco_nets] nets, [llength $held_cells] cells and [llength $held_nets] nets held"

# REPAIR
# As in the rounds of 1.0: slew and load with 5% of the limit in hand, setup without taking buffers out, and
# hold with 5 ps in hand. Setup is repaired wherever the worst path has less than 100 ps
# in hand, and aims at 100 ps, so that the new paths keep about the margin of 1.1's worst path (108.9 ps at
# sign-off). The worst path is found across all path groups, where eco.tcl takes the first group's.
global_route -start_incremental
repair_design -slew_margin 5
set worst [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
if {[llength $worst] && [get_property [lindex $worst 0] slack] < 100} {
    repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin 100
}
repair_timing -hold -hold_margin 5
foreach inst $held_cells { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }

# PLACEMENT
# Only cells that this round added or resized may move.
set movable [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne $master} {
        dict set movable $name 1
    }
}
set statuses [lock_others $movable]
detailed_placement
unlock_others $statuses
check_placement -verbose
global_connect

# A cell that was resized or moved has new pin shapes under its wires.
set reshaped [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    if {[dict exists $start $name]} {
        puts "FLOW FAIL eco: repair resized or moved $name, a cell of the start"
        exit 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set reshaped [$net getName] 1 }
    }
}

# ROUTING
# Every net that the round made, or whose pins it changed, moved or resized, loses its wires and is routed again.
set changed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $pins_before $name] && ![dict exists $reshaped $name]} {
        if {[dict get $pins_before $name] eq [lsort [lmap iterm [$net getITerms] { $iterm getId }]]} continue
        if {![dict exists $eco_nets $name]} {
            puts "FLOW FAIL eco: repair changed $name, which it was to leave alone"
            exit 1
        }
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr changed
}
puts "eco: $changed nets made or changed by the round, routed again"
global_route -end_incremental
route_changes eco2_$mode
check_supplies
save_stage eco2_$mode
