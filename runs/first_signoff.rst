First routed layout and sign-off
================================

This run takes the design of commit 5d2eb23 (EXCH_DEPTH 32, clock gates
inferred) through the whole flow to a routed GDS:

::

   make gds routed-timing
   signoff run signoff/beryl_fcx.toml -j 8 --out build/signoff

The stages after placement are new: sixteen scan chains stitched after
global placement, the clock trees, the shift balance on scan_clk, routing on
M2 to M7, one repair round on the routed layout in each mode, fill and the
GDS merge. From the netlist to the GDS the flow takes under five minutes on
eight threads. The detailed router ends with no violation.

Scan chains
-----------

Each chain keeps to the flops of one clock root, so no lockup latch is
needed. The chains of a root are split into stripes of equal count and walked
in a serpentine from the south edge.

======  ======  ==================
Root    Chains  Flops per chain
======  ======  ==================
core    10      1,442 to 1,443
fc      2       1,450
line    3       1,495 to 1,496
reg     1       79
======  ======  ==================

Clock trees
-----------

From the tree builder's log, at the slow corner in gfc32:

==========  =====  ===============  =========
Clock       Sinks  Latency (ps)     Skew (ps)
==========  =====  ===============  =========
ck_a        14452  290.2 to 310.3   20.2
fc_clk      2902   175.5 to 179.4   3.9
line_clk    4489   198.9 to 205.5   6.6
reg_clk     81     113.0 to 114.7   1.7
==========  =====  ===============  =========

In shift the core flops see scan_clk at 316 ps on average. One BUFx2 on the
scan branch of each port mux brings fc, line and reg from 293 to 302 ps up to
311 to 320 ps.

Parasitics
----------

The first routed timing read every clock clean, and the shift round of repair
added 186 hold buffers. The router's extraction had reached the timer with no
wires at all, because ``extract_parasitics`` hands its result on only with
``-for_timing``. With it, the same round added 1,079 hold buffers, and every
later figure here is extracted.

Sign-off
--------

The whole run ended in SIGNOFF FAIL. Its timing checks could not run, since
the SDC found the net of a port with ``get_nets -of_objects``, which the
place-and-route tool takes and OpenROAD refuses:

::

   error run: openroad exited with 1: Error: constraints/interfaces.sdc:22: unsupported object type Port.

The unread inputs rg_addr[1:0] are now left out by name, and are listed under
[[allow]]. A second run of the layout's checks and the timing group
(``--only timing,structure,crossings,power,ir,placement``) then gave:

===========  =======  ================================================
Check        Verdict  Figure
===========  =======  ================================================
slack        PASS     66 of 66: setup +80.2 ps, hold +10.0 ps worst
sdc          PASS     37 of 37
constrained  PASS     26 of 26
corners      PASS     14 of 14
parasitics   PASS     3 of 3
power        PASS     61.5 mW
structure    PASS     7 of 7
placement    PASS     4 of 4
clocks       FAIL     3 clock pins at 65.5 ps slew at TT, limit 60
electrical   FAIL     20 pins at up to 343 ps slew at SS, limit 320;
                      line_rst_n without a port buffer
ir           FAIL     VDD 2.08% at (62.8, 3.5) um, limit 2%
exceptions   FAIL     four scan-port exceptions without a comment
crossings    FAIL     unlisted crossings, reset and ck_sel schemes
===========  =======  ================================================

The exceptions now have their comments. From the whole run, the checks that
did not need the SDC passed (lock, design, bench, coverage, gatesim, size,
equiv, rtl, macros, grid, routing, lvs, goals), and drc and mutants failed:

::

   fail rule/M6.W.2: 13 of 'Max. vertical width of M6 : 640nm' at (75.27, 126.00) in beryl_fcx, (77.19, 126.00) in beryl_fcx, (61.03, 116.00) in beryl_fcx and 10 more; stock blocks have none
   fail all: 80 % (at least 85), 24 of 30 caught

The M6 markers lie 1.92 um apart on the M8 strap lines over the chain-state
SRAMs, which is the pitch of the SRAM grid's M5 stripes. The stacked vias
from those stripes to the 1.6 um M8 straps leave M6 pads taller than the rule
allows. Every open item stands in signoff/pending with its cause.

Timing in the flow
------------------

Extracted, after the routed repair rounds, worst slack in ps for each clock
in its mode:

=========  =====  ===========  =======  =====
Clock      Mode   Period (ps)  Setup    Hold
=========  =====  ===========  =======  =====
ck_a       gfc32  941          +88.9    +10.5
ck_b       gfc16  1882         +1001.7  +10.5
fc_clk     gfc32  2352         +674.0   +12.1
line_clk   gfc32  2000         +725.1   +12.2
reg_clk    gfc32  10000        +4027.9  +17.8
scan_clk   shift  10000        +5024.9  +7.8
crossings  all    941 bound    +197.2
=========  =====  ===========  =======  =====

Layout figures
--------------

==========================================  ==============
Figure                                      Value
==========================================  ==============
Core                                        188.136 x 150.390 um
Placed cells (no fill, decap or tap)        54,831
Standard-cell area                          11,653.3 um2
Utilization (cells, taps, macros)           61.48%
SLVT share of the cells                     4.27%
Router violations                           0
Core clock insertion, slow, shift           327.8 ps
Core clock skew, slow                       48.8 ps
==========================================  ==============

The clock report (``make clock-report``) holds the insertion and skew of the
core, fc, line and reg domains in every mode at every corner to 350 ps and
80 ps, and every one is within them. The core's worst is 327.8 ps of
insertion in shift at the slow corner, and 48.8 ps of skew.

Unchecked
---------

The DRC deck ran on 61 of 304 windows. The hand-off views, the clock report
at every corner and the chain map were built after the sign-off run, on the
layout of the same flow.

.. figure:: first_signoff.png

   Final layout of the ``first_signoff`` run, with fill, the clock and hold
   buffers and the routed wires.
