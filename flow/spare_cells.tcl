set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
if {[llength [get_cells -quiet spare_*]]} {
    puts "FLOW FAIL spares: the design already holds spare cells"
    exit 1
}

# SPARE KINDS
# The gate kinds are those that the first two ECOs added most. Each gate's inputs all go to the tie at which
# the kit's typical RVT Liberty gives that gate its lower leakage. The flops are scan flops with data and scan
# input held low until the chains are stitched.
set spare_kinds {
    SDFH   SDFHx1_ASAP7_75t_R   lo
    FA     FAx1_ASAP7_75t_R     hi
    XNOR2  XNOR2x2_ASAP7_75t_R  hi
    XOR2   XOR2x2_ASAP7_75t_R   hi
    OA211  OA211x2_ASAP7_75t_R  lo
    AO32   AO32x1_ASAP7_75t_R   hi
    OA21   OA21x2_ASAP7_75t_R   lo
    AO21   AO21x1_ASAP7_75t_R   hi
    AND4   AND4x1_ASAP7_75t_R   lo
    AND3   AND3x1_ASAP7_75t_R   lo
    AND2   AND2x2_ASAP7_75t_R   lo
    OR2    OR2x2_ASAP7_75t_R    hi
    NAND2  NAND2x1_ASAP7_75t_R  lo
    NOR2   NOR2x1_ASAP7_75t_R   hi
    INV    INVx1_ASAP7_75t_R    hi
}
set tie_masters [dict create lo [lindex $tie_low 0] hi [lindex $tie_high 0]]
set tie_pins [dict create lo [lindex $tie_low 1] hi [lindex $tie_high 1]]

# PLAN
set plan_file [open flow/spare_plan.csv]
set header [split [gets $plan_file] ,]
set plan [dict create]
while {[gets $plan_file line] >= 0} {
    if {$line eq ""} continue
    set fields [split $line ,]
    if {[llength $fields] != [llength $header]} {
        puts "FLOW FAIL spares: flow/spare_plan.csv has a short row: $line"
        exit 1
    }
    set row [dict create]
    foreach column $header value $fields { dict set row $column $value }
    dict set plan [dict get $row unit] $row
}
close $plan_file
set kind_names [lmap {kind master tie} $spare_kinds { set kind }]
foreach column [lrange $header 2 end] {
    if {$column ni $kind_names} {
        puts "FLOW FAIL spares: flow/spare_plan.csv names a kind $column that has no cell"
        exit 1
    }
}

# UNITS
# Every top-level instance but u_clocking must have a row in the plan, and every row a unit. u_clocking gets no
# cluster: its cells stay SLVT and are held against repair, so no fix there would take an RVT spare.
set units {}
foreach inst [$block getInsts] {
    if {[regexp {^(u_[^.]+)\.} [$inst getName] -> unit] && $unit ne "u_clocking"} { lappend units $unit }
}
set units [lsort -unique $units]
foreach unit $units {
    if {![dict exists $plan $unit]} {
        puts "FLOW FAIL spares: $unit has no row in flow/spare_plan.csv"
        exit 1
    }
}
foreach unit [dict keys $plan] {
    if {$unit ni $units} {
        puts "FLOW FAIL spares: flow/spare_plan.csv plans a cluster for $unit, which the netlist lacks"
        exit 1
    }
}

# LANDMARKS
# Clusters are placed from what the floorplan has fixed: the core, the two SRAM rows and the pins.
set core [$block getCoreArea]
set west [expr {double([$core xMin]) / $dbu}]
set east [expr {double([$core xMax]) / $dbu}]
set north [expr {double([$core yMax]) / $dbu}]

proc macro_span {pattern} {
    global block dbu
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![llength $boxes]} {
        puts "FLOW FAIL spares: no macro matches $pattern"
        exit 1
    }
    lmap index {0 1 2 3} function {min min max max} {
        expr {double([tcl::mathfunc::$function {*}[lmap box $boxes { lindex $box $index }]]) / $dbu}
    }
}

