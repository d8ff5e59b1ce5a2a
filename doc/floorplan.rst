Beryl-FCX floorplan and clocking
================================

Beryl-FCX is laid out as one flat block, ``beryl_fcx``, with eight
fakeram_256x64 macros in two rows: the chain-state banks along the north edge
above the chain engine, and the pending-data banks along the south edge
towards the line side. Client traffic enters on the west edge, the line port
is on the east edge, and the core clocks come in at the north edge between
the chain-state pairs. A 15 x 15 um corner in the south-west is kept free for
the chip's process monitor.

The outline was derived from the synthesized netlist of the frozen RTL and
is now a fixed figure of the floorplan step. The other figures are those of
the run named with each.

Outline
-------

The core is a 5:4 rectangle sized for 53% utilization, counting standard
cells and macros over the core less the keep-out:

   core area = (cell area + macro area) / 0.53 + keep-out

=========================================  ====================
Item                                       Value
=========================================  ====================
Standard-cell area after synthesis         9,232.1 um2
Macro area, 8 x 16.72 x 42.0 um            5,617.9 um2
Keep-out, 15 x 15 um                       225 um2
Core area needed                           28,243.9 um2
Width, sqrt(area / 0.8) on the 54 nm site  187.920 um
Height, 0.8 x width on the 270 nm row      150.390 um (557 rows)
Die and core area                          28,261.3 um2
Utilization at the floorplan               52.97%
=========================================  ====================

These are the figures of the frozen RTL (commit 7a3f6d5, run
``final_signoff``). From the freeze on, the floorplan step no longer derives
the outline: it draws 187.920 x 150.390 um as fixed figures, so a tool update
or a small change of the netlist leaves the footprint that chip integration
plans with where it is. The step still reports the utilization that results,
and the floorplan check still holds it to 53% within 2 points.

The density that placement starts from is higher. The scan stage swaps every
flop for a larger scan flop and the power stage adds the taps, so at the start
of global placement 50,322 cells and the macros cover 16,570.6 um2, which is
59.10% of the core less the keep-out, beside the 52.97% of the synthesized
netlist (``make place``, commit f4d454a).

Die and core are the same rectangle, and the pins stand on its edge. The width
is rounded to the site and the height to the row, so the aspect ratio is
1.2496. The floorplan check holds utilization to 53% within 2 points and the
aspect ratio to 1.25 within 0.01.

Keep-out
--------

The keep-out covers (0, 0) to (15, 15) um:

- a placement blockage over the whole square,
- routing blockages on M1 to M5,
- rows that would reach into it start again at x = 15.012 um (the next
  site), so no rail is drawn there,
- the first M7 and M9 straps lie 16 um from the west edge, and the first
  pins 17 um along the west and south edges. The M8 straps cross the square,
  since the keep-out leaves M8 free.

The floorplan check looks for any cell, pin or M1 to M5 shape in the square
on the placed design.

Macros
------

Each fakeram_256x64 is 16.72 x 42.0 um with all its pins on the west edge on
M4. A group is two pairs. In each pair the west macro is mirrored (MY), so
the two macros face each other across a 10 um channel that holds the bank
registers and the hold buffers of their inputs. The pairs stand back to back
with a 4 um gap. A group is therefore 4 x 16.72 + 2 x 10 + 4 = 90.88 um wide.
No macro is rotated.

==================  =====  ================  ============  ===========
Group               Edge   x (um)            Centre        West to east
==================  =====  ================  ============  ===========
u_chain_state_bank  north  46.59 to 137.47   0.49 x width  MY R0 MY R0
u_pending_bank      south  65.37 to 156.25   0.59 x width  MY R0 MY R0
==================  =====  ================  ============  ===========

Both groups are flush with their edge. Banks 0 to 3 stand west to east.

The chain-state group sits above the chain engine, and the core clock pins
stand above its pair gap (90.03 to 94.03 um). The gap is too narrow for rows,
which keep 2 um clear of each macro, so the clock mux is placed in the
channel between banks 0 and 1, about 22 um west of the pins. The pending group is shifted east towards line_tx. Between
the two rows 66.1 um of height stay free for the core logic. Macros are
placed flush with the core edge, because rows under 14 um beside a macro
would get no taps.

Pins
----

