Beryl-FCX releases
==================

Release 1.0
-----------

Release 1.0 is the Beryl-FCX block as commit 9842036 (tag ``v1.0``)
builds it: the FICON channel-extension engine in ASAP7, one flat block
``beryl_fcx`` of 187.920 x 150.390 um with eight fakeram_256x64 macros,
signed off at 1.0625 GHz in gfc32, gfc16 and shift.

Contents
~~~~~~~~

- The RTL, frozen at commit 7a3f6d5 (commit be6d05e corrects a comment
  only), with EXCH_DEPTH 32, and its self-checking testbench.
- The constraints of the three modes, and the scripts from synthesis to the
  GDS, driven by make.
- The views that integration reads without building, in views/: the
  abstract, a Liberty view for each mode at each corner and a self-contained
  SDC for each mode. ``make handoff`` writes them with the netlist, the GDS
  and the SPEF of each corner into build/handoff/.
- The specification, plan, floorplan and clocking note, integration notes
  and design review in doc/, and the run records in runs/.

The GDS that ``make handoff`` writes from this commit has the SHA-256

::

   a4e8cc39c0830370be3f253ae5b2bf6c46dbc686dade764ee5e71795bc54945d  beryl_fcx.gds

The GDS merge writes no dates, so a rebuild gives the same file.

Checks
~~~~~~

On a clean checkout of 9842036, run ``release_1_0`` ran ``make signoff`` and
then ``signoff run signoff/beryl_fcx.toml --release``:

- ``make signoff``: SIGNOFF PASS, 30 checks passed and four not applicable
  (frozen: nothing is frozen; antenna: the kit has no antenna rules; levels:
  one flat level; faults: none listed). Among them the lock with the
  frozen outline as a goal, the rebuilt check of the committed views, setup
  and hold in every mode at every corner, crossings, equivalence, the bench
  with coverage and mutants, the gate-level simulation, power and static
  drop, DRC and LVS.
- The project's layout checks on the same layout, each with its self-test:
  utilization, keep-out, pin sides, routing layers and SLVT share, clock
  insertion and skew per domain, mode and corner, the scan chain map, the
  static drop per rail, the scan shift simulation, the four-state reset
  simulation and the clock switch on the final netlist with and without the
  layout's delays.
- The release run: SIGNOFF PASS with the release bars, 30 checks passed and the same four not applicable, nothing open.

On the same build, ``make handoff-sdc-check`` passed: the hand-off SDCs give
the same worst setup and hold as the project's constraints in OpenSTA in
every mode and corner, with no warning (runs/handoff_views.rst). Before the
release, and not repeated in it: ``make ci`` on a clean clone of the same
commit (EXIT 0) and the drc check with nine further seeds
(runs/drc_coverage.rst).

Not run, or run in part:

- The DRC deck checks a draw of 61 of the die's 304 windows on each run. Ten
  draws together checked 229 windows, 75.3% of the die, with no fault
  (runs/drc_coverage.rst). The windows left lie mostly over the SRAM rows.
- LVS traces the GDS's metal and vias to every cell pin and compares each
  cell's layout with the kit's, without extracting devices, since the kit
  has no LVS deck.
- The SRAM has a typical-only view. The timing of paths through it (with a
  10% derate at every corner), its power and so the static drop are
  estimates.
- The antenna check has nothing to judge, since the kit has no antenna
  rules.

Weaknesses still listed
~~~~~~~~~~~~~~~~~~~~~~~

- A burst of 24 or more frames without credit, each cut by the next SOF, on
  both client ports overflows the client receive FIFO, and with 40 frames
  RX_OVERRUN reads 79 where the specification asks for 80
  (``make bench-overrun-burst`` fails). It needs a client that breaks the
  credit protocol. The fix waits for the next release of the RTL.
- With the layout's delays at the slow corner, ck_a's own low phase is
  442 ps at the core root and 427 ps at the leaves, under half a ck_a
  period, because the clock path rises and falls at different speeds. The
  mux switches add no shorter phase.
