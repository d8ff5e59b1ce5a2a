set threads [thread_count]
source flow/setup.tcl
source flow/checks.tcl
source flow/eco1_procs.tcl
set_thread_count $threads
load_stage eco1_gfc32
set block [ord::get_db_block]
set db [ord::get_db]
set start [start_cells]

# FILL PUT BACK
# A fill cell of the start goes back where it stood unless a new or resized cell now covers part of its place.
# The start's other cells have not moved, so only those need checking, row by row.
set taken [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [dict get $start $name] eq [[$inst getMaster] getName]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set lost {}
set file [open $build_dir/eco1_fill.txt]
while {[gets $file line] >= 0} {
    lassign $line name master_name x y orient status
    set master [$db findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set clear 1
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            if {[lindex $span 0] < $right && [lindex $span 1] > $x} { set clear 0 }
        }
    }
    if {!$clear} {
        lappend lost [list $name $master_name]
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
}
close $file
puts "eco: $restored fill cells put back, [llength $lost] gave way to new or resized cells"

# FILL
# The gaps that are left, where cells were removed or fill gave way, are filled as finish.tcl fills.
set fillers {}
foreach flavour {R L SL} {
    lappend fillers DECAPx*_ASAP7_75t_$flavour FILLER*_ASAP7_75t_$flavour
}
filler_placement -prefix eco1_fill_ $fillers
global_connect
check_placement -verbose
check_macros
check_supplies

save_stage final
write_verilog -remove_cells [list $tap_cell DECAP* FILLER*] $build_dir/final.v

# REPORT
# Cells added, removed, resized and moved against the start, and the nets whose wiring differs from the start's
# DEF. Fill is counted apart.
proc def_nets {file} {
    set nets [dict create]
    set stream [open $file]
    set inside 0
    set name ""
    while {[gets $stream line] >= 0} {
        if {!$inside} {
            set inside [string match "NETS *" $line]
            continue
        }
        if {[string match "END NETS*" $line]} break
        if {[regexp {^\s*- (\S+)} $line -> found]} {
            set name $found
            dict set nets $name ""
        }
        dict append nets $name $line
    }
    close $stream
    return $nets
}

set added {}
set resized {}
set moved {}
set fill_added 0
set locations [dict create]
set file [open $build_dir/eco1_start_cells.txt]
while {[gets $file line] >= 0} {
    dict set locations [lindex $line 0] [lrange $line 2 end]
}
close $file
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $start $name]} {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            incr fill_added
        } else {
            lappend added [list $name $master]
        }
        continue
    }
    if {[dict get $start $name] ne $master} { lappend resized [list $name [dict get $start $name] $master] }
    if {[dict get $locations $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} { lappend moved $name }
}
set removed {}
set file [open $build_dir/eco1_removed.txt]
while {[gets $file line] >= 0} {
    lappend removed $line
}
close $file

# No start cell may be gone but those the change left without load and the fill that gave way.
set accounted [dict create]
foreach entry [concat $removed $lost] { dict set accounted [lindex $entry 0] 1 }
foreach name [dict keys $start] {
    if {[$block findInst $name] eq "NULL" && ![dict exists $accounted $name]} {
        puts "FLOW FAIL eco: start cell $name is gone"
        exit 1
    }
}

set start_nets [def_nets $build_dir/start.def]
set final_nets [def_nets $build_dir/final.def]
set rerouted {}
set nets_added 0
dict for {name text} $final_nets {
    if {![dict exists $start_nets $name]} {
        incr nets_added
    } elseif {[dict get $start_nets $name] ne $text} {
        lappend rerouted $name
    }
}
set nets_removed 0
foreach name [dict keys $start_nets] {
    if {![dict exists $final_nets $name]} { incr nets_removed }
}

set report [open $build_dir/eco1_report.txt w]
puts $report "cells added: [llength $added]"
puts $report "cells removed: [llength $removed] (left without load by the change)"
puts $report "cells resized: [llength $resized]"
puts $report "cells moved: [llength $moved]"
puts $report "fill removed: [llength $lost] (gave way to new or resized cells), fill added: $fill_added"
puts $report "nets added: $nets_added, nets removed: $nets_removed, nets rerouted: [llength $rerouted]"
puts $report ""
foreach entry $added { puts $report "added: [join $entry { }]" }
foreach entry $removed { puts $report "removed: [join $entry { }] (no load after the change)" }
foreach entry $resized { puts $report "resized: [join $entry { }]" }
foreach name $moved { puts $report "moved: $name" }
foreach entry $lost { puts $report "fill removed: [join $entry { }] (room for a new cell)" }
foreach name [lsort $rerouted] { puts $report "rerouted: $name" }
close $report
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized,\
    [llength $moved] moved, [llength $lost] fill cells removed, [llength $rerouted] nets rerouted"
