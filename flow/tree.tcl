source flow/setup.tcl
source flow/checks.tcl
load_stage placed
read_constraints $sdc_file
set block [ord::get_db_block]

# CORE TREE STRUCTURE
# CLOCK_STRUCTURE is release, or a, b or c of the structures tried for the 2.0 core clock path: a builds the
# core tree of buffers, b of INVx4 to INVx13 with each SRAM behind an inverter at its own pin, and c swaps the
# root driver for an INVx8. The fc, line and reg trees are the same in every structure.
set structure release
if {[info exists ::env(CLOCK_STRUCTURE)]} {
    set structure $::env(CLOCK_STRUCTURE)
}
if {$structure ni {release a b c}} {
    puts "FLOW FAIL clock: CLOCK_STRUCTURE is $structure, not release, a, b or c"
    exit 1
}

# SRAM CLOCKS
# The tree builder would give the macros a tree of their own, clocked well before the flops. Their clock pins
# are cut off here and hung on the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin
    $pin disconnect
}

# CLOCK PORTS OF THE CORE
# The mux cells stand in the chain-state channel 24 um from the ck_a, ck_b and scan_clk pins. Each pin gets one
# SLVT buffer beside the cell that it feeds, where the tree builder had put two inverters (46 ps) on ck_a and
# ck_b. The scan_clk buffer also drives the long net to the fc, line and reg root muxes.
set dbu [$block getDbUnitsPerMicron]
foreach port {ck_a ck_b scan_clk} cell {u_cut_a u_cut_b u_gate_scan} {
    set target [$block findInst u_clocking.$cell.u_cell]
    set location [lmap value [$target getLocation] { expr {double($value) / $dbu} }]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets $port] -location $location \
        -buffer_name ${port}_port_buffer -net_name ${port}_port
    foreach iterm [[$block findNet $port] getITerms] {
        [$iterm getInst] setDoNotTouch 1
    }
}

# CLOCK TREES
# The core tree is built of SLVT inverters. Each pair of inverting stages cancels most of its own rise and fall
# difference, where a buffer tree added 2 to 5 ps of low-phase loss a level and 17 ps in all at the slow corner.
# The fc, line and reg trees keep SLVT buffers, which reach their flops earlier, so that the shift balance can
# bring them up to the core. Both calls name their nets. The skew bound keeps the builder from trading skew for
# slack. The slew aim at the
# clock pins is for the slow corner, where edges are about a third slower than at the typical corner that holds
# them to 60 ps.
set_wire_rc -clock -layer M5
proc output_net {name} {
    global block
    return [[[$block findInst $name] findITerm Y] getNet]
}
set port_nets {}
foreach domain {fc line reg} {
    lappend port_nets [[output_net u_clocking.u_${domain}_root.u_cell] getName]
}
set port_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
clock_tree_synthesis -clk_nets $port_nets -root_buf BUFx12_ASAP7_75t_SL -buf_list $port_cells -max_skew 40 \
    -max_sink_slew 70

# The root driver is dont_touch, which is lifted for the swap only.
if {$structure eq "c"} {
    set root_driver [$block findInst u_clocking.u_core_root.u_drive]
    $root_driver setDoNotTouch 0
    $root_driver swapMaster [[ord::get_db] findMaster INVx8_ASAP7_75t_SL]
    $root_driver setDoNotTouch 1
}

set core_net [[output_net u_clocking.u_core_root.u_drive] getName]
if {$structure eq "a"} {
    set core_root BUFx12_ASAP7_75t_SL
    set tree_cells $port_cells
} elseif {$structure eq "b"} {
    set core_root INVx13_ASAP7_75t_SL
    set tree_cells {INVx4_ASAP7_75t_SL INVx5_ASAP7_75t_SL INVx6_ASAP7_75t_SL INVx8_ASAP7_75t_SL INVx11_ASAP7_75t_SL
        INVx13_ASAP7_75t_SL}
} else {
    set core_root INVx13_ASAP7_75t_SL
    set tree_cells {INVx6_ASAP7_75t_SL INVx8_ASAP7_75t_SL INVx11_ASAP7_75t_SL INVx13_ASAP7_75t_SL}
}
clock_tree_synthesis -clk_nets [list $core_net] -root_buf $core_root -buf_list $tree_cells \
    -max_skew 40 -max_sink_slew 70

