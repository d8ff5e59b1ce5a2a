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

The core clock is built from three gated legs and a NOR and inverter pair at
the tree root:

==================================  ========================  ==================
Cell                                Instance                  Job
==================================  ========================  ==================
BUFx12f, SLVT                       ck_a, ck_b and scan_clk   port buffers beside
                                    port buffers              the mux cells
AO22x2 and INVx2, SLVT              u_cut_a, u_cut_b          ck_a and ck_b held
                                                              low on the side a
                                                              core reset clears
ICGx2_ASAP7_75t_SL                  u_gate_a                  ck_a leg
ICGx2_ASAP7_75t_SL                  u_gate_b                  ck_b leg
ICGx2_ASAP7_75t_SL                  u_gate_scan               scan_clk leg
NOR3x2 and INVx13, SLVT             clock_or                  core tree root
AO22x2 and INVx2, SLVT              clock_mux (3)             fc, line and reg
                                                              roots to scan_clk
ICGx2 to ICGx5, 1,362               inferred                  unit clock gates
==================================  ========================  ==================

The ck_a and ck_b gates are enabled by the cross-coupled select
synchronizer, and their test enables are tied off, so that scan_en can
never run them beside scan_clk. The scan leg opens with scan_mode. Every cell
of the clock wrappers is held against repair from the floorplan on, so that
none is resized or given another flavour. The unit clock gates take the
size and flavour that the tree builder and repair give them, from the plain
kinds only: a DC gate is more than twice as wide, and with them the tree
builder sized every gate to ICGx8DC and took the layout over 65% placed
utilization.

Synthesis turns the register enables into clock gates at the leaves: 1,362
gates drive 18,635 bits, about 14 flops each. They come out of synthesis
with the test enable tied low, and the scan stage joins every one of them to
scan_en, so shift clocks every flop. The floorplan check fails on a gate
whose SE does not follow scan_en.

The core clock must keep both phases of ck_a at half a period, so its rising
and falling edges must see matched delays all the way to the flops. An OR3
cell falls through three PMOS in series inside its first stage, so the root
is a NOR3x2 that loads only an INVx13, and the core tree is built of SLVT
inverters, whose stages cancel their own rise and fall difference in pairs.
The trees are built in gfc32 with clock wires priced on M5 and a 40 ps skew
bound, so that the builder does not trade skew for slack:

- one tree for the core behind the root, of INVx6 to INVx13 with an INVx13
  root, reaching every core flop through the unit clock gates at its leaves,
- the SRAM clock pins are cut off before the tree is built and then each
  joined to the nearest branch net two levels above an ungated leaf, which
  carries the clock as the leaves do, one SRAM a branch. One level up, the
  net carries the inverted clock, and an SRAM behind its own inverter there
  came 20 to 40 ps after the flops and doubled the hold repair at its
  inputs,
- trees of SLVT buffers (BUFx4 to BUFx12) for fc_clk, line_clk and reg_clk
  behind their muxes, built in a call of their own before the core's. As
  inverter trees they reached their flops 30 ps after the core in shift,
- one BUFx12f at each of the ck_a, ck_b and scan_clk pins, placed by the
  mux cells. The builder had put two inverters on the 24 um nets from ck_a
  and ck_b to the mux,
- in shift, BUFx2 cells on scan_clk's branch to each port mux bring the
  mean arrival at the fc, line and reg flops up to that of the core flops,
- after the tree the SDC is read again, so the port budgets follow it, and
  setup and hold are repaired before routing and once more in each mode on
  the routed layout.

The clock report holds each domain, in every mode at every corner, to 350 ps
of insertion from the clock port and 80 ps of skew, and gives the core
clock's shortest high and low phase at the root and over every core clock
pin. On the 2.0 layout the core's worst insertion is 336.0 ps in gfc16 at
the slow corner, with 45.6 ps of skew, and the shortest phase is 464.7 ps,
5.9 ps under half a ck_a period, a listed miss (runs/clock_path_2_0.rst).

Insertion margin
~~~~~~~~~~~~~~~~

The core tree reaches its latest sink, a flop of the chain engine behind a
unit clock gate, in 333.1 ps in gfc32 and 336.0 ps in gfc16 at the slow
corner, 16.9 and 14.0 ps inside the specification's 350 ps. ``make
clock-path`` traces the gfc32 path on the final layout (run
``release_2_0``):

========================  =================  =======  =======  ==============
Stage                     Cell               Delay    Arrival  Place (um)
========================  =================  =======  =======  ==============
ck_a pin, port buffer     BUFx12f, SLVT      33.2     33.2     (69.2, 148.1)
clock cut (leg hold)      AO22x2, SLVT       24.0     57.1     (69.1, 148.4)
leg gate                  ICGx2, SLVT        20.2     77.3     (69.5, 148.1)
NOR of the three legs     NOR3x2, SLVT       23.8     101.1    (68.8, 147.0)
root inverter             INVx13, SLVT       13.6     114.7    (69.4, 146.7)
six tree levels           INVx6 to INVx13    168.8    283.5    leaf (97.0,
                                                               99.8)
