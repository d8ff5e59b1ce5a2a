Beryl-FCX design review
=======================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below comes
with a concrete failing case. The plan was then fixed, and each row names the
test or run that covers the fix. A second review of the plan added the rows
S1 to S6. Rows are added as the design changes.

Severity is high where a requirement or sign-off would be missed or the
design would be functionally wrong, and medium where the cost is area,
margin or a clear risk.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The reconciler wrote a whole chain-state word built from an old copy, so
       a unit check returning during a chain either overwrote the chain's later
       updates or was itself lost or presented twice.
     - high
     - The chain engine is the only writer. The reconciler posts its update as
       a C0 request and it is read, forwarded and merged like an IU.
     - pipeline model (no error); bench run ``collide`` (remote status
       against the next command for the same device): passes
   * - R2
     - A write in C4 and a read in C1 met on one single-port bank, and an IU
       three cycles behind another for the same device read before the earlier
       write landed.
     - high
     - One access per bank per cycle with reads first, a two-entry write buffer
       per bank, and a C2 compare over C3, the buffer and the last drained
       write, youngest first.
     - pipeline model; bench run ``collide`` (same device from both ports,
       two devices of one bank); cases ``drained_write`` and ``bank_burst``
       of run ``directed``; RTL assertions on bank accesses and buffer fill
       in every run: all pass. The ports cannot produce the burst that fills
       a write buffer, so only the pipeline model covers the bank-full hold.
   * - R3
     - A qualifying command changed its device word and took an exchange nine
       cycles before its CRC verdict, so bad frames leaked exchanges until the
       table was full.
     - high
     - Nothing reaches the chain pipeline before the frame's verdict. A bad or
       truncated frame changes no state.
     - bench run ``errors`` (EXCH_DEPTH + 1 bad and truncated commands):
       passes
   * - R4
     - A local answer could queue behind the forwarded FIFO or a frame on the
       wire, adding up to 264 client cycles against a bound of 33.9 ns.
     - high
     - The answer has its own crossing and is merged first at frame
       boundaries. A command is answered locally only when the port's transmit
       side is idle with a credit kept back, and forwarded frames are paced
       while a chain is open.
     - bench runs ``latency`` and ``gfc16``; the response-bound assertion
       in every run: all pass
   * - R5
     - A 4 KB store-and-forward queue with credit earned after drain gave 500 to
       745 words per kcycle against the goal of 760.
     - high
     - Cut-through queues in arrival order, credit by reservation, aborted
       frames ended with ln_tx_abort, credit returned for every dropped frame.
     - bench run ``workload`` (788 and 783 words per kcycle against 760);
       bench run ``stall`` (10 us ln_tx_ready low, no frame lost): pass
   * - R6
     - A core reset mid-chain lost acknowledged data silently, and after a line
       reset frames of closed exchanges still left and stale statuses reached
       the channel.
     - high
     - The sweep holds a reset-event unit check on every device, a line reset
       drops the queues and closes every exchange with a held check, and the
       epoch in the wrap word makes older statuses stale.
     - bench run ``resets``; message model; case ``stale_after_core_line``
       of run ``directed``: all pass
   * - R7
     - With one PLL stopped the mux's select flops could power up set on the
       dead side and the core clock never started.
     - high
     - Non-scan select flops with an asynchronous reset from core_rst_n, and a
       rule on when a PLL may stop. The four-state check on the netlist later
       showed that a PLL stopped high holds the gate's latch on its power-up
       value, so the cleared side's clock is also held low ahead of its gate
       during a core reset.
     - clock-switch simulation (stopped-PLL cases, 12 random starts) and
       four-state reset check of the final netlist (ck_a running, held at 0,
       held at 1): all pass
   * - R8
     - An RVT mux chain and a stock tree gave 435 to 480 ps of insertion
       against 350, shift-mode roots were unbalanced, and the cycle budget
       assumed a fast clock-to-Q.
     - high
     - SLVT on the whole core clock path, scan_clk as a gated leg of one OR,
       delay on scan_clk's branches in shift, and a 23-level RTL budget.
     - the clock report on the final layout, every domain in every mode at
       every corner (core worst 342.4 ps and 34.9 ps at the slow corner):
       passes
   * - R9
     - The stated core was 55% utilized and four macros fitted neither planned
       region.
     - medium
     - Outline derived from the synthesized area at 53%, macro groups of about
       87 um with 10 um channels.
     - floorplan check in CI; ``signoff run --early`` on the placed design:
       pass
   * - R10
     - One shared line-receive FIFO let a stalled port block the other.
     - medium
     - One FIFO per port, split on line_clk, each with its own ready.
     - bench run ``stall``: port 1 keeps 394 words per kcycle with port 0
       stalled, as with both flowing
   * - R11
     - The cells ceiling of 100,000 allowed a netlist three times the estimate.
     - medium
     - Not changed. The placed count is reported against 50,000 and
       EXCH_DEPTH is set once to come nearest it.
     - synthesis and placement cell counts in the run records (46,046 and
       49,950 standard cells at EXCH_DEPTH 32)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A long write-data frame's commit register wrote back the word it took at
       its header after a reconciler check for the same device had been merged,
       losing the check.
     - high
     - The IU enters the chain pipeline at its verdict with the decoded fields,
       not a finished word, so it is applied to the newest word. Only committed
       words are forwarded.
     - case ``check_during_long_frame`` of run ``directed`` (good and bad
       CRC, command during and after the frame); pipeline model: pass
   * - S2
     - A command for a device with a held check, decoded while the transmit
       side was busy, was forwarded and answered good by the far end.
     - high
     - Such a command goes to the line as kind 2 with the held sense byte, and
       the far end returns the check without executing it.
     - case ``held_check_tx_busy`` of run ``directed``; bench run
       ``chains``: pass
   * - S3
     - A buffered write drained while a same-device IU was in C1, so C2 found
       no match and used the stale macro word.
     - high
     - The write that a bank took in the previous cycle stays in the compare
       set as its oldest entry.
     - pipeline model (fails without the entry); case ``drained_write`` of
       run ``directed`` (C0 offsets 1 to 8, with and without a third
       same-bank request, 76 rounds): pass
   * - S4
     - A core reset followed by a line reset returned a one-bit epoch to its
       old value, so an old good status closed a new exchange.
     - high
     - A four-bit epoch, cleared only when all four resets are asserted
       together, and a limit of 15 such resets per status round trip.
     - message model; case ``stale_after_core_line`` of run ``directed``
       (core then line reset, and 15 resets): pass
   * - S5
     - No unit counted the client's R_RDYs, so a local answer or forwarded
       frame could be sent without credit.
     - high
     - Transmit credit per port from TX_CREDIT and R_RDY, one credit kept back
       while a decision is pending or a chain is open.
     - the client models check credit on every frame in every run; case
       ``client_credit_one`` of run ``directed``: pass
   * - S6
     - A frame sent during an fc_clk reset was never counted, so its credit
       was lost and the port hung.
     - high
     - A link reset after every core or fc_clk reset restores the credit at
       both ends, and the fc_clk reset drops the queues and closes the
       exchanges.
     - case ``fc_reset_frame_in_flight`` of run ``directed``; bench run
       ``resets``: pass