proc pin_centre {pattern} {
    global block dbu
    set xs {}
    set ys {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            }
        }
    }
    if {![llength $xs]} {
        puts "FLOW FAIL spares: no placed pin matches $pattern"
        exit 1
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

lassign [macro_span *u_chain_state_bank*] chain_west chain_bottom chain_east
lassign [macro_span *u_pending_bank*] pending_west pending_bottom pending_east pending_top
set band [expr {$chain_bottom - $pending_top}]
set band_middle [expr {($chain_bottom + $pending_top) / 2}]
set cl0_y [lindex [pin_centre cl0_*] 1]
set cl1_y [lindex [pin_centre cl1_*] 1]
set ln_rx_y [lindex [pin_centre ln_rx_*] 1]
set ln_tx_y [lindex [pin_centre ln_tx_*] 1]
set rg_x [lindex [pin_centre rg_*] 0]

# CLUSTER TARGETS
# Each target stands where the unit's logic gathers: the client receive units in the west strip beside their
# own pins, the line units between the SRAM rows and the east pins, the register port under its pins, and the
# core units in the band between the SRAM rows, by their neighbours in the pipeline.
set targets [dict create \
    u_client_rx0 [list [expr {$west + 8}] $cl0_y] \
    u_client_rx1 [list [expr {$west + 8}] $cl1_y] \
    u_client_tx0 [list $chain_west [expr {$band_middle + $band / 4}]] \
    u_client_tx1 [list [expr {$pending_west - 20}] [expr {$pending_top / 2}]] \
    u_resp_gen [list $chain_west [expr {$band_middle - $band / 4}]] \
    u_rx_frame [list $pending_west [expr {$pending_top + 12}]] \
    u_iu_decode [list [expr {($chain_west + $pending_west) / 2}] $band_middle] \
    u_chain [list [expr {($chain_west + $chain_east) / 2}] [expr {$chain_bottom - 4}]] \
    u_pending [list [expr {($pending_west + $pending_east) / 2}] [expr {$pending_top + 5}]] \
    u_recon [list [expr {($chain_west + 3 * $chain_east) / 4}] $band_middle] \
    u_line_rx [list [expr {($chain_east + $east) / 2}] $ln_rx_y] \
    u_line_tx [list [expr {($pending_east + $east) / 2}] $ln_tx_y] \
    u_reg_port [list $rg_x [expr {$north - 20}]]]
foreach unit $units {
    if {![dict exists $targets $unit]} {
        puts "FLOW FAIL spares: no placement rule for the cluster of $unit"
        exit 1
    }
}

# FREE SITES
# Only taps, end caps and macros are placed yet. Hard blockages (the keep-out) and each macro with the
# floorplan's 2 um halo are not free.
set macro_halo [expr {round(2.0 * $dbu)}]
set blocked {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set occupied [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend blocked [list [expr {[$box xMin] - $macro_halo}] [expr {[$box yMin] - $macro_halo}] \
            [expr {[$box xMax] + $macro_halo}] [expr {[$box yMax] + $macro_halo}]]
    } else {
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc spare_row_gaps {row} {
    global occupied blocked
    set box [$row getBBox]
    set taken {}
    if {[dict exists $occupied [$box yMin]]} { set taken [dict get $occupied [$box yMin]] }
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
# Each cell in turn, the widest first, takes the free site nearest the target within 20 um. All clusters share
# the gaps, so no two spares overlap, and each cell is legal where it lands.
set search [expr {round(20.0 * $dbu)}]
set gaps [dict create]
set places {}
foreach unit $units {
    lassign [dict get $targets $unit] target_x target_y
    set centre_x [expr {round($target_x * $dbu)}]
    set centre_y [expr {round($target_y * $dbu)}]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {abs(([$box yMin] + [$box yMax]) / 2 - $centre_y) > $search} continue
        if {[$box xMax] < $centre_x - $search || [$box xMin] > $centre_x + $search} continue
        if {![dict exists $gaps $row]} { dict set gaps $row [spare_row_gaps $row] }
        lappend rows $row
    }

    set cells {}
    foreach {kind master tie} $spare_kinds {
        for {set n 0} {$n < [dict get $plan $unit $kind]} {incr n} {
            lappend cells [list spare_${unit}_[string tolower $kind]_$n $master $tie]
        }
    }
    foreach tie {lo hi} {
        lappend cells [list spare_${unit}_tie_$tie [dict get $tie_masters $tie] ""]
    }
    set sized {}
    foreach cell $cells {
        lappend sized [list [[$db findMaster [lindex $cell 1]] getWidth] {*}$cell]
    }

    foreach cell [lsort -integer -decreasing -index 0 $sized] {
        lassign $cell width name master tie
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
                    if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $row $index $x] }
                }
                incr index
            }
        }
        if {![llength $best]} {
            puts "FLOW FAIL spares: no free site for $name within 20 um of its target"
            exit 1
        }
        lassign $best cost row index x
        lassign [lindex [dict get $gaps $row] $index] start end
        set split {}
        if {$x > $start} { lappend split [list $start $x] }
        if {$x + $width < $end} { lappend split [list [expr {$x + $width}] $end] }
        dict set gaps $row [lreplace [dict get $gaps $row] $index $index {*}$split]
        lappend places [list $unit $name $master $tie $row $x]
    }
}

