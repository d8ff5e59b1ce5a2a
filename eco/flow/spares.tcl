set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![info exists spares_report]} {
    set spares_report $build_dir/spares.rpt
}
if {[llength [get_cells -quiet spare_*]]} {
    puts "FLOW FAIL spares: the design already holds spare cells"
    exit 1
}

# SPARE KINDS
# Every cluster holds these cells and one low and one high tie, all RVT like 93% of the cells of 1.0. The
# largest come first, so that they take the places nearest the centre. Each gate's inputs all go to the tie
# at which the kit's Liberty gives that gate its lower leakage. The flop's data is held low, and it joins the
# unit's clock and chain beside its nearest scan flop (see SPARE FLOPS).
set spare_kinds {
    flop  SDFHx1_ASAP7_75t_R  1 lo
    xor2  XOR2x2_ASAP7_75t_R  1 hi
    aoi21 AOI21x1_ASAP7_75t_R 1 hi
    oai21 OAI21x1_ASAP7_75t_R 1 lo
    nand2 NAND2x1_ASAP7_75t_R 1 lo
    nor2  NOR2x1_ASAP7_75t_R  1 hi
    buf   BUFx2_ASAP7_75t_R   1 lo
    inv   INVx1_ASAP7_75t_R   2 hi
}
set tie_masters [dict create lo [lindex $tie_low 0] hi [lindex $tie_high 0]]
set tie_pins [dict create lo [lindex $tie_low 1] hi [lindex $tie_high 1]]

# UNIT CENTRES
# A unit is every cell under one top-level instance (u_chain.*). u_clocking gets no cluster: its cells must stay
# SLVT and are held against repair, so no fix there would take an RVT spare.
set unit_cells [dict create]
set unit_x [dict create]
set unit_y [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(u_[^.]+)\.} [$inst getName] -> unit] || $unit eq "u_clocking"} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict incr unit_cells $unit
    dict incr unit_x $unit [expr {[$box xMin] + [$box xMax]}]
    dict incr unit_y $unit [expr {[$box yMin] + [$box yMax]}]
}
set centres [dict create]
foreach unit [lsort [dict keys $unit_cells]] {
    set count [dict get $unit_cells $unit]
    dict set centres $unit [list [expr {[dict get $unit_x $unit] / (2 * $count)}] \
        [expr {[dict get $unit_y $unit] / (2 * $count)}]]
}