=============================================  =====  ===============  =====
Pins                                           Edge   Span (um)        Layer
=============================================  =====  ===============  =====
``cl1_*`` (144)                                west   y 17.2 to 73.9   M4
fc_clk, fc_rst_n                               west   y 74.6 to 75.6   M4
``cl0_*`` (144)                                west   y 76.3 to 147.9  M4
``ln_tx_*`` (134)                              east   y 2.3 to 73.8    M4
line_clk, line_rst_n                           east   y 74.6 to 75.6   M4
``ln_rx_*`` (134)                              east   y 76.3 to 147.9  M4
reg_clk, reg_rst_n, core_rst_n, ``rg_*`` (79)  north  x 17.1 to 44.4   M5
ck_a, ck_sel, ck_b, scan_clk                   north  x 90.5 to 93.5   M5
scan_mode, scan_en, scan_in, scan_out          south  x 17.7 to 62.7   M5
=============================================  =====  ===============  =====

The receive and transmit bits of one client port alternate along the edge,
so each bit's input and output registers sit together in the west band. On
the east edge the transmit half faces the pending SRAMs in the south. Every
switching port gets its own buffer next to the pin during placement.

Power grid
----------

===================  =====  ==========  ==========  ========================
Layer                Dir    Width (um)  Pitch (um)  Use
===================  =====  ==========  ==========  ========================
M1, M2               rows   0.018       0.27        rails on every row
M7                   V      0.544       10.0        rails up to M8
M8                   H      1.6         10.0        straps, both nets
M9                   V      1.6         20.0        straps and block pins
M5 over each SRAM    V      0.12        1.92        SRAM M4 pins up to M8
===================  =====  ==========  ==========  ========================

The pitch is that of each net's straps. A via stack from a rail straight to
M9 would pass through the M8 straps of the other net, so thin M7 straps take
the rails up. The cut pitches keep the V6 cuts 45 nm apart and the V8 cuts
clear of the M9 rules. Block pins are on M9 only.

Most of the static drop is in the thin rails between M7 straps. With the
first grid (M7 and M8 at 20 um) VDD dropped 2.08% in the rows along the
south edge, 12 um from the first M8 strap, and a later placement put busy
logic beside the chain-state SRAMs, where the M7 straps stop and a rail ran
20 um to the next one (2.82%, run ``layout_closure``). Each net now has an M7 and an M8 strap every
10 um, the first M8 strap 4 um above the south edge. The stack from the
SRAM grid's M5 stripes to M8 keeps to seven rows of cuts, so that its M6
pads stay under the 640 nm that M6 allows across its direction.

Taps
----

TAPCELL_ASAP7_75t_R cells stand every 25 um along each row and at both row
ends, so every cell lies within the kit's 30 um of a tap. Rows keep 2 um
clear of each macro. The early sign-off run finds no cell and no row beyond
the tap distance.

Clocks
------

The core clock is built from three gated legs and one OR at the tree root:

==================================  ==================  ==================
Cell                                Instance            Job
==================================  ==================  ==================
AO22x2 and INVx2, SLVT              u_cut_a, u_cut_b    ck_a and ck_b held low
                                                        on the side a core
                                                        reset clears
ICGx2_ASAP7_75t_SL                  u_gate_a            ck_a leg
ICGx2_ASAP7_75t_SL                  u_gate_b            ck_b leg
ICGx2_ASAP7_75t_SL                  u_gate_scan         scan_clk leg
OR3x4_ASAP7_75t_SL                  clock_or            core tree root
AO22x2 and INVx2, SLVT              clock_mux (3)       fc, line and reg
                                                        roots to scan_clk
ICGx2 to ICGx8DC, 1,362             inferred            unit clock gates
==================================  ==================  ==================

The ck_a and ck_b gates are enabled by the cross-coupled select
synchronizer, and their test enables are tied off, so that scan_en can
never run them beside scan_clk. The scan leg opens with scan_mode. Every cell
of the clock wrappers is held against repair from the floorplan on, so that
none is resized or given another flavour.

Synthesis turns the register enables into clock gates at the leaves: 1,362
gates drive 18,635 bits, about 14 flops each. They come out of synthesis
with the test enable tied low, and the scan stage joins every one of them to
scan_en, so shift clocks every flop. The floorplan check fails on a gate
whose SE does not follow scan_en.

The trees are built in gfc32 with SLVT buffers (BUFx4, BUFx6f, BUFx8 and
BUFx12), a BUFx12 root, clock wires priced on M5 and a 40 ps skew bound, so
that the builder does not trade skew for slack:

- one tree for the core behind the OR, reaching every core flop through the
  unit clock gates at its leaves,
- the SRAM clock pins are cut off before the tree is built and then each
  joined to the nearest branch net one level above the leaves, with no clock
  gate between it and the root, one SRAM a branch. On a leaf net a SRAM came
  about 30 ps after that leaf's flops and was the latest pin of the tree,
