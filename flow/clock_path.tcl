source flow/setup.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
load_stage final

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LATEST CORE SINK
# The core flop and SRAM clock pins, their centre, and the one that the edge reaches last.
set latest ""
set latest_arrival -1e9
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set iterm [$inst findITerm clk]
    } elseif {[regexp {^(SDF|DFF|DLL)} [$master getName]]} {
        set iterm [$inst findITerm CLK]
    } else {
        continue
    }
    if {$iterm eq "NULL" || [clock_domain $iterm] ne "core"} continue
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e9} continue
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + double($x) / $dbu}]
    set sum_y [expr {$sum_y + double($y) / $dbu}]
    incr count
    if {$arrival > $latest_arrival} {
        set latest $iterm
        set latest_arrival $arrival
    }
}
if {$latest eq ""} {
    puts "CLOCK PATH FAIL: no timed core clock pin"
    exit 1
}
puts [format "core sinks: %d, centre at (%.1f, %.1f) um" $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

# STAGES
# Walks from the sink up through each driver to the clock port. A cell is entered at the latest input that is
# still ahead of its output, which skips the enables and the reset into the clock cut.
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc arrival_at {name edge} {
    set arrival [get_property [get_pins $name] arrival_max_$edge]
    if {$arrival eq "" || abs($arrival) > 1e9} { return "" }
    return $arrival
}

# The sink's rising edge is followed up the tree. Ahead of an inverting stage the same edge of the source is a
# falling one.
set stages {}
set iterm $latest
set edge rise
while {1} {
    set net [$iterm getNet]
    set driver ""
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} {
        set port [lindex [$net getBTerms] 0]
        set box [$port getBBox]
        set arrival [get_property [get_ports [$port getName]] arrival_max_rise]
        lappend stages [list [$port getName] port [expr {$arrival eq "" ? 0.0 : $arrival}] \
            [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
        break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lassign [$driver getAvgXY] found x y
    set output_arrival [arrival_at [pin_name $driver] $edge]
    lappend stages [list [$inst getName] $master $output_arrival [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {[regexp {^(INV|NOR|NAND)} $master]} { set edge [expr {$edge eq "rise" ? "fall" : "rise"}] }
    set next ""
    set next_arrival -1e9
    foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set pin [[$input getMTerm] getName]
        if {[string match ICG* $master] && $pin ne "CLK"} continue
        set arrival [arrival_at [pin_name $input] $edge]
        if {$arrival ne "" && $arrival <= $output_arrival && $arrival > $next_arrival} {
            set next $input
            set next_arrival $arrival
        }
    }
    if {$next eq ""} {
        puts "CLOCK PATH FAIL: no clock input on [$inst getName]"
        exit 1
    }
    set iterm $next
}

# REPORT
# From the port down to the sink: the arrival at each stage's output, the delay of the stage and its wire, and
# where the cell sits.
set path [open $build_dir/clock_path_${mode}_${corner}.csv w]
puts $path "stage,cell,arrival_ps,delay_ps,x_um,y_um"
set previous 0.0
foreach stage [lreverse $stages] {
    lassign $stage name cell arrival x y
    set line [format "%s,%s,%.1f,%.1f,%.1f,%.1f" $name $cell $arrival [expr {$arrival - $previous}] $x $y]
    puts $path $line
    puts "clock path: $line"
    set previous $arrival
}
lassign [$latest getAvgXY] found x y
set line [format "%s,sink,%.1f,%.1f,%.1f,%.1f" [pin_name $latest] $latest_arrival [expr {$latest_arrival - $previous}] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
puts $path $line
puts "clock path: $line"
close $path
