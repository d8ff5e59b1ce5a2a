Clock switch on the final netlist
=================================

The clock-switch test on the RTL judges the mux's behavioural models.
``make clock-switch-netlist`` ran it on the final routed netlist as well,
from X, with the kit's cell models and the project's SRAM model (commit
b441e48, on the final layout of commit f4d454a, identical to that of
``final_signoff``). All four resets are asserted from time 0. The bench runs
on ck_a, switches to ck_b and back, each switch with traffic quiesced, and
checks traffic after each: register writes, read-backs, ID, STATUS, all 16
counters and two device words, one forwarded frame from the line to each
client, and on each port three FC-SB commands with their data and status,
all against the reference model. It watches the OR at the core tree's root
and 48 leaf pins (the eight SRAM clock pins and one flop on each of 40 leaf
nets, 20 behind unit clock gates).

The run with the layout's delays annotates an SDF of the slow corner, written
from the final database. The simulator matched all 56,604 cells and applied
every cell delay, and every wire but the 328 into output ports. The root
lags ck_a by 84 ps and the leaves lag the root by 196 to 220 ps. Shortest
phases in ps:

=========================  =========  ========  ===========  ==========  ========
Stage                      Root high  Root low  Leaves high  Leaves low  Handover
=========================  =========  ========  ===========  ==========  ========
On ck_a after the reset    499        442       505          427
Switched to ck_b           499        442       505          429         4,910
Switched back to ck_a      499        442       505          427         1,147
=========================  =========  ========  ===========  ==========  ========

ck_a's own low phase reaches the root at 442 ps and the leaves at 427 ps,
under half a ck_a period, before any switch. The clock path's rise and fall
delays differ (the OR3x4 rises in 28 ps and falls in 54 ps at the slow
corner), which shortens one phase of every clock through it. The limit of
470 ps therefore cannot hold for ck_a itself on the laid-out tree. The run
with delays takes each pin's ck_a phases before the first switch as its
reference, and fails a later phase that is under 469.5 ps and more than 5 ps
under that reference. Both switches passed: no phase came shorter than
ck_a's own, and the low phase at the handover lasted 4.9 ns and 1.1 ns.

A second run without delays judges every phase against 469.5 ps as it
stands, since the bench's ck_a has a 470 ps high and a 471 ps low phase at
its 1 ps resolution. It passed, with 470 ps high and 471 ps low at the root
and every leaf in every stage.

The self-test cuts the cross-coupling of the select synchronizers in a copy
of the netlist. Both runs then fail on the switch back to ck_a and on
nothing before it, and a run that claims delays without an SDF fails on
that alone:

::

   PHASE FAULT 11252.675 ns, switched back to ck_a: core clock root u_clocking.u_core_root.u_cell/Y low phase of 0.206 ns, under 0.4370 ns
   PHASE FAULT 11213.069 ns, switched back to ck_a: core clock root u_clocking.u_core_root.u_cell/Y low phase of 0.236 ns, under 0.4695 ns
   error: 16286.303 ns: the clock path shows no delays, though the run was to have the layout's

Not covered: only one phase between ck_a and ck_b is tried (ck_b's edges
235 ps into ck_a's low phase), timing checks are off, and 48 of the 14,458
core clock pins are watched. Only the slow corner's delays are covered by
the make target. The typical and fast corners are not covered, since no make
target runs them and no record gives their phases.
The cells are simulated with the RVT models, with the delays of the real
flavours from the SDF.