- trees for fc_clk, line_clk and reg_clk behind their muxes,
- in shift, one BUFx2 on scan_clk's branch to each port mux brings the mean
  arrival at the fc, line and reg flops up to that of the core flops,
- after the tree the SDC is read again, so the port budgets follow it, and
  setup and hold are repaired before routing and once more in each mode on
  the routed layout.

The clock report holds each domain, in every mode at every corner, to 350 ps
of insertion from the clock port and 80 ps of skew. On the final layout the
core's worst is 342.4 ps in gfc32 at the slow corner, with 34.9 ps of skew
(run ``final_signoff``).

Insertion margin
~~~~~~~~~~~~~~~~

The core tree reaches its latest sink, a flop of the chain engine's write
buffer under the chain-state SRAMs, in 342.4 ps at the slow corner, 7.6 ps
inside the specification's 350 ps. ``make clock-path`` traces that path on
the final layout in gfc32 (run ``insertion_margin``):

========================  =================  =======  =======  ==============
Stage                     Cell               Delay    Arrival  Place (um)
========================  =================  =======  =======  ==============
ck_a pin, port buffer     BUFx12, SLVT       32.8     32.8     (68.0, 150.3)
clock cut (leg hold)      AO22x2, SLVT       24.7     57.6     (70.2, 149.2)
leg gate                  ICGx2, SLVT        15.2     72.7     (69.4, 148.1)
OR of the three legs      OR3x4, SLVT        29.6     102.3    (68.8, 147.8)
root buffer               BUFx12, SLVT       47.5     149.8    (93.4, 66.3)
second level              BUFx12, SLVT       40.7     190.5    (70.7, 100.0)
third level               BUFx12, SLVT       38.6     229.1    (78.8, 95.4)
leaf buffer               BUFx12, SLVT       59.3     288.4    (68.9, 109.8)
unit clock gate           ICGx6p67DC, LVT    50.9     339.3    (68.6, 119.2)
flop clock pin            SDFH               3.0      342.4    (68.0, 134.3)
========================  =================  =======  =======  ==============

Each delay counts the wire into the cell and the cell itself, at the late
derate. The ck_a pin stands at (90.6, 150.3) um, and the first delay
includes the driver that the constraints assume at the pin. The 14,458 core
sinks have their centre at (88.5, 65.4) um, and the root buffer stands 5 um
from it, as the plan asks. The mux and the OR stand at
the north edge beside the clock pins, 82 um north of the root, so the edge
runs 82 um south to the root and then 70 um north again to this sink. The
root buffer's stage, with its 85 um wire from the OR, costs 47.5 ps, the
largest ahead of the leaves.

Margin could come from three places:

- the long net from the OR to the root, which a repeater halfway, or the
  mux placed nearer the centre with the clock pins' nets made longer
  instead, would shorten. The distance is the same either way, so the gain
  is only the quadratic part of the wire delay, a few picoseconds,
- the unit clock gates. The tree builder sized 633 of the 1,362 gates into
  LVT or RVT cells, against the plan's SLVT clock path. An SLVT gate of the
  same size is a few picoseconds faster,
- the leaf buffer and gate, 110 ps together, whose load the builder chose
  under its 40 ps skew bound.

The second was tried, since it is also a departure from the plan. Each gate
was put back on the SLVT cell of its size right after the tree was built,
and the result judged at the tree stage before routing. The latest core
arrival at the slow corner moved from 393.0 to 392.9 ps and the skew grew
from 60.4 to 63.3 ps in gfc32 (run ``insertion_margin``). The latest
arrival did not move, and the faster gates only brought the earliest sinks
3 ps earlier. The change gave no margin, so it was not kept, and
the gates stay as the builder sized them. The SLVT share that the check
judges counts them as they are. The other two would move the root and the
tree's top levels, which would need the whole tree and its hold repair to be
built and signed off again for a few picoseconds, and the 7.6 ps of margin
holds in every mode at every corner, so those two were left as built.

Scan chains
-----------

Sixteen chains are stitched by location after global placement. Each keeps to
the flops of one root, so no lockup latch is needed, and the chains of a root
split its flops into stripes of equal count, walked in a serpentine from the
south edge. The core takes ten chains, fc two, line three and reg one. No
chain ends on a synchronizer's first stage. SDFH has only QN, so each link
inverts, and the chain map (``make scan-map``) gives the inversion of every
flop for the shift simulation.

Placement
---------

