Release 2.0: the core clock path
================================

The specification asks that no high or low phase of the core clock be
shorter than half a ck_a period, 470.6 ps. With 1.2's layout ck_a's own low
phase missed it before any switch, because the clock path's rising and
falling edges saw different delays. The OR3x4 at the root falls through
three PMOS in series inside its first stage, and each BUFx12 of the tree
falls a few ps slower than it rises. By the timer at the slow corner the
falling edge reached the root 34.9 ps and the worst flop 52.4 ps after its
place half a period behind the rising edge:

=======================================  ==============  ==============
Stage (1.2, gfc32, slow corner)          Cell            Loss added (ps)
=======================================  ==============  ==============
ck_a pin and port buffer                 BUFx12, SLVT    +2.0
clock cut                                AO22x2, SLVT    +4.5
leg gate                                 ICGx2, SLVT     +1.3
OR of the three legs                     OR3x4, SLVT     +27.1
root buffer with its 85 um wire          BUFx12, SLVT    +5.3
three tree levels, leaf, unit gate       BUFx12, ICG     +17.5
=======================================  ==============  ==============

The loss is the fall latency less the rise latency, and the low phase is
470.6 ps less the loss. ``make clock-report`` now gives each core clock
pin's phases from the timer's late rise and fall arrivals at every corner
(14,474 pins), and ``make clock-switch-netlist`` runs the switch test with
each corner's SDF at 1 fs (runs/clock_switch_netlist.rst).

Structures tried
----------------

Every structure keeps the port buffers and the fc, line and reg trees of
the release, and differs only in the core tree, its root driver and the
SRAM connection. flow/tree.tcl builds each of them when CLOCK_STRUCTURE is
set:

=========  =================  ===============  ===============================
Structure  Root               Core tree        SRAM clock pins
=========  =================  ===============  ===============================
release    NOR3x2 and INVx13  INVx6 to INVx13  branch two levels above an
                                               ungated leaf
a          NOR3x2 and INVx13  BUFx4 to BUFx12  as the release
b          NOR3x2 and INVx13  INVx4 to INVx13  own INVx13 at the pin, fed one
                                               level above an ungated leaf
c          NOR3x2 and INVx8   INVx6 to INVx13  as the release
=========  =================  ===============  ===============================

A to C first ran on 1.0's placement, built by scratch copies of the tree
script that were never committed, so their table could not be reproduced.
The figures below replace it. They come from ``make clock-structures`` at
commit 641f389 (run ``clock_structures_2_0``), which builds the tree stage of each structure
from 2.0's placement in a folder of its own and times it in gfc32 with
estimated wires, one corner a session, with flow/clock_report.tcl. They
are taken before the shift balance, the repair and routing, so they
compare the structures with each other and not with the routed release
below. Phases are in ps, the shortest high and low phase at the root and
over all core clock pins.

=========  =======  ===========  ===========  =========  ====
Structure  Corner   Root         Worst pin    Insertion  Skew
=========  =======  ===========  ===========  =========  ====
release    slow     473.8/467.4  469.4/464.2  358.2      52.1
           typical  471.4/469.8  469.9/465.5  287.2      47.0
           fast     469.7/471.5  469.2/467.1  251.3      44.3
a          slow     473.8/467.4  476.8/449.3  372.6      94.2
           typical  471.4/469.8  473.8/453.0  295.7      77.3
           fast     469.7/471.5  471.6/456.0  263.6      76.8
b          slow     473.7/467.5  475.2/459.8  371.0      57.5
           typical  471.4/469.8  471.0/466.0  292.3      50.6
           fast     469.7/471.5  468.3/467.7  251.5      47.2
c          slow     473.4/467.8  470.0/463.0  378.7      46.4
           typical  471.9/469.3  471.6/462.5  307.2      54.2
           fast     470.6/470.6  470.7/463.9  271.7      59.3
=========  =======  ===========  ===========  =========  ====

The tree builder's summary of each core tree, from the tree logs of the
same run:

=========  =====  =======  =========
Structure  Cells  Levels   Wire (um)
=========  =====  =======  =========
release    534    7 to 9   28,584
a          257    5 to 6   26,665
b          649    7 to 10  28,006
c          646    9 to 12  29,608
=========  =====  =======  =========