unit clock gate           ICGx5, SLVT        48.0     331.5    (103.7, 104.4)
flop clock pin            SDFH               1.6      333.1    (114.0, 106.0)
========================  =================  =======  =======  ==============

Each delay counts the wire into the cell and the cell itself, at the late
derate, and the first includes the driver that the constraints assume at
the pin. The margin is larger than 1.0's 7.6 ps, although the NOR and
inverter pair costs 12 ps more than the OR3x4 on the rising edge: the port
buffer and the plain clock gates save more than that. With the DC gates
allowed, the inverter tree ran twelve levels deep and the margin was 2.3 ps
(runs/clock_path_2_0.rst).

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

The final layouts of release 1.2 (run ``release_1_2_1``, the layout that
1.2.1 kept) and of 2.0 (run ``release_2_0``), counted by ``make
cell-kinds``, areas in um2. A hold buffer counts for the stage that added
it, found by comparing the instances of the stage databases. 1.2's stages
are those of 1.0's layout, which its two ECOs started from, so the ECOs'
cones count as logic and their 13 spare flops and 130 spare gates and ties
as spares. The rebuffer cells come from timing-driven global placement, and
most of them form the scan_en tree to every SE pin.

===========================================  =======  ==========  =======  ==========
Kind                                             1.2    Area 1.2      2.0    Area 2.0
===========================================  =======  ==========  =======  ==========
Logic                                         22,971     2,510.3   22,528     2,458.8
Tie cells                                         92         4.0       93         4.1
Scan flops                                    21,899     7,991.0   21,899     7,993.5
Non-scan flops, clock select                       4         1.5        4         1.5
Non-scan flops, reset synchronizers               28        10.6       28        10.6
Unit clock gates (ICG)                         1,362       755.6    1,362       434.6
Clock wrapper cells (gates, muxes, OR)            14         2.0       15         2.3
Core clock port buffers                            -           -        3         0.8
Clock tree buffers                               671       116.3      155        23.9
Clock tree inverters                               -           -      534        72.2
Shift-balance buffers                              3         0.2       18         1.3
Spare flops                                       13         4.7       31        11.3
Spare gates and ties                             130        10.6      299        26.6
Hold buffers, tree step, gfc32                 3,324       282.3    3,577       310.6
Hold buffers, route step, gfc32                1,263        92.7    1,621       125.2
Hold buffers, ECO, shift                       1,393       108.3    1,816       145.0
Hold buffers, ECO, gfc16                          67         4.9      606        44.2
Hold buffers, ECO, gfc32                          15         1.1       99         7.2
Placement repair (rebuffer), scan_en tree      1,023        97.8    1,066       101.0
Placement repair (rebuffer), other nets        2,218       191.4    2,336       181.4
Design repair (load_slew)                         51         5.8       33         3.5
Port buffers                                     669        53.1      669        52.4
Tap and end cells                              4,268       124.5    4,268       124.5
Decap cells                                   38,714     7,760.1   40,478     7,956.3
Filler cells                                  28,808       600.0   30,579       636.0
Standard cells, total                        129,000    20,728.8  134,117    20,728.8
SRAM macros                                        8     5,617.9        8     5,617.9
Instances                                    129,008    26,346.7  134,125    26,346.7
===========================================  =======  ==========  =======  ==========

2.0 holds 7,719 hold buffers against 1.2's 6,062. The inverter tree and the
unit clock gates at its leaves leave more of each clock path unshared
between launch and capture, and its derate counts against hold. The unit
clock gates are plain ICGx4 and ICGx5 cells (434.6 um2 against 1.2's
755.6). The final layout comes to 62.82% placed utilization, under the
floorplan's 65%.

.. figure:: ../runs/rtl_fixes.png

   Placed layout of the ``rtl_fixes`` run, commit 115fbdd, EXCH_DEPTH 32.
   Chain-state SRAMs on the north edge, pending-data SRAMs on the south
   edge, the keep-out at the south-west corner, and the M8 and M9 straps
   over the core.

Spare cells
-----------

From release 2.0 the spare cells are part of the floorplan. The floorplan
step places them after the pins and before the power grid
(flow/spare_cells.tcl), so that placement, the clock tree and the scan
chains treat them like any other cell. Each of the 13 units but the core
clocking gets one cluster of spare flops, gates and one low and one high
tie. u_clocking gets none, because its cells must stay SLVT and are held
against repair, so no fix there would take an RVT spare. The plan, the
domain and the count of each kind for each unit, is kept in
flow/spare_plan.csv, which the floorplan step, the spare check and the dry
count all read.

