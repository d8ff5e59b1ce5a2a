Release 1.0
===========

From a clean clone of commit 9842036, with build/ a fresh folder, the
release's two commands ran in turn:

::

   make signoff
   signoff run signoff/beryl_fcx.toml --release -j 8 --out build/signoff_release

``make signoff`` rebuilt the design from the RTL to the GDS and the hand-off
views in 5 minutes, then ran the whole sign-off and the project's layout
checks with their self-tests, 72 minutes in all. The flow gave the same DEF
and netlist as the layout of ``final_signoff``, and a GDS equal shape for
shape to the one on which the DRC seeds ran. The verdict, with the locked
limits and their die-area goal:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 7 s
   PASS  slack        66 of 66 items passed, 742 s
   PASS  drc          3 of 3 items passed, 2374 s
   PASS  mutants      2 of 2 items passed, 3026 s
           note: survivor 14 (all): rtl/sync_2ff.sv:11: u_client_tx1.u_answer_pointers.g_sync[1].u_read_gray.stage stuck at 0
   PASS  gatesim      24 of 24 items passed, 3750 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS beryl_fcx: 30 passed; not applicable: frozen, antenna, levels, faults

The goals check judged die_area_um2 at 28,261 against at most 28,261.3, and
the rebuilt check found the committed abstract, nine Liberty views and three
SDCs equal to the ones just built. Every recorded figure came out as in
runs/signoff.csv (setup +135.1 ps, hold +11.0 ps, 63.6 mW, 46,046 cells), so
the record was not renewed.

The project's layout checks passed on the same layout, and each self-test
failed its bad input for the reason named:

::

   clock trees within 350 ps and 80 ps
   SCAN PASS: 21894 flops on 16 chains, map in build/flow/scan_chains.csv
   ir: VDD drops 1.46% of the supply, within 2%
   ir: VSS drops 1.08% of the supply, within 2%
   SCAN SHIFT PASS: 16 chains, 21894 flops, 1512 bits a chain over 3008 shifts
   RESET XCHECK PASS: start ck_a
   RESET XCHECK PASS: start ck_b_a_low
   RESET XCHECK PASS: start ck_b_a_high
   CLOCK SWITCH NETLIST PASS: limit 0.4695 ns, 49 probes
   CLOCK SWITCH NETLIST PASS: limit 0.4695 ns, 49 probes

On the same build ``make handoff-sdc-check`` passed, as on the earlier
rebuild of runs/handoff_views.rst:

::

   note: port paths are reported, not judged; the largest difference is -4.00 ps (shift slow setup outputs)
   HANDOFF SDC PASS: 18 sessions, worst setup and hold within 1 ps, no warning in B

The GDS that ``make handoff`` wrote has the SHA-256
a4e8cc39c0830370be3f253ae5b2bf6c46dbc686dade764ee5e71795bc54945d.

The release run that followed on the same build, in 61 minutes, applied the
release bars, under which an open item fails. The project has no pending
list, and the run passed:

::

   PASS  rebuilt      13 of 13 items passed, 6 s
   PASS  mutants      2 of 2 items passed, 2916 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS beryl_fcx: 30 passed; not applicable: frozen, antenna, levels, faults

Not checked here: the DRC windows beyond the draw of seed 0 (see
drc_coverage.rst), devices in LVS, and any SRAM view but the typical one.
The failing run ``make bench-overrun-burst`` stays outside the sign-off
bench and is listed open in the README.