- One mutant survives (the answer FIFO's read-pointer synchronizer). The
  check that backs its explanation runs in the project's bench targets, not
  in the sign-off's bench, which may not look inside the design.
- Only the pipeline model, not the bench, reaches a full write buffer for
  the bank-full hold.
- In shift, the hand-off SDC's port paths differ from the sign-off
  constraints by up to 4.0 ps, since one reference pin serves all three
  corners. OpenSTA with the kit's sequential Liberty times no register
  behind the scan leg in shift, so chip-level timing in shift needs the
  library copies that ``make sta-libraries`` writes (Beryl-FCX integration
  notes, section Views).

Release 1.0.1
-------------

Release 1.0.1 is commit 87d10c8 (tag ``v1.0.1``). It changes the testbench
and the sign-off configuration, not the design: the RTL, the scripts, the
layout, the views and the GDS (same SHA-256 as above) are those of 1.0.

The release run of 1.0 passed on one machine. A clean rebuild of 9842036
on a slower machine then ended in SIGNOFF FAIL, because the gate-level runs
of the directed test on the final netlist gave no verdict within the
sign-off's 20-minute time-out. 1.0.1 moves the counter wrap case of the
directed test into the register run (tb/, commit 87d10c8), so that no run
simulates more than 190 us, and sets ``patience = 3`` in
signoff/beryl_fcx.toml, which gives a gate-level run 60 minutes. No test was
weakened, and the mutants check was run again on the moved case.

From a clean checkout of 87d10c8, ``make signoff`` gave SIGNOFF PASS in 78
minutes (30 checks passed, frozen, antenna, levels and faults not
applicable), with the same figures as 1.0, and the project's layout checks
and their self-tests passed. The slowest gate-level run took 605 s against
its limit of 3,600 s (runs/gate_level_time.rst). The release run
(``--release``) was not repeated on 87d10c8, and the slower machine was not
available to run it again.

Release 1.1
-----------

Release 1.1 is commit 94b745b (tag ``v1.1``).
It fixes the receive overrun of 1.0 as an ECO on 1.0's routed layout: the
RTL and test changes are patches in eco/, applied to copies in the build
folder, so rtl/ and the 1.0 scripts stay as they were and ``make`` still
rebuilds 1.0. The ECO adds 113 cells and 143 spare cells, removes 93 gates
and moves no 1.0 cell (runs/eco1.rst). Its views are in views/eco1/.

The GDS that ``make eco1-handoff`` writes has the SHA-256

::

   7e4f62183bc896f61a6ee0732903899c01fcb5e040692e521fd2b13e7f933394  beryl_fcx.gds

From a clean checkout of 94b745b, the ECO's sign-off in ``make signoff``
and ``signoff run signoff/beryl_fcx_eco1.toml --release`` both gave SIGNOFF
PASS (31 passed, antenna, levels and faults not applicable), and the ECO's
layout checks passed. The 1.0 configuration's run inside the same make
signoff was stopped by the out-of-memory killer while the release run ran
beside it, and passed when run again alone. CI (``.ci/run``) passed on
77f61db, before the last Makefile change, in 991 s.

Open in 1.1: the credit attribution near an R_RDY (``make
eco1-bench-credit`` fails), mutant 1 backed only by a bound check, and the
weaknesses of 1.0 other than the overrun.

Release 1.2
-----------

Release 1.2 is commit d589671 (tag ``v1.2``).
It keeps the design and scripts of 26f7644 and adds the recorded sign-off
figures.
It decides the receive credit at the port, on fc_clk, where the R_RDY's
launch and the SOF are seen in one clock domain, so a frame that reached
the port before its R_RDY left can no longer take the credit. The change is
a second ECO on 1.1's routed layout: eco/eco2_rtl.patch and
eco/eco2_tb.patch apply on top of 1.1's patches, and rtl/, the 1.0 scripts
and the 1.1 patches stay as they were, so ``make`` still rebuilds 1.0 and
1.1. The change did not fit 1.1's spare cells, so the ECO is an all-layer
one: it adds 671 cells and 5 scan flops, removes 316 gates, and moves or
resizes no 1.1 cell (runs/eco2.rst). Its views are in views/eco2/.

The GDS that ``make eco2-handoff`` writes has the SHA-256

::

   3c4c41e106233021f0a0998bcedeff657f5bb5fdeb45a369c215ef57b51b9b12  beryl_fcx.gds

The same rebuild gave 1.1's GDS the SHA-256 of the 1.1 section above.

===========================  ===========  ===========
Figure                       1.1          1.2
===========================  ===========  ===========
Setup, worst                 +108.9 ps    +71.7 ps
Hold, worst                  +9.5 ps      +9.5 ps
Static drop VDD, VSS         1.46, 1.08%  1.46, 1.08%
Power in the workload        63.6 mW      63.6 mW
Cells in the final layout    56,850       57,210
Cell area                    12,203.4     12,244.3 um2
Synthesized cells            45,924       46,014
Mutants caught               28 of 30,    28 of 30,
                             20 of 20     20 of 20
===========================  ===========  ===========

The 1.1 figures are those of 1.1's release run (``release_1_1``) and the
1.2 figures those of ``make signoff RECORD=1`` from a clean checkout of
26f7644 (``release_1_2``). From that checkout ``make signoff`` passed in one
go in 1 h 48 min, with SIGNOFF PASS for beryl_fcx_eco2 and every layout
check passed. ``signoff run signoff/beryl_fcx_eco2.toml --release`` failed
there only in its record check, since the figures were not yet committed,
and on d589671, which commits them, it gave SIGNOFF PASS on the same
build (31 passed; antenna, levels and faults not applicable). CI
(``.ci/run``) passed on d589671 in 1,279 s.

Open in 1.2: the client's LR right behind a credited SOF
(``make eco2-bench-lr`` fails in the bench's client model), the two
surviving mutants, and the weaknesses of 1.0 other than the overrun and
the credit.

Release 1.2.1
-------------

Release 1.2.1 is commit c0b6c3c (tag ``v1.2.1``). It corrects the testbench and keeps 1.2's RTL, scripts, layout,
views and GDS. 1.2's one failing run, ``make eco2-bench-lr`` (the client's
LR on the word right behind a credited SOF), failed because the bench's
client model never sent an LR right behind an SOF. The block answered as
specified (runs/release_1_2_1.rst). eco/eco2_1_tb.patch applies after the
two ECO bench patches: it corrects the model, checks the block's answer to
every client LR against the specification's bound, and adds case
``lr_after_sof`` to the runs ``stall`` and ``gfc16``. The specification now
times the answer to an LR and states how a frame cut by LR is counted.

The GDS that ``make eco2-handoff`` writes is that of 1.2:

::

   3c4c41e106233021f0a0998bcedeff657f5bb5fdeb45a369c215ef57b51b9b12  beryl_fcx.gds

Every figure of the sign-off equals 1.2's (setup +71.7 ps, hold +9.5 ps,
static drop 1.46% and 1.08%, 63.6 mW, 57,210 cells), and so do coverage
(98.4% of lines, 98.0% of branches) and the mutants caught (28 of 30, 20 of
20). From a clean checkout of 04a9ad1, ``make signoff RECORD=1`` passed in
one go in 1 h 31 min with SIGNOFF PASS for beryl_fcx_eco2 (run
``release_1_2_1``, runs/release_1_2_1.rst). The release run ``signoff run
signoff/beryl_fcx_eco2.toml --release`` on c0b6c3c, the release commit, gave
SIGNOFF PASS on the same build (31 passed; lock and record passed; antenna,
levels and faults not applicable; exit 0 in 74 min). CI (``.ci/run``, clean
clone, empty HOME) passed on c0b6c3c in 1,173 s.

