Layout closure round
====================

The first whole sign-off left seven checks open. A second whole run at the
start of this round, on the committed flow and the RTL of beb1b75, gave the
same picture: SIGNOFF OPEN with 22 checks passed and crossings, electrical,
clocks, ir, drc, mutants and record open. This record covers the trial
layouts that closed them, each built with ``make BUILD=build/flow_expN gds
routed-timing`` and judged with ``signoff run --only`` on that folder
(``-D flow=...``). The whole run on the result is in ``final_signoff.rst``.

Starting point
--------------

::

   fail unlisted/gfc32: 20892 crossings with no [[crossing]] entry
   fail reset/core_rst_n: core_rst_n to u_chain.buffer_valid[0]: stage 1 of 2 (u_chain.buffer_valid[0])
        must feed one flip-flop of its own clock and nothing else, and feeds clockgate$_843.ENA ...
   fail slew/gfc32/SS: 20 pins over; worst rebuffer525/A 0.3427 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: line_rst_n
   fail drop/VDD: 2.0843 % (at most 2), 14.6 mV at hold5193 (62.829, 3.51)
   fail rule/M6.W.2: 16 of 'Max. vertical width of M6 : 640nm' at (75.43, 126.00) ...

Causes and fixes
----------------

- Reset crossing. reset_sync also gated its output with the raw reset, a
  change made earlier so that random start states in simulation were reset
  without an edge. The raw reset therefore reached the D pin of every
  synchronously reset register. The output is the flop alone again, and the
  testbenches let the resets fall just after time zero.
- The other crossings had no entries. They are listed by scheme in the
  sign-off configuration, with the chain ends at scan_out first, since their
  data would otherwise take the FIFO entry and fail it.
- Slew. The 20 pins lay on nets that repair buffered before routing. Each
  routed repair round now starts with ``repair_design -slew_margin 5``.
- Port buffer. Setup repair at placement had removed line_rst_n's buffer. The
  placement stage now puts one back on any port without it and holds the net.
- M6 width. The stacks from the SRAM grid's M5 stripes to the 1.6 um M8
  straps left M6 pads 1.54 um tall. They keep to seven rows of cuts (0.52 um).
- Drop. The rows along the south edge lay 12 um from the first M8 strap.

Trials
------

``exp3`` added the RTL of the clock cut (see the four-state check in
``final_signoff.rst``) and held the clock wrapper cells against repair.
Repair had replaced the ck_a leg's ICGx2 SLVT gate by an ICGx5 of another
flavour in every earlier layout, first_signoff included. It cleared
crossings (18 of 18), electrical, slack and the sampled DRC, but showed two
new misses:

::

   fail slew/gfc32/TT: 93.133 ps (at most 60), u_pending.bank_data[132]$_DFF_P_/CLK; 58 of 21926 pins over
   fail drop/VSS: 2.4403 % (at most 2), 17.1 mV at clkbuf_leaf_67__022442_ (158.868, 22.68)
   fail drop/VDD: 2.8236 % (at most 2), 19.8 mV at u_iu_decode.window_last[12]$_DFF_P_ (41.121, 142.29)

and the clock report put the core at 363.4 ps against 350. The latest pins
were the SRAM clock pins, hung on leaf nets after the tree: two pending banks
shared one leaf at 363 ps, and that leaf's flops had slow edges. In
``exp4`` each SRAM joins a branch net one level above the leaves, one SRAM a
branch (342.9 ps).

The drop map of ``exp3`` put the worst cells beside the SRAMs, where the M7
straps stop and a rail ran 20 um to the next strap of its net. ``exp5`` set
M7 to 10 um for each net. Its workload on the netlist then failed:

::

   error: 76556.303 ns: device 3 word a3073a2ebe64cabf, expected 4000000040002000

Every failing device was in bank 3, whose clock pin had been joined to a
branch behind a clock gate, so the sweep after reset never wrote it. The
branch choice now walks up to the root and skips any branch behind a gate.
``exp6`` passed power, drop and clock slew.

======  =====================================  ==========  ===========  ==========  ========  =========
Run     Change                                 ck_a setup  Core insert  Core skew   Drop      Clock slew
                                               (ps)        (ps, SS)     (ps, SS)    (worst)   (ps, TT)
======  =====================================  ==========  ===========  ==========  ========  =========
start   committed flow, RTL beb1b75            +80.2       327.8        48.8        2.08%     65.5
exp3    new RTL, flow fixes, clock cells held  +133.5      363.4        63.8        2.82%     93.1
exp4    SRAM clocks on branch nets             +74.9       342.9        54.5        n/a       n/a
exp5    M7 straps every 10 um                  +52.3       344.9        37.6        n/a       n/a
exp6    branches behind a gate skipped         +128.8      342.4        34.9        1.46%     25.2
======  =====================================  ==========  ===========  ==========  ========  =========

Setup is the flow's extracted figure for ck_a in gfc32 after the routed
repair rounds; the start row's insertion is from ``first_signoff``. Paths
through the SRAMs rest on its typical-only view, so their slack is an
estimate. The drop counts 3 mW per SRAM.

Unchecked
---------

``exp4`` and ``exp5`` were not taken through the drop and clock checks.
The DRC deck ran on 61 of the die's 304 windows.
