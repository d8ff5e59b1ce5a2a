Beryl-FCX design plan
=====================

Beryl-FCX is one FICON channel-extension engine. Two client ports on fc_clk
and one 128-bit line port on line_clk meet in a core that runs on one muxed
clock, ck_a at 1.0625 GHz for 32GFC or ck_b at 531.25 MHz for 16GFC. The core
moves one 64-bit word per cycle in each direction, so two full-rate client
ports fill four core cycles in five. It answers qualifying write commands
locally, queues the early-acknowledged data for the line, and reconciles the
remote final status later. The block is built in ASAP7 as one flat level,
``beryl_fcx``, with eight fakeram_256x64 macros.

What is seen at the ports and registers is specified in the Beryl-FCX
interface specification. This note covers the units, the pipeline, the
memories, clocks and resets, the floorplan and the budgets.

Units
-----

Receive direction, client to line:

============  ================  ========  ====================================================
Instance      Module            Domain    Job
============  ================  ========  ====================================================
u_client_rx0  client_rx         fc, core  input register, word classification, receive
u_client_rx1                              credit, 16-entry asynchronous FIFO into the core
u_rx_frame    rx_frame          core      round robin over the two FIFOs, one word a cycle
                                          tagged with its port, framing and CRC-32 per port
u_iu_decode   iu_decode         core      FC-2 and FC-SB header fields, frame descriptor,
                                          IU held until its verdict, pacing requests
u_chain       chain_engine      core      device state pipeline C0 to C3, four chain-state
                                          banks, forwarding, emulation decision
u_resp_gen    resp_gen          core      local status frames with CRC-32
u_pending     pending_data      core      two ordered cut-through frame queues in four
                                          pending banks, credit by reservation
u_line_tx     line_tx           core,     wrap, 64 to 128-bit packing, the two ports
                                line      interleaved, asynchronous FIFO, valid/ready
============  ================  ========  ====================================================

Transmit direction, line to client:

============  ================  ========  ====================================================
Instance      Module            Domain    Job
============  ================  ========  ====================================================
u_line_rx     line_rx           line,     valid/ready input, one FIFO per client port split
                                core      by ln_rx_port on line_clk, unwrap, 128 to 64-bit
u_recon       status_recon      core      EXCH_DEPTH-entry exchange table, status match,
                                          updates posted into the chain pipeline
u_client_tx0  client_tx         core, fc  forwarded FIFO, response crossing, merge on fc_clk
u_client_tx1                              with the answer first, credit, R_RDY, link reset
u_reg_port    reg_port          reg,      four-phase port, handshake into the core,
                                core      configuration and counters
u_clocking    core_clocking     all       glitch-free core clock mux, scan clock muxes,
                                          reset synchronizers
============  ================  ========  ====================================================

Wrappers, one per file, hold every kit cell that the RTL names:
``sram_256x64`` (fakeram_256x64), ``clock_gate`` (ICGx*), ``clock_or``,
``clock_mux``, ``sync_2ff`` and ``reset_sync``.

Every frame from a client passes through its port's pending queue in arrival
order, so a later command can never overtake write data still queued for the
same exchange. Frames go cut through, except command frames, which wait for
their CRC verdict because the wrap word carries the decision.

Chain-state pipeline
--------------------

The chain engine is the only writer of the chain-state banks, and every
change is a read, modify and write of the whole 64-bit word, because the
macro has no write mask. Requests enter at C0 from five sources, in this
priority:

#. the sweep after a core reset (it owns the pipeline until it ends),
#. the sweep after a line or fc_clk reset,
#. IU verdicts, port 0 before port 1 in one cycle,
#. reconciler updates,
#. DEV_SEL reads from the register port.

An IU enters only after its CRC verdict, with the fields that iu_decode held
for it since the header. Nothing about a frame reaches the banks before its
verdict, so a bad frame needs no undo and only committed words are ever
forwarded.

======  ===========================================================
Stage   Work
======  ===========================================================
C0      arbitration; bank = device[1:0], row = device[9:2] to the macro
C1      macro read (218 ps typical), registered at the macro output
C2      forward select: youngest matching word from the compare set
C3      update and decision; write request to the bank's buffer
======  ===========================================================

Each bank takes one access a cycle. A read wins, and a write waits in a
two-entry buffer per bank until the bank's next free cycle. The C2 compare
set for a request of bank b is:

- the request in C3, if it has the same device (youngest),
- bank b's write buffer, newest entry first,
- the write that bank b took at the clock edge that began the request's C2
  cycle (oldest).