# SPARES
# FIRM keeps every spare where it is through global and detailed placement and repair.
foreach place $places {
    lassign $place unit name master tie row x
    place_inst -name $name -cell $master -orientation [$row getOrient] -status FIRM \
        -location [list [expr {double($x) / $dbu}] [expr {double([[$row getBBox] yMin]) / $dbu}]]
}

# TIES
set tie_nets [dict create]
foreach unit $units {
    foreach {tie level} {lo low hi high} {
        set net [odb::dbNet_create $block spare_${unit}_$level]
        [[$block findInst spare_${unit}_tie_$tie] findITerm [dict get $tie_pins $tie]] connect $net
        dict set tie_nets $unit $tie $net
    }
}
foreach place $places {
    lassign $place unit name master tie
    if {$tie eq "" || [string match SDF* $master]} continue
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect [dict get $tie_nets $unit $tie] }
    }
}

# SPARE FLOP CLOCKS
# A spare flop joins the clock net that carries most of its unit's rising-edge flops on its domain's root with
# no clock gate above them, so the tree builder hangs it on a free-running leaf. The domain is traced, never
# named by cell, because the cells behind the roots may change.
proc spare_gated {net} {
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

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    puts "FLOW FAIL spares: scan_en has no net"
    exit 1
}
set clock_nets [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(u_[^.]+)\.} [$inst getName] -> unit] || ![dict exists $plan $unit]} continue
    if {![regexp {^(DFFHQN|SDFH)} [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    if {$net eq "NULL" || [clock_domain $clock] ne [dict get $plan $unit domain]} continue
    if {[spare_gated $net]} continue
    set name [$net getName]
    set count [expr {[dict exists $clock_nets $unit $name] ? [dict get $clock_nets $unit $name] + 1 : 1}]
    dict set clock_nets $unit $name $count
}

set flop_report {}
foreach place $places {
    lassign $place unit name master tie
    if {![string match SDF* $master]} continue
    if {![dict exists $clock_nets $unit]} {
        puts "FLOW FAIL spares: $unit has no ungated flop on the [dict get $plan $unit domain] root"
        exit 1
    }
    set counts [dict get $clock_nets $unit]
    set best ""
    dict for {net count} $counts {
        if {$best eq "" || $count > [dict get $counts $best]} { set best $net }
    }
    set spare [$block findInst $name]
    [$spare findITerm CLK] connect [$block findNet $best]
    [$spare findITerm SE] connect $scan_enable
    [$spare findITerm D] connect [dict get $tie_nets $unit lo]
    [$spare findITerm SI] connect [dict get $tie_nets $unit lo]
    set domain [clock_domain [$spare findITerm CLK]]
    if {$domain ne [dict get $plan $unit domain]} {
        puts "FLOW FAIL spares: $name is on the $domain root, planned [dict get $plan $unit domain]"
        exit 1
    }
    lappend flop_report [list $name $best $domain [dict get $counts $best]]
}

# DONT TOUCH
# Gates and ties are held against repair. The flops are left free, because a dont_touch flop stops the clock
# tree builder.
foreach place $places {
    lassign $place unit name master
    if {![string match SDF* $master]} { [$block findInst $name] setDoNotTouch 1 }
}

# REPORT
set report [open $build_dir/spares.rpt w]
set total 0
foreach unit $units {
    foreach kind [lrange $header 2 end] { incr total [dict get $plan $unit $kind] }
}
puts $report "spare_cells $total"
puts $report "tie_cells [expr {2 * [llength $units]}]"
puts $report "clusters [llength $units]"
puts $report ""
puts $report [format "%-14s  %-6s  %-16s  %-34s  %5s" unit domain "target (um)" "cluster (um)" cells]
foreach unit $units {
    lassign [dict get $targets $unit] target_x target_y
    set xs {}
    set ys {}
    foreach place [lsearch -all -inline -index 0 $places $unit] {
        set box [[$block findInst [lindex $place 1]] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    puts $report [format "%-14s  %-6s  %-16s  %-34s  %5d" $unit [dict get $plan $unit domain] \
        [format "(%.2f, %.2f)" $target_x $target_y] \
        [format "(%.2f, %.2f) to (%.2f, %.2f)" [expr {double([tcl::mathfunc::min {*}$xs]) / $dbu}] \
            [expr {double([tcl::mathfunc::min {*}$ys]) / $dbu}] [expr {double([tcl::mathfunc::max {*}$xs]) / $dbu}] \
            [expr {double([tcl::mathfunc::max {*}$ys]) / $dbu}]] [expr {[llength $xs] / 2}]]
}
puts $report ""
foreach entry $flop_report {
    lassign $entry name net domain flops
    puts $report "flop $name: clock $net ($domain root, ungated, $flops flops of the unit)"
}
close $report
puts "spares: $total spares and [expr {2 * [llength $units]}] ties in [llength $units] clusters"
