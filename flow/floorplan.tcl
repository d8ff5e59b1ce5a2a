source flow/setup.tcl
source flow/checks.tcl

read_verilog $build_dir/synth.v
link_design beryl_fcx
read_constraints $sdc_file
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK CELLS
# The cells of the clock wrappers keep the SLVT size that the RTL gives them. Repair would otherwise resize
# them or swap their flavour like any other cell, and every cell ahead of the core tree must stay SLVT.
foreach inst [$block getInsts] {
    if {[string match {u_clocking.u_*.u_cell} [$inst getName]] || [string match {u_clocking.u_*.u_drive} [$inst getName]]} {
        $inst setDoNotTouch 1
        puts "clock cell: [$inst getName] [[$inst getMaster] getName]"
    }
}

# OUTLINE
# The outline is frozen with the RTL. It was derived from the synthesized netlist at the freeze: 9,232.1 um2 of
# cells and 5,617.9 um2 of macros at 53%, plus the keep-out, need 28,243.9 um2, which a 5:4 core on the site and
# row grid makes 187.920 x 150.390 um. A netlist that moves a little keeps this footprint, and the utilization
# that results is reported and checked.
set keep_out 15.0
set core_width 187.920
set core_height 150.390
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

initialize_floorplan -site $site -die_area "0 0 $core_width $core_height" -core_area "0 0 $core_width $core_height"
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set achieved [expr {($cell_area + $macro_area) / ($core_width * $core_height - $keep_out * $keep_out)}]
set outline [open $build_dir/floorplan.rpt w]
puts $outline "cell_area_um2 [format %.1f $cell_area]"
puts $outline "macro_area_um2 [format %.1f $macro_area]"
puts $outline "core_width_um [format %.3f $core_width]"
puts $outline "core_height_um [format %.3f $core_height]"
puts $outline "utilization_pct [format %.2f [expr {100 * $achieved}]]"
close $outline

# KEEP-OUT
# The process monitor takes the south-west corner: no cell, no row and no wire on M1 to M5.
create_blockage -region "0 0 $keep_out $keep_out"
foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] 0 0 \
        [expr {round($keep_out * $dbu)}] [expr {round($keep_out * $dbu)}]
}

# Rows that reach into the keep-out start again at its east edge, so that no rail is drawn there.
set site_width 0.054
set keep_out_edge [expr {round(ceil($keep_out / $site_width) * $site_width * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= round($keep_out * $dbu)} continue
    set site_master [$row getSite]
    set sites [expr {([$box xMax] - $keep_out_edge) / [$site_master getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site_master $keep_out_edge $y $orient HORIZONTAL $sites [$site_master getWidth]
}

# MACROS
# Each group is two facing pairs: the west macro of a pair is mirrored, so that both have their pins on the
# channel between them. The pairs stand back to back with a gap for the clock pins.
set macro_width 16.72
set macro_height 42.0
set channel 10.0
set pair_gap 4.0
set group_width [expr {4 * $macro_width + 2 * $channel + $pair_gap}]

proc place_group {kind centre y} {
    global block macro_width channel pair_gap group_width
    set x [expr {$centre - $group_width / 2}]
    set offsets [list 0 [expr {$macro_width + $channel}] \
        [expr {2 * $macro_width + $channel + $pair_gap}] [expr {3 * $macro_width + 2 * $channel + $pair_gap}]]
    foreach bank {0 1 2 3} offset $offsets orient {MY R0 MY R0} {
        set found {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] && [regexp "u_${kind}_bank${bank}\\." [$inst getName]]} {
                lappend found [$inst getName]
            }
        }
        if {[llength $found] != 1} {
            puts "FLOW FAIL macro: u_${kind}_bank$bank matches [llength $found] macros"
            exit 1
        }
        place_macro -macro_name [lindex $found 0] -location [list [expr {$x + $offset}] $y] -orientation $orient
    }
}

# Chain state at the north edge above the chain engine; pending data at the south edge, towards the line side.
set chain_centre [expr {0.49 * $core_width}]
set pending_centre [expr {0.59 * $core_width}]
place_group chain_state $chain_centre [expr {$core_height - $macro_height}]
place_group pending $pending_centre 0
check_macros

# TAPS
# Rows keep 2 um clear of each macro. Taps every 25 um hold each cell within the kit's 30 um.
set macro_halo 2.0
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
source flow/pins.tcl

source flow/spare_cells.tcl
save_stage floorplan
