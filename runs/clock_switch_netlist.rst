Clock switch on the final netlist
=================================

The clock-switch test runs the final routed netlist from X, with the kit's
cell models, the project's SRAM model and the delays of one corner's SDF.
All four resets are asserted from time 0. The testbench runs on ck_a,
switches to ck_b and back, each switch with traffic quiesced, and checks
traffic after each: register writes, read-backs, ID, STATUS, all 16
counters and two device words, one forwarded frame from the line to each
client, and on each port three FC-SB commands with their data and status,
all against the reference model. It watches the output of the core clock
root and 48 leaf pins, which are the eight SRAM clock pins and the first
flop on each of 40 leaf nets spread over the tree, 20 of them behind unit
clock gates. The probes are traced from the netlist on every run, so a new
root cell or tree is followed as long as the root keeps its instance name
(u_clocking.u_core_root.u_cell) and its output Y.

Targets
-------

=================================  ===========================================
Target                             Run
=================================  ===========================================
``clock-switch-netlist-slow``      the test with the SDF of one corner,
``clock-switch-netlist-typical``   written from the final database beside
``clock-switch-netlist-fast``      the netlist
``clock-switch-netlist``           all three, side by side, and every
                                   corner's verdict at the end
``clock-switch-netlist-selftest``  the bad cases below
=================================  ===========================================

``NETLIST`` names the netlist, and the database is the ``.odb`` beside it.
``NETLIST_BUILD`` is the folder of the copies, SDF files and logs. Release
1.2's layout is checked with::

   make clock-switch-netlist NETLIST=build/eco2/final.v NETLIST_BUILD=build/eco2/clock_switch

Judgement
---------

Every high and low phase at the root and at each leaf probe, in every stage,
is judged against half a ck_a period, 470.588 ps, as it stands. A target
fails on one short phase, on a bench error or on an unknown level at a
probe. The testbench runs at a precision of 1 fs, and its ck_a has high and
low phases of exactly 470.588 ps. It measures its own ck_a as well and fails
if that is under the limit, so a short phase is always the design's.

The SDF is written per corner in picoseconds with four decimals. The
simulator rounds each value to the run's 1 fs, not to the 10 ps of the cell
models. A case of two buffers and a wire gave 47.510 ps at 1 fs where the
SDF adds up to 47.509 ps. Every cell of the netlist is matched. The rows of
arcs that the timer leaves out hold 0 (787 at 1.2's slow corner). There
they are reset arcs of flops, spare cells and arcs from constants, among
them the tied-low leg of the clock cuts (u_cut_a, u_cut_b), and none lies
on the path that ck_a or ck_b takes in the test.

A switch check is reported beside the verdict. It takes each pin's ck_a
phases before the first switch as that pin's reference, and lists a phase
after a switch that is under the limit and more than 5 ps under the
reference. It tells a fault of the mux from the clock path's own shortening
of ck_a, and it counts toward no verdict but the self-test's.

Release 1.2
-----------

The command above was run on 1.2's final layout (build/eco2, the second
ECO). Every corner fails. Traffic was clean after every switch, and the
switch check passed at every corner:

::

   slow: CLOCK SWITCH NETLIST FAIL: 313491 phase faults, 0 bench errors; shortest phase 427.593 ps, the low phase of u_client_tx1.forward_held[66]$_DFF_P_/CLK on clknet_leaf_133__022442_, on ck_a after the reset
   typical: CLOCK SWITCH NETLIST FAIL: 313491 phase faults, 0 bench errors; shortest phase 441.654 ps, the low phase of u_pending.bank_data[16]$_DFF_P_/CLK on clknet_leaf_124__022442_, on ck_a after the reset
   fast: CLOCK SWITCH NETLIST FAIL: 313491 phase faults, 0 bench errors; shortest phase 448.799 ps, the low phase of u_pending.bank_data[16]$_DFF_P_/CLK on clknet_leaf_124__022442_, on ck_a after the reset

Shortest phases in ps, with the longest low phase at the root within 50 ns
of each switch:

=======  =====================  =========  ========  ===========  ==========  ========
Corner   Stage                  Root high  Root low  Leaves high  Leaves low  Handover
=======  =====================  =========  ========  ===========  ==========  ========
slow     on ck_a after reset    499.836    441.340   507.166      427.593
slow     switched to ck_b       499.836    441.340   507.166      427.593     3,969.5
slow     switched back to ck_a  499.836    441.340   507.166      427.593     1,147.3
typical  on ck_a after reset    488.414    452.762   494.394      441.654
typical  switched to ck_b       488.414    452.762   494.394      441.654     3,981.3
typical  switched back to ck_a  488.414    452.762   494.394      441.654     1,158.7
fast     on ck_a after reset    482.991    458.185   488.033      448.799
fast     switched to ck_b       482.991    458.185   488.033      448.799     3,986.9
fast     switched back to ck_a  482.991    458.185   488.033      448.799     1,164.2
=======  =====================  =========  ========  ===========  ==========  ========