Protocol model
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A command presented a held check by row 2 and cleared it, and a line
       reset then dropped the kind-2 frame (or an fc_clk reset dropped a row-1
       answer), so the failed, acknowledged write was never reported.
     - high
     - Line and fc_clk resets clear the exchange table and sweep every device
       word with a held status-lost check (sense 8'h40), as a core reset does.
     - message model (variant ``no_link_reset_sweep`` fails); cases
       ``line_reset_drops_kind2`` and ``fc_reset_drops_check`` of run
       ``directed`` (fc_rst_n swept over 18 points from the command's EOF to
       the answer's SOF): pass

Receive fix of release 1.1
--------------------------

The change of release 1.1 (eco/eco1_rtl.patch at tag v1.1, now in rtl/) lets the receive framer cut
a frame that the core does not keep with the next SOF in one core cycle,
where 1.0 spent two. Before the patch was written, the proposed change had an
independent review against the specification and the plan. The review
worked the failing burst, SOF after SOF, mixed credited and uncredited
frames, every reset and the response bound of 16 core and 8 fc_clk cycles
through the change, and found no functional fault in it. Its findings on the
proposal:

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Port 1 sends maximum frames back to back while port 0 sends SOF after
       SOF. Port 0's SOF is often still in the event register when its next
       SOF arrives, so that cut takes the extra cycle, and every core cycle is
       granted. The proposal's bound of 0.925 cycles per cycle was wrong.
     - low
     - The argument in the specification now counts per port: the extra cycle
       falls only in a cycle the other port leaves free, and each port needs
       at most 0.4625 of the cycles against the 0.5 it gets.
     - case ``cut_stream`` of runs ``stall`` and ``gfc16`` (1,000 frames a
       port in each pattern, both ports at once, counters checked, no FIFO
       assertion): pass
   * - E2
     - The proposed assertion that the two overrun bits are never set in one
       cycle cannot fail, since the receive stream carries one port a cycle,
       and it does not guard the new risk of a one-event cut while the writer
       is still inside the frame.
     - low
     - Assertions that no kept SOF arrives while the writer (pending_data) or
       the decoder (iu_decode) is inside a frame.
     - both assertions in every bench run: never fire
   * - E3
     - By the review's own cycle model, the 1.0 FIFO fills only near the end
       of the 40-frame burst, so that burst may not show the fault.
     - low
     - None to the design. On the 1.0 RTL the burst overflows the FIFO (its
       assertion fires) and counts 79 of 80 in both rates, and the stream
       rounds fail by a wide margin.
     - cases ``cut_burst`` and ``cut_stream``, each seen to fail on 1.0
   * - E4
     - With fewer cycles of backlog the SOF events reach the core sooner, so
       near an R_RDY a different frame may take the credit than in 1.0.
     - low
     - None. The specification's rule is unchanged, and 1.1 comes nearer to
       it. A bench case with distinct frames then showed that the rule is
       still not met exactly, in 1.0 and 1.1 alike, which stays open.
     - ``make eco1-bench-credit``, a listed failing run (credit taken by a
       frame that reached the port up to four words before the R_RDY left)

Receive credit of release 1.2
-----------------------------

The change of release 1.2 (eco/eco2_rtl.patch at tag v1.2, now in rtl/) decides the receive credit
on fc_clk at the port and carries the verdict into the core with the SOF.
Before the patch was written, the proposed change had an independent review
against the specification and the plan. The review worked an SOF at every
fc_clk offset from six before to six after the edge that puts the R_RDY on
the wire, both ports at once, 16GFC, a link reset, an fc_clk reset alone
and a core reset alone in mid-frame with an access in the first cycle after
each, a frame without credit right after a credited one, and the response
bound of 16 core and 8 fc_clk cycles. It found no functional fault in the
change. Since both rates have a core to fc_clk ratio of 2.5 and the
decision uses no synchronizer, every count holds at both rates and at any
phase. The rule that the specification now states (an SOF sampled on a
later edge than the R_RDY's launch uses the credit) was confirmed. Its
findings on the proposal:

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A credited SOF followed at once by LR. The link goes down on fc_clk
       and the core clears its credit before the SOF's event reaches the
       writer, so the proposed assertion that a credited SOF always finds
       its grant fires on legal traffic, in half of the clock phases or more.
       The frame itself is handled right: kept, cut by the LR and counted as
       truncated.
     - medium
     - The assertion holds only while the link stays up, and the credit
       comment in pending_data says that such a frame is kept and leaves the
       credit clear.
     - The guarded assertion in every bench run, case ``credit_resets``
       (a client LR in mid-frame on both ports, both rates) and, from
       release 1.2.1, case ``lr_after_sof`` (the LR at words 0 to 3 behind
       a credited and an uncredited SOF, each port and both, both rates):
       pass. Up to 1.2 the bench's client model never sent an LR right
       behind an SOF, which made ``make eco2-bench-lr`` fail
       (runs/release_1_2_1.rst)
   * - F2
     - The proposal described a core reset alone as leaving the link up
       through the sweep. The core reset also resets the port's fc_clk
       logic, so the link goes down at once and no credited SOF can arrive
       during the sweep. The case that the proposal described is the line
       reset's.
     - low
     - The specification's table of resets and the credit states each
       reset's effect separately.
     - case ``credit_resets`` of runs ``stall`` and ``gfc16`` (core reset
       alone and fc_clk reset alone in mid-frame on both ports, the first
       frame in the first cycle after the link is up, a register read in
       the first reg_clk cycle after each reset): pass

Core clock path of release 2.0
------------------------------

Release 2.0 changes the clock path to keep both phases of ck_a whole: the
clock_or becomes a NOR3x2 and an INVx13, the core tree is built of SLVT
inverters, and each SRAM takes its branch net through an inverter of its
own (the proposal; the layout later hung the SRAMs two levels above the
leaves with no inverter). Before the layout was built, the proposal had an independent review
against the requirements and the plan's clocking section. The review worked
switches each way at 800 phase relations of ck_a and ck_b, ck_sel pulses
and reversals, scan shift on every root, each reset alone and with a PLL
stopped low or high, insertion at both rates at the slow corner, and each
stage's rise and fall difference at the three corners from the kit's
Liberty. It found no short phase in a clean switch (the low gap is 3.3 to
5.2 ns from ck_a to ck_b and 1.0 to 1.9 ns back), no effect of fc_rst_n,
line_rst_n or reg_rst_n on the mux, recovery from a stopped PLL in every
case, and the polarity of the NOR3 and inverter pair unchanged in all three
modes. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - High and low phase add up to 941.2 ps, so any difference between the
       rise and fall delays of the path makes one phase shorter than half a
       ck_a period. From the Liberty tables the root comes to 467.9 to
       469.4 ps and a flop pin, over the sizes and loads of the unit clock
       gates, to 460.2 ps at the slow corner.
     - high
     - Kept as the target. The path is built to cancel its own rise and
       fall differences, and the residual is listed as a miss with its
       figure at each corner and the cells that cause it.
     - ``make clock-report`` (every core clock pin, each corner) and
       ``make clock-switch-netlist`` (each corner's SDF):
       runs/clock_path_2_0.rst
   * - C2
     - ck_sel set to 1 and back to 0 within 1 to 6 ns: select_a falls,
       select_b_meta is set, select_a comes back before select_b is up, and
       both legs are enabled. In 3,711 of 46,080 modelled reversals the root
       saw a low phase down to 28 ps.
     - high
     - The integration notes require ck_sel to hold each value for at least
       10 ns, more than the handover's three edges of each clock (8.5 ns).
       Reading the other side's first synchronizer stage, as the review
       proposed, would take a metastable stage out of its synchronizer, so
       the RTL is unchanged.
     - Beryl-FCX integration notes, section Resets and clock select; the
       clock-switch test holds ck_sel for far longer
   * - C3
     - core_rst_n asserted within about 3 ns after a switch, or ck_sel
       changed while core_rst_n is held, with the clock being left high:
       the cut pulls that clock low at once and the root sees a high phase
       down to 0 ps. The configuration registers and the epoch, which a
       core reset alone does not clear, take that edge.
     - high
     - The integration notes require core_rst_n to be asserted no earlier
       than 10 ns after a ck_sel change, and ck_sel not to change while
       core_rst_n is held unless the clock it leaves is stopped (and so held
       low). The recovery from a stopped PLL needs no other order.
     - Beryl-FCX integration notes, section Resets and clock select
   * - C4
     - A core clock that stops high while selected leaves its gate's latch
       closed and open, so the core root stays high and scan_clk cannot
       reach the core.
     - medium
     - None. The plan and the integration notes require a stopped PLL to
       hold its output low.
     - Beryl-FCX integration notes, section Resets and clock select
   * - C5
     - With scan_mode and scan_en held at 1, OpenSTA passes no rising edge
       through the kit's clock gates, so a timer that reads the kit's
       Liberty leaves the core registers untimed in shift.
     - high
     - None needed in the design. The sign-off times those registers, and
       the flow's shift sessions read library copies without the gate's
       condition (make sta-libraries), as in every release.
     - sign-off, timing in shift (every core register timed); the core's
       shift insertion in the clock report
   * - C6
     - The NOR3 and inverter pair costs 12 to 15 ps more than the OR3x4 on
       the rising edge, so 1.0's margin of 7.6 ps to the 350 ps insertion
       limit is not shown.
     - medium
     - One BUFx12f at each core clock pin in place of the two inverters
       that the tree builder put on the 24 um nets to the mux, and the SRAMs
       on branches two levels above the leaves with no inverter of their
       own. The routed layout is judged at both rates.
     - ``make clock-report``: 333.1 ps (gfc32) and 336.0 ps (gfc16) at the
       slow corner, 14.0 ps of margin against 1.0's 7.6 ps, with plain unit
       clock gates (runs/clock_path_2_0.rst)
   * - C7
     - The plan says every cell on the core clock path is SLVT, but the
       layout leaves about half of the unit clock gates in LVT or RVT.
     - low
     - The plan now says that the path ahead of the unit clock gates is
       SLVT and that the gates take the flavour that repair gives them. On
       the 2.0 layout all 1,362 are SLVT.
     - floorplan note, section Clocks (cell table)