=====================================  ================================
Setting                                Value
=====================================  ================================
Global placement                       timing-driven, density 0.62
Clocks during placement                ideal, real periods
Signal layers                          M2 to M7
Clock layers                           M4 to M7
Repair                                 port buffers, design rules, setup
Detailed placement                     legalize, then improve
=====================================  ================================

Results of the same run:

=====================================  =============
Figure                                 Value
=====================================  =============
Placed cells (no taps, macros)         49,938
Standard-cell area, placed             11,197.0 um2
Placed utilization (cells, taps,       60.08%
macros over the core)
SLVT share of the cells                5.2%
Overflow after global placement        0.0985
ck_a WNS in gfc32, ideal clocks        +130.1 ps
=====================================  =============

The floorplan check fails when the placed utilization passes 65%, which
keeps room for the clock tree and hold buffers before routing, or when SLVT
cells pass 35% of the cells.

Placement against the plan
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. figure:: placed_units.png

   The final layout by unit (run ``final_signoff``), drawn by
   ``make unit-picture``. Taps and fill are not drawn.

Synthesis keeps unit names on the registers only, so the picture gives every
other cell the unit of the nearest named cells in its fan-in and fan-out. The
search runs breadth-first over the nets and skips clock pins, scan pins and
nets of more than 32 pins. A cell reached from several units at the same
depth takes the unit that most of its neighbours belong to. The scan_en tree
and the buffers on scan links are reached only through scan pins, so a
second pass follows those, and a clock gate takes the unit of the flops it
clocks. Of 33,983 cells, 57 (0.17%) stay without a unit, all of them upper
buffers of the scan_en tree.

The units that face a port sit beside their pins, but several core units
depart from the plan:

- client_rx0 and client_rx1 hold a strip 15 to 20 um deep along the west
  edge, each beside its own pins. The client_tx units keep only their port
  side there (620 of the 6,018 cells of client_tx0 lie within 20 um of the
  edge). The rest of client_tx0 forms a band from 20 to 84 um east and 75 to
  104 um north, under the register port and chain-state bank 0, and
  client_tx1 fills the south-west between the keep-out, the scan pins and
  pending bank 0. Both share many nets with resp_gen (245 and 217) and with
  line_rx (80 and 88), which pull them inwards.
- resp_gen does not sit under the chain-state row. It lies west of the
  centre, from 35 to 54 um east and 45 to 76 um north, between the two
  client_tx units that take its frames, and has only 43 nets to the chain
  engine.
- iu_decode spreads. Most of it lies in the centre between resp_gen, rx_frame
  and the pending logic, its largest neighbours. Its pacing counters (about
  265 cells) sit in the north-west beside reg_port, with which they share 35
  nets.
- line_rx is the largest unit (9,865 cells, 2,374 um2). It fills the
  north-east quarter east of chain-state bank 3, beside the ln_rx pins,
  wider than the plan's 30 um east band. line_tx holds a strip about 29 um
  wide along the east edge in the south, between pending bank 3 and the
  ln_tx pins.
- Between the SRAM rows (46.6 to 156.3 um east, 42.0 to 108.4 um north) lie
  4,095 um2 of cells. The largest shares are pending_data (17.7%),
  status_recon (16.9%), client_tx0 (16.7%), the chain engine (15.5%) and
  line_rx (11.5%). status_recon sits under chain-state banks 2 and 3, between
  the chain engine (138 nets) and line_rx (46 nets), and not beside line_rx
  in the east band as the plan drew it.
- The channels of the chain-state row hold the chain engine (94% of their
  cell area) and the clock tree. The channels of the pending row hold
  pending_data (67%), line_tx (21%) and rx_frame (10%).

Cells by kind
~~~~~~~~~~~~~

The final layout (run ``final_signoff``), counted by ``make cell-kinds``.
A hold buffer counts for the stage that added it, found by comparing the
instances of the stage databases. The rebuffer cells come from timing-driven
global placement, and 1,023 of them, with the scan_en port buffer, form the
scan_en tree to all 23,257 SE pins.

