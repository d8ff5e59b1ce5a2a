source flow/eco1_procs.tcl

# ECO CELLS AND NETS
# As for the first ECO, from this stage's own lists: a cell is new if the start had no cell of its name, and the
# ECO's nets are those of the edit and every net on a new cell.
proc start_cells {} {
    global build_dir
    set cells [dict create]
    set file [open $build_dir/eco2_start_cells.txt]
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
    set file [open $build_dir/eco2_nets.txt]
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
