set faults 0
proc fail {kind text} {
    global faults
    puts "SPARES FAIL $kind: $text"
    incr faults
}

if {![file exists $::env(LAYOUT)]} {
    puts "SPARES FAIL input: $::env(LAYOUT) is missing"
    exit 1
}
read_db $::env(LAYOUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PLAN
if {![file exists flow/spare_plan.csv]} {
    puts "SPARES FAIL input: flow/spare_plan.csv is missing"
    exit 1
}
set plan_file [open flow/spare_plan.csv]
set header [split [gets $plan_file] ,]
set plan [dict create]
while {[gets $plan_file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != [llength $header]} {
        puts "SPARES FAIL input: unreadable plan row: $line"
        exit 1
    }
    set row [dict create]
    foreach column $header value $fields { dict set row $column $value }
    dict set plan [dict get $row unit] $row
}
close $plan_file
set kinds [lrange $header 2 end]
if {![dict size $plan] || [lrange $header 0 1] ne {unit domain}} {
    puts "SPARES FAIL input: flow/spare_plan.csv has no plan"
    exit 1
}

# CLOCK TRACE
# A clock pin is traced up through buffers, inverters and clock gates to its root, the first other cell or a
# port. Its domain is named after the root in u_clocking, and it is gated if a clock gate lies on the way.
proc trace_clock {iterm} {
    set net [$iterm getNet]
    set gated 0
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} {
            set ports [$net getBTerms]
            return [list [expr {[llength $ports] ? [[lindex $ports 0] getName] : "floating"}] $gated]
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return [list [$driver getName] $gated]
        }
    }
    return [list floating $gated]
}

set domains [dict create]
proc flop_domain {inst} {
    global domains
    set name [$inst getName]
    if {![dict exists $domains $name]} {
        set root [lindex [trace_clock [$inst findITerm CLK]] 0]
        set domain $root
        regexp {^u_clocking\.u_(core|fc|line|reg)_root\.} $root -> domain
        dict set domains $name $domain
    }
    dict get $domains $name
}

# SCAN PATH
# One step along the shift path through buffers and inverters: back from a net to the flop or port that drives
# it, or forward to the scan input or port that it reaches. Forward, a flop's output may also feed logic through
# an inverter, so every buffered branch is searched.
proc scan_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return {none ""} }
        set master [[$driver getMaster] getName]
        if {[string match SDF* $master]} { return [list flop [$driver getName]] }
        if {![regexp {^(BUF|INV|HB)} $master]} { return [list cell [$driver getName]] }
        set net [[$driver findITerm A] getNet]
    }
    return {none ""}
}