=========================================  =======  ==========
Kind                                         Cells  Area (um2)
=========================================  =======  ==========
Logic                                       22,584     2,468.5
Tie cells                                       92         4.0
Scan flops                                  21,894     7,989.2
Non-scan flops, clock select                     4         1.5
Non-scan flops, reset synchronizers             28        10.6
Unit clock gates (ICG)                       1,362       755.6
Clock wrapper cells (gates, muxes, OR)          14         2.0
Clock tree buffers                             671       116.3
Shift-balance buffers                            3         0.2
Hold buffers, tree step, gfc32               3,324       282.3
Hold buffers, route step, gfc32              1,263        92.7
Hold buffers, ECO, shift                     1,393       108.3
Hold buffers, ECO, gfc16                        67         4.9
Hold buffers, ECO, gfc32                        15         1.1
Placement repair (rebuffer), scan_en tree    1,023        97.8
Placement repair (rebuffer), other nets      2,230       192.0
Design repair (load_slew)                       51         5.8
Port buffers                                   669        53.1
Tap and end cells                            4,268       124.5
Decap cells                                 38,784     7,828.8
Filler cells                                28,322       589.6
Standard cells, total                      128,061    20,728.8
SRAM macros                                      8     5,617.9
Instances                                  128,069    26,346.7
=========================================  =======  ==========

Without taps, decaps and fill these are the 56,687 cells of the final
layout.

.. figure:: ../runs/rtl_fixes.png

   Placed layout of the ``rtl_fixes`` run, commit 115fbdd, EXCH_DEPTH 32.
   Chain-state SRAMs on the north edge, pending-data SRAMs on the south
   edge, the keep-out at the south-west corner, and the M8 and M9 straps
   over the core.

Spare cells
-----------

Release 1.1 adds a bank of spare cells in its ECO (flow/spares.tcl), so that
a later fix can be made in metal alone. Each of the 13 units but the core
clocking gets one cluster of eleven spares and two ties, placed in free
sites as near the unit's centre of gravity as the rows allow, outside the
keep-out and 2 um clear of the SRAMs. No 1.0 cell moves for them. The
gates' inputs are tied to the cluster's low or high tie, whichever gives
the gate its lower leakage, their outputs are left open, and they are
dont_touch so that repair leaves them alone. The flop's data is tied low.
It takes the clock leaf, scan enable and chain place of its unit's nearest
scan flop on a leaf that no clock gate drives, just ahead of that flop in
the chain, so the chains stay whole and the flop's next state is a constant
that the equivalence check settles.

=======  ====================  ===========  =====
Kind     Cell                  Per cluster  Total
=======  ====================  ===========  =====
flop     SDFHx1_ASAP7_75t_R    1            13
xor2     XOR2x2_ASAP7_75t_R    1            13
aoi21    AOI21x1_ASAP7_75t_R   1            13
oai21    OAI21x1_ASAP7_75t_R   1            13
nand2    NAND2x1_ASAP7_75t_R   1            13
nor2     NOR2x1_ASAP7_75t_R    1            13
buf      BUFx2_ASAP7_75t_R     1            13
inv      INVx1_ASAP7_75t_R     2            26
ties     TIELOx1, TIEHIx1      2            26
=======  ====================  ===========  =====

That is 117 spares and 26 ties, 143 cells. The clusters lie within 0.6 um
of their unit's centre:

============  ================  ==================================
Unit          Centre (um)       Cluster (um)
============  ================  ==================================
u_chain       (89.97, 104.62)   (88.88, 103.41) to (91.15, 105.84)
u_client_rx0  (8.08, 108.12)    (6.80, 106.92) to (9.07, 109.35)
u_client_rx1  (10.51, 46.66)    (8.80, 45.36) to (13.34, 47.52)
u_client_tx0  (50.50, 88.71)    (50.00, 87.75) to (51.35, 89.64)
u_client_tx1  (44.57, 26.01)    (43.90, 25.11) to (45.47, 26.73)
u_iu_decode   (57.51, 70.42)    (56.86, 69.66) to (58.21, 71.28)
u_line_rx     (163.38, 105.98)  (162.27, 105.30) to (163.94, 106.92)
u_line_tx     (170.66, 32.64)   (169.61, 31.86) to (171.72, 33.75)
u_pending     (113.94, 47.03)   (112.27, 44.82) to (115.40, 48.60)
u_recon       (121.86, 81.74)   (121.07, 81.00) to (122.96, 82.89)
u_reg_port    (31.35, 128.07)   (30.02, 126.90) to (32.83, 129.33)
u_resp_gen    (44.27, 62.61)    (43.58, 61.83) to (44.93, 63.45)
u_rx_frame    (66.84, 54.31)    (66.04, 53.46) to (67.77, 55.35)
============  ================  ==================================

The figures are those of the ECO's report (spares.rpt in its build folder).
Release 1.2 uses none of these spares. Its change needs gate kinds that no
cluster holds, many more gates than the clusters have, and two fc_clk flops
in each client_rx cluster, whose spare flop hangs on a core clock leaf, so
it was made as an all-layer ECO and the bank stays as 1.1 left it.