The last entry covers a write that drained while the request was in C1: the
macro read at C0 could not see it, and it has already left the buffer. The
match and the mux take one cycle, so a back-to-back IU for the same device
never stalls. A request is held at C0 only when its bank's buffer and the
bank's requests in C1, C2 and C3 already count two, so the buffer can't
overflow. A held request blocks the lower sources in that cycle, so no
request passes it.

C3 applies the rows of the interface specification. For a command it also
sends the decision to iu_decode (line kind, tag, epoch, sense) for the frame's
wrap word, a response request to resp_gen for rows 1 and 3, and an allocation
to the reconciler for row 3. The free tag that C3 uses is the reconciler's
lowest free entry, and an allocation in C3 is seen by the next cycle's C3.

Memories
--------

========================  ===============  ====================================================
Instances                 Macro            Use
========================  ===============  ====================================================
u_chain_state_bank0..3    fakeram_256x64   chain state, bank = device[1:0], 256 rows each
u_pending_bank0..3        fakeram_256x64   pending frames, banks 0 and 1 for port 0, 2 and 3
                                           for port 1, even and odd words of a 512-word ring
========================  ===============  ====================================================

The pending writer stores one word a cycle, of either port. Its reader takes
128 bits from a bank pair in a cycle in which the writer is not using that
pair. It needs at most 0.47 reads a cycle and loses at most 0.4 to the
writer. A maximum frame is 268 words, so a 512-word queue holds one frame and
credit is given by reservation (interface specification, client receive and
credit).

The macro contents are not reset. After a core reset the sweep writes every
device word with a held reset-event unit check, one row of all four banks a
cycle, and no traffic is taken until it ends.

Clocks and modes
----------------

=========  ========  ======================  ==============
Clock      Port      Period                  Source
=========  ========  ======================  ==============
ck_a       ck_a      0.941 ns                PLL 1
ck_b       ck_b      1.882 ns                PLL 2
fc_clk     fc_clk    2.352 ns, 4.705 ns      FC PHY
line_clk   line_clk  2.0 ns                  framer
reg_clk    reg_clk   10 ns                   host
scan_clk   scan_clk  10 ns                   tester
=========  ========  ======================  ==============

=======  =====================  =========  ======  ==================================
Mode     Constraints            Core       fc_clk  Case analysis
=======  =====================  =========  ======  ==================================
gfc32    constraints/gfc32.sdc  ck_a       425     scan_mode 0, scan_en 0, mux on ck_a
gfc16    constraints/gfc16.sdc  ck_b       212.5   scan_mode 0, scan_en 0, mux on ck_b
shift    constraints/shift.sdc  scan_clk   scan    scan_mode 1, scan_en 1
=======  =====================  =========  ======  ==================================

The core clock mux has a two-flop select synchronizer and a clock_gate on
each of ck_a and ck_b, cross-coupled so that one side stops in its low phase
before the other starts. A third clock_gate passes scan_clk under scan_mode,
which holds the other two off, and one clock_or of three legs drives the core
tree root. The clock_or is a NOR3 and a strong inverter, and the core tree is
built of inverters, so that the rising and falling edges of the clock see
matched delays and both phases of ck_a reach the flops nearly whole (see
Beryl-FCX floorplan and clocking, section Clocks). The select flops are non-scan flops inside the mux wrapper. A core reset
clears, asynchronously, only the side that ck_sel does not name, so the mux
leaves a stopped clock without an edge of it, while the named clock keeps
running and clocks every synchronous reset in the core. The cleared side
also has its clock held low ahead of its gate (a clock_mux with its second
input tied low) for as long as the reset lasts. The gate's latch then opens
and takes the cleared select, even where that PLL stopped high and the latch
powered up open. fc_clk, line_clk and reg_clk
each have a clock_mux to scan_clk at their root. Unit clock gates are
kit ICG cells at the leaves of their clusters: synthesis turns the enables of
FIFO rows, table entries and held words into gates of at least four bits, and
the scan stage ties each gate's test enable to scan_en. Every cell on the core clock path ahead of the unit clock gates is SLVT, the gates take the flavour that repair gives them, and the SRAM clock pins
hang on the register tree.

Resets
------

The four reset ports are asserted asynchronously and released through
reset_sync in each domain that uses them. Logic uses synchronous resets,
since the kit's scan flops have none. The synchronized resets are:

===================  =======  ===================================================
Reset                Domain   Asserted while
===================  =======  ===================================================
rst_core_n           core     core_rst_n
rst_core_fc_n        core     core_rst_n or fc_rst_n (client FIFOs, core side)
rst_fc_core_n        fc       core_rst_n or fc_rst_n (client FIFOs, fc side)
rst_core_line_n      core     core_rst_n or line_rst_n (line FIFOs, core side)
rst_line_core_n      line     core_rst_n or line_rst_n (line FIFOs, line side)
rst_core_reg_n       core     core_rst_n or reg_rst_n (register handshake)
rst_reg_core_n       reg      reg_rst_n (register handshake)
rst_cfg_n            core     reg_rst_n (configuration registers)
rst_epoch_n          core     all four resets together (epoch)
line_in_reset        core     line_rst_n, synchronized as a level
fc_in_reset          core     fc_rst_n, synchronized as a level
===================  =======  ===================================================