Contents
~~~~~~~~

The gate kinds are those that the first two ECOs added most: of their 784
cells, inverters, AND2, AO32, AO21, NOR2, OA21 and OR2 make up 58%. Every
spare is RVT. Each gate's inputs all go to the tie at which the kit's
typical RVT Liberty gives the gate its lower leakage, and its output is
left open.

========  =====================  ====  ========  =====
Kind      Cell                   Tie   Standard  Large
========  =====================  ====  ========  =====
flop      SDFHx1_ASAP7_75t_R     low   2         3
INV       INVx1_ASAP7_75t_R      high  3         6
AND2      AND2x2_ASAP7_75t_R     low   2         4
AND3      AND3x1_ASAP7_75t_R     low   1         1
AND4      AND4x1_ASAP7_75t_R     low   1         1
NAND2     NAND2x1_ASAP7_75t_R    low   1         2
NOR2      NOR2x1_ASAP7_75t_R     high  1         2
OR2       OR2x2_ASAP7_75t_R      high  1         2
AO21      AO21x1_ASAP7_75t_R     high  1         2
AO32      AO32x1_ASAP7_75t_R     high  1         3
OA21      OA21x2_ASAP7_75t_R     low   1         2
OA211     OA211x2_ASAP7_75t_R    low   1         1
XOR2      XOR2x2_ASAP7_75t_R     high  1         1
XNOR2     XNOR2x2_ASAP7_75t_R    high  1         1
FA        FAx1_ASAP7_75t_R       high  0         1
ties      TIELOx1, TIEHIx1       -     2         2
total                                  20        34
========  =====================  ====  ========  =====

The five units that ECO 1 or ECO 2 changed (both client_rx units,
rx_frame, iu_decode and pending_data) get a large cluster, since a protocol
fix is most likely to land there again. The other eight get a standard
one. Three spare flops cover ECO 2's two new fc_clk flops in each client_rx
unit with one to spare. That makes 304 spares and 26 ties, 330 cells of
37.9 um2, about 0.65% of the placed cells. A larger bank was not chosen,
because ECO 2's change in pending_data alone added 446 cells, and no bank of
a few hundred cells would have let it be made in metal.

Spare flops
~~~~~~~~~~~

Each cluster's flops run on a free-running clock of the unit's own domain:

==============================================  ======
Units                                           Domain
==============================================  ======
u_client_rx0, u_client_rx1, u_client_tx0/1      fc
u_line_rx, u_line_tx                            line
u_reg_port                                      reg
u_rx_frame, u_iu_decode, u_chain, u_resp_gen,   core
u_pending, u_recon
==============================================  ======

Before the tree exists, a spare flop's clock pin joins the net that carries
most of its unit's rising-edge flops whose clock traces to the domain's root
in u_clocking with no clock gate above them. The roots are traced through
buffers, inverters and clock gates, never named by cell, so a change of the
cells behind a root does not move the spares. The tree builder then hangs
each spare flop on a free-running leaf. Data and scan input are held low,
scan enable joins scan_en, and the stitching after global placement puts
each flop into a chain of its root like every other scan flop, so the chain
map and the shift simulation see them with no change to the stitching.

Placement
~~~~~~~~~

Each cluster is placed from what the floorplan has already fixed: the
core, the two SRAM rows and the pins. The band is the free height between
the pending row's top and the chain-state row's bottom.

==============  ==========================================  =====================================
Unit            x                                           y
==============  ==========================================  =====================================
u_client_rx0    8 um from the west edge                     centre of the cl0 pins
u_client_rx1    8 um from the west edge                     centre of the cl1 pins
u_client_tx0    west edge of the chain-state row            three quarters up the band
u_client_tx1    20 um west of the pending row               half the pending row's height
u_resp_gen      west edge of the chain-state row            a quarter up the band
u_rx_frame      west edge of the pending row                12 um above the pending row
u_iu_decode     between the west edges of both rows         middle of the band
u_chain         centre of the chain-state row               4 um below the chain-state row
u_pending       centre of the pending row                   5 um above the pending row
u_recon         three quarters along the chain-state row    middle of the band
u_line_rx       between the chain-state row and east edge   centre of the ln_rx pins
u_line_tx       between the pending row and east edge       centre of the ln_tx pins
u_reg_port      centre of the rg pins                       20 um below the north edge
==============  ==========================================  =====================================

These follow where 1.0's placement put each unit. Every cell, the widest
first, takes the free site nearest its target within 20 um, outside the
keep-out and 2 um clear of the SRAMs, and is placed FIRM. Fixed cells stay
where they are through global and detailed placement, repair and the tree,
and are legal by construction, so no legalization is needed in the
floorplan step. Gates and ties are dont_touch so that repair leaves them
alone. The flops are not, because a dont_touch flop stops the tree builder.
Their tie nets are not held either, since a dont_touch net takes no new pin
and the stitching has to move each flop's scan input off its tie.

