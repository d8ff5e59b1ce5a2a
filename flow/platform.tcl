# KIT
set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM

# LAYOUT VIEWS
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour {R L SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_master fakeram_256x64
set macro_lef $platform_dir/lef/$macro_master.lef

# TIMING VIEWS
# RVT comes first, since the first library gives the units and the default flavour.
proc kit_libraries {process} {
    global lib_dir
    set files {}
    foreach vt {RVT LVT SLVT} {
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
        }
    }
    return $files
}
set slow_libs [kit_libraries SS]
set fast_libs [kit_libraries FF]

# The SRAM has one typical view, which stands in at every corner.
set macro_lib $lib_dir/$macro_master.lib

# LAYERS
# Signals route on M2 to M7 (M1 holds the cells' pins), clocks from M4. The grid's block pins are on M9.
set signal_layers M2-M7
set clock_layers M4-M7
set supply_pin_layer M9

# CELLS
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set clock_gate_cell ICGx2_ASAP7_75t_SL

# DFFHQx4 has no scan twin. The fractional drives crowd the pins, so they stay out too. The DC clock gates
# are more than twice as wide as the plain ones (2.592 against 1.188 um for ICGx5). On the inverter tree the
# tree builder sized all 1,360 unit gates to ICGx8DC, 515 um2 more than plain gates, and the layout went over
# 65% placed utilization.
set dont_use_cells {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* ICGx*DC_ASAP7*}

# Synthesis maps to plain flops, which are swapped for scan flops after the floorplan.
set synthesis_dont_use [concat $dont_use_cells {SDF*}]
