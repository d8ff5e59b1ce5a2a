Power grid: rails to M9 through M7
==================================

The plan puts the supply on M1 and M2 rails and on M8 and M9 straps, with the
block pins on M9. The first grid joined the M2 rails straight to the M9 straps
by via stacks, on the floorplan of the full RTL (200.178 x 160.110 um), with
straps 1.6 um wide at a 20 um pitch on both layers.

What failed
-----------

The grid generator stopped with 43 stretches of rail that it could not join to
the straps (the lines are kept under ``tools/``). The M8 straps run across the
block in the same direction as the rails. A stack from a rail up to M9 has to
land on M8, and under an M8 strap of the other net it would short, so every
rail that lies beneath a strap has no way up anywhere along its length.

Fix
---

Thin vertical straps on M7 (0.544 um) now lie under the M9 straps. The rails
meet them through stacks of V2 to V6, which pass no M8 metal, and M7 meets M8
and M8 meets M9 where they cross. The via arrays take a cut pitch of 78 nm up
to V7 and 114 nm on V8, as the kit's spacing rules need.

============================  ========================  =======================
Figure                        Rails straight to M9      Rails through M7
============================  ========================  =======================
Grid built                    no                        yes
Unjoined channels             43                        0
Supply pins                   (none written)            M9 only
check_power_grid VDD, VSS     not reached               connected
============================  ========================  =======================

The first straps start 1 um east and north of the keep-out, so the corner has
no strap, via or pin on any layer. The grid generator also writes pins where
the rails and the SRAM stripes meet the die edge. The flow removes those, so
that the block's supply pins are on M9 alone.

Not checked yet: static IR drop against the 2% limit, which needs the power
of a routed layout. M7 carries supply only under the M9 straps, about 5% of
its tracks.
