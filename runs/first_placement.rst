First placement of the full RTL
===============================

This is the first run of the complete RTL (20 files) through synthesis,
floorplan, power grid, scan flop swap and detailed placement, with ``make
place`` and then ``make early``. It sets the outline and records the first
cell count. The synthesis fix of ``synthesis_clock_legs.rst`` came after it.

Cell count
----------

=======================  ============  ============
Figure                   Synthesis     Placed
=======================  ============  ============
Cells (no taps, macros)  72,777        79,741
Registers                21,085        21,085
Standard-cell area       11,249.8 um2  13,348.3 um2
SLVT share               1.7%          5.6%
=======================  ============  ============

Placement adds 636 port buffers, the scan flops (25% larger than the plain
ones) and the buffers and sizes of repair. The count is 60% above the
planned 50,000 and within the ceiling of 100,000. EXCH_DEPTH in the RTL is set
from this figure.

Timing at placement
-------------------

Setup slack in ps at the slow corner, with 5% derates, 10% on the SRAMs,
uncertainty, scan flops and clock gates, before the clock tree.

==========  =========  =========  =========
Group       gfc32      gfc16      shift
==========  =========  =========  =========
ck_a        3.8        776.7      776.7
ck_b        1689.4     916.6      1689.4
fc_clk      762.8      2113.0     (on scan_clk)
line_clk    708.3      708.3      (on scan_clk)
reg_clk     4383.8     4383.8     (on scan_clk)
scan_clk    (no path)  (no path)  5268.3
crossings   154.0      154.0      779.7
==========  =========  =========  =========

The goal of -47 ps on ck_a in gfc32 and 5% of the period on every other clock
is met. In gfc16 and shift, ck_a and ck_b clock only the select flops of the
core mux. Global placement ended at -15.8 ps on ck_a (19 endpoints), and repair
brought it to +3.8 ps.

Worst paths
-----------

========  ===============================================  =================================  ======
Group     Start                                            End                                Slack
========  ===============================================  =================================  ======
ck_a      ``u_client_rx0.head_valid``                      ``u_rx_frame.crc[44]``             3.8
fc_clk    ``u_client_tx0`` write-pointer synchronizer      ``u_client_tx0.tx_data[62]``       762.8
line_clk  port ``ln_tx_ready``                             ``u_line_tx.ln_tx_abort``          708.3
reg_clk   port ``rg_req``                                  ``u_reg_port.held_wdata[10]``      4383.8
crossing  ``u_client_tx0.forward_storage[10][64]`` (core)  ``u_client_tx0.tx_data[62]`` (fc)  154.0
========  ===============================================  =================================  ======

The ck_a path runs from the round-robin select in client_rx through the 64-bit
CRC update in rx_frame, 32 cells against the 23 levels of the plan. It meets
only by 3.8 ps, so the clock tree and routing will take it negative: the CRC
update should be split over two stages, or the port select registered ahead of
it. The twenty worst ck_a endpoints are all CRC bits on this path, with 31 to
33 cells each. The FIFO read of client_tx uses 787 ps of its 941 ps bound.

Picture
-------

.. image:: first_placement.png

Drawn by ``make picture`` from ``build/flow/placed.def``: chain-state SRAMs on
the north edge, pending-data SRAMs on the south edge, client pins on the west
edge, line pins on the east, the keep-out at the south-west corner, and the
M8 and M9 straps over everything.

Checks
------

- ``make check-floorplan``: utilization 53.01% at the floorplan, keep-out, pin
  sides, macros, layers and scan enable all pass. The 21,059 scan flops are not
  stitched yet.
- The flow's own checks (constraints, unmatched queries, macros, supplies) all
  passed, and ``make check-flow-selftest`` and ``make check-floorplan-selftest``
  saw each of them fail on its bad case.
- ``signoff run --early`` on ``placed.def``: SIGNOFF PARTIAL, with lock,
  placement (taps), exceptions, constrained and sdc passed in all three modes.

Run times on eight threads: synthesis 3.9 s, floorplan 1.6 s, power grid 0.9 s,
scan swap 0.9 s, placement and repair 16.7 s, timing of the three modes 5.5 s,
and the early sign-off run about 3 minutes.

Not checked yet: hold with a real tree, routing, congestion beyond the
placer's estimate, IR drop, and the scan chains, which are stitched at the
next step.
