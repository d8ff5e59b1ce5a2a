# ECO CELLS AND NETS
# A cell is new if the start had no cell of its name. The ECO's nets are those of the edit and every net on a
# new cell.
proc start_cells {} {
    global build_dir
    set cells [dict create]
    set file [open $build_dir/eco1_start_cells.txt]
    while {[gets $file line] >= 0} {
        dict set cells [lindex $line 0] [lindex $line 1]
    }
    close $file
    return $cells
}

proc eco_nets {start} {
    global build_dir
    set block [ord::get_db_block]
    set nets [dict create]
    set file [open $build_dir/eco1_nets.txt]
    while {[gets $file name] >= 0} {
        if {[$block findNet $name] ne "NULL"} { dict set nets $name 1 }
    }
    close $file
    foreach inst [$block getInsts] {
        if {[dict exists $start [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] 1 }
        }
    }
    return $nets
}

# PLACEMENT
# Every cell but those given is LOCKED for detailed placement, and then gets its own status back.
proc lock_others {movable} {
    set statuses [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $movable [$inst getName]]} continue
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    return $statuses
}

proc unlock_others {statuses} {
    set block [ord::get_db_block]
    dict for {name status} $statuses {
        [$block findInst $name] setPlacementStatus $status
    }
}

# ROUTING
# An ECO's detailed route can stop on a pin without access (DRT-1231) on nets that it did not touch. Their wires
# are destroyed too, and the route runs once more.
proc route_changes {name} {
    global build_dir
    set block [ord::get_db_block]
    set options [list -output_drc $build_dir/${name}_drc.rpt -droute_time_limit 1800 -verbose 1]
    if {[catch {detailed_route {*}$options} message]} {
        if {![string match *DRT-1231* $message]} { error $message }
        foreach {match net_name} [regexp -all -inline {net (\S+)} $message] {
            set net [$block findNet $net_name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        puts "eco: detailed route stopped with DRT-1231, routed again"
        detailed_route {*}$options
    }
    check_antennas -report_file $build_dir/${name}_antenna.rpt
}
