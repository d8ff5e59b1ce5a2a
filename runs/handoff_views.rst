Hand-off views
==============

The hand-off now writes a Liberty view for each mode at each corner, one
session each, and a self-contained SDC for each mode. The SDC generator
inlines the mode's constraint files word for word and replaces each call of
the sign-off helper by the reference pin that the helper picks on the final
layout with the slow, typical and fast parasitics loaded. The targets below ran
it on the final layout of commit f4d454a, identical to that of
``final_signoff``:

::

   make handoff BUILD=build/flow_det HANDOFF=build/handoff_det
   make handoff-sdc-check handoff-sdc-check-selftest BUILD=build/flow_det HANDOFF=build/handoff_det

The first generator ran in the router's timer. In shift it picked a core
register that OpenSTA, the timer of sign-off, sees with no rising scan_clk
edge, and OpenSTA then left every port of that mode unconstrained without a
warning. The cause is in the kit's clock gates: the fall arc from CLK to
GCLK carries the open gate's condition, and with it OpenSTA passes no rising
edge through a gate that case analysis holds open. In shift only 844 of the
21,934 register clock pins saw a rising scan_clk edge. The generator and the
check now run in OpenSTA on copies of the sequential libraries without that
condition (``make sta-libraries``), and every register is timed in shift.

Worst slack in ps, session A with the project's constraints and session B
with the hand-off SDC alone, on the hand-off netlist and SPEF:

=====  =======  ==============  =============  ============  =============
Mode   Corner   Setup, A and B  Hold, A and B  Ports, B - A  Warnings in B
=====  =======  ==============  =============  ============  =============
gfc32  slow     129.63          34.83          +0.80         none
gfc32  typical  379.98          19.70          +0.47         none
gfc32  fast     502.55          11.38          +0.27         none
gfc16  slow     219.31          34.83          +0.80         none
gfc16  typical  459.32          19.70          +0.47         none
gfc16  fast     591.63          11.38          +0.27         none
shift  slow     544.57          34.83          -4.00         none
shift  typical  672.41          19.70          -2.89         none
shift  fast     745.74          11.38          -2.38         none
=====  =======  ==============  =============  ============  =============

A and B agree to 0.00 ps in worst setup and hold in every row, and no
session B printed a warning. The ports column gives the largest difference
of the worst slack from the inputs or to the outputs, which the check
prints and does not judge: one reference pin serves all three corners,
where the project's constraints pick the pin nearest the mean at each corner
alone, and in shift no register lies within 1 ps of scan_clk's mean arrival
at every corner. These figures differ from the sign-off's by a few
picoseconds (gfc32 setup at the slow corner 129.6 against 135.1 ps) because
they time the hand-off SPEF, where the sign-off extracts its own.

With the line outputs given 1,900 ps in place of 800 in a copy of the gfc32
SDC, the check failed for that alone:

::

   HANDOFF SDC FAIL gfc32 slow: setup slack differs by -351.64 ps (A 129.63, B -222.02), more than 1 ps
   the check finds the wrong line budget, as it must

The shift views hold 1,336 arcs related to scan_clk, where the gfc32 view
holds one, so chip-level timing in shift takes the shift views. The views
that integration reads without building (the abstract, nine Liberty views
and three SDCs) are committed in views/, and the sign-off's rebuilt check
holds them equal to a fresh ``make handoff``. The netlist, the GDS and the
SPEF are not committed.

Since release 2.0.1 the hand-off writes one SDC for each mode and corner,
each with the reference pins that the project's constraints take at that
corner, and the check judges the port rows too (Release 2.0.1, section
Hand-off constraints). An integrator reads beryl_fcx_MODE_CORNER.sdc with
beryl_fcx_MODE_CORNER.lib.