Open in 1.2.1: the two surviving mutants and the weaknesses of 1.0 other
than the overrun and the credit. ``make signoff-1.0`` and ``make
signoff-1.1`` were not run for this release.

Release 2.0
-----------

Release 2.0 is commit 672f277 with its records. It is a new full
layout from the RTL on the frozen outline of 187.920 x 150.390 um, in place
of 1.0's layout and the two ECOs on it.

- rtl/ and tb/ hold the changes of 1.1 and 1.2 in place, for the failing
  cases that the ECO records give. The folded RTL's netlist is proved equal
  to 1.2.1's patched RTL both ways (``make fold-proof``), and the bench
  differs from 1.2.1's in one comment. The specification, plan and model
  describe the design in place.
- The core clock root is a NOR3x2 and an INVx13 in place of the OR3x4, the
  core tree is built of SLVT inverters, the fc, line and reg trees of SLVT
  buffers, each core clock pin has one port buffer, the unit clock gates are
  plain (no DC) kinds, and each SRAM hangs on a branch two levels above the
  leaves. The shortest core clock phase rose from 418.2 ps to 464.7 ps by
  the timer and from 427.6 ps to 463.2 ps in simulation, still under
  470.6 ps (runs/clock_path_2_0.rst). Insertion keeps 14.0 ps to the limit
  at 16GFC, against 1.0's 7.6 ps. The design
  review of the path is in Beryl-FCX design review, and its findings C2
  and C3 add two rules for ck_sel to the integration notes.
