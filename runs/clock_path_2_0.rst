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

The 2.0 layout (commit of this record) builds:

- clock_or as a NOR3x2 that loads only an INVx13 (RTL, rtl/clock_or.sv),
- one SLVT BUFx12f at each of the ck_a, ck_b and scan_clk pins beside the
  cell it feeds, where the tree builder had put two inverters (46 ps) on the
  24 um nets to the mux,
- the core tree of SLVT inverters (INVx6 to INVx13, root INVx13), and the
  fc, line and reg trees of SLVT buffers, in two calls of the tree builder,
  so that the smaller trees reach their flops early and the shift balance
  can bring them up to the core,
- each SRAM on the nearest branch two levels above an ungated leaf, which
  carries the clock as the leaves do.

Routed layouts of 2.0 on the way there, at the slow corner in gfc32, each a
whole make final with the tree script as it then stood (only the last is
committed):

=============================================  =========  ====  ===========  ===========
Layout                                         Insertion  Skew  Worst pin    Utilization
=============================================  =========  ====  ===========  ===========
One call, SRAM inverter at the SRAM pin        366.3      50.2  472.3/463.7  65.4%
Same, no tree on the ck_a and ck_b nets        328.3      48.5  471.2/463.6  65.4%
SRAM inverter beside its branch driver         324.7      46.1  471.2/463.5  65.5%
Two calls, buffers for fc, line and reg        345.0      38.8  465.9/465.9  65.0%
(the release layout)
=============================================  =========  ====  ===========  ===========

An SRAM through an inverter at its own pin was the latest sink of the tree
(366.3 ps, 20 to 40 ps after the flops), and the hold repair at the SRAM
inputs doubled (1,157 chains of hold buffers against 623 on 1.0). On the
branch two levels up it needs none. Sign-off fails a clock port that meets
logic with no buffer, so the ck_a and ck_b nets got one buffer each. The
inverter trees for fc, line and reg arrived 30 ps after the core in shift,
and delaying the core's scan leg to them took the core's shift insertion to
369 ps. Two more trials of the release path, a skew bound of 63 ps for the
core tree (339.5 ps, 65.21%) and 6 ps of hold margin at the tree step
(340.6 ps, 65.19%, the route step put the buffers back), left the core over
the floorplan's 65% of placed utilization.

Result
------

``make clock-report`` on the release layout:

=======  ===========  ===========  ============  ===========  ==============
Corner   Root (ck_a)  Worst pin    ck_b, worst   Insertion,   Skew, core
         high/low     high/low     pin           gfc32/gfc16  (gfc32)
=======  ===========  ===========  ============  ===========  ==============
slow     473.9/467.2  465.9/465.9  935.7/937.3   345.0/347.7  38.8
typical  471.3/469.8  466.9/469.2  936.8/940.5   267.4/269.5  28.5
fast     469.5/471.7  465.7/470.8  935.4/942.3   233.1/235.1  28.5
=======  ===========  ===========  ============  ===========  ==============

The shortest high phase lies at the chain-state and pending SRAMs' clock
pins (bank 2 of each), which hang two levels above the leaves, so their
branch has one pair of stages less to cancel the rising edge's lead. The
shortest low phases lie on flops behind one leaf inverter with a heavy
load. The miss is listed in signoff/pending under core_clock_phase: up to
4.9 ps under 470.6 ps, against 52.4 ps on 1.2. The worst path at the slow
corner, from ``make clock-path``:

::

   clock path: ck_a,port,0.0,0.0,90.6,150.3
   clock path: ck_a_port_buffer4977,BUFx12f_ASAP7_75t_SL,32.7,32.7,66.7,147.8
   clock path: u_clocking.u_cut_a.u_cell,AO22x2_ASAP7_75t_SL,56.5,23.8,67.0,147.6
   clock path: u_clocking.u_gate_a.u_cell,ICGx2_ASAP7_75t_SL,76.4,19.9,66.6,147.3
   clock path: u_clocking.u_core_root.u_cell,NOR3x2_ASAP7_75t_SL,100.0,23.6,67.1,146.7
   clock path: u_clocking.u_core_root.u_drive,INVx13_ASAP7_75t_SL,112.2,12.3,65.8,146.7
   ...
   clock path: clkbuf_leaf_194__022447_,INVx6_ASAP7_75t_SL,343.7,19.7,69.6,108.4
   clock path: u_chain.read_word\[210\]$_DFF_P_/CLK,sink,345.0,1.4,74.7,106.2

Insertion keeps 2.3 ps to the 350 ps limit at 16GFC and 5.0 ps at 32GFC,
less than 1.0's 7.6 ps. The NOR3 and inverter pair costs 12 ps more than the
OR3x4 on the rising edge, as the review found (Beryl-FCX design review,
section Core clock path of release 2.0, C6), and the inverter tree runs
eleven to twelve levels deep under the builder's 40 ps skew bound.

Not covered: the timer's phases use late arrivals for both edges, and the
simulation watches 48 of the 14,474 pins at one phase relation of ck_a and
ck_b.
