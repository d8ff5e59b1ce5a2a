Beryl-FCX integration notes
===========================

Beryl-FCX is delivered as one flat ASAP7 hard block, ``beryl_fcx``, of
187.920 x 150.390 um with eight fakeram_256x64 macros inside. It has six
clock ports and is signed off in three modes: gfc32 (core on ck_a), gfc16
(core on ck_b) and shift (every root on scan_clk). Integration receives an
abstract, a netlist, a Liberty view for each mode and corner, the constraints
of each mode, the GDS and the parasitics of each corner. The release layout
is that of release 2.1, built from the RTL by ``make signoff`` (run
``release_2_1``), and every figure below is from that run unless another is
named.

Clocks
------

Every clock is asynchronous to every other.

==========  =====  =====  ===============================  =====================
Port        Edge   Layer  Frequency                        Feeds
==========  =====  =====  ===============================  =====================
ck_a        north  M5     1.0625 GHz (941 ps), PLL 1       core, in gfc32
ck_b        north  M5     531.25 MHz (1,882 ps), PLL 2     core, in gfc16
fc_clk      west   M4     425 MHz in gfc32, 212.5 MHz      fc domain
                          in gfc16
line_clk    east   M4     500 MHz                          line domain
reg_clk     north  M5     100 MHz                          reg domain
scan_clk    north  M5     100 MHz                          every root, in shift
==========  =====  =====  ===============================  =====================

ck_sel chooses ck_a or ck_b for the core through a glitch-free mux. In shift
(scan_mode 1) scan_clk drives every root. It reaches the core through its own
leg of the mux, and fc, line and reg through a mux at each root.

Insertion is the late rising arrival from the clock port to the latest flop
or SRAM clock pin of the domain. Skew is the latest arrival less the
earliest. The figures come from ``make clock-report`` on the final layout.
Each cell gives insertion and skew in ps. In shift both are counted from
scan_clk.

======  =======  ==============  ==============  ==============
Domain  Corner   gfc32           gfc16           shift
======  =======  ==============  ==============  ==============
core    slow     339.5, 42.4     342.7, 42.4     334.3, 42.4
core    typical  265.5, 32.4     267.8, 32.4     260.0, 32.4
core    fast     231.6, 30.5     233.7, 30.5     226.5, 30.5
fc      slow     159.8, 11.3     159.8, 11.3     290.5, 11.3
fc      typical  120.6, 10.3     120.6, 10.3     218.7, 10.3
fc      fast     99.9, 10.8      99.9, 10.8      180.3, 10.8
line    slow     187.6, 9.7      187.6, 9.7      283.0, 9.7
line    typical  140.3, 9.3      140.3, 9.3      214.1, 9.3
line    fast     115.3, 9.7      115.3, 9.7      177.2, 9.7
reg     slow     87.0, 5.2       87.0, 5.2       313.4, 5.2
reg     typical  65.4, 4.0       65.4, 4.0       233.2, 4.0
reg     fast     53.7, 3.4       53.7, 3.4       189.2, 3.4
======  =======  ==============  ==============  ==============

The domains hold 14,474 (core), 2,916 (fc), 4,493 (line) and 83 (reg) clock
pins, and no pin is untimed. The limits are 350 ps of insertion and 80 ps of
skew. In gfc32 the core figure is from ck_a and in gfc16 from ck_b.

Ports and budgets
-----------------

Budgets count from the mean clock arrival at the block's port registers,
which includes the block's own insertion delay. The block's constraints
compute the reference pin for each clock from the layout, and the hand-off
constraints of each mode name those pins as resolved on the final layout.
The block was timed with a BUFx4_ASAP7_75t_R driving every input and 5 fF on
every output. Every minimum (hold) delay is 0. The table gives the maximum
external delay in ps, which is the same for inputs and outputs.

