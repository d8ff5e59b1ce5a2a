# The thread count of the command line stands over the one that setup.tcl sets, so that a trial repeats at the
# count it was started with.
set threads [thread_count]
source flow/setup.tcl
source flow/checks.tcl
source flow/eco2_procs.tcl
set_thread_count $threads
load_stage start
set block [ord::get_db_block]
set db [ord::get_db]

# START
# The start's cells with their masters and places tell the later stages which cells are new, resized or moved.
set start [open $build_dir/eco2_start_cells.txt w]
foreach inst [$block getInsts] {
    puts $start [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $start

# FILL
# Every fill cell is taken out and its place kept, so that new cells and repairs find room. The final stage puts
# back each one that no cell has taken since.
set fill [open $build_dir/eco2_fill.txt w]
set fill_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    puts $fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
    incr fill_count
}
close $fill
remove_fillers
puts "eco: $fill_count fill cells taken out for the edit"

global_route -start_incremental

# NETLIST EDIT
# The plan names the new nets, the new cells with the net of each pin, and the endpoints to move onto the new
# cones. Every net that it names must be found.
proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "FLOW FAIL eco: the plan names net $name, which the layout does not have"
        exit 1
    }
    return $net
}

set changed_nets [dict create]
set new_cells {}
set new_flops {}
set released {}
set plan [open $::env(PLAN)]
while {[gets $plan line] >= 0} {
    set words [lassign $line action]
    switch $action {
        net {
            odb::dbNet_create $block [lindex $words 0]
        }
        cell {
            set pins [lassign $words name master_name]
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                puts "FLOW FAIL eco: no master $master_name for $name"
                exit 1
            }
            set inst [odb::dbInst_create $block $master $name]
            lappend new_cells $inst
            foreach {pin net_name} $pins {
                set net [find_net $net_name]
                [$inst findITerm $pin] connect $net
                dict set changed_nets [$net getName] 1
            }
        }
        register {
            set pins [lassign $words name master_name unit domain gate]
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                puts "FLOW FAIL eco: no master $master_name for $name"
                exit 1
            }
            set inst [odb::dbInst_create $block $master $name]
            lappend new_cells $inst
            lappend new_flops [list $inst $unit $domain $gate]
            foreach {pin net_name} $pins {
                set net [find_net $net_name]
                [$inst findITerm $pin] connect $net
                dict set changed_nets [$net getName] 1
            }
        }
        reconnect {
            lassign $words inst_name pin net_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                puts "FLOW FAIL eco: endpoint $inst_name is not in the layout"
                exit 1
            }
            set iterm [$inst findITerm $pin]
            set old_net [$iterm getNet]
            $iterm disconnect
            $iterm connect [find_net $net_name]
            if {$old_net ne "NULL"} {
                lappend released $old_net
                dict set changed_nets [$old_net getName] 1
            }
            dict set changed_nets $net_name 1
            set from [expr {$old_net eq "NULL" ? "nothing" : [$old_net getName]}]
            puts "eco: $inst_name/$pin moved from $from to $net_name"
        }
        drive {
            lassign $words port_name net_name
            set bterm [$block findBTerm $port_name]
            set old_net [$bterm getNet]
            $bterm disconnect
            $bterm connect [find_net $net_name]
            lappend released $old_net
            dict set changed_nets [$old_net getName] 1
            dict set changed_nets $net_name 1
            puts "eco: port $port_name moved to $net_name"
        }
    }
}
close $plan
puts "eco: [llength $new_cells] cells added from the plan"

# DEAD LOGIC
# Gates whose outputs have lost every load are removed, and then the gates that fed only them. Registers, clock
# gates, macros, taps, ties, fill, spares and cells on clock nets stay, as do cells held by dont_touch.
proc removable {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} { return 0 }
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TIE|TAP|DECAP|FILLER)} $name] || [string match *spare* [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} { return 0 }
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} { return 0 }
        }
    }
    return 1
}

set removed {}
set queue [lmap net $released { $net getName }]
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { set loaded 1 }
    }
    if {$loaded} continue
    if {$driver eq "" || ![removable $driver]} {
        if {$driver eq "" && ![llength [$net getITerms]]} {
            dict unset changed_nets [$net getName]
            odb::dbNet_destroy $net
        }
        continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input eq "NULL" || [$iterm isOutputSignal] || [$input getSigType] in {POWER GROUND}} continue
        lappend inputs [$input getName]
        dict set changed_nets [$input getName] 1
    }
    set outputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
    }
    lappend removed [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    foreach output $outputs {
        dict unset changed_nets [$output getName]
        odb::dbNet_destroy $output
    }
    lappend queue {*}$inputs
}
set report [open $build_dir/eco2_removed.txt w]
foreach entry $removed {
    puts $report $entry
}
close $report
puts "eco: [llength $removed] cells removed, left without load"