A still loses at the buffers. Its root phases are the release's, since the
root is the same, but its worst low phase lies 15.5 to 18.1 ps under the
root's, against 3.2 to 4.4 ps with the release's inverters. That is the
17 ps that the old table showed. Its skew of 77 to 94 ps has two causes,
which a scratch timing session on the same tree showed at the slow corner.
The flops alone spread 61.7 ps (310.9 to 372.6 ps), and the SRAMs, two
buffer levels above the leaves, arrive from 278.3 ps. The buffer tree has
seven such branches for eight SRAMs, so pending banks 1 and 3 share one.

B and C cancel the tree's loss in pairs of stages, as before, and what is
left comes from pairs whose two loads differ. Their worst low phase lies
3.8 to 7.7 ps under the root's. B's SRAMs come last, at 357.3 to 371.0 ps
at the slow corner against 350.7 ps for the latest flop, and they set its
insertion. The routed trials below found the same for an inverter at the
SRAM pin.

C's weaker root driver moved the root's phases by 0.4 to 0.9 ps, so the
old finding stands, and INVx13 stays for its drive. The tree under it came
out 9 to 12 levels deep, however, and its insertion is 20.0 to 20.5 ps
later than the release's at every corner. The old table had C as the
earliest tree, and on 2.0's placement it is the latest. Its skew is the
lowest at the slow corner (46.4 ps) and the highest but A's at the other
two.

The release has the lowest insertion at every corner, with B 0.2 ps behind
it at the fast corner. Its worst low phase is the best at the slow corner,
while B's is 0.5 and 0.6 ps better at the typical and fast corners. INVx4
in the same call as the fc, line and reg trees left the small reg_clk tree
unbuilt on 2.0's placement (CTS-0900), so every structure keeps that call
as the release has it, and b uses INVx4 in the core call only.

Not checked: a to c were not taken through the balance, repair and
routing, and b's list includes INVx5, since the old B's exact list was not
kept.

Chosen path
-----------

The 2.0 layout builds:

- clock_or as a NOR3x2 that loads only an INVx13 (rtl/clock_or.sv),
- one SLVT BUFx12f at each of the ck_a, ck_b and scan_clk pins beside the
  cell it feeds, where the tree builder had put two inverters (46 ps) on the
  24 um nets to the mux, and sign-off wants a buffer at each clock port,
- the core tree of SLVT inverters (INVx6 to INVx13, root INVx13), and the
  fc, line and reg trees of SLVT buffers, in two calls of the tree builder,
  so that the smaller trees reach their flops early and the shift balance
  can bring them up to the core,
- unit clock gates of the plain kinds (ICGx1 to ICGx5), since the DC gates
  are more than twice as wide,
- each SRAM on the nearest branch two levels above an ungated leaf, which
  carries the clock as the leaves do.

Routed layouts of 2.0 on the way there, at the slow corner in gfc32, each a
whole make final with the flow as it then stood (only the last is
committed). Phases are the shortest high and low over all core clock pins.

==============================================  =========  ====  ===========  ===========
Layout                                          Insertion  Skew  Worst pin    Utilization
==============================================  =========  ====  ===========  ===========
One call, SRAM inverter at the SRAM pin         366.3      50.2  472.3/463.7  65.4%
Same, no tree on the ck_a and ck_b nets         328.3      48.5  471.2/463.6  65.4%
SRAM inverter beside its branch driver          324.7      46.1  471.2/463.5  65.5%
Two calls, buffers for fc, line and reg,        345.0      38.8  465.9/465.9  65.0%
SRAMs two levels up, port buffers
Same, skew bound 63 ps for the core tree        339.5      37.6  470.3/462.0  65.2%
Same as the fourth, core tree of INVx11 and     328.6      27.2  473.3/462.4  65.4%
INVx13 only
Fourth with plain clock gates, buffers kept     333.1      45.6  469.2/464.7  62.8%
(the release layout)
==============================================  =========  ====  ===========  ===========

