Release 2.0.1: hand-off constraints by corner
=============================================

Release 2.0 signed off (SIGNOFF PASS, run ``release_2_0``), but ``make
signoff`` exited 2 on the hand-off SDC check and the run with ``--release``
was not made. Release 2.0.1 keeps 2.0's RTL, floorplan, tree and routing,
so the GDS is 2.0's, and closes the hand-off constraints, the records and
the release run.

Hand-off constraints
--------------------

The project's constraints count every port budget from the register clock
pin nearest the mean arrival of its clock, and sign-off times one corner a
session, so each corner takes its own register. The hand-off SDC of 2.0
wrote one register per clock for all three corners, the one whose largest
distance from the mean over the three corners was the smallest. In shift
no register lies near the mean at every corner, and at the fast corner the
hand-off file gave 3.54 ps less hold slack than the project's constraints.

The hand-off now writes one SDC for each mode and corner
(beryl_fcx_MODE_CORNER.sdc, beside the Liberty view of the same mode and
corner). Each is generated in an OpenSTA session with that corner alone
loaded, so the helper takes exactly the register that the project's
constraints take at that corner. The files of one mode differ only in
their reference pins. In shift the slow, typical and fast files name
u_line_tx.storage[15][99], u_line_rx.u_pointers0.read_binary[0] and
u_reg_port.rg_rdata[18], where 2.0's file named
u_client_tx1.forward_storage[6][9] for all three.

``make handoff-sdc-check`` now also judges the worst setup and hold slack
from the inputs and to the outputs, and from and to the ports of each
interface (client, line, register, scan), since those are the paths that
an integrator times with these files. A group with no path in either
session (scan hold outside shift, which the constraints exempt) is shown as
none, and a group with a path in one session only fails. Its self-test
keeps the wrong line budget, which moves the worst setup of all paths, and
adds a wrong client budget (50% of the fc_clk period outside the block in
place of 45%), which moves only the client rows. Each must fail on exactly
its rows.

Worst difference in ps, hand-off SDC less project constraints, over the 22
rows of each mode and corner. Before is 2.0's per-mode file, judged by the
new check on the same layout with that file given for every corner. After
is the recording run of this release.

=====  =======  ====================================  =====
Mode   Corner   Before (row)                          After
=====  =======  ====================================  =====
gfc32  slow     +0.93 (hold, client inputs)           0.00
gfc32  typical  +0.79 (hold, client inputs)           0.00
gfc32  fast     +0.37 (setup, client inputs)          0.00
gfc16  slow     +0.93 (hold, client inputs)           0.00
gfc16  typical  +0.79 (hold, client inputs)           0.00
gfc16  fast     +0.37 (setup, client inputs)          0.00
shift  slow     +1.50 (setup, client inputs)          0.00
shift  typical  +0.13 (hold, all paths)               0.00
shift  fast     -10.81 (setup, client inputs)         0.00
=====  =======  ====================================  =====

In shift at the fast corner the 2.0 file moved every port path by 8.8 to
10.8 ps, and all-paths hold by 3.54 ps, the figure that failed 2.0. The
rows of 2.0's file come from flow/check_handoff_sdc.py run with
``--sdc-dir`` on a folder of copies of that file, which 2.0's generator
wrote on this layout. That scratch run is not a make target.

Other changes
-------------

- ``make clock-structures`` builds the structures of the clock-path record
  at the tree stage on the committed placement (CLOCK_STRUCTURE in
  flow/tree.tcl). The release structure builds the same tree.
- ``make docs-check`` in ``make ci`` parses every tracked .rst file with
  docutils and fails on any warning, and CI installs docutils when it is
  missing. The README's targets table failed it and was rebuilt.
- ``make signoff`` now runs the hand-off check's self-test with the layout
  checks' self-tests.
- The worst path of each mode is excerpted in Release 2.0.1: worst paths by
  mode.

Sign-off
--------

From a clean checkout of c1d58bd, with build/ a new empty folder, ``make
signoff RECORD=1`` ran for 98 min and exited 0 (run ``release_2_0_1``):

::

   PASS  rebuilt      19 of 19 items passed, 6 s
   PASS  slack        66 of 66 items passed, 745 s
   PASS  clocks       27 of 27 items passed, 2647 s
   PASS  drc          3 of 3 items passed, 3394 s
   PASS  gatesim      24 of 24 items passed, 4608 s
   SIGNOFF PASS beryl_fcx: 29 passed; not applicable: frozen, antenna, levels, faults, record
   listed miss: 9 core phases under half a ck_a period (signoff/pending)
   clock trees within 350 ps and 80 ps
   ir: VDD drops 1.46% of the supply, within 2%
   SCAN SHIFT PASS: 16 chains, 21930 flops, 1513 bits a chain over 3010 shifts
   slow corner: listed miss, phases under half a ck_a period (signoff/pending), traffic and switches clean
   the check finds the wrong line and client budgets on their rows, as it must
   HANDOFF SDC PASS: 18 sessions, the worst slack of all paths, from the inputs and to the outputs and of each interface within 1 ps, no warning in B
   EXIT 0

Every layout check and every self-test passed. The GDS has 2.0's SHA-256
(a337e9ca...074bd0f), and the recording run wrote the same figures that
runs/signoff.csv held, so that file did not change. The rebuilt check
found the committed views, with the nine new constraint files, equal to
the fresh build. Every figure equals 2.0's:

=========================================  ==================
Figure (run release_2_0_1)                 Value
=========================================  ==================
Setup, gfc32, slow corner                  +94.8 ps
Setup, gfc16, slow corner                  +214.8 ps
Setup, shift, slow corner                  +597.3 ps
Hold, gfc32 and gfc16, fast corner         +11.0 ps
Hold, shift, fast corner                   +6.9 ps
Core insertion, gfc32 and gfc16, slow      333.1 ps, 336.0 ps
Core skew, slow corner                     45.6 ps
Static drop, VDD and VSS                   1.46%, 0.97%
Power in the workload (estimate)           62.1 mW
Cells, synthesized and final               46,016, 58,792
Placed utilization                         62.82%
Coverage, lines and branches               98.4%, 98.0%
Mutants caught                             28 of 30, 20 of 20
=========================================  ==================

The run with ``--release`` on the release commit 92d0848, which holds
these records, on the same build (``signoff run signoff/beryl_fcx.toml
--release -j 7``) gave SIGNOFF PASS in 85 min, exit 0:

::

   PASS  rebuilt      19 of 19 items passed, 11 s
   PASS  gatesim      24 of 24 items passed, 5110 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS beryl_fcx: 30 passed; not applicable: frozen, antenna, levels, faults

CI (``.ci/run``, clean clone, empty HOME) passed on 92d0848 in 913 s.

Still open, with their figures: the core clock phases (464.7 ps by the
timer and 463.2 ps in simulation at the slow corner, under 470.6 ps,
core_clock_phase), the ck_sel rules C2 and C3 kept by integration rules
and not by the RTL, the two surviving mutants (1 and 14), the full write
buffer of a bank reached by the pipeline model only, the DRC deck's
sampled windows, and LVS without device extraction. Not run for this
release: ``make fold-proof``, which needs the git history, and the DRC
runs with further seeds.
