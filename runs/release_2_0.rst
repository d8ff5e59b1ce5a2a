Release 2.0
===========

Release 2.0 is a new full layout from RTL on the frozen outline. It takes
the two ECOs of 1.1 and 1.2 into rtl/ and tb/, rebuilds the core clock path
so that both phases of ck_a reach the flops nearly whole, and gives every
unit's clock domain spare cells.

RTL and bench
-------------

The ECO patches of 1.1 (eco1_rtl.patch) and 1.2 (eco2_rtl.patch) were
applied to rtl/, and the bench patches of 1.1, 1.2 and 1.2.1 to tb/, for
the failing cases that their records give (runs/eco1.rst, runs/eco2.rst,
runs/release_1_2_1.rst). ``make fold-proof`` synthesizes the folded rtl/
and release 1.2.1's rtl/ with both patches, taken from the git history, and
proves each netlist against the other RTL:

=============================================  ===========================
Proof                                          Result
=============================================  ===========================
Folded netlist (46,016 cells) against 1.2.1's  equivalent, exit 0
patched RTL
1.2.1's netlist (46,014 cells) against the     equivalent, exit 0
folded RTL
Self-test: folded netlist with cl0_tx_data[0]  not equivalent, exit 1
inverted
=============================================  ===========================

The proofs hold registers free, scan_en at 0 and clock gates as enables,
with the eight SRAMs compared at their pins, and leave glitches and
crossings unchecked. The first run took the new clock_or from rtl/ on both
sides, and a second with the released OR3x4 on the 1.2.1 side passed too.
The folded bench differs from 1.2.1's patched bench in one comment, and the
RTL in one comment of client_rx.

The cases that failed on 1.0 and 1.1 are now in the plain runs ``stall``
and ``gfc16`` (cut_burst, cut_stream, credit_edge, credit_edge_both,
credit_after_credited, credit_resets, lr_after_sof): all twelve runs pass
in Verilator and in the project's simulator, and ``make bench-faults``
shows each of the seven bad copies of the link-reset checks failing in
both runs (14 of 14). Coverage is 98.36% of lines and 98.03% of branches.
The mutants caught are 28 of 30 and 20 of 20, with survivors 1 and 14 as in
1.1 to 1.2.1. The new clock_or moved the mutant list by one row: a
stuck-at on the NOR's output net took row 17, the fc root mux's row moved to
18, and the OR3x4's mutant is gone. Both rows are caught.

Clock path and spares
---------------------

runs/clock_path_2_0.rst gives the structures tried, their phases at three
corners, the chosen path and its insertion and skew. The design review of
the proposal is in Beryl-FCX design review, section Core clock path of
release 2.0. Shortest phases on the release layout, against 470.6 ps:

=======  =============  =============  ======================
Corner   Timer, root    Timer, worst   Simulation, root and
         high/low       pin high/low   worst leaf (shortest)
=======  =============  =============  ======================
slow     473.8/467.4    469.2/464.7    468.0, 463.2
typical  471.3/469.9    469.8/466.8    466.4, 464.7
fast     469.5/471.7    469.2/468.3    465.9, 465.3
=======  =============  =============  ======================

On 1.2 the same measures read 435.7 ps at the root and 418.2 ps at the
worst pin by the timer at the slow corner, and 441.3 and 427.6 ps in
simulation. The miss is listed in signoff/pending (core_clock_phase).
Insertion is 333.1 ps in gfc32 and 336.0 ps in gfc16 at the slow corner
(16.9 and 14.0 ps of margin), with 45.6 ps of skew in the core.

The spare plan (13 clusters, 31 flops and 299 gates and ties, 37.9 um2)
and the dry count are in Beryl-FCX floorplan and clocking, section Spare
cells. ``make spare-count`` finds that neither ECO would have fitted: ECO 1
falls 11 to 23 cells short a unit, ECO 2 19 to 48 in the small units and
417 in pending_data, while every new flop of both now has a spare of its
own domain.

Sign-off
--------

From a clean checkout of 672f277, ``make signoff RECORD=1`` ran for 90 min:

::

   PASS  slack        66 of 66 items passed, 865 s
   PASS  electrical   19 of 19 items passed, 861 s
   PASS  clocks       27 of 27 items passed, 2131 s
   PASS  drc          3 of 3 items passed, 3277 s
   SIGNOFF PASS beryl_fcx: 29 passed; not applicable: frozen, antenna, levels, faults, record
   ir: VDD drops 1.46% of the supply, within 2%
   SCAN SHIFT PASS: 16 chains, 21930 flops, 1513 bits a chain over 3010 shifts
   slow corner: listed miss, phases under half a ck_a period (signoff/pending), traffic and switches clean
   HANDOFF SDC FAIL shift fast: hold slack differs by -3.54 ps (A 11.16, B 7.62), more than 1 ps

Figures: setup +94.8 ps (gfc32, slow), hold +6.9 ps (shift, fast; +11.0 ps
in gfc32 and gfc16), static drop 1.46% (VDD) and 0.97% (VSS), 62.1 mW in the
workload (14.1 mW logic, 48.0 mW SRAMs, an estimate), 58,792 cells, 46,016
synthesized, 62.82% placed utilization. Every layout check and self-test
passed but the hand-off SDC check, so make signoff exited 2; the miss is
listed in signoff/pending (handoff_sdc_shift), and ``--release`` was not
run. The worst path of each mode is in the sign-off's timing reports
(build/signoff/timing/MODE/CORNER/); it was not excerpted here.

Not covered or not run: ``make fold-proof`` needs the git history and is
not part of make signoff or CI. The phases by the timer use late arrivals
for both edges, and the simulation watches 48 of the 14,474 core clock pins
at one phase relation of ck_a and ck_b.
