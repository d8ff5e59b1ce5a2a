ECO 2: receive credit at the port
=================================

Releases 1.0 and 1.1 kept one functional miss, the listed failing run
``make eco1-bench-credit``: near an R_RDY, the credit could go to a frame
that the client had sent before the R_RDY left the port. ECO 2 fixes it on
1.1's routed layout, with the 1.0 RTL and scripts and the 1.1 patches left
as they are.

Cause
-----

The credit was decided in the core. pending_data set its credit bit when
the news of a sent R_RDY arrived through a two-flop synchronizer, and the
next SOF event of that port to reach the writer took it. The SOF reaches the
writer by a longer path (input register, FIFO write, Gray pointer
synchronizer, head register, framer), so an SOF that reached the port one or
two fc_clk cycles before the edge that launched the R_RDY arrived after the
credit bit was set and took the credit. The credited frame behind it was
then dropped as an overrun. The counters cannot show it, since every wrong
frame kept is paid for by a credited frame dropped. Only the SOF codes on
the line do. The failing run on 1.1 (run ``stall`` with the credit case,
times are rising fc_clk edges, port 1, 20 frames a port, SOF after SOF):

::

   73712.211  cl1_rx SOF f0  without credit     E-2
   73714.563  cl1_rx SOF 7c  without credit     E-1
   73716.915  cl1_tx R_RDY launched = edge E;   cl1_rx SOF ef sampled at E, without credit
   73719.267  cl1_rx SOF e7  with credit        E+1, the first SOF that holds the credit
   73734.719  ln_tx port 1 wrap code f0, 0 body words, abort  <- f0 (E-2, no credit) was kept
   error: ln_tx wrap word 000000f000000000 of frame 179 port 1 ... carries SOF code f0, sent e7

   counter        before  after  change  client's count for the round
   RX_OVERRUN         80    114     +34  34 frames sent without credit
   RX_TRUNCATED        0      6      +6  6 credited cut frames

On port 0 at the same R_RDY the frame at E-1 was kept and the one at E+1
was counted as an overrun.

Change
------

The credit is now decided on fc_clk at the port, where the R_RDY's launch
and the SOF are seen in one domain (eco/eco2_rtl.patch). client_rx holds
the client's credit. It is set on the edge after the one that put the R_RDY
on the wire and while the link is down, and cleared by an SOF with the link
up. Each SOF enters the client FIFO marked as credited or not (a new word
class), so the verdict crosses with the SOF itself. The framer passes the
mark on with the SOF event, and pending_data discards a frame by the mark
instead of its own credit bit, which now lasts from a grant to the credited
SOF and only holds back the next grant. The specification states the edge
rule, the scheme and the effect of each reset alone on the credit, and the
change was reviewed before the patch was written (findings F1 and F2 in the
design review table). Neither protocol model holds credit state, so neither
changed. The response path is untouched.

The bench patch (eco/eco2_tb.patch) puts the credit attribution case of 1.1
into the sign-off bench and adds four cases to the runs ``stall`` (32GFC)
and ``gfc16`` (16GFC). ``credit_edge`` sends one probe frame at each fc_clk
offset from six before to six after the edge that launches an R_RDY,
``credit_edge_both`` does the same on both ports at once,
``credit_after_credited`` sends a frame without credit by SOF after SOF,
after one body word and after the EOF of a credited one, and
``credit_resets`` cuts credited frames in mid-frame with a client LR, an
fc_clk reset alone and a core reset alone, each followed by a frame in the
first cycle after the link is up, an SOF stream past the first R_RDY and a
register read in the first reg_clk cycle after each domain reset. Every
frame carries its own SOF code, so a swap shows on the line. All twelve
runs pass on the patched copy in Verilator and in the simulator
(``make eco2-bench``, ``make eco2-bench-sim``). ``make eco2-bench-old`` runs
the new bench on the 1.1 RTL and passes only when each new case fails
there:

::

   stall credit_edge: fails: error: 94256.719 ns: ln_tx wrap word 0000004b00000000 of frame 5223 port 0 4 words
         ox 0c31 carries SOF code 4b, sent 4c
   stall credit_edge_both: fails: error: 95906.719 ns: ln_tx frame on port 0 with 4 body words, wrap
         0000006800000000, end word 0300000000000004, abort 0, when none was expected
   stall credit_after_credited: fails: error: 97078.719 ns: ... carries SOF code 72, sent 74
   stall credit_resets: fails: error: 98498.719 ns: ... carries SOF code c2, sent c5
   gfc16 credit_edge: fails: error: 40268.719 ns: ... carries SOF code 4b, sent 4c
   gfc16 credit_edge_both: fails: error: 42520.719 ns: ln_tx frame on port 0 with 4 body words ... when none was expected
   gfc16 credit_after_credited: fails: error: 44044.719 ns: ... carries SOF code 6e, sent 70
   gfc16 credit_resets: fails: error: 109012.719 ns: ... carries SOF code c0, sent c3
   8 cases fail on the 1.1 RTL, 0 do not

