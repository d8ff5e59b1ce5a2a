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

Each structure was first judged at the tree stage with estimated wires,
after the tree was built on a placed layout with only the root edited, in
gfc32 with its phases at three corners from flow/clock_report.tcl. A to C
ran on 1.0's placement. The root edits and the tree settings were made by
scratch copies of the tree script that are not in the repository, so this
table cannot be reproduced from it. Phases are in ps, the shortest high and
low phase at the root and over all core clock pins.

==============================  =======  ===========  ===========  =========  ====
Structure                       Corner   Root         Worst pin    Insertion  Skew
==============================  =======  ===========  ===========  =========  ====
1.2, routed (OR3x4, buffers)    slow     505.5/435.7  513.2/418.2  342.4      34.6
                                typical  493.0/448.2  499.3/434.7  258.4      26.7
                                fast     486.7/454.4  492.1/443.2  214.8      24.6
A: NOR3x2 and INVx13 root,      slow     474.9/466.2  481.8/448.6  385.7      55.9
buffer tree                     typical  471.5/469.7  476.1/455.7  303.3      49.9
                                fast     469.7/471.5  472.8/459.9  259.7      49.9
B: A's root, inverter tree      slow     472.3/468.9  469.6/465.0  382.4      42.7
(INVx4 to INVx13), SRAMs        typical  470.8/470.4  470.3/467.3  300.2      38.8
through an inverter             fast     469.8/471.3  469.2/467.7  258.3      37.4
C: NOR3x2 and INVx8 root,       slow     471.6/469.6  470.7/466.3  370.9      39.6
inverter tree (INVx6 to         typical  471.1/470.0  471.2/464.2  289.1      34.6
INVx13)                         fast     470.7/470.4  470.4/463.6  249.9      35.9
==============================  =======  ===========  ===========  =========  ====

A removed 27 ps of loss at the root but kept the buffers' 17 ps below it.
B and C cancel the tree's own loss in pairs of inverting stages, and what
is left is spread over the pins by a few ps either way: an inverter rises
2 to 3.5 ps slower than it falls, so a pair cancels only where its two
loads match, and the unit clock gates add -8 to +3 ps by size and load.
C's root with a weaker inverter moved nothing measurable, and INVx13 was
kept for its drive. INVx4 left the small reg_clk tree unbuilt on 2.0's
placement (CTS-0900), so the tree uses INVx6 to INVx13.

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