Every flop in the fc_clk and line_clk domains sits on a crossing with the
core, so each takes the combined reset. The far side of each combined reset
is released two edges of its own clock after the core-side synchronizer has
released, and the FIFO pointers on both sides start together. The reg_clk
side of the register handshake takes reg_rst_n alone, released in the same
way after its core-clock twin. A core reset then leaves the host's side of an
access as it is: the request into the core falls as soon as its acknowledge
is taken, so an access that rg_ack has answered is never started again, and
one not yet answered waits for the core. line_in_reset and fc_in_reset pass a pulse catcher
ahead of their synchronizer, so a reset shorter than a core cycle is seen.

The end of line_in_reset or fc_in_reset clears the exchange table and starts
the sweep, as after a core reset, with sense 8'h40.

Crossings
---------

=======================  ===============  ==========================================
Crossing                 Scheme           Unit
=======================  ===============  ==========================================
client words into core   Gray FIFO        client_rx
forwarded words to fc    Gray FIFO        client_tx
local answers to fc      Gray FIFO, 16    client_tx
core to line             Gray FIFO        line_tx
line to core, per port   Gray FIFO        line_rx
register access          four-phase       reg_port
R_RDY requests to fc     toggle, spaced   client_tx
R_RDY sent, to core      toggle           client_tx
receive credit verdict   with its SOF     client_rx
hold and its grant       sync_2ff level   iu_decode, client_tx
link up, sweep busy      sync_2ff level   client_tx, chain_engine
TX_CREDIT                static           client_tx, loaded at link up only
ck_sel, resets           synchronizer     core_clocking
=======================  ===============  ==========================================

Every crossing has set_max_delay of at most one ck_a period with the hold
check removed, in every mode, so the FIFOs stay safe when the client period
doubles.

Receive credit and framing
--------------------------

The receive credit is decided at the port on fc_clk, where the R_RDY's
launch and the SOF are seen in one domain. client_tx tells client_rx on which
edge it launches an R_RDY (``rrdy_launch``), and client_rx sets its
``credit`` flop on the next edge and while the link is down. An SOF with the
link up clears it. The SOF enters the client FIFO as class SOF when the
client held the credit and as class FREE when it did not, so the verdict
crosses into the core with the SOF itself. rx_frame passes the class on as
``rx_credited`` with the SOF event, and pending_data discards a frame whose
SOF is not credited or finds no room. pending_data's own ``credit`` bit only
spans a grant: it is set by the grant, cleared by the credited SOF, and holds
back the next grant, so the client never holds two.

rx_frame closes a frame that the writer keeps with an END event when an SOF
or a link-down marker cuts it, and takes the SOF at the head one cycle later.
A frame that the writer does not keep (sent without credit, or dropped by a
reset or the sweep) needs no END, so the next SOF starts its frame at once.
The writer's frame flag (``rx_kept``) trails the SOF by two cycles, so a
frame whose SOF is still in the event register counts as kept. With this
rule the framer keeps up with cut frames on both ports at full rate, and at
a refill a client FIFO holds at most three words behind its head.

Response latency
----------------

=========================================  ==========  ===========
Stage                                      fc_clk      core
=========================================  ==========  ===========
input register, FIFO write                 2
pointer synchronizer, FIFO read                        3
EOF through rx_frame, CRC verdict                      2
verdict to C0, C0 to C3                                4
response SOF, FIFO write                               2
pointer synchronizer, merge, output reg    4
margin                                     2           5
=========================================  ==========  ===========

The request enters the chain pipeline at the verdict instead of at the
header, which costs two core cycles of the margin and removes every undo
after a bad CRC.

Budgets
-------

=============  ===================================================================
Item           Figure
=============  ===================================================================
core cycle     941 ps less 28 ps uncertainty, up to 80 ps skew and tree OCV, about
               115 ps of loaded scan-flop clock-to-Q and 30 ps setup, leaving 620 to
               660 ps of logic, about 23 RVT gate levels
SRAM read      218 ps plus 10% for its typical-only view, registered at the macro
core tree      350 ps from ck_a or ck_b to every core flop and SRAM clock pin at
               SS, 80 ps of skew, about 90 ps of it in the SLVT mux
cells          50,000 placed, at most 35% SLVT
power          about 60 mW of logic and 3 mW a SRAM, 2% static drop a rail
=============  ===================================================================