# PLACEMENT
# Each new cell starts at the centre of the pins that it connects to, found again a few times so that cells
# joined only to new cells follow. The start's cells are LOCKED while the new ones are legalized. A new flop's
# clock and scan enable nets are left out of its centre, since they span the whole leaf.
set new_names [lmap inst $new_cells { $inst getName }]
set targets [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[[$iterm getMTerm] getName] in {CLK SE} && [string match SDF* [[$inst getMaster] getName]]} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                set name [$neighbour getName]
                if {[dict exists $targets $name]} {
                    lassign [dict get $targets $name] x y
                } elseif {$name ni $new_names} {
                    lassign [$other getAvgXY] found x y
                    if {!$found} { lassign [$neighbour getLocation] x y }
                } else {
                    continue
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set targets [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
        }
    }
}

# NEW SCAN FLOPS
# A new register takes the clock leaf, scan enable and chain place of the nearest stitched scan flop of its unit
# and domain, with the same edge, measured from the register's place in the new cones. That flop's leaf must
# run free, or come from the register's own clock gate where the new netlist gates it. The new flop goes into
# the chain just ahead of that flop, as the spare flops did, with its output on that flop's scan input beside
# its own loads, so every chain stays whole and the new link has no skew.
proc leaf_gate {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return [$driver getName] }
        if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF(H|L)} [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
        lappend scan_flops $inst
    }
}
set link_index 0
foreach entry $new_flops {
    lassign $entry flop unit domain gate
    set edge [string index [[$flop getMaster] getName] 3]
    if {![dict exists $targets [$flop getName]]} {
        puts "FLOW FAIL eco: new flop [$flop getName] connects to no placed cell"
        exit 1
    }
    lassign [dict get $targets [$flop getName]] centre_x centre_y
    set nearest ""
    set nearest_distance 0
    foreach inst $scan_flops {
        if {![string match ${unit}.* [$inst getName]] || [string index [[$inst getMaster] getName] 3] ne $edge} continue
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
        if {$nearest ne "" && $distance >= $nearest_distance} continue
        set clock [$inst findITerm CLK]
        if {[clock_domain $clock] ne $domain} continue
        set found_gate [leaf_gate [$clock getNet]]
        if {($gate eq "-" && $found_gate ne "") || ($gate ne "-" && $found_gate ne $gate)} continue
        set nearest $inst
        set nearest_distance $distance
    }
    if {$nearest eq ""} {
        puts "FLOW FAIL eco: no stitched scan flop of $unit on a $domain leaf ($gate) for [$flop getName]"
        exit 1
    }
    foreach pin {CLK SE SI} {
        set net [[$nearest findITerm $pin] getNet]
        [$flop findITerm $pin] connect $net
        dict set changed_nets [$net getName] 1
    }
    set link [[$flop findITerm QN] getNet]
    if {$link eq "NULL"} {
        set link [odb::dbNet_create $block eco2_scan_[incr link_index]]
        [$flop findITerm QN] connect $link
    }
    [$nearest findITerm SI] disconnect
    [$nearest findITerm SI] connect $link
    dict set changed_nets [$link getName] 1
    puts "eco: new flop [$flop getName] on [[[$flop findITerm CLK] getNet] getName], chain ahead of [$nearest getName]"
}

foreach inst $new_cells {
    if {![dict exists $targets [$inst getName]]} {
        puts "FLOW FAIL eco: [$inst getName] connects to no placed cell"
        exit 1
    }
    $inst setLocation {*}[dict get $targets [$inst getName]]
    $inst setPlacementStatus PLACED
}

set movable [dict create]
foreach name $new_names { dict set movable $name 1 }
set statuses [lock_others $movable]
detailed_placement
unlock_others $statuses
check_placement -verbose
global_connect

# ROUTING
# Every net whose pins changed loses its wires and is routed again.
set nets_file [open $build_dir/eco2_nets.txt w]
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    puts $nets_file $name
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
close $nets_file
global_route -end_incremental
route_changes eco2_edit
check_supplies
save_stage eco2_edit
