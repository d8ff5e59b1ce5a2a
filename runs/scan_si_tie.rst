Scan swap: where SI goes before stitching
=========================================

After the floorplan, every DFFHQNx flop of the full RTL (21,059 of them) is
swapped for the SDFHx flop of the same drive and flavour, with SE on scan_en.
The chains are stitched by location after global placement, so until then SI
needs some connection.

What was tried first
--------------------

The first scan swap tied every SI to one TIELO cell. Repair then put 21,090
buffers behind the tie cell to meet the fan-out and slew limits of that one
net (the lines are kept under ``tools/``).

==========================  ======================  ======================
Figure                      SI on one tie-low net   SI on the flop's own D
==========================  ======================  ======================
Placed cells                101,172                 79,741
Standard-cell area          14,295.6 um2            13,348.3 um2
ck_a WNS in gfc32           -5.0 ps                 3.8 ps
ck_a TNS in gfc32           -10.9 ps                0.0 ps
==========================  ======================  ======================

Fix
---

SI now takes the net of the flop's own D. The flop then loads D whatever
scan_en is, so the swap changes no function in any mode, adds no cell, and
leaves placement as it was. Stitching replaces these connections. The
floorplan check counts a flop as stitched only when its SI comes from another
scan flop or a scan input, so it will tell when that has been done.

Not checked yet: the chains themselves and the shift simulation.
