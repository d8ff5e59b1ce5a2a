Beryl-FCX release 1.0
=====================

Release 1.0 is the Beryl-FCX block as commit 9842036 (tag ``v1.0``)
builds it: the FICON channel-extension engine in ASAP7, one flat block
``beryl_fcx`` of 187.920 x 150.390 um with eight fakeram_256x64 macros,
signed off at 1.0625 GHz in gfc32, gfc16 and shift.

Contents
--------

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
------

From a clean checkout of 9842036 we ran ``make signoff`` and then
``signoff run signoff/beryl_fcx.toml --release`` (run ``release_1_0``):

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
-----------------------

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