=========  ====================  =====  =====  ========  =======  ========  =====
Interface  Ports                 Edge   Layer  Clock     gfc32    gfc16     shift
=========  ====================  =====  =====  ========  =======  ========  =====
Client     ``cl0_*``, ``cl1_*``  west   M4     fc_clk    1,058.4  2,117.25  4,000
Line       ``ln_*``              east   M4     line_clk  800      800       4,000
Register   ``rg_*``              north  M5     reg_clk   5,000    5,000     4,000
Scan data  scan_in, scan_out     south  M5     scan_clk  0        0         4,000
=========  ====================  =====  =====  ========  =======  ========  =====

The client budget is 45% of the fc_clk period. In shift every timed port is
counted from scan_clk with 40% of its period outside the block. Notes on the
other ports:

- rg_addr[1:0] are never read, because the register port addresses 32-bit
  words, and they carry no delay.
- In gfc32 and gfc16 scan_in is parked and scan_out is ignored. Their paths
  to and from the chains are bounded to 941 ps without a hold check.
- ck_sel and the four resets are synchronized inside the block. Only their
  wire delay in the block is bounded (941 ps), with no hold check.
- scan_mode and scan_en are constants in every mode.

Pins are spread evenly along one stretch of an edge, in a fixed order:

- West, from south to north, cl1 above the keep-out, then fc_clk and
  fc_rst_n at mid-height, then cl0. The receive and transmit bits of a client
  port alternate (rx_data[0], tx_data[0], rx_data[1] and so on, data before
  ctrl).
- East, from south to north, ln_tx_* facing the pending SRAMs, line_clk and
  line_rst_n at mid-height, then ln_rx_*.
- North, from west to east, reg_clk, reg_rst_n, core_rst_n and rg_* between
  the keep-out and the chain-state SRAMs, then ck_a, ck_sel, ck_b and
  scan_clk in the 4 um gap between the chain-state pairs.
- South, from west to east, scan_mode, scan_en, scan_in[0] to [15] and
  scan_out[0] to [15], between the keep-out and the pending SRAMs.

Pin spans are given in Beryl-FCX floorplan and clocking, section Pins.
Signals are pins on M4 (west and east) or M5 (north and south). Supply pins
are on M9 only.

Supply
------

The block's grid connects to the chip through its M9 straps, which are its
supply pins. The block has no ring and no pad connection of its own.

============  ====  ==========  ===============  ===========  =====================
Layer         Dir   Width (um)  Pitch, net (um)  Offset (um)  Use
============  ====  ==========  ===============  ===========  =====================
M1, M2        rows  0.018       0.27 (row)                    rails on every row
M7            V     0.544       10.0             16.528       rails up to M8
M8            H     1.6         10.0             4.0          straps, both nets
M9            V     1.6         20.0             16.0         straps, block pins
M5 per SRAM   V     0.12        1.92             1.0          SRAM M4 bars up to M8
============  ====  ==========  ===============  ===========  =====================

Each net has nine M9 straps running the full height of the block, VSS
centred at x = 16 + 20k um and VDD at x = 26 + 20k um (k = 0 to 8). The chip
drops its own M9 or bump connection onto these straps. The chip should reach
every strap of both nets, at points spread along its length, because the
drop analysis assumed all of them ideal.

The block was held to 2% static drop per rail at 0.7 V, with 3 mW counted for
each SRAM. The sign-off configuration names no supply source, so the
analysis fed each net over its own nine M9 pin shapes as ideal supplies. In
the gfc32 workload at the typical corner (61.8 mW, of which 48.0 mW in the
SRAMs) it gave:

======  ==========  =======
Rail    Drop        Percent
======  ==========  =======
VDD     12.2 mV     1.74%
VSS     8.67 mV     1.24%
======  ==========  =======

These drops are estimates, because the SRAM power comes from its
typical-only view with 3 mW added. Static drops add, so in a hierarchy the
2% is shared with the chip's own drop down to the M9 straps. The chip's
budget for that drop is its total allowance less the block's figure.

Resets and clock select
-----------------------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain, and each may be asserted alone with the effects given in
Beryl-FCX interface specification, section Resets. The logic uses
synchronous resets, so the core clock named by ck_sel and each port clock
must run while its reset is asserted and while it is released.

