source flow/platform.tcl
source flow/sta_libraries.tcl
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF)
set processes {slow SS typical TT fast FF}

# LIBRARIES
# The kit's cells carry timing groups on output pins, which the timer passes by with warning 1212 at every
# read. That one message is held back while the kit is read, so that any warning from the netlist, the
# parasitics or the constraints still shows.
suppress_msg 1212
foreach lib [sta_libraries [dict get $processes $corner]] {
    read_liberty $lib
}
unsuppress_msg 1212
read_liberty $macro_lib

# HAND-OFF NETLIST AND PARASITICS
read_verilog $handoff_dir/beryl_fcx.v
link_design beryl_fcx
read_spef $handoff_dir/beryl_fcx_$corner.spef

# CONSTRAINTS
# The sign-off constraints count their budgets from the built tree, as in sign-off. The hand-off SDC stands
# alone.
if {$::env(SESSION) eq "A"} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)

# WORST SLACK
# Over all paths, over the paths from and to the data ports, and over those of each interface, which its
# reference pin sets. The search gives the worst path of each group.
report_units
puts "slack: setup [format %.4f [worst_slack -max]]"
puts "slack: hold [format %.4f [worst_slack -min]]"
set interfaces {client {cl0_* cl1_*} line ln_* register rg_* scan {scan_in* scan_out*}}
foreach {name side ports} [list inputs -from [all_inputs -no_clocks] outputs -to [all_outputs]] {
    set groups [list "" $ports]
    foreach {interface patterns} $interfaces {
        set members [get_ports -quiet $patterns -filter "direction == [string range $name 0 end-1]"]
        if {![llength $members]} {
            puts "no $interface $name"
            continue
        }
        lappend groups " $interface" $members
    }
    foreach {interface members} $groups {
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths $side $members -path_delay $delay -group_path_count 1]
            if {![llength $paths]} {
                puts "no $check path from or to the$interface $name"
                continue
            }
            set slack [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
            puts "slack: $check $name$interface [format %.4f $slack]"
        }
    }
}