proc scan_sink {net} {
    set front [list $net]
    for {set depth 0} {$depth < 20 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    return [list flop [$inst getName]]
                }
                if {[regexp {^(BUF|INV|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set front $next
    }
    return {none ""}
}

# UNITS
set units {}
set spares [dict create]
set flop_places [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_(u_[a-z0-9_]+?)_([a-z0-9]+)_[a-z0-9]+$} $name -> unit kind]} {
        dict lappend spares $unit [list $inst [string toupper $kind]]
    } elseif {[regexp {^(u_[^.]+)\.} $name -> unit] && $unit ne "u_clocking"} {
        lappend units $unit
        if {[string match SDF* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            dict lappend flop_places $unit [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
    }
}
set units [lsort -unique $units]
foreach unit $units {
    if {![dict exists $plan $unit]} { fail cluster "$unit has no cluster in the plan" }
}

# CLUSTERS
# Each unit's cluster holds the planned count of each kind and both ties. Gates and ties are dont_touch, and every
# spare is fixed in place.
set spare_flops {}
dict for {unit row} $plan {
    set found [dict create]
    set xs {}
    set ys {}
    set cells [expr {[dict exists $spares $unit] ? [dict get $spares $unit] : {}}]
    foreach cell $cells {
        lassign $cell inst kind
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {$kind eq "TIE"} {
            if {![regexp {^TIE(HI|LO)x} $master]} { fail cluster "$name is a $master" }
            if {![$inst isDoNotTouch]} { fail dont-touch "$name is not dont_touch" }
        } elseif {![string match ${kind}x* $master]} {
            fail cluster "$name is a $master"
        } elseif {$kind eq "SDFH"} {
            lappend spare_flops [list $unit $inst]
        } elseif {![$inst isDoNotTouch]} {
            fail dont-touch "$name is not dont_touch"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            fail placement "$name is [$inst getPlacementStatus], not fixed"
        }
        dict incr found $kind
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach kind [concat $kinds TIE] {
        set planned [expr {$kind eq "TIE" ? 2 : [dict get $row $kind]}]
        set count [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
        if {$count != $planned} { fail cluster "$unit holds $count $kind, planned $planned" }
    }
    if {![llength $xs]} {
        fail cluster "$unit has no spare cells"
        continue
    }

    # The distance from the cluster to the centre of its unit's flops is reported, not judged.
    set flop_x 0.0
    set flop_y 0.0
    set flops 0
    if {[dict exists $flop_places $unit]} {
        foreach place [dict get $flop_places $unit] {
            set flop_x [expr {$flop_x + [lindex $place 0]}]
            set flop_y [expr {$flop_y + [lindex $place 1]}]
            incr flops
        }
    }
    set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    set distance [expr {$flops ? hypot($centre_x - $flop_x / $flops, $centre_y - $flop_y / $flops) / $dbu : -1}]
    puts [format "cluster %-13s %3d cells at (%.1f, %.1f) um, %.1f um from the centre of its %d flops" $unit \
        [expr {[llength $xs] / 2}] [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] $distance $flops]
}

# SPARE FLOPS
# Each spare flop is on its unit's domain with no clock gate above it, holds its data low, and lies on a chain
# from scan_in[n] to scan_out[n] whose flops are all of that domain.
set chains [dict create]
foreach entry $spare_flops {
    lassign $entry unit inst
    set name [$inst getName]
    set planned [dict get $plan $unit domain]
    lassign [trace_clock [$inst findITerm CLK]] root gated
    set domain [flop_domain $inst]
    if {$domain ne $planned} { fail domain "$name is clocked from $root, not the $planned root" }
    if {$gated} { fail gated "$name is clocked through a clock gate" }
    lassign [scan_source [[$inst findITerm D] getNet]] kind driver
    if {$kind ne "cell" || ![string match TIELO* [[[$block findInst $driver] getMaster] getName]]} {
        fail data "$name/D is not held low by a tie"
    }

    set members [list $name]
    set start ""
    set end ""
    set current $inst
    while {[llength $members] < 100000} {
        lassign [scan_source [[$current findITerm SI] getNet]] kind previous
        if {$kind eq "port"} { set start $previous; break }
        if {$kind ne "flop"} break
        set current [$block findInst $previous]
        lappend members $previous
    }
    set current $inst
    while {[llength $members] < 100000} {
        lassign [scan_sink [[$current findITerm QN] getNet]] kind next
        if {$kind eq "port"} { set end $next; break }
        if {$kind ne "flop"} break
        set current [$block findInst $next]
        lappend members $next
    }
    if {![regexp {^scan_in\[([0-9]+)\]$} $start -> chain] || $end ne "scan_out\[$chain\]"} {
        fail chain "$name is not on a whole chain (from [expr {$start eq "" ? "no scan input" : $start}] to\
            [expr {$end eq "" ? "no scan output" : $end}])"
        continue
    }
    set strangers 0
    foreach member $members {
        if {[flop_domain [$block findInst $member]] ne $planned} { incr strangers }
    }
    if {$strangers} { fail chain "$name is on chain $chain, where $strangers of the flops are on other domains" }
    dict set chains $chain [llength $members]
    puts "spare flop $name: $domain root, [expr {$gated ? "gated" : "ungated"}],\
        clock net [[[$inst findITerm CLK] getNet] getName], chain $chain of [llength $members] flops"
}
if {![llength $spare_flops]} { fail cluster "no spare flop" }

if {$faults} {
    puts "SPARES FAIL: $faults faults"
    exit 1
}
puts "SPARES PASS: [dict size $plan] clusters, [llength $spare_flops] spare flops on [dict size $chains] chains"