core_rst_n also holds the crossings of the fc and line domains. A port domain
leaves reset two edges of its own clock after the core side of its crossings,
so the chip need not order the release of core_rst_n against the port resets.
The later release governs. The register handshake is reset by reg_rst_n only,
so a core reset does not end an access (Beryl-FCX interface specification,
section Resets). At power-on all four resets are asserted together (which also
clears the epoch), with ck_sel naming a running PLL.

After a core reset the block sweeps the 1,024 device words in 256 core cycles.
Until the sweep ends the block takes no client traffic. ln_tx_valid stays low,
the client ports send IDLE, and register accesses wait and complete after it.
The line receive side takes frames again once the reset ends. Each client port
then runs a link reset, and frames received before the link is up are dropped
and counted. A line or fc_clk reset also sweeps for 256 core cycles, shown in
STATUS bit 0. At most 15 core, line or fc_clk resets may be issued within the
longest status round trip.

TX_CREDIT is loaded when a port's link comes up (Beryl-FCX interface
specification, section Register map).

Rules for ck_sel and the PLLs:

- ck_sel may change only while both PLLs run. A switch completes in about
  three cycles of each clock (clock-switch test).
- ck_sel must hold each new value for at least 10 ns. A shorter pulse can
  reach the two select synchronizers in an order that enables both legs.
- core_rst_n must not be asserted within 10 ns after a change of ck_sel, and
  ck_sel must not change while core_rst_n is asserted unless the clock that
  it leaves is stopped. Otherwise the reset's clock cut can end a high phase
  of the clock being left early, and the configuration registers and the
  epoch, which a core reset does not clear, would see that edge.
- A PLL must be running before it is selected.
- A PLL may be stopped only after the switch away from it has completed.
- A stopped PLL must hold its output low.
- A mux left on a stopped clock is recovered by setting ck_sel to the running
  clock and asserting core_rst_n. The reset clears the side that ck_sel does
  not name and holds that side's clock low ahead of its gate, so the mux
  restarts on the named clock even where the stopped PLL was left high.

Scan
----

scan_mode puts scan_clk on every root and holds the ck_a and ck_b legs off.
scan_en is the shift enable of every scan flop and the test enable of every
clock gate, including the scan leg of the core mux. In functional operation
both must be held low. scan_en high with scan_mode low would run scan_clk
into the core root beside ck_a or ck_b. Shift runs at 100 MHz on scan_clk.
Only shift is signed off, and capture (scan_mode 1, scan_en 0) has no
constraint set of its own.

While scan_mode is 0, scan_clk must be low or running. The scan leg of the
core mux is a latch clock gate on scan_clk. If scan_clk is held high from
power-up, the latch keeps its power-up value, and a set latch holds the core
clock high, so no reset can start it. The rule that a stopped PLL holds its
output low covers the ck_a and ck_b legs in the same way.

There are 16 chains, chain n from scan_in[n] to scan_out[n] on the south
edge. Each chain keeps to the flops of one root, so the chains hold no
lockup latch. The SDFH flop has only QN, so every link inverts, and a chain
with an odd number of flops gives its bits out inverted. The chain map from
``make scan-map`` gives the inversion of every flop.

=====  ====  =====  ==========  =====  ====  =====  ==========
Chain  Root  Flops  scan_out    Chain  Root  Flops  scan_out
=====  ====  =====  ==========  =====  ====  =====  ==========
0      fc    1,457  inverted    8      core  1,444  as in
1      core  1,444  as in       9      core  1,444  as in
2      fc    1,457  inverted    10     core  1,445  inverted
3      reg   81     inverted    11     core  1,444  as in
4      core  1,444  as in       12     line  1,497  inverted
5      core  1,445  inverted    13     line  1,497  inverted
6      core  1,444  as in       14     core  1,445  inverted
7      core  1,445  inverted    15     line  1,497  inverted
=====  ====  =====  ==========  =====  ====  =====  ==========

