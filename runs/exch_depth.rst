Sizing: EXCH_DEPTH against the planned 50,000 cells
===================================================

EXCH_DEPTH sets the number of entries of the exchange table in status_recon,
between 16 and 48, and is the one lever on the size of the block. ``make
place`` built the RTL of commit 72300ff at 16, 32 and 48 with clock gating
on, through scan flops and detailed placement, with the parameter set from
make and the RTL untouched:

::

   make place BUILD=build/flow_depth16 EXCH_DEPTH=16
   make place BUILD=build/flow_depth48 EXCH_DEPTH=48

The run at 32 is the default build (``clock_gating.rst``). Placed cells
exclude taps and the eight macros, and include the scan flops, the port
buffers and the buffers and sizes of repair.

==========  ==========  =========  ===========  ============  ===============  ============
EXCH_DEPTH  Synthesis   Registers  Placed       Off 50,000    Core (um)        ck_a WNS
                                   cells                                       gfc32
==========  ==========  =========  ===========  ============  ===============  ============
16          44,932      21,254     48,837       -2.3%         186.192 x        +97.7 ps
                                                              149.040
32          45,740      21,766     49,769       -0.5%         187.596 x        +111.2 ps
                                                              150.120
48          46,762      22,278     50,841       +1.7%         188.838 x        +68.7 ps
                                                              151.200
==========  ==========  =========  ===========  ============  ===============  ============

Each 16 entries add 512 registers and about 1,000 placed cells. The value 32
comes nearest the plan, 231 cells short of it, and stays the RTL default. The
planned size of 50,000 placed cells stands as it is. The count holds only
with clock gating: without it the same RTL places 79,008 cells at 32.

The SLVT share stays between 5.6% and 6.2% at all three depths, and the
worst hold slack with ideal clocks is -2.7 ps in each.

The RTL fixes of commit 115fbdd changed the counts only a little, and 32
stays the nearest:

==========  ============  ============  ============
EXCH_DEPTH  Placed cells  Off 50,000    ck_a WNS
==========  ============  ============  ============
16          48,985        -2.0%         +67.4 ps
32          49,938        -0.1%         +130.1 ps
48          51,081        +2.2%         +124.8 ps
==========  ============  ============  ============

Not checked: the counts after the clock tree and hold repair, which will add
buffers.