# FREE SITES
# Fill and decap cells count as free space. Taps, logic, hard blockages (the keep-out) and each macro with the
# floorplan's 2 um halo do not.
set macro_halo [expr {round(2.0 * $dbu)}]
set blocked {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set occupied [dict create]
set fills [dict create]
set fill_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        lappend blocked [list [expr {[$box xMin] - $macro_halo}] [expr {[$box yMin] - $macro_halo}] \
            [expr {[$box xMax] + $macro_halo}] [expr {[$box yMax] + $macro_halo}]]
    } elseif {[$master getType] eq "CORE_SPACER"} {
        dict lappend fills [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
        incr fill_count
    } else {
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc row_gaps {row} {
    global occupied blocked
    set box [$row getBBox]
    set taken {}
    if {[dict exists $occupied [$box yMin]]} {
        set taken [dict get $occupied [$box yMin]]
    }
    foreach area $blocked {
        lassign $area x_min y_min x_max y_max
        if {$y_min < [$box yMax] && $y_max > [$box yMin]} { lappend taken [list $x_min $x_max] }
    }
    set gaps {}
    set start [$box xMin]
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span x_min x_max
        if {$x_max <= $start || $x_min >= [$box xMax]} continue
        if {$x_min > $start} { lappend gaps [list $start $x_min] }
        set start [expr {max($start, $x_max)}]
    }
    if {$start < [$box xMax]} { lappend gaps [list $start [$box xMax]] }
    return $gaps
}

# CLUSTER PLACES
# Each cell in turn takes the free place on its row's site grid whose centre lies nearest the unit's centre.
# The gaps are shared by all clusters, so no two spares overlap.
set db [ord::get_db]
set search [expr {round(20.0 * $dbu)}]
set gaps [dict create]
set places {}
dict for {unit centre} $centres {
    lassign $centre centre_x centre_y
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {abs(([$box yMin] + [$box yMax]) / 2 - $centre_y) > $search} continue
        if {[$box xMax] < $centre_x - $search || [$box xMin] > $centre_x + $search} continue
        if {![dict exists $gaps $row]} { dict set gaps $row [row_gaps $row] }
        lappend rows $row
    }

    set cells {}
    foreach {kind master count tie} $spare_kinds {
        for {set n 0} {$n < $count} {incr n} { lappend cells spare_${unit}_${kind}_$n $master $tie }
    }
    foreach tie {lo hi} {
        lappend cells spare_${unit}_tie_$tie [dict get $tie_masters $tie] ""
    }

    foreach {name master tie} $cells {
        set width [[$db findMaster $master] getWidth]
        set best {}
        foreach row $rows {
            set box [$row getBBox]
            set origin [$box xMin]
            set site [[$row getSite] getWidth]
            set offset_y [expr {abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
            set index 0
            foreach gap [dict get $gaps $row] {
                lassign $gap start end
                set low [expr {$origin + ($start - $origin + $site - 1) / $site * $site}]
                set high [expr {$origin + ($end - $width - $origin) / $site * $site}]
                if {$low <= $high} {
                    set x [expr {$origin + round(double($centre_x - $width / 2 - $origin) / $site) * $site}]
                    set x [expr {min(max($x, $low), $high)}]
                    set cost [expr {abs($x + $width / 2 - $centre_x) + $offset_y}]
                    if {![llength $best] || $cost < [lindex $best 0]} {
                        set best [list $cost $row $index $x]
                    }
                }
                incr index
            }
        }
        if {![llength $best]} {
            puts "FLOW FAIL spares: no free place for $name within 20 um of the centre of $unit"
            exit 1
        }
        lassign $best cost row index x
        lassign [lindex [dict get $gaps $row] $index] start end
        set split {}
        if {$x > $start} { lappend split [list $start $x] }
        if {$x + $width < $end} { lappend split [list [expr {$x + $width}] $end] }
        dict set gaps $row [lreplace [dict get $gaps $row] $index $index {*}$split]
        lappend places [list $unit $name $master $tie $row $x $width]
    }
}

# FILL IN THE WAY
set removed {}
foreach place $places {
    lassign $place unit name master tie row x width
    set y [[$row getBBox] yMin]
    if {![dict exists $fills $y]} continue
    foreach fill [dict get $fills $y] {
        lassign $fill fill_min fill_max fill_name
        if {$fill_min < $x + $width && $fill_max > $x} { lappend removed $fill_name }
    }
}
set removed [lsort -unique $removed]
foreach name $removed {
    odb::dbInst_destroy [$block findInst $name]
    puts "fill removed: $name"
}

# SPARES
# Cells of 1.0 that detailed placement could move are locked until it has run.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

foreach place $places {
    lassign $place unit name master tie row x width
    place_inst -name $name -cell $master -orientation [$row getOrient] -status PLACED \
        -location [list [expr {double($x) / $dbu}] [expr {double([[$row getBBox] yMin]) / $dbu}]]
}

# TIES
set tie_nets [dict create]
foreach unit [dict keys $centres] {
    foreach {tie level} {lo low hi high} {
        set net [odb::dbNet_create $block spare_${unit}_$level]
        [[$block findInst spare_${unit}_tie_$tie] findITerm [dict get $tie_pins $tie]] connect $net
        dict set tie_nets $unit $tie $net
    }
}
foreach place $places {
    lassign $place unit name master tie
    if {$tie eq ""} continue
    foreach iterm [[$block findInst $name] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        $iterm connect [dict get $tie_nets $unit $tie]
    }
}

# SPARE FLOPS
# A spare flop takes the clock leaf, scan enable and chain place of the unit's nearest stitched scan flop on a
# leaf that no clock gate drives: it is placed in the chain just ahead of that flop, so the chain stays whole
# and every check on clocks and scan holds for it, and the new link has no skew. On a free-running leaf its
# next state is the tied-low data, so an equivalence check can settle it; behind a gate it would hold a state
# that nothing in the RTL matches.
proc gated_leaf {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return 1 }
        if {![regexp {^(BUF|INV|HB)} $master]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

foreach place $places {
    lassign $place unit name master
    if {![string match SDF* $master]} continue
    set spare [$block findInst $name]
    set spare_box [$spare getBBox]
    set spare_x [expr {([$spare_box xMin] + [$spare_box xMax]) / 2}]
    set spare_y [expr {([$spare_box yMin] + [$spare_box yMax]) / 2}]
    set nearest ""
    set nearest_distance 0
    foreach inst [$block getInsts] {
        if {$inst eq $spare || ![string match SDF* [[$inst getMaster] getName]]} continue
        if {![string match ${unit}.* [$inst getName]]} continue
        if {[[$inst findITerm SI] getNet] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} continue
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $spare_x) + abs(([$box yMin] + [$box yMax]) / 2 - $spare_y)}]
        if {$nearest ne "" && $distance >= $nearest_distance} continue
        if {[gated_leaf [[$inst findITerm CLK] getNet]]} continue
        set nearest $inst
        set nearest_distance $distance
    }
    if {$nearest eq ""} {
        puts "FLOW FAIL spares: no stitched scan flop on a free-running leaf in $unit for $name"
        exit 1
    }
    [$spare findITerm CLK] connect [[$nearest findITerm CLK] getNet]
    [$spare findITerm SE] connect [[$nearest findITerm SE] getNet]
    [$spare findITerm SI] connect [[$nearest findITerm SI] getNet]
    set link [odb::dbNet_create $block spare_${unit}_scan]
    [$nearest findITerm SI] connect $link
    [$spare findITerm QN] connect $link
    puts "spare flop $name: clock [[[$spare findITerm CLK] getNet] getName], chain ahead of [$nearest getName]"
}