On 1.1 a single probe was kept only at offset -1, and inside an SOF stream
the SOFs at -1 and -2 were kept. The resets themselves already behaved as
specified on 1.1, so ``credit_after_credited`` and ``credit_resets`` fail
there through their SOF streams near the R_RDY. The new cases add about
14 us of simulated time to ``stall`` (to 103 us) and 19 us to ``gfc16``
(to 208 us), which is now the longest run.

The review's case of an LR on the word right behind a credited SOF is kept
as a listed failing run, ``make eco2-bench-lr``. The design keeps the frame,
cuts it and counts it as truncated, the counters and the guarded assertion
agree, but the client model's first frame after that link reset starts
170 to 310 ns after the link came up, where the bench expects the next
fc_clk cycle. Whether the bench or the design is at fault there was not
found in this release. Release 1.2.1 found the fault in the client model,
which never sent that LR (runs/release_1_2_1.rst).

Layout
------

``make eco2`` synthesizes the patched copy with 1.0's settings and proves
which endpoints' cones changed between 1.1's netlist and the new one (220
of 24,288: the class bits of both client FIFOs, their read pointers, the
framer's frame state, the writer's slot flags and credit, the decoder's
frame state and 32 clock-gate enables). Before it edits anything, it weighs
the change against 1.1's spare cells in the clusters of the units that the
change touches (``eco2_spares.txt`` in its build folder):

===============  ====  ====  ====  ====  ====  ===  ====  ====  ===========
Unit             xor2  aoi   oai   nand  nor2  buf  inv   flop  other kinds
===============  ====  ====  ====  ====  ====  ===  ====  ====  ===========
Spares, each     1     1     1     1     1     1    2     1     0
u_client_rx0     4     0     0     1     8     0    15    2 fc  47
u_client_rx1     1     1     0     1     4     0    11    2 fc  36
u_client_tx0/1   0     0     0     0     0     0    0     0     0
u_rx_frame       0     0     0     1     0     0    8     1     32
u_iu_decode      1     1     0     2     0     0    8     0     43
u_pending        7     4     6     9     22    0    64    0     334
===============  ====  ====  ====  ====  ====  ===  ====  ====  ===========

It does not fit. The new cones need kinds that no cluster holds and many
more gates than the clusters have, and the spare flops of both client_rx
clusters hang on core clock leaves, while the new credit flops belong to
fc_clk. The change is therefore an all-layer ECO, as 1.1's was: the new
cones are copied into 1.1's final database, the five new registers become
scan flops that take the clock leaf, scan enable and chain place of the
nearest scan flop of their unit and domain on a free-running leaf, the
gates left without load are removed, fill gives way, and no 1.1 cell moves
or changes size. No spare cell is used, so none needs restoring. The stage
takes about three minutes.

==========================  ==============================================
Item                        Count
==========================  ==============================================
Cells added                 676: 671 of the new cones, 5 new scan flops
Cells removed               316 gates left without load
1.1 cells moved or resized  0
Spare cells used            0
Fill removed, added         722, 947
Nets                        689 added, 316 removed, 822 rerouted (1,827
                            with a changed wiring, as the sign-off counts
                            them)
==========================  ==============================================

The picture (runs/eco2_layout.png, ``make eco2-picture``) marks the cells
added in red, the new scan flops in orange and the nets added or rerouted
in blue. Most of the new cells sit in pending_data at the centre, with the
rest along the client units in the west band.

.. image:: eco2_layout.png
   :width: 600

The worst paths after the ECO, from ``make eco2-timing`` on its final
layout (slow corner for setup, slow and fast for hold):