An SRAM through an inverter at its own pin was the latest sink of the tree
(366.3 ps, 20 to 40 ps after the flops), and the hold repair at the SRAM
inputs doubled (1,157 chains of hold buffers against 623 on 1.0). On the
branch two levels up it needs none. The inverter trees for fc, line and
reg arrived 30 ps after the core in shift, and delaying the core's scan leg
to them took the core's shift insertion to 369 ps. Every layout but the last
came out over the floorplan's 65% of placed utilization, or at its edge,
because the tree builder sized every unit clock gate to ICGx8DC, 515 um2
more than plain gates; 6 ps of hold margin at the tree step instead of 10
changed nothing, since the route step put the buffers back. With the DC
gates barred the tree runs seven levels deep instead of twelve, and the
utilization fell to 62.8%. The setup repair after the tree and after global
routing now keeps the buffers it finds: it had taken out inverter pairs of
the scan_en tree, which case analysis holds constant in the flow, and left
one INVx4 on 101 SE pins, which the sign-off's slew check failed.

Result
------

``make clock-report`` on the release layout (gfc32 with ck_a, gfc16 with
ck_b, at the slow corner for insertion):

=======  ===========  ===========  ============  ===========  ==========
Corner   Root (ck_a)  Worst pin    ck_b, worst   Insertion,   Skew, core
         high/low     high/low     pin           gfc32/gfc16  (gfc32)
=======  ===========  ===========  ============  ===========  ==========
slow     473.8/467.4  469.2/464.7  938.9/936.1   333.1/336.0  45.6
typical  471.3/469.9  469.8/466.8  939.6/938.2   261.5/263.6  36.5
fast     469.5/471.7  469.2/468.3  938.7/939.9   227.2/229.3  34.1
=======  ===========  ===========  ============  ===========  ==========

``make clock-switch-netlist`` with each corner's SDF (shortest phases in ps;
traffic and both switches clean at every corner):

=======  ==========  =============================================
Corner   Root        Worst watched leaf
=======  ==========  =============================================
slow     468.0 high  463.2 high, pending SRAM bank 2 clock pin
typical  466.4 high  464.7 high, pending SRAM bank 2 clock pin
fast     465.9 high  465.3 high, chain-state SRAM bank 0 clock pin
=======  ==========  =============================================

The timer finds the shortest phases on flops behind a leaf inverter and a
clock gate, the simulation on the SRAM clock pins, whose branches have one
pair of stages fewer than the flops to cancel the rising edge's lead. The
two measures disagree by a few ps in sign at the root, where the timer
takes the constraints' driving cell at the ck_a pin and the simulation an
ideal edge. The miss is listed in signoff/pending under core_clock_phase:
up to 7.4 ps under 470.6 ps, against 52.4 ps on 1.2. The worst insertion
path at the slow corner, from ``make clock-path``:

::

   clock path: ck_a,port,0.0,0.0,90.6,150.3
   clock path: ck_a_port_buffer4941,BUFx12f_ASAP7_75t_SL,33.2,33.2,69.2,148.1
   clock path: u_clocking.u_cut_a.u_cell,AO22x2_ASAP7_75t_SL,57.1,24.0,69.1,148.4
   clock path: u_clocking.u_gate_a.u_cell,ICGx2_ASAP7_75t_SL,77.3,20.2,69.5,148.1
   clock path: u_clocking.u_core_root.u_cell,NOR3x2_ASAP7_75t_SL,101.1,23.8,68.8,147.0
   clock path: u_clocking.u_core_root.u_drive,INVx13_ASAP7_75t_SL,114.7,13.6,69.4,146.7
   clock path: clkbuf_0__022447_,INVx13_ASAP7_75t_SL,131.3,16.7,72.4,101.7
   ...
   clock path: clkbuf_leaf_36__022447_,INVx8_ASAP7_75t_SL,283.5,36.4,97.0,99.8
   clock path: clockgate$_855,ICGx5_ASAP7_75t_SL,331.5,48.0,103.7,104.4
   clock path: u_chain.drained_device\[14\]$_DFFE_PP_/CLK,sink,333.1,1.6,114.0,106.0

Insertion keeps 14.0 ps to the 350 ps limit at 16GFC and 16.9 ps at 32GFC,
more than 1.0's 7.6 ps, although the NOR3 and inverter pair costs 12 ps
more than the OR3x4 on the rising edge (Beryl-FCX design review, section
Core clock path of release 2.0, C6). runs/clock_path_2_0.png draws the path
from the pins to the root and on to this sink.

Not covered: the timer's phases use late arrivals for both edges, and the
simulation watches 48 of the 14,474 pins at one phase relation of ck_a and
ck_b.

