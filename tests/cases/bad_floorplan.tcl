source flow/setup.tcl
load_stage placed
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# A buffer moves into the keep-out, and VDD gets an M3 shape there.
foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setLocation 2000 2000
        break
    }
}
set supply [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $supply [$tech findLayer M3] 1000 1000 1100 9000 STRIPE

# A client pin moves to the east edge.
set pin [lindex [[$block findBTerm {cl0_rx_data[5]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set bottom [$box yMin]
set top [$box yMax]
set width [expr {[$box xMax] - [$box xMin]}]
odb::dbBox_destroy $box
set die_width [[$block getDieArea] xMax]
odb::dbBox_create $pin [$tech findLayer M4] [expr {$die_width - $width}] $bottom $die_width $top

# A pending SRAM is turned.
foreach inst [$block getInsts] {
    if {[string match *u_pending_bank3* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setPlacementStatus FIRM
    }
}

# Every cell that has an SLVT twin takes it.
set db [ord::get_db]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_(R|L)$} $name -> stem] || [$inst isDoNotTouch]} continue
    set twin [$db findMaster ${stem}_SL]
    if {$twin ne "NULL"} { $inst swapMaster $twin }
}

# An inferred clock gate loses its test enable.
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_clocking.* [$inst getName]]} {
        [$inst findITerm SE] disconnect
        break
    }
}

# The core loses its upper two fifths under the placed cells.
set core [$block getCoreArea]
$block setCoreArea [odb::Rect x [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + [$core dy] * 6 / 10}]]

write_db $build_dir/bad_placed.odb

