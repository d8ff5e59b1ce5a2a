Runs
====

Beryl-FCX is laid out as one flat block, ``beryl_fcx``, with eight
fakeram_256x64 macros. These notes keep the runs of the layout flow that
decided something. ``runs.csv`` has one row for each, and each has a record
beside it. The commit is that of the RTL, which the first five runs predate:
they ran on the RTL before it was committed. Slacks are setup at the slow
corner in gfc32 with ideal clocks, before the clock tree, and hold is the
worst over all groups at both corners. Overflow is the
density overflow at the end of global placement. The DRC column counts the
router's violations, for the routed runs only. In the routed rows the slacks
are the flow's extracted figures with the clock tree, and hold is the worst
over all modes; the ``final_signoff`` row takes hold from the sign-off run.
Cell counts of routed rows include the clock tree and the hold buffers.

The timing of paths through the SRAMs rests on its typical-only view with a 10%
derate, so those figures are estimates.

Records
-------

- ``first_placement.rst``: the first run of the full RTL through detailed
  placement.
- ``power_grid_via_stacks.rst``: why M7 straps join the rails to the M8 and M9
  grid.
- ``scan_si_tie.rst``: why SI takes the flop's own D until the chains are
  stitched.
- ``synthesis_clock_legs.rst``: why synthesis cuts the clock legs that gfc32
  holds off.
- ``clock_gating.rst``: register enables as kit clock gates, with and
  without.
- ``exch_depth.rst``: placed cell counts at EXCH_DEPTH 16, 32 and 48.
- ``placed_equivalence.rst``: the proof of the placed netlist against the
  RTL, and its self-test.
- ``rtl_fixes.rst``: the whole flow on the RTL fixes of commit 115fbdd,
  with the worst paths of every clock.
- ``first_signoff.rst``: scan chains, clock trees, routing, GDS and the
  first whole sign-off run.
- ``layout_closure.rst``: the trial layouts that closed the crossings, slew,
  port buffer, clock slew, drop and M6 width misses.
- ``final_signoff.rst``: the whole sign-off run on the closed layout, with
  the project's own layout checks.
- ``insertion_margin.rst``: the stages of the core tree's latest path, and a
  trial with every unit clock gate SLVT.
- ``drc_coverage.rst``: the DRC deck on nine further draws of windows, and
  how much of the die the ten runs checked together.
- ``mutant_tests.rst``: tests for the three surviving mutants, and a fault
  of the receive path that one of them found.
- ``clock_switch_netlist.rst``: the clock switch on the final routed netlist,
  with the layout's delays and without.
- ``handoff_views.rst``: timing views per mode and corner, self-contained
  constraints, and their check in OpenSTA.
- ``release_1_0.rst``: make signoff and the release run from a clean checkout
  of the release commit.
- ``eco1.rst``: the receive overrun fix as an ECO on the 1.0 layout, with
  spare cells, and the sign-off of release 1.1.
- ``eco2.rst``: the receive credit decided at the port, as a second ECO on
  the 1.1 layout, with the count against the spare cells, the layout
  picture, the worst paths and the sign-off of release 1.2.
- ``release_1_2_1.rst``: the cause of the failing link-reset run in the
  bench's client model, the corrected bench, the router's and the
  sign-off's parasitics on 1.2's worst path, and the sign-off of release
  1.2.1.
- ``gate_level_time.rst``: the gate-level run that timed out on a slower
  machine, the split of the directed test, and the wall time of every
  gate-level run in a whole sign-off.
- ``clock_path_2_0.rst``: the core clock path of 2.0 built to keep both
  phases of ck_a, the structures tried (``make clock-structures``), and the
  route of the latest core sink.
- ``release_2_0.rst``: the new full layout of 2.0 with both ECOs in place,
  spare cells, and its sign-off.
- ``release_2_0_1.rst``: the hand-off SDC for each mode and corner, its
  check before and after, and the sign-off of release 2.0.1.
- ``worst_paths_2_0_1.rst``: the worst setup and hold path of each mode on
  the 2.0 layout, and what limits each.
- ``release_2_1.rst``: the two RTL faults of 2.0.1 (the answer's hold
  across a line reset, the register handshake across a core reset), their
  bench cases before and after the repair, the new layout and its sign-off.

Outline
-------

The outline was computed by the floorplan step from the synthesized netlist
until the RTL was frozen, and is a fixed figure of that step since. Its
derivation is in Beryl-FCX floorplan and clocking, section Outline. The first
runs, without clock gates, had a core of 200.178 x 160.110 um.