Route of the latest core sink
-----------------------------

runs/clock_path_2_0.png draws the path to the latest core sink running
south from the root at the north edge to the middle of the die and then
back north-east. We read its levels on the final layout with
flow/clock_path.tcl as ``make clock-path`` runs it (gfc32, slow corner)
and on the release's tree stage from ``make clock-structures``, both at
commit 641f389 on the layout that 2.0 and 2.0.1 share. The loads of each level and the clock pins
below it were read in a scratch session on the same databases. The die is
187.9 um wide and 150.4 um high. Every level stands at the same place in
both layouts. The tree builder placed it, the detailed placement at the
tree stage moved no cell, and nothing later moved it. Places are those of
the output pins, and the tree's cells are named without the suffix
``__022447_``.

===================  ======  ============  =====  ======  ============  ===========
Level                Cell    Place (um)    Loads  Pins    Their centre  Arrival (ps),
                                                  below   (um)          final/tree
===================  ======  ============  =====  ======  ============  ===========
root driver          INVx13  69.4, 146.7   1      14,474  87.5, 69.8    114.7/117.2
clkbuf_0             INVx13  72.4, 101.7   1      14,474  87.5, 69.8    131.3/135.3
clkbuf_1_0_0         INVx13  90.6, 59.8    3      14,474  87.5, 69.8    161.3/168.4
clkbuf_2_1_0         INVx13  76.4, 101.1   3      4,104   62.0, 109.7   191.0/201.3
clkbuf_3_5_0         INVx11  98.8, 93.3    6      1,819   96.8, 95.5    225.4/238.1
clkbuf_5_20__f       INVx6   103.3, 92.5   2      281     105.5, 96.3   247.1/260.9
clkbuf_leaf_36       INVx8   97.0, 99.8    9      127     103.3, 100.1  283.5/294.8
clockgate$_855       ICGx5   103.7, 104.4  14     14      107.7, 104.7  331.5/347.9
drained_device[14]   flop    114.0, 106.0                               333.1/349.9
===================  ======  ============  =====  ======  ============  ===========

The builder hangs all 14,474 core clock pins on one level-1 inverter and
places it near their centre, 10 um south of it at 59.8 um, which is 40% of
the die's height from the south edge. Below it each level stands near the
centre of what it drives. Levels 3 to the clock gate lie within 7 um of
the centre of their pins, and the northern level 2 sits near the centre of
its three level-3 children (77.2, 99.1 um), east of its own pins, which
spread from 67.1 um to the north edge. The root driver stands at the north
edge beside the clock pins, and the level-0 inverter halfway down to
level 1. A path into the north of the die therefore runs south to the
middle and back. The other two level-2 branches (5,161 and 5,209 pins,
centred at 54.4 and 53.6 um) lie on the way south, and this sink's branch
(4,104 pins) is the one that turns back.

Between level 0 and level 2 the path runs 60.1 um to level 1 and 55.5 um
back, where levels 0 and 2 stand 4.6 um apart, so the turn adds about
111 um of wire. Its two stages take 59.7 ps on the final layout (30.0 and
29.7 ps) and 66.0 ps at the tree stage, about twice what an INVx13 stage
on 50 um of wire takes above them (13.6 and 16.7 ps). In a scratch what-if
at the tree stage, with nothing saved, level 2 was fed from a new INVx13
beside level 0. The two stages then took 29.9 ps, and this sink's clock
arrived 40.4 ps earlier (309.5 against 349.9 ps). On the final layout the
turn costs about 30 ps, 9% of the 333.1 ps insertion.

The turn does not set the skew. The builder balanced the other branches to
this one. On the final layout the latest pins of the other two level-2
branches arrive at 332.4 and 329.2 ps, and the 45.6 ps of skew lies
between this sink and the SRAM of pending bank 1 (287.6 ps) on the western
branch. In the what-if, without a new balance, the latest core pin moved
only from 358.2 to 349.4 ps, and the skew grew from 52.1 to 70.4 ps
because this branch then came early. The whole tree carries the turn's
delay through its balance, so a shorter insertion needs every branch
balanced to a lower target. The next tree job can try a first split nearer
the root driver for that. We have not built such a tree, and the release
structure is unchanged.