# DONT TOUCH
# Gates and ties are held against repair. The flops are left free, because a dont_touch flop stops the clock
# tree builder.
set gates {}
foreach place $places {
    lassign $place unit name master
    if {![string match SDF* $master]} { lappend gates $name }
}
set_dont_touch [get_cells $gates]

# LEGALIZATION
detailed_placement
check_placement -verbose
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# FILL AND SUPPLIES
# Where the database came filled, the gaps beside the spares are filled again with the finishing stage's cells.
# This also fills any gap that the caller's own edits left. A database without fill stays without it.
set added 0
if {$fill_count} {
    set fillers {}
    foreach flavour {R L SL} {
        lappend fillers DECAPx*_ASAP7_75t_$flavour FILLER*_ASAP7_75t_$flavour
    }
    filler_placement -prefix FILLER_SPARES_ $fillers
    foreach inst [$block getInsts] {
        if {[string match FILLER_SPARES_* [$inst getName]]} { incr added }
    }
}
global_connect

# REPORT
set report [open $spares_report w]
set total 0
foreach {kind master count tie} $spare_kinds { incr total $count }
set clusters [dict size $centres]
puts $report "spare_cells [expr {$clusters * $total}]"
puts $report "tie_cells [expr {$clusters * 2}]"
puts $report "clusters $clusters"
puts $report ""
puts $report [format "%-6s  %-20s  %11s  %5s  %s" kind master per_cluster total tie]
foreach {kind master count tie} $spare_kinds {
    puts $report [format "%-6s  %-20s  %11d  %5d  %s" $kind $master $count [expr {$clusters * $count}] $tie]
}
foreach tie {lo hi} {
    puts $report [format "%-6s  %-20s  %11d  %5d" tie_$tie [dict get $tie_masters $tie] 1 $clusters]
}
puts $report ""
puts $report [format "%-14s  %-16s  %-34s  %s" unit "centre (um)" "cluster (um)" "offset (um)"]
dict for {unit centre} $centres {
    lassign $centre centre_x centre_y
    set xs {}
    set ys {}
    foreach place [lsearch -all -inline -index 0 $places $unit] {
        set box [[$block findInst [lindex $place 1]] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set x_min [tcl::mathfunc::min {*}$xs]
    set x_max [tcl::mathfunc::max {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set y_max [tcl::mathfunc::max {*}$ys]
    set offset [expr {hypot(($x_min + $x_max) / 2.0 - $centre_x, ($y_min + $y_max) / 2.0 - $centre_y) / $dbu}]
    puts $report [format "%-14s  %-16s  %-34s  %.2f" $unit \
        [format "(%.2f, %.2f)" [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]] \
        [format "(%.2f, %.2f) to (%.2f, %.2f)" [expr {double($x_min) / $dbu}] [expr {double($y_min) / $dbu}] \
            [expr {double($x_max) / $dbu}] [expr {double($y_max) / $dbu}]] $offset]
}
puts $report ""
puts $report "fill_added $added"
puts $report "fill_removed [llength $removed]"
foreach name $removed {
    puts $report "  $name"
}
close $report
puts "spares: [expr {$clusters * ($total + 2)}] cells in $clusters clusters, [llength $removed] fill cells removed,\
    $added added"