::

   gfc32 setup slow: slack 56.8 ps   u_pending.read_pointer[11] -> u_pending.credit[1]/D (ck_a)
   gfc32 hold fast:  slack 10.6 ps   u_line_rx.beat_data[52] -> u_line_rx.beat_data[58]/SI (line_clk)
   gfc16 setup slow: slack 219.2 ps  u_reg_port.held_address[2] (reg_clk) -> u_reg_port.read_raw[24]/D (ck_b)
   gfc16 hold fast:  slack 10.6 ps   u_line_rx.beat_data[52] -> u_line_rx.beat_data[58]/SI (line_clk)
   shift setup slow: slack 542.8 ps  line_rst_n -> u_clocking.u_rst_epoch.released/RESETN (scan_clk)
   shift hold fast:  slack 10.6 ps   u_line_rx.beat_data[52] -> u_line_rx.beat_data[58]/SI (scan_clk)
   new cells, every mode, hold slow 68.2 ps, hold fast 23.5 ps
     u_client_rx1.storage[12][66] -> u_client_rx1.credit/SI (the new flop's chain place)

The new cones in pending_data make the gfc32 path from the read pointer to
the writer's credit the worst of the layout. The repair rounds, which aim at
100 ps, left it at 56.8 ps.

Sign-off
--------

From a clean clone of commit 26f7644, with build/ a fresh folder, ``make
signoff RECORD=1`` built 1.0's final layout, 1.1's ECO, this ECO and its
hand-off views, ran the sign-off of beryl_fcx_eco2 and the layout checks,
and exited 0 in 1 h 48 min (run ``release_1_2``). Beside it, once the views
existed, ``signoff run signoff/beryl_fcx_eco2.toml --release`` ran from a
second checkout of the same commit that reads the lock. It failed only in
its record check ("runs/signoff.csv has no row for beryl_fcx_eco2"), since
the recorded figures were not yet committed. Commit d589671 adds them, and
the release run on that commit, on the same build, gave the last line
below:

::

   make signoff, beryl_fcx_eco2:
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed   (21947 of 21947 registers' next states proved equal)
   PASS  slack        66 of 66 items passed (setup/gfc32/SS 0.071681 ns, u_pending.read_pointer[10]
                                             to u_pending.credit[1]; hold 0.009533 ns at FF)
   PASS  mutants      2 of 2 items passed   (28 of 30 caught, 20 of 20 caught)
   PASS  gatesim      24 of 24 items passed
   PASS  goals        8 of 8 items passed   (cells_added 676, cells_removed 316, cells_moved 0,
                                             cells_resized 0, nets_rerouted 1827 of at most 1827)
   SIGNOFF PASS beryl_fcx_eco2: 29 passed; not applicable: lock, antenna, levels, faults, record
   --release on 26f7644:  SIGNOFF FAIL beryl_fcx_eco2 (not signed off): 30 passed; failed: record;
                          not applicable: antenna, levels, faults
   --release on d589671:  SIGNOFF PASS beryl_fcx_eco2: 31 passed; not applicable: antenna, levels, faults

The lock was not applicable in the make signoff checkout only because that
clone lay outside the project's usual place, and the release run compared
it. The mutants check caught as many as in 1.1 (28 of 30 and 20 of 20), and
its two survivors are the same as 1.1's, each backed by a bound check
(runs/mutant_tests.rst and runs/eco1.rst). The layout checks passed on the
ECO's layout: floorplan (placed utilization 63.64%, SLVT 3.88%), clock
trees (core insertion at most 342.5 ps, skew at most 34.6 ps, in every mode
and corner), 21,912 flops on 16 chains, the scan shift, the three reset
starts, the clock switch with and without delays, static drop 1.46% and
1.08%, and the hand-off SDC check. The GDS of the rebuild equals that of
the ECO's development build, and 1.1's GDS came out with the SHA-256 of
its release.

Memory was sampled every 5 s during these runs as the summed resident
memory of each sign-off's processes and as the machine's memory in use.
One sign-off run peaked at about 18.9 GB of summed resident memory, and
with the two side by side the machine used at most 25.7 GB of its 47 GB.

==========================  ==============  ==============
Figure                      1.1             1.2
==========================  ==============  ==============
Setup, worst (gfc32 SS)     +108.9 ps       +71.7 ps
Hold, worst (FF)            +9.5 ps         +9.5 ps
Static drop VDD, VSS        1.46%, 1.08%    1.46%, 1.08%
Power in the workload       63.6 mW         63.6 mW
Cells in the final layout   56,850          57,210
Synthesized cells           45,924          46,014
Receive, transmit           788, 783        788, 783
(words/kcycle)
==========================  ==============  ==============

Not checked: the whole sign-offs of 1.0 and 1.1 were not run again for this
release (``make signoff-1.0``, ``make signoff-1.1``), though their layouts
were rebuilt as the ECO's starts.