The chains hold 21,930 flops. The longest has 1,497, so a full load takes
1,497 shifts (about 15 us at 100 MHz). The shift simulation of the final
netlist passed every chain:

::

   SCAN SHIFT PASS: 16 chains, 21930 flops, 1513 bits a chain over 3010 shifts

Keep-out and estimates
----------------------

The square from (0, 0) to (15, 15) um at the south-west corner is kept for
the chip's process monitor. It holds no cell and no shape on M1 to M5, and
no row or rail reaches into it. M6 to M9 are not blocked there. The block's
M8 straps cross the square, and its signal routing may use M6 and M7 above
it. The monitor and its wiring inside the square must keep to M1 to M5.

The SRAM has a typical view only. These figures rest on it and are
estimates:

- the timing of every path through the SRAMs, which carry a 10% cell derate
  (0.90 early, 1.10 late) at every corner, twice that of the other cells,
- hold at the SRAM input pins,
- the SRAM power, and with it the power and drop figures above.

Views
-----

Release 2.1 is the current release. Its views are in views/, where
``make handoff`` and ``make views`` rebuild them from the RTL. The ports,
pins and outline are those of 1.0, so the abstract differs from the earlier
ones only inside the block. The views of 1.0 to 2.0.1 stay at their tags.
The netlist, the GDS and the SPEF are not committed. ``make signoff``
rebuilds everything from the RTL and runs the whole sign-off, which proves
the committed views equal to a fresh build. MODE is gfc32, gfc16 or shift,
and CORNER is slow, typical or fast.

=========================  ===================================  ===================
View                       File                                 Target
=========================  ===================================  ===================
Abstract                   views/beryl_fcx.lef                  handoff, views
Timing, mode and corner    views/beryl_fcx_MODE_CORNER.lib      handoff, views
Constraints, mode and      views/beryl_fcx_MODE_CORNER.sdc      handoff, views
corner
Netlist                    build/handoff/beryl_fcx.v            handoff
Layout                     build/handoff/beryl_fcx.gds          handoff
Parasitics, per corner     build/handoff/beryl_fcx_CORNER.spef  handoff
=========================  ===================================  ===================

Each mode at each corner is timed with the timing view and the constraint
file of that mode and corner, for example beryl_fcx_shift_fast.lib with
beryl_fcx_shift_fast.sdc for hold in shift at the fast corner. The
constraint files of one mode differ only in their reference pins: the port
budgets count from the register nearest the mean arrival of each clock at
that corner, as the project's constraints do.

The Liberty views are written without input drivers. The chip gives its own,
and a driver inside every arc would hide hold at the top. The shift views
time the scan ports against scan_clk, so chip-level timing in shift reads
them rather than the gfc32 view. Each constraint file is self-contained,
with the reference pins resolved on the final layout at its corner and a
reason given for every exception. They keep the few lines of Tcl of the project's constraints
(a variable, a procedure that leaves out the unread rg_addr bits, a loop over
the clocks), so the reading tool must take Tcl in an SDC, as OpenSTA does.

``make handoff-sdc-check`` times the hand-off netlist and SPEF in OpenSTA in
each mode at each corner, once with the project's constraints and once with
the hand-off SDC of that mode and corner alone. It fails on a warning in the
second, or on a difference of more than 1 ps in the worst setup or hold
slack of all paths, from the inputs, to the outputs, or from and to the
ports of each interface (client, line, register, scan). On the release
layout both agree to 0.00 ps in every row.

The kit's clock gates carry the open gate's condition on their fall arc
from CLK to GCLK, and with it OpenSTA
passes no rising edge through a gate that case analysis holds open. In shift
that leaves every register behind the scan leg of the core mux untimed
(21,090 of 21,934 register clock pins). The check and the SDC generator read
copies of the sequential libraries without that condition
(``make sta-libraries``), and chip-level timing in OpenSTA needs the same. The netlist leaves out
the tap, decap and filler cells. The tools that write each view are listed
in tools/.