- Spare cells for every clock domain are placed by the floorplan step (330
  cells in 13 clusters), with a check and a dry count of the past ECOs.
- The ECO flows, patches, configurations and views of 1.1 and 1.2 left
  main. Each earlier release is built from its tag with ``make signoff``.
  The limits copies of eco1, eco2 and eco3 stay, and eco3's hold the limits
  of the next ECO on this layout.

The GDS that ``make handoff`` writes from this commit has the SHA-256

::

   a337e9ca8f502cee9ed00a9e4950083f21e1df792d162516a947b8886074bd0f  beryl_fcx.gds

From a clean checkout of 672f277, ``make signoff RECORD=1`` gave SIGNOFF PASS (29 passed; setup +94.8 ps, hold
+6.9 ps, drop 1.46% and 0.97%, 62.1 mW, 58,792 cells, coverage 98.4% and 98.0%, mutants 28 of 30 and 20
of 20), and every layout check passed but the hand-off SDC check in shift, which failed by 3.54 ps on hold
(run ``release_2_0``). make signoff exited 2, and ``--release`` was not run. CI (``.ci/run``, clean clone,
empty HOME) passed on 8d581af in 818 s.

Open in 2.0: the core clock phase miss, the ck_sel rules that the RTL does not enforce, the two surviving
mutants, the bank-full hold covered only by the model, the DRC windows and
LVS without device extraction, and the shift port paths of the hand-off
SDC.

Release 2.0.1
-------------

Release 2.0.1 keeps the RTL, floorplan, tree
and routing of 2.0, so its GDS is 2.0's, and changes the hand-off and the
records.

- The hand-off writes an SDC for each mode and corner
  (beryl_fcx_MODE_CORNER.sdc), each with the reference pins that the
  project's constraints take at that corner. An integrator times a mode and
  corner with its Liberty view and its SDC. The three per-mode SDCs of 2.0
  are gone.
- ``make handoff-sdc-check`` judges the worst slack of all paths, from the
  inputs, to the outputs and of each interface, within 1 ps. On the 2.0
  layout 2.0's per-mode files differ by up to 10.81 ps (shift, fast corner,
  client inputs), and 2.0.1's files by 0.00 ps in every row.
- ``make clock-structures`` rebuilds the clock structures of the
  clock-path record, and ``make docs-check`` joins ``make ci``.
- The worst path of each mode is excerpted in Release 2.0.1: worst paths by
  mode.

The GDS that ``make handoff`` writes from the release commit has the
SHA-256 of 2.0:

::

   a337e9ca8f502cee9ed00a9e4950083f21e1df792d162516a947b8886074bd0f  beryl_fcx.gds