# SRAM BRANCHES
# Each SRAM joins the nearest branch net of the core tree two levels above an ungated leaf, with no clock gate
# between it and the root. In an inverter tree that net carries the clock as the leaves do. One level above the
# leaves, through an inverter of its own, a SRAM came 20 to 40 ps after the flops, and the hold repair at its
# inputs doubled. Each branch takes one SRAM at most, and a branch of the other polarity would take it through
# an inverter. Structure b takes the net one level above the leaves instead, through an inverter at the SRAM pin.
proc tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc gated {net} {
    while {$net ne "NULL"} {
        set driver [tree_driver $net]
        if {$driver eq ""} { return 0 }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} { return 1 }
        if {![regexp {^(BUF|INV)} [$master getName]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# Inverting tree stages between a net and the root wrapper's output.
proc inversions {net} {
    set count 0
    while {$net ne "NULL"} {
        set driver [tree_driver $net]
        if {$driver eq "" || [string match u_clocking.* [[$driver getInst] getName]]} break
        set master [[[$driver getInst] getMaster] getName]
        if {[string match INV* $master]} {
            incr count
        } elseif {![string match BUF* $master]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $count
}

set branches {}
foreach net [$block getNets] {
    set driver [tree_driver $net]
    set flops 0
    foreach iterm [$net getITerms] {
        if {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr flops
        }
    }
    if {!$flops || $driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} continue
    set upstream [[[$driver getInst] findITerm A] getNet]
    set branch_driver [tree_driver $upstream]
    if {$branch_driver eq "" || ![regexp {^(BUF|INV)} [[[$branch_driver getInst] getMaster] getName]]} continue
    if {[clock_domain [[$driver getInst] findITerm A]] ne "core" || [gated $upstream]} continue
    if {$structure ne "b"} {
        set upstream [[[$branch_driver getInst] findITerm A] getNet]
        set branch_driver [tree_driver $upstream]
        if {$branch_driver eq "" || ![regexp {^(BUF|INV)} [[[$branch_driver getInst] getMaster] getName]]} continue
    }
    set inverted [expr {[inversions $upstream] % 2}]
    if {$structure eq "b" && !$inverted} continue
    dict set branches [$upstream getName] [list [[$branch_driver getInst] getLocation] $inverted]
}
if {![dict size $branches]} {
    puts "FLOW FAIL clock: no branch net of ungated leaves on the core tree for the SRAMs"
    exit 1
}
# The buffer tree of structure a has fewer such branches than there are SRAMs. Once every branch has one, the
# remaining SRAMs go on the nearest branch again.
set sram_inverter INVx13_ASAP7_75t_SL
set all_branches $branches
foreach pin $sram_clocks {
    if {![dict size $branches]} {
        set branches $all_branches
    }
    set sram [$pin getInst]
    lassign [$sram getLocation] x y
    set best ""
    set distance 1e18
    dict for {name branch} $branches {
        lassign [lindex $branch 0] branch_x branch_y
        set d [expr {abs($branch_x - $x) + abs($branch_y - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $name
        }
    }
    if {[lindex [dict get $branches $best] 1]} {
        set name clock_sram_[string map {. _} [$sram getName]]
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $sram_inverter] $name]
        set sram_net [odb::dbNet_create $block ${name}_net]
        $sram_net setSigType CLOCK
        [$inverter findITerm A] connect [$block findNet $best]
        [$inverter findITerm Y] connect $sram_net
        $pin connect $sram_net
        if {$structure eq "b"} {
            lassign [$pin getAvgXY] found inverter_x inverter_y
        } else {
            lassign [lindex [dict get $branches $best] 0] inverter_x inverter_y
        }
        $inverter setLocation $inverter_x $inverter_y
        $inverter setPlacementStatus PLACED
        puts "clock: [$sram getName] on $best through $name"
    } else {
        $pin connect [$block findNet $best]
        puts "clock: [$sram getName] on $best"
    }
    dict unset branches $best
}
global_connect
detailed_placement
check_placement -verbose

save_stage tree
