ECO 1: client receive overrun
=============================

Release 1.0 failed one run of its own bench, ``make bench-overrun-burst``:
with the line stalled and both clients out of credit, 40 frames sent
without credit on each port, each cut by the next SOF, overflowed the
client receive FIFO and RX_OVERRUN read 79 where the specification asks for
80. ECO 1 fixes it on 1.0's routed layout, with the 1.0 RTL and scripts left
as they are.

Cause
-----

The receive framer takes one head a core cycle from the two client FIFOs in
turn. Inside a frame an SOF first closes the frame with an END event and
stays at the head, then starts the next frame a cycle later, so a cut costs
two core cycles for one FIFO word. Each port sends 0.4 words per core cycle
at either rate. With an SOF after every body word, or SOF after SOF, on both
ports the framer needs 1.2 to 1.6 cycles a cycle, the FIFO fills, the
client side refuses a word, and once that word is an SOF the frame is never
counted. The counting path was not at fault: the receive stream carries one
port a cycle, so the two overrun bits of ``cnt_rx_overrun`` are never set
together.

Change
------

A frame that the core does not keep (no credit, or dropped by a reset or
the sweep) needs no END, since the writer and the decoder ignore all its
events. The framer now cuts such a frame with the next SOF in one cycle. It
learns from the writer's frame flag (``rx_kept``, a register of
pending_data) whether the frame is kept, and takes a frame whose SOF is
still in its event register as kept. The patch (eco/eco1_rtl.patch) changes
rx_frame, pending_data (the flag as an output, and an assertion),
iu_decode (an assertion) and the top. It was reviewed before it was
written, and the review's findings E1 to E4 are in the design review table.

The bench patch (eco/eco1_tb.patch) adds ``cut_burst`` and ``cut_stream``
to the runs ``stall`` (32GFC) and ``gfc16`` (16GFC). All twelve runs pass on
the patched copy, and the new cases fail on the 1.0 RTL:

::

   1.1:  case cut_burst: pass
         note: cut_stream: 1000 frames a port with 1 body words, 250 and 250 sent with credit,
               local answers 21.168 and 21.168 ns after the EOF
         case cut_stream: pass
   1.0:  error: 66936.303 ns: cut_burst: RX_OVERRUN rose by 79 over the burst, expected 80
         error: cl0_tx local answer for OX_ID 006a started 42.336 ns after its command's EOF,
                over the bound of 33.872 ns
         %Error: client_rx.sv:145: Assertion failed in beryl_fcx_tb.dut.u_client_rx0

The mutants check of the patched design gave 29 of 30 and 20 of 20, and
coverage passed. Mutant 1 (the receive head's fill bit 2), killed in 1.0 only by
the overflow that the fix removes, survives again. A bound check in
tb/bound_checks.sv of the patched copy backs it: at a refill the core never
finds more than three words behind the head, so bit 2 alone never decides.
It saw at most one word in every run of ``make eco1-bench``, and it fails
on the 1.0 RTL with the new cases ("the core finds 5 words behind the
head").

Layout
------

``make eco1`` synthesizes the patched copy with 1.0's settings, proves
which endpoints' cones changed (40 of 24,283: the framer's in_frame, fcsb,
rx_kind[1] and cnt_link_dropped, both client FIFOs' head_valid and read
pointers, and twelve clock-gate enables), copies their new cones into 1.0's
final database, sweeps the gates left without load, places the new cells in
free sites, adds the spare cells, routes incrementally and repairs shift,
gfc16 and gfc32 in turn. The stage takes about two minutes.

==========================  ==============================================
Item                        Count
==========================  ==============================================
Cells added                 256: 113 of the new cones, 143 spare cells
Cells removed               93 gates left without load
1.0 cells moved or resized  0
Fill removed, added         314, 505
Nets                        152 added, 95 removed, 165 rerouted (412 with
                            a changed wiring, as the sign-off counts them)
==========================  ==============================================

The new path from the writer's flag through the framer's pop to the client
FIFO's read pointer is the one that the ECO made critical in gfc32. Its
first repair round read only the first path group's worst slack and left it
205 ps short, so the ECO's rounds sort every group by slack. 1.0's own ECO
script has the same test, which was harmless there.

Sign-off
--------

From a clean clone of commit 94b745b, run ``release_1_1`` ran ``make signoff``
and, beside it once the ECO's views existed, ``signoff run
signoff/beryl_fcx_eco1.toml --release``:

::

   make signoff, beryl_fcx_eco1:
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        8 of 8 items passed   (cells_added 256, cells_removed 93, cells_moved 0,
                                             cells_resized 0, nets_rerouted 410 of at most 412)
   PASS  record       21 of 21 items passed
   SIGNOFF PASS beryl_fcx_eco1: 31 passed; not applicable: antenna, levels, faults
   --release:  SIGNOFF PASS beryl_fcx_eco1: 31 passed; not applicable: antenna, levels, faults

The three sign-off runs at once (two from make signoff and the release run)
needed more than the machine's 47 GB, and the out-of-memory killer stopped
the 1.0 configuration's run inside make signoff, so that make signoff
exited 1. ``signoff run signoff/beryl_fcx.toml`` was then run again alone in
the same checkout: SIGNOFF PASS, 30 passed (frozen, antenna, levels and faults
not applicable), in 53 minutes. The ECO's layout checks passed (floorplan,
clock trees, 21,907 flops on 16 chains, drop, scan shift, the three reset
starts, the clock switch with and without delays, the hand-off SDC check).
1.0's layout checks stopped at the drop check, which read the killed run's
missing report; on the same layout they passed in run ``gate_level_time``.
A whole make signoff that passes in one go was not repeated.

==========================  ==============  ==============
Figure                      1.0             1.1
==========================  ==============  ==============
Setup, worst                +135.1 ps       +108.9 ps
Hold, worst                 +11.0 ps        +9.5 ps
Static drop VDD, VSS        1.46%, 1.08%    1.46%, 1.08%
Synthesized cells           46,046          45,924
Final cells (no fill)       56,687          56,850
Power in the workload       63.6 mW         63.6 mW
Slowest gate-level run      605 s           554 s (of 3,600)
==========================  ==============  ==============

Open: the credit of an R_RDY still goes to a frame that reached the port up
to four words before the R_RDY left, in 1.0 and 1.1 alike (``make
eco1-bench-credit`` fails). A fix needs the credit decided on fc_clk.