From a clean checkout of c1d58bd, ``make signoff RECORD=1`` gave SIGNOFF
PASS (29 passed), every layout check and self-test passed, and it exited 0
in 98 min (run ``release_2_0_1``). Every sign-off figure equals 2.0's:
setup +94.8 ps (gfc32, slow corner), hold +6.9 ps (shift, fast corner),
drop 1.46% and 0.97%, 62.1 mW, 58,792 cells, coverage 98.4% and 98.0%,
mutants 28 of 30 and 20 of 20. On the release commit 92d0848 (tag
``v2.0.1``), which holds these records, ``signoff run
signoff/beryl_fcx.toml --release`` on the same build gave SIGNOFF PASS (30
passed, the record among them; frozen, antenna, levels and faults not
applicable) in 85 min. CI passed on 92d0848 in 913 s.

Open in 2.0.1: the core clock phase miss (464.7 ps by the timer, 463.2 ps
in simulation, slow corner, against 470.6 ps), the ck_sel rules C2 and C3
that integration keeps and the RTL does not enforce, the two surviving
mutants, the bank-full hold covered only by the model, the DRC deck's
sampled windows and LVS without device extraction.

Release 2.1
-----------

Release 2.1 is the current release. It mends two faults of the RTL that
simulation at the ports found in 2.0.1, and lays the block out again from
that RTL with the flow, floorplan, clock path and limits of 2.0.

- A line reset just after an emulated command no longer lets a forwarded
  frame leave ahead of the local answer. The hold that keeps forwarded
  frames back until the answer of a command already decided has started is
  kept through the reset and its sweep. The pace_window part of the hold
  still ends at a core, line or fc_clk reset.
- A core reset no longer ends a register handshake. The register side is
  reset by reg_rst_n only, an access whose rg_ack is up keeps rg_ack and
  rg_rdata until the host lowers rg_req and is done once, and one not yet
  acknowledged completes after the sweep.
- The bench has a case for each (answer_after_line_reset in the resets
  run, core_reset_access in the registers run). Both fail on 2.0.1's RTL
  and pass on 2.1's.
- The specification and the integration notes were corrected where they
  were false, in conflict or silent, and the integration notes give the
  clock, supply and scan figures of the 2.1 layout.
- The ECO scripts and patches of 1.1 and 1.2 are kept in eco/, outside make
  and CI, and run at commit c0b6c3c. ``make fold-proof`` takes 2.0's RTL
  from the history and passed, with its self-test, at d113359.

The GDS that ``make handoff`` writes from dd06a57:

::

   6895b21668a23460d92db89ad5dbe9074cd0a4652a1e34e91fa642c3c7fd9880  beryl_fcx.gds

From a clean checkout of dd06a57, ``make signoff RECORD=1`` gave SIGNOFF
PASS (28 passed), every layout check and self-test passed, and it exited 0
in 122 min (run ``release_2_1``): setup +107.1 ps (gfc32, slow corner),
hold +1.6 ps (shift, fast corner; +10.1 ps in gfc32 and gfc16), core
insertion 339.5 and 342.7 ps, skew 42.4 ps, drop 1.74% and 1.24%, 61.8 mW,
59,801 cells, coverage 98.5% and 97.5%, mutants 28 of 30 and 20 of 20.
The release commit is 8e7204f (tag ``v2.1``), which holds these records and
rewrites two loops of the new bench cases that the simulator warned about.
On it ``signoff run signoff/beryl_fcx.toml --release`` on the same build
gave SIGNOFF PASS (30 passed, the lock and the record among them; frozen,
antenna, levels and faults not applicable) in 90 min. CI passed on 8e7204f
in 1,437 s.

Open in 2.1: the core clock phase miss (462.8 ps by the timer, 464.9 ps in
simulation, slow corner, against 470.6 ps), the ck_sel rules C2 and C3
that integration keeps and the RTL does not enforce, the two surviving
mutants, the bank-full hold covered only by the model, the DRC deck's
sampled windows and LVS without device extraction.
