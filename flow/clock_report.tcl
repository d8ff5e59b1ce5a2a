source flow/setup.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set stage $::env(STAGE)
set max_insertion [expr {[info exists ::env(MAX_INSERTION)] ? $::env(MAX_INSERTION) : 350.0}]
set max_skew [expr {[info exists ::env(MAX_SKEW)] ? $::env(MAX_SKEW) : 80.0}]
load_stage $stage

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$stage in {routed final}} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# CLOCK PINS BY DOMAIN
# Every flop clock pin and every SRAM clock pin, by the root that drives it.
set block [ord::get_db_block]
set pins [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set iterm [$inst findITerm clk]
    } elseif {[regexp {^(SDF|DFF|DLL)} [$master getName]]} {
        set iterm [$inst findITerm CLK]
    } else {
        continue
    }
    if {$iterm eq "NULL"} continue
    set domain [clock_domain $iterm]
    if {$domain eq ""} continue
    dict lappend pins $domain "[$inst getName]/[[$iterm getMTerm] getName]"
}

# INSERTION AND SKEW
# Insertion is the late arrival of the rising edge from the clock port, through the root's mux or OR, and skew
# is the spread of those arrivals within the domain.
set report [open $build_dir/clock_${stage}_${mode}_${corner}.csv w]
set faults 0
foreach domain {core fc line reg} {
    if {![dict exists $pins $domain]} {
        puts "CLOCK FAIL $mode $corner $domain: no clock pin found"
        incr faults
        continue
    }
    set latest -1e9
    set earliest 1e9
    set untimed 0
    foreach name [dict get $pins $domain] {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e9} {
            incr untimed
            continue
        }
        set latest [expr {max($latest, $arrival)}]
        set earliest [expr {min($earliest, $arrival)}]
    }
    set count [llength [dict get $pins $domain]]
    set line [format "%s,%s,%s,%s,%d,%d,%.1f,%.1f,%.1f" $stage $mode $corner $domain $count $untimed \
        $latest $earliest [expr {$latest - $earliest}]]
    puts $report $line
    puts "clock: $line"
    if {$untimed} {
        puts "CLOCK FAIL $mode $corner $domain: $untimed of $count clock pins have no arrival"
        incr faults
    }
    if {$latest > $max_insertion} {
        puts [format "CLOCK FAIL %s %s %s: insertion %.1f ps, over %.0f" $mode $corner $domain $latest $max_insertion]
        incr faults
    }
    if {$latest - $earliest > $max_skew} {
        puts [format "CLOCK FAIL %s %s %s: skew %.1f ps, over %.0f" $mode $corner $domain [expr {$latest - $earliest}] $max_skew]
        incr faults
    }
}
close $report

# PHASES
# A pin's high phase is half the source period plus its fall latency less its rise latency, both late arrivals,
# so the source's own 50% duty cycle is taken as exact. The core clock's phases must not fall under half a ck_a
# period at the root or at any pin. ck_a's half period is that of 1.0625 GHz, since the SDC rounds the period.
# A short phase is reported on its own line, and the make target judges it against the pending list.
set min_phase [expr {[info exists ::env(MIN_PHASE)] ? $::env(MIN_PHASE) : 470.6}]
set half_periods [dict create ck_a 470.588 ck_b 941.176]
proc phase_of {name period} {
    set rise [get_property [get_pins $name] arrival_max_rise]
    set fall [get_property [get_pins $name] arrival_max_fall]
    if {$rise eq "" || $fall eq "" || abs($rise) > 1e9 || abs($fall) > 1e9} { return "" }
    return [expr {$fall - $period / 2.0 - $rise}]
}
set phases [open $build_dir/clock_phase_${stage}_${mode}_${corner}.csv w]
foreach domain {core fc line reg} {
    if {![dict exists $pins $domain]} continue
    set first [lindex [dict get $pins $domain] 0]
    set clock [get_full_name [lindex [get_property [get_pins $first] clocks] 0]]
    set period [get_property [get_clocks $clock] period]
    set half [expr {[dict exists $half_periods $clock] ? [dict get $half_periods $clock] : $period / 2.0}]
    set widest -1e9
    set narrowest 1e9
    set widest_pin ""
    set narrowest_pin ""
    set untimed 0
    foreach name [dict get $pins $domain] {
        set distortion [phase_of $name $period]
        if {$distortion eq ""} {
            incr untimed
            continue
        }
        if {$distortion > $widest} {
            set widest $distortion
            set widest_pin $name
        }
        if {$distortion < $narrowest} {
            set narrowest $distortion
            set narrowest_pin $name
        }
    }
    set shortest_high [expr {$half + $narrowest}]
    set shortest_low [expr {$half - $widest}]
    set line [format "%s,%s,%s,%s,%s,%d,%.1f,%s,%.1f,%s" $stage $mode $corner $domain $clock $untimed \
        $shortest_high $narrowest_pin $shortest_low $widest_pin]
    puts $phases $line
    puts "phase: $line"
    if {$untimed} {
        puts "CLOCK FAIL $mode $corner $domain: $untimed clock pins have no fall arrival"
        incr faults
    }
    if {$domain ne "core"} continue
    # The root is the output of the last cell in u_core_root, the one whose net leaves the wrapper.
    set root_pin ""
    foreach inst [$block getInsts] {
        if {![string match u_clocking.u_core_root.* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set inside 0
            foreach load [[$iterm getNet] getITerms] {
                if {$load ne $iterm && [string match u_clocking.u_core_root.* [[$load getInst] getName]]} { set inside 1 }
            }
            if {!$inside} { set root_pin "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    set root_distortion [expr {$root_pin eq "" ? "" : [phase_of $root_pin $period]}]
    if {$root_distortion eq ""} {
        puts "CLOCK FAIL $mode $corner core: no timed root output under u_clocking.u_core_root"
        incr faults
        continue
    }
    set line [format "%s,%s,%s,root,%s,0,%.1f,%s,%.1f,%s" $stage $mode $corner $clock \
        [expr {$half + $root_distortion}] $root_pin [expr {$half - $root_distortion}] $root_pin]
    puts $phases $line
    puts "phase: $line"
    foreach {what value pin} [list high $shortest_high $narrowest_pin low $shortest_low $widest_pin \
        "root high" [expr {$half + $root_distortion}] $root_pin "root low" [expr {$half - $root_distortion}] $root_pin] {
        if {$value < $min_phase} {
            puts [format "CLOCK PHASE FAIL %s %s core: %s phase %.1f ps at %s, under %.1f" $mode $corner $what $value \
                $pin $min_phase]
        }
    }
}
close $phases
if {$faults} { exit 1 }
puts "CLOCK PASS $mode $corner"