Tried first on the 1.0 netlist, the clusters stood 1.1 to 11.7 um from the
centre of their unit's placed flops, u_recon the furthest. On the 2.0
layout every spare flop is on a free-running leaf of its root and in a
chain of that root:

==============  ======  ========================  =====  =====
Unit            Domain  Leaf after the tree       Chain  Cells
==============  ======  ========================  =====  =====
u_client_rx0    fc      clknet_leaf_46 and _48    0      34
u_client_rx1    fc      clknet_leaf_40__022444_   0      34
u_client_tx0    fc      clknet_leaf_45 and _70    2      20
u_client_tx1    fc      clknet_leaf_61__022444_   2      20
u_rx_frame      core    clknet_leaf_138__022447_  7      34
u_iu_decode     core    clknet_leaf_117__022447_  6      34
u_chain         core    clknet_leaf_224__022447_  8      20
u_resp_gen      core    clknet_leaf_162__022447_  6      20
u_pending       core    clknet_leaf_298__022447_  9      34
u_recon         core    clknet_leaf_285__022447_  9      20
u_line_rx       line    clknet_leaf_52__022445_   13     20
u_line_tx       line    clknet_leaf_45__022445_   13     20
u_reg_port      reg     clknet_leaf_0__022446_    4      20
==============  ======  ========================  =====  =====

On the 2.0 layout (run ``release_2_0``) placement started at 59.23% of the
core less the keep-out and ended at 60.02% placed utilization, with 50,359
placed cells and an SLVT share of 3.69%. On the final layout the spare
check passed (31 spare flops on 8 chains, each on an ungated leaf of its
domain), and so did the floorplan check (62.82% placed utilization).

Check
~~~~~

``make check-spares`` reads the placed layout (the final one with
SPARE_STAGE=final) and fails unless
every unit's cluster holds the planned count of each kind and both ties,
every spare is fixed, every gate and tie is dont_touch, and every spare flop
is clocked from its unit's root with no clock gate above it, has its data
held low by a tie and lies on a whole chain from scan_in[n] to scan_out[n]
whose flops are all of that root. ``make check-spares-selftest`` moves a
chain-engine spare flop behind a clock gate and a line_rx spare flop onto
the core clock, removes a register-port inverter and clears a dont_touch,
and the check must report each of them.

Dry count of the past ECOs
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make spare-count`` weighs the cells that each ECO added against 2.0's
cluster of each unit that it touched (flow/spare_count.py). Its input,
runs/eco_spare_needs.csv, was extracted from the two ECOs' reports and
checked against their final netlists, so the table can be rebuilt without
their builds. Kinds are compared one for one, and a gate that could be
built from two spares of other kinds counts as short.

=====  ============  =====  ===========  ===========  ======================
ECO    Unit          Cells  New flops    Cluster      Short
=====  ============  =====  ===========  ===========  ======================
1      u_client_rx0  40     0            34, 3 fc     15 (12 gates, 3 other)
1      u_client_rx1  34     0            34, 3 fc     11 (7 gates, 4 other)
1      u_rx_frame    39     0            34, 3 core   23 (10 gates, 13 other)
2      u_client_rx0  77     2 fc         34, 3 fc     48 (40 gates, 8 other)
2      u_client_rx1  56     2 fc         34, 3 fc     28 (21 gates, 7 other)
2      u_iu_decode   55     0            34, 3 core   34 (22 gates, 12 other)
2      u_pending     446    0            34, 3 core   417 (290 gates, 127 other)
2      u_rx_frame    42     1 core       34, 3 core   19 (7 gates, 12 other)
=====  ============  =====  ===========  ===========  ======================

Neither ECO would have fitted. Every new flop now has a spare of its own
domain, which 1.1's bank lacked in both client_rx units, and the clusters
would have served 64 of the 113 cells that ECO 1 added. The gates
short are mostly inverters, AND2 and AO32, and the other kinds are those of
synthesized cones (AND5, OA331, OA22, OR3 and more), which a hand-made ECO
would build from the spare kinds instead.

Release 1.1's bank
~~~~~~~~~~~~~~~~~~

Releases 1.1 to 1.2.1 keep the bank that 1.1's ECO added to the finished
layout (flow/spares.tcl): 13 clusters of one flop, six gates, two
inverters and two ties, 143 cells, each flop on the clock leaf and chain
place of its unit's nearest scan flop on a free-running leaf. The client_rx
flops of that bank hang on core clock leaves, so ECO 2 could not use them,
and neither ECO used a spare. The script stays as it was, so that the
released layouts can be built again.
