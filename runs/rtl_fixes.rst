Placement of the RTL fixes
==========================

Commit 115fbdd brings the fixes to link-up, credit, overrun handling and
timing. For timing it registers the selected word ahead of the rx_frame CRC
update, so the CRC step starts from a flop, and starts the iu_decode pace
counter, the chain engine's C0 bank hold and its C3 match from flops. The
whole flow ran on it with clock gating on and EXCH_DEPTH 32:

::

   make ci-flow

Every step passed: placement, the floorplan and flow checks and their
self-tests, the proof of the placed netlist against the RTL, and the early
sign-off run (SIGNOFF PARTIAL, 5 passed, no failed item). The whole target
took 7 minutes on eight threads.

Timing at placement
-------------------

Setup slack in ps at the slow corner, ideal clocks, with OCV derates,
uncertainty, scan flops and clock gates, each clock in the mode that binds
it. The goal is -47 ps for ck_a in gfc32 and 5% of the period for every other
clock.

=========  =====  ===========  =========  =======  =======
Clock      Mode   Period (ps)  Goal (ps)  72300ff  115fbdd
=========  =====  ===========  =========  =======  =======
ck_a       gfc32  941          -47        +111.2   +130.1
ck_b       gfc16  1882         -94.1      +1024.0  +1042.9
fc_clk     gfc32  2352         -117.6     +700.7   +665.9
fc_clk     gfc16  4705         -235.3     +2263.8  +2263.0
line_clk   gfc32  2000         -100       +702.4   +702.9
reg_clk    gfc32  10000        -500       +4287.8  +4199.2
scan_clk   shift  10000        -500       +5262.4  +5199.2
crossings  all    941 bound    0          +95.5    +196.5
=========  =====  ===========  =========  =======  =======

Every goal is met, with no failing endpoint in any mode. The worst hold
slack with ideal clocks is -2.7 ps at the fast corner, from client and line
input ports straight into the SI pin of their input registers (SI still
takes the flop's own D). Stitching moves those SI pins, and hold is repaired
after the clock tree.

Worst paths
-----------

========  ===========================================  =================================  ======  ======
Clock     Start                                        End                                Levels  Slack
========  ===========================================  =================================  ======  ======
ck_a      ``u_recon.head[37]``                         ``u_recon.queue_count[1]``         20      130.1
ck_a      ``u_reg_port.count_high[176]``               ``u_reg_port.count_high[191]``     19      130.3
ck_a      ``u_rx_frame.crc[27]``                       ``u_rx_frame.crc[28]``             9       142.7
ck_b      ``u_recon.head[37]``                         ``u_recon.queue_count[1]``         20      1042.9
fc_clk    ``u_client_tx0`` write-pointer synchronizer  ``u_client_tx0.credit[7]``         27      665.9
line_clk  port ``ln_tx_ready``                         ``u_line_tx.ln_tx_data[7]``        7       702.9
reg_clk   port ``rg_req``                              ``u_reg_port.held_wdata[22]``      7       4199.2
scan_clk  port ``rg_req`` (shift)                      ``u_reg_port.held_wdata[22]``      7       5199.2
crossing  ``u_reg_port.held_address[9]`` (reg_clk)     ``u_reg_port.read_raw[6]`` (ck_a)  11      196.5
========  ===========================================  =================================  ======  ======

Levels count the cells between start and end, port buffers included.

The rx_frame CRC, the worst ck_a path of the first placement (32 cells), is
now 9 levels from a flop. The worst ck_a path runs from the exchange queue
head in status_recon through its free-entry count, with 130 ps to spare
before the tree.

Size
----

==================================  ============  ============
Figure                              72300ff       115fbdd
==================================  ============  ============
Synthesized cells                   45,740        45,898
Registers                           21,766        21,912
Inferred clock gates                1,355         1,360
Standard-cell area, synthesis       9,183.0 um2   9,220.3 um2
Core                                187.596 x     187.812 x
                                    150.120 um    150.120 um
Placed cells (no taps, macros)      49,769        49,938
Placed utilization                  59.96%        60.08%
SLVT share, placed                  6.2%          5.2%
Overflow after global placement     0.0995        0.0985
==================================  ============  ============

Commit 115fbdd was also placed at EXCH_DEPTH 16 (48,985 cells) and 48
(51,081 cells). 32 remains the nearest to the planned 50,000
(``exch_depth.rst``).

Picture
-------

.. image:: rtl_fixes.png

Drawn by ``make picture`` from ``build/flow/placed.def`` of this run.

Not checked yet: the clock tree, hold after it, routing and the scan chains.
Slacks through the SRAMs rest on their typical-only view and are estimates.