The shortest leaf phases are at the same pins in every stage:

=======  ==============================================  ============================================
Corner   Shortest leaf high                              Shortest leaf low
=======  ==============================================  ============================================
slow     u_chain.u_chain_state_bank2.u_macro/clk         u_client_tx1.forward_held[66]$_DFF_P_/CLK
typical  u_chain.u_chain_state_bank2.u_macro/clk         u_pending.bank_data[16]$_DFF_P_/CLK
fast     u_chain.u_chain_state_bank2.u_macro/clk         u_pending.bank_data[16]$_DFF_P_/CLK
=======  ==============================================  ============================================

Every ck_a low phase at the root is short, in all three stages (all 5,312
before the first switch at the slow corner, with 148,724 at the leaf
probes). The stage on ck_b holds the two ck_a low phases at the root before
the handover, so its shortest figures are ck_a's. ck_b's own phases are
longer.

The cause is the clock path's unequal rise and fall delays. The path
passes a rising edge sooner than a falling one, so ck_a's low phase shrinks
on its way to the leaves and its high phase grows. The root's OR3x4 alone
takes 26 ps off the low phase at the slow corner:

=======  =============  =============  ===============  ==================
Corner   OR3x4 A to Y,  OR3x4 A to Y,  Root behind      Leaves behind the
         rise (ps)      fall (ps)      ck_a (ps)        root (ps)
=======  =============  =============  ===============  ==================
slow     28.1           53.9           84.1             195.9 to 220.2
typical  19.2           36.6           62.1             152.9 to 172.0
fast     14.4           27.7           50.3             127.6 to 146.0
=======  =============  =============  ===============  ==================

At the earlier resolution of 1 ps, with a 470/471 ps ck_a in the
testbench, the same slow-corner miss read 442 ps at the root and 427 ps
at the leaves.

Release 1.0
-----------

The same targets on 1.0's final layout (build/flow) give figures within
0.05 ps of 1.2's and fail in the same way. They are equal in every stage:

=======  =========  ========  ===========  ==========
Corner   Root high  Root low  Leaves high  Leaves low
=======  =========  ========  ===========  ==========
slow     499.804    441.372   507.120      427.592
typical  488.404    452.772   494.374      441.689
fast     482.991    458.185   488.021      448.836
=======  =========  ========  ===========  ==========

Self-test
---------

``make clock-switch-netlist-selftest`` runs four bad cases on the slow
corner's SDF, and each must fail for its own reason:

- The cross-coupling of the select synchronizers is cut in a copy of the
  netlist, so both legs pass their clock for a while after the switch back
  to ck_a. With the delays, the switch check must fail there at the root,
  and on nothing in the stage on ck_b, with no bench error.
- The same copy without delays must show a short low phase at the root on
  the switch back and no phase fault before it.
- The real netlist run without an SDF, but claiming delays, must fail on
  that alone. It shows no phase fault, which also shows that phases of
  exactly 470.588 ps pass.
- The real netlist without delays, with the testbench's ck_a at the 0.941 ns
  period of earlier testbenches, must fail on the testbench's own ck_a,
  whose phases are then 88 fs short.

It passed on both layouts. From 1.2's:

::

   SWITCH FAULT 11252.897 ns, switched back to ck_a: core clock root u_clocking.u_core_root.u_cell/Y low phase of 206.128 ps, under 436.340 ps
   switch check: fail, 29 phases after a switch more than 5 ps under ck_a's own at the pin
   PHASE FAULT 11271.637 ns, switched back to ck_a: core clock root u_clocking.u_core_root.u_cell/Y low phase of 235.588 ps, under 470.588 ps
   error: 16366.303 ns: the clock path shows no delays, though the run was to have the layout's
   ck_a at the testbench: shortest high 470.500 ps, low 470.500 ps
   error: 16346.303 ns: the testbench's ck_a has a phase under 470.588 ps

Run time
--------

Writing one corner's SDF takes 3 to 4 s, and one simulation 7 to 8 s at a
peak of 0.5 GB. ``make clock-switch-netlist`` took 15 s on 1.0's layout
from an empty folder, three corners side by side, and the self-test 18 to
21 s.

Not covered
-----------

- Only one phase between ck_a and ck_b is tried (ck_b's edges 235 ps into
  ck_a's low phase).
- Timing checks are off, and 48 of the 14,469 core clock pins of 1.2's
  layout are watched.
- The cells are simulated with the RVT models, with the delays of the real
  flavours from the SDF.
- The SDF takes the later value of each delay at a corner. Each corner's
  extraction uses the kit's single set of RC rules.
