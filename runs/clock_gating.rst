Synthesis: register enables as clock gates
==========================================

About 18,500 of the 21,766 registers at commit 72300ff hold their value
unless an enable is asserted: FIFO storage rows, table entries, held words
and counters. Without clock gating each of these bits keeps its clock and gets
a hold multiplexer in front of D, and that multiplexer is the largest single
group of cells in the netlist.

Synthesis now turns these enables into kit clock gates (ICGx2_ASAP7_75t_SL,
at least four bits behind a gate). The gates come out of synthesis with their
test enable tied low, and the scan stage joins every one of them to scan_en,
so shift clocks every flop. The ck_a and ck_b legs of the core clock mux keep
their tied test enable, since with scan_en high they would run beside
scan_clk.

Synthesis reports the split as follows:

::

   1355 clock gates for 18551 bits, of which 0 keep a multiplexer;
   no gate for 258 bits in small sets and 207 with a late or untimed enable

A first attempt gated nothing, because the option that leaves out registers
behind an RTL clock gate in the same module treats the flat design as one
module, and every core register is behind the core mux. That option is off.

Both runs below take the RTL of commit 72300ff through ``make place`` with
EXCH_DEPTH 32, once with ``CLOCK_GATING=off`` and once with the default.

==================================  ===============  ===============
Figure                              Without gates    With gates
==================================  ===============  ===============
Synthesized cells                   72,884           45,740
Registers                           21,766           21,766
Clock gates (inferred)              0                1,355
Standard-cell area, synthesis       11,571.7 um2     9,183.0 um2
Core width, 5:4 at 53%              202.068 um       187.596 um
Core height                         161.730 um       150.120 um
Placed cells (no taps, macros)      79,008           49,769
Standard-cell area, placed          13,838.9 um2     11,142.8 um2
SLVT share, placed                  1.0%             6.2%
Overflow after global placement     0.0985           0.0995
ck_a WNS in gfc32                   +39.9 ps         +111.2 ps
ck_b WNS in gfc16                   +952.7 ps        +1024.0 ps
fc_clk WNS in gfc32                 +612.9 ps        +700.7 ps
line_clk WNS in gfc32               +696.7 ps        +702.4 ps
reg_clk WNS in gfc32                +4294.9 ps       +4287.8 ps
scan_clk WNS in shift               +5256.7 ps       +5262.4 ps
Worst hold, ideal clocks            +0.4 ps          -2.7 ps
==================================  ===============  ===============

Gating saves 29,239 placed cells and 2,696 um2 of cells, 37% and 19%. That
is more than the 18,551 multiplexers of the gated bits, and the rest has not
been broken down. The core shrinks by 14.5 um in width. The ck_a slack
improves by 71 ps, since the enables leave the D paths and the wires of the
smaller core are shorter. Clock gating stays on.

The clock power saved was not measured: the timer runs on ideal clocks
before the tree, and no activity from the testbench has been read yet. Each
gate holds the clock pins of 14 flops on average still while its enable is
low.

Worst paths with gates
----------------------

Setup at the slow corner in gfc32, ideal clocks. Levels are the cells between
the two registers.

========  ===========================================  ===================================  ======  =====
Group     Start                                        End                                  Levels  Slack
========  ===========================================  ===================================  ======  =====
ck_a      ``u_recon.queue_read[1]``                    ``u_recon.open_count[4]``            23      111.2
crossing  ``u_reg_port.held_address[2]`` (reg_clk)     ``u_reg_port.read_held[30]`` (ck_a)  19      95.5
fc_clk    ``u_client_tx1`` write-pointer synchronizer  ``u_client_tx1.credit[7]``           24      700.7
line_clk  port ``ln_tx_ready``                         ``u_line_tx.ln_tx_data[108]``        6       702.4
========  ===========================================  ===================================  ======  =====

Without gates the worst ck_a path ran from ``u_pending.head[4]`` to
``u_pending.pairs[3]``, 18 levels and 39.9 ps.

Checks
------

- ``make check-floorplan``: 1,356 clock gates open with scan_en (the 1,355
  inferred ones and the scan leg of the core mux), 21,734 scan flops, chains
  not stitched.
- ``make equivalence``: the placed netlist with the gates, the scan flops and
  the open chains is proved equal to the RTL (``placed_equivalence.rst``).

Picture
-------

.. image:: clock_gating.png

Drawn by ``make picture`` from ``build/flow/placed.def`` of this run with
gates, commit 72300ff, EXCH_DEPTH 32.

Not checked yet: the clock tree behind the gates, clock-gating hold after
the tree, and the shift simulation through the gates.
