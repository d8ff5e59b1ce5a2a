Beryl-FCX interface specification
=================================

Beryl-FCX joins two FICON client ports to one line port towards the WDM
framer. Frames from the clients are queued and wrapped for the line, frames
from the line are unwrapped and sent to their client, and qualifying write
commands are answered locally while the far end executes them. This note
gives everything that is seen at the ports and registers. The plan covers the
inside of the block.

Ports
-----

Clock and reset ports
~~~~~~~~~~~~~~~~~~~~~

=============  =====  ==============================================================
Port           Dir    Function
=============  =====  ==============================================================
ck_a           in     core clock at 32GFC, 1.0625 GHz (PLL 1)
ck_b           in     core clock at 16GFC, 531.25 MHz (PLL 2)
ck_sel         in     core clock select, asynchronous: 0 selects ck_a, 1 selects ck_b
fc_clk         in     client clock from the FC PHY, 425 MHz (32GFC) or 212.5 MHz (16GFC)
line_clk       in     line clock from the framer, 500 MHz
reg_clk        in     register port clock, 100 MHz
scan_clk       in     scan shift clock, 100 MHz
core_rst_n     in     core reset, active low, asynchronous assertion
fc_rst_n       in     client clock domain reset, active low
line_rst_n     in     line clock domain reset, active low
reg_rst_n      in     register port reset, active low
=============  =====  ==============================================================

Every clock is asynchronous to every other. A stopped PLL holds its clock
low.

Client ports
~~~~~~~~~~~~

Each client port (prefix ``cl0_`` or ``cl1_``) carries one 72-bit word per
fc_clk cycle in each direction. All four signals are sampled or launched on
the rising edge of fc_clk.

=============  =====  ===========================================
Port           Dir    Function
=============  =====  ===========================================
clN_rx_data    in     [63:0] word from the FC PCS
clN_rx_ctrl    in     [7:0] control flags of that word
clN_tx_data    out    [63:0] word to the FC PCS
clN_tx_ctrl    out    [7:0] control flags of that word
=============  =====  ===========================================

Line port
~~~~~~~~~

The line port moves 128-bit beats on line_clk, with a valid and a ready in
each direction. A transmit beat is transferred on a rising edge of line_clk
where ln_tx_valid and ln_tx_ready are both high. The receive side is given
under Line receive.

=============  =====  ==============================================================
Port           Dir    Function
=============  =====  ==============================================================
ln_tx_data     out    [127:0] beat towards the framer
ln_tx_valid    out    beat valid
ln_tx_sop      out    first beat of a line frame
ln_tx_eop      out    last beat of a line frame
ln_tx_abort    out    with ln_tx_eop: the frame is bad and must be dropped
ln_tx_port     out    client port of the frame (0 or 1)
ln_tx_ready    in     framer accepts a beat
ln_rx_data     in     [127:0] beat from the framer
ln_rx_valid    in     beat valid
ln_rx_sop      in     first beat of a line frame
ln_rx_eop      in     last beat of a line frame
ln_rx_port     in     client port that the frame is for
ln_rx_ready    out    [1:0] one bit per client port
=============  =====  ==============================================================

Register port
~~~~~~~~~~~~~

=============  =====  ==============================================================
Port           Dir    Function
=============  =====  ==============================================================
rg_req         in     access request, four-phase handshake
rg_write       in     1 for a write, 0 for a read
rg_addr        in     [11:0] byte address, 32-bit aligned
rg_wdata       in     [31:0] write data
rg_ack         out    access done
rg_rdata       out    [31:0] read data, valid while rg_ack is high
=============  =====  ==============================================================

Scan ports
~~~~~~~~~~

=============  =====  ==============================================================
Port           Dir    Function
=============  =====  ==============================================================
scan_in        in     [15:0] chain inputs
scan_en        in     shift enable, also the test enable of every clock gate
scan_mode      in     1 in scan: every clock root is driven from scan_clk
scan_out       out    [15:0] chain outputs
=============  =====  ==============================================================

In functional operation scan_mode and scan_en are held low. While scan_mode
is 0, scan_clk must be low or running. The chains are stitched after
placement, so the RTL drives scan_out low.

Client word coding
------------------

A word with ``ctrl`` equal to 0 is a data word. A word with ``ctrl`` equal to
``8'h80`` and ``data[63:56]`` equal to ``8'hBC`` is an ordered set, whose type
is ``data[55:48]``. Any other combination is a code violation.

=======  ==============  =================================================
Type     Name            Meaning
=======  ==============  =================================================
8'h00    IDLE            fill word between frames
8'h01    SOF             start of frame; ``data[7:0]`` is the SOF code
8'h02    EOFn            end of frame, sequence continues
8'h03    EOFt            end of frame, last of its sequence
8'h04    EOFa            end of an aborted frame
8'h05    R_RDY           one buffer-to-buffer credit returned
8'h06    LR              link reset
8'h07    LRR             link reset response
=======  ==============  =================================================

The other bits of an ordered set are zero when the block sends it and are
ignored on receive. Ordered-set types 8'h08 to 8'hFF are ignored between
frames and end a frame as truncated. Data words, EOFs and code violations
between frames are ignored and not counted.

Frame format
~~~~~~~~~~~~

A frame is an SOF word, the body, and an EOF word. The body holds 4 to 268
data words. Its last word is the CRC word, with the CRC in bits [31:0]. The
other words are the FC-2 header and the payload:

====  ==================================================================
Word  Contents
====  ==================================================================
w0    R_CTL [63:56], D_ID [55:32], CS_CTL [31:24], S_ID [23:0]
w1    TYPE [63:56], F_CTL [55:32], SEQ_ID [31:24], DF_CTL [23:16], SEQ_CNT [15:0]
w2    OX_ID [63:48], RX_ID [47:32], parameter [31:0]
w3    FC-SB IU header, when TYPE is 8'h1B
w4    FC-SB IU word, when TYPE is 8'h1B
====  ==================================================================

The CRC is CRC-32 with the generator 32'h04C11DB7, a start value of all
ones and a final inversion, computed over the body words w0 to w(n-2), each
taken from bit 63 down to bit 0. The upper half of a received CRC word is
ignored and forwarded unchanged. The block's own frames send it as zero.

An FC-SB frame (TYPE 8'h1B) has at least six body words. The block reads
these fields of w3 and w4 and carries every other bit unchanged:

===========  ===========  ==================================================
Field        Bits         Meaning
===========  ===========  ==================================================
device       w3[57:48]    device address, 0 to 1023
IU type      w3[39:32]    1 command, 2 data, 3 status, 4 command response,
                          others are control
command      w3[31:24]    CCW command code; a write has ``command[1:0] == 2'b01``
flags        w3[23:16]    bit 7 command chaining (CC), bit 6 data chaining
byte count   w3[15:0]     CCW byte count
CCW number   w4[15:0]     position of the CCW in its chain
status       w4[63:56]    status IU: device status byte
sense        w4[55:48]    status IU: sense byte
===========  ===========  ==================================================

A status byte with bit 1 set is a unit check. The block sends good status as
``8'h0C`` (channel end and device end) and a unit check as ``8'h0E``.

Frame errors
~~~~~~~~~~~~

A received frame is bad when its CRC fails, and truncated when it ends with
EOFa, when an IDLE, SOF, R_RDY, LR, LRR, unknown ordered set or code
violation arrives before its EOF, when its body exceeds 268 words, or when
its body is shorter than four words (six for FC-SB). A bad or truncated frame
changes no state and gets no local answer. It is counted, ended on the line
with ``ln_tx_abort``, and its credit is returned.

Client receive and credit
~~~~~~~~~~~~~~~~~~~~~~~~~

The block advertises a buffer-to-buffer credit of one frame on each client
port, which the attached client holds after a link reset. The block sends an
R_RDY on that port's transmit side as soon as the port's queue has room for
one more maximum frame, counting the words still to come of every frame for
which the client holds a credit as used. With the line flowing, the R_RDY
for the next frame is sent about 30 words into the current one, so a client
can send maximum frames back to back. Every frame that is dropped (bad,
truncated, or lost in a reset) returns its credit. A credit counts as held
by the client from the moment its R_RDY has left the port. A frame uses a
credit when the port samples its SOF on a later rising edge of fc_clk than
the edge that put that credit's R_RDY on the transmit wire. An SOF sampled on
that edge or earlier was sent without it. A client that sends a frame
without a credit breaks the protocol. Such a frame is dropped without
changing any state, and RX_OVERRUN counts it.

The credit is decided on fc_clk at the port, where the R_RDY's launch and
the SOF are seen in one clock domain. The port marks each SOF as credited or
not before it enters the client FIFO, and the mark crosses into the core with
the SOF itself, so the verdict cannot depend on the phase of a synchronizer
or on how many words wait in the FIFO. The core only counts grants. It grants
a new credit after the credited SOF of the previous one has reached it, so
the client never holds more than one.

============  ==============================================================
Reset alone   Effect on the receive credit
============  ==============================================================
link reset    The link goes down, the frame in progress is cut and counted
              as truncated, and an R_RDY not yet sent is dropped. When the
              link is up again the client holds one credit.
fc_clk        The port and the core both drop the credit. SOFs that arrive
              after the reset ends and before the link is up again are
              counted in RX_DROPPED. The client then holds one credit.
core          Also resets the port's fc_clk logic, so the link goes down at
              once and stays down through the sweep. SOFs that arrive after
              the reset ends and before the link is up again are counted in
              RX_DROPPED. The client then holds one credit.
line          The link stays up. A credited frame that arrives until the
              sweep has finished is dropped and counted, and its credit is
              returned by a new R_RDY.
reg           No effect.
============  ==============================================================

The receive path keeps up with one word per fc_clk cycle on both ports at
once, at either rate, whatever the words are. The core takes one word a core
cycle from the two client FIFOs in turn, and each port sends at most 0.4
words per core cycle (425 MHz against 1,062.5 MHz, and 212.5 MHz against
531.25 MHz). While both ports have words waiting, each gets every other core
cycle. A word costs one core cycle. An SOF or a link-down marker that cuts a
frame the block keeps costs one more, and a kept frame needs a credit, which
the block grants at most once every 16 core cycles per port. A port then
needs at most 0.4 + 1/16 = 0.4625 of the core cycles, against the 0.5 it
gets. A frame the block does not keep (sent without credit, or dropped by a
reset or the state sweep) is cut by the next SOF without the extra cycle,
except right after that frame's own SOF, and that happens only in a cycle
that the other port leaves free. The path so keeps up with up to 0.4375
words per core cycle on each port with credited frames, and 0.5 without.

Client transmit and credit
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each client's transmit credit is counted by the block. It starts, after each
link reset, at the value of the port's field in TX_CREDIT, falls by one for
every frame the block starts on that port, and rises by one for every R_RDY
received from the client. The client must return no more R_RDYs than the
frames it has received since its link came up (the count is eight bits). The
block starts a frame only when the count is at least one. While the port's
pacing hold is on (see Pacing) no forwarded frame starts, so the credit stays
free for the local answer, and a command is answered locally only when the
count is at least one at its decision.

Between frames the block sends IDLE words, with R_RDY inserted as credit is
earned. A local answer starts ahead of an R_RDY, and an R_RDY ahead of a
forwarded frame. A frame is never interrupted. Consecutive frames on one
port are separated by at least two ordered sets.

Link reset
~~~~~~~~~~

After a core or fc_clk domain reset, once the state sweep has finished, each
client port starts a link reset. It sends LR until it receives LRR, then
sends IDLE. When the first IDLE or R_RDY arrives from the client after that,
the link is up: the transmit credit is loaded from TX_CREDIT and the client
holds one receive credit. That IDLE or R_RDY adds no transmit credit. Frames
received before the link is up are dropped and counted in RX_DROPPED,
without returning credit.

A client that sends LR is answered, once the port has ended any frame it is
sending, with IDLE until the port's queue has room for one more maximum
frame and for at least 16 fc_clk cycles, and then with LRR. An LR received
while the port sends LR is answered the same way. The link comes up on the
first IDLE sampled after the port's LRR, whatever the client sent before it.
The transmit credit is then loaded from TX_CREDIT and the client holds one
receive credit. Frames queued on that port stay queued. An LRR received while
the link is up is ignored.

The answer is timed from the rising edge of fc_clk that samples the first
LR, or from the edge that launches the EOF of the frame that the port is
still sending. No SOF or R_RDY leaves after the edge that samples the LR.
When the queue has room by the end of the 16 cycles, the first LRR is
launched on the 18th edge after that edge, behind 17 IDLE words, at either
rate. Otherwise it follows once the line has drained the queue. The link is
up from the edge after the one that samples that IDLE, so an SOF sampled on
that edge takes the client's new credit.

A frame that the LR cuts is counted in RX_TRUNCATED, or in RX_OVERRUN when it
was sent without credit. This holds for an SOF with the LR right behind it.

Line port
---------

Line frames
~~~~~~~~~~~

A client frame travels over the line as one line frame on the beats of its
port: a wrap word, the body words in order, and an end word, packed two
words to a beat, upper half first. The wrap word starts the first beat, which
carries ``ln_tx_sop``. The end word is always the lower half of the last
beat, which carries ``ln_tx_eop``. The upper half of that beat holds the
last body word when the body has an even number of words, and zero
otherwise. The same format is used from the line. Beats of the two ports may
interleave in any order, one frame at a time per port.

Wrap word:

==========  ===========================================================
Bits        Field
==========  ===========================================================
[63:60]     kind
[59:56]     epoch of an emulated exchange
[55:50]     exchange tag of an emulated exchange
[49:48]     zero
[47:40]     sense byte of a held unit check
[39:32]     SOF code of the frame
[31:0]      zero
==========  ===========================================================

Fields that do not apply to a kind are zero. The epoch and tag are zero
unless the kind is 4'h1 or 4'h8, and the sense byte is zero unless the kind
is 4'h2 or 4'h3.

End word: ``[63:56]`` is the EOF type (8'h02, 8'h03 or 8'h04), ``[15:0]`` is
the number of body words, and the other bits are zero.

========  =======  ======================================================
Kind      Dir      Meaning
========  =======  ======================================================
4'h0      both     forwarded frame
4'h1      to line  emulated command: the far end executes it and returns its
                   final status with kind 4'h8 and the same tag and epoch
4'h2      to line  command for a device with a held unit check that could not
                   be answered locally: the far end does not execute it and
                   returns a unit check with the carried sense byte, as a
                   forwarded status frame
4'h3      to line  command already answered locally with a unit check: the far
                   end does not execute it and returns nothing
4'h8      from     final status of an emulated exchange, for the reconciler
========  =======  ======================================================

Data and other frames that belong to an exchange go as kind 4'h0, and the
far end keeps them in order with their command. A frame that is bad or
truncated ends with ``ln_tx_abort`` high on its last beat, and the far end
drops it. Its end word then carries EOFa.

Line transmit
~~~~~~~~~~~~~

Frames leave in arrival order per port, cut through: a frame may start on the
line before its last word has arrived. A command frame (FC-SB, IU type 1)
leaves only after its CRC verdict, since its wrap word depends on it. While
``ln_tx_ready`` is low the queues fill and the block holds back R_RDY, so no
frame is lost however long the stall. ``ln_tx_valid`` does not depend on
``ln_tx_ready``. Once raised, valid stays high with the same beat until it is
taken.

Line receive
~~~~~~~~~~~~

Every rising edge of line_clk with ``ln_rx_valid`` high transfers a beat.
``ln_rx_ready[p]`` is registered and driven from the fill of port p's own
receive FIFO. After the framer sees ``ln_rx_ready[p]`` low it sends at most
four more beats for port p, and the FIFO keeps room for them. The framer
keeps the beats of a frame coming while the port's ready is high. A frame for
a port held back by its client (no credit) never stops the other port.

A line frame of kind 4'h0 is sent to client port ``ln_rx_port`` with the SOF
code from its wrap word and the EOF type from its end word. If the line
frame ends early (a new ``ln_rx_sop`` before ``ln_rx_eop``) or its end word
carries EOFa, the client frame ends with EOFa and is counted. A line frame
of kind 4'h8 goes to the reconciler and never to a client. It leaves its
port's receive FIFO in order, behind the frames ahead of it, so a client that
holds back R_RDY also holds back its port's statuses and the release of their
exchange entries. A kind-4'h8 frame that ends early, ends with EOFa or has
fewer than five body words is dropped and counted in LN_RX_ERROR, and so is
a frame of any other kind.

The forwarded FIFO of each port starts a frame on the client only when it
holds the frame's EOF or at least 14 words, so a frame is never starved
while the framer keeps its beats coming or serves the other port for a few
beats. A frame that runs out of words all the same ends with EOFa.

Chain emulation
---------------

Device state
~~~~~~~~~~~~

The block keeps 64 bits of state for each of 1,024 devices.

=========  =============  ===================================================
Bits       Field          Meaning
=========  =============  ===================================================
[63]       held           a unit check is held for the next command
[62:55]    held_sense     its sense byte
[54]       chain_open     an emulated chain is open on this device
[53]       chain_port     the client port of that chain
[52:37]    chain_ox_id    OX_ID of the last emulated command
[36:29]    last_command   command code of the last command
[28:13]    iu_count       FC-SB IUs received for this device, modulo 65,536
[12:7]     open_exch      emulated exchanges of this device still open
[6:1]      last_tag       exchange tag of the last emulated command
[0]        zero
=========  =============  ===================================================

After a core reset every device word is ``held = 1``, ``held_sense = 8'h80``
(reset event) and zero elsewhere. After a line or fc_clk reset every device
word is ``held = 1``, ``held_sense = 8'h40`` (status lost) and zero elsewhere,
because a check that was being presented may have been lost with its frame.
Which of the two a word holds after overlapping resets is given under Epoch.
A word can be read through DEV_SEL.

Updates
~~~~~~~

Every good FC-SB frame from a client updates its device's word once, after
its CRC verdict, in verdict order. Frames of other types and bad or truncated
frames change no word. A frame that is not a command adds one to
``iu_count``. A command is handled by the first matching row:

====  =====================================  ========================  =========  =================================================
Row   Condition                              Local answer              Line kind  New word
====  =====================================  ========================  =========  =================================================
1     held, and local answer possible        unit check, held_sense    4'h3       held 0, chain_open 0
2     held                                   none                      4'h2       held 0, chain_open 0
3     emulation qualifies                    good status               4'h1       open_exch + 1, chain_open = CC, chain_port,
                                                                                  chain_ox_id, last_tag, exchange allocated
4     otherwise                              none                      4'h0       chain_open 0
====  =====================================  ========================  =========  =================================================

In every row ``last_command`` takes the command code and ``iu_count`` rises by
one. A held unit check is therefore presented exactly once, on the first
command for that device whose verdict follows the update that set it,
between resets. A reset can add a check but never removes one, and checks
set before the next command are presented as one, with the newest sense
byte.

A command's emulation qualifies when all of these hold:

- the command is a write (``command[1:0] == 2'b01``) with the CC flag set,
- the port's bit in CONFIG.emulate is set,
- ``open_exch`` is below 63 and the exchange table has a free entry,
- a local answer is possible.

A local answer is possible when the port's transmit side has no frame in
progress (a local answer on the wire or waiting counts) and keeps a credit
back for the answer, as seen when the command's update is made, a few core
cycles after its verdict. The transmit state is sampled through a
synchronizer, so a command whose SOF arrives within 24 core cycles after a
forwarded frame's EOF left that port may be answered either way. Outside that
window the outcome is fixed by the table above.

Pacing
~~~~~~

The pacing hold of a port is on from the SOF of every frame received on it
until that frame's verdict has been handled, for CONFIG.pace_window x 16 core
cycles after every local good status on that port with the CC flag set, and
for 15 core cycles after any local answer. While it is on, the port starts no
new forwarded frame. A chained host sends its next command within that window,
so the chain stays emulated under transmit load. Forwarded frames resume
when the window ends, and a frame already on the wire is never cut.

Each local good status restarts the window with the pace_window of that
moment. A core, line or fc_clk reset ends the pace_window part of the hold on
both ports. A command that has entered the chain pipeline when a line reset
or the sweep after it starts is still decided and answered. Its hold, until
the decision and for the 15 cycles behind the answer, is kept through the
reset and the sweep, so the answer still leaves within the response bound
and ahead of every forwarded frame.

Local answer
~~~~~~~~~~~~

A local answer is one status frame on the command's port:

====  ===================================================================
Word  Contents
====  ===================================================================
SOF   SOF code 8'h36 (SOFn3)
w0    R_CTL 8'h07, D_ID = command's S_ID, CS_CTL 0, S_ID = command's D_ID
w1    TYPE 8'h1B, F_CTL 24'h990000, SEQ_ID 0, DF_CTL 0, SEQ_CNT 0
w2    OX_ID and RX_ID of the command, parameter 0
w3    device of the command, IU type 3, command code of the command,
      flags 0, byte count 0, other bits 0
w4    status [63:56], sense [55:48] (0 for good status), CCW number [15:0]
w5    CRC word
EOF   EOFt
====  ===================================================================

Response latency: a local answer's SOF leaves the port no more than 16 core
cycles plus 8 fc_clk cycles after the command's EOF word is at the client
receive port, in both modes. A client LR that arrives between the command's
EOF and its answer delays the answer until the link is up again.

Remote status and the exchange table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An emulated command takes the lowest free exchange tag, 0 to EXCH_DEPTH - 1,
and its entry holds the port, device, OX_ID and epoch. A line frame of kind
4'h8 matches the open entry whose tag, epoch, port and OX_ID equal the
frame's. On a match the entry is released, the device's ``open_exch`` falls
by one, and a unit check in the status (``status[1]``) sets ``held`` with the
frame's sense byte. The entry can be allocated again from the next cycle.
While a line or fc_clk reset or its sweep is in progress the table is held
empty, so a status that arrives then is stale.
``open_exch`` falls when the posted update passes the chain pipeline, so for
a few cycles it can count more than the device's open entries. The open
exchange count in STATUS follows a release one core cycle later. A status frame that matches no entry is stale: it is
absorbed and counted in STALE_STATUS. No kind-4'h8 frame reaches a client.

Epoch
~~~~~

The epoch is four bits. It is cleared only when all four resets are asserted
together, and rises by one at the end of a core, line or fc_clk domain reset,
except as given below for resets that overlap. A status from before such a
reset carries an older epoch and is absorbed as stale. The epoch repeats after
16 resets, so the host must not issue 16 such resets within the longest status
round trip.

A line or fc_clk reset that overlaps a core reset adds nothing if it ends
before the core reset or within a few core cycles after it. One that ends
later adds one to the epoch and sweeps the device words again with 8'h40.
Line and fc_clk resets that overlap each other each count. After power-on
the epoch is therefore 1 to 3, and the held sense of every device word is
8'h80 or 8'h40.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. A FIFO between two domains is flushed on both sides by the
reset of either domain.

==========  ==================================================================
Reset       Effect when asserted alone
==========  ==================================================================
core        Core state, queues, exchange table and counters are cleared, and
            every FIFO that touches the core is flushed. The line port holds
            ``ln_tx_valid`` and ``ln_rx_ready`` low and the client ports send
            IDLE. After release the device words are swept (256 core cycles)
            with a held reset-event unit check, the epoch advances, and each
            client port runs a link reset. Configuration is kept.
line        The line FIFOs are flushed, every frame in the queues is dropped
            with its credit returned, the exchange table is cleared, the
            device words are swept (256 core cycles) with a held status-lost
            unit check, and the epoch advances. Frames that arrive until the
            sweep has finished are dropped and counted, with their credit
            returned.
fc_clk      The client FIFOs are flushed, partial frames are dropped and
            counted, both queues are dropped, the exchange table is cleared and
            the device words are swept with a held status-lost unit check,
            and the epoch advances. The client ports send IDLE while fc_rst_n
            is asserted, and after release each client port runs a link
            reset. Words already in the line transmit FIFO still leave, so a
            frame there ends on the line whole or with ``ln_tx_abort``. A
            client frame that starts and ends while fc_rst_n is asserted is
            not seen and not counted.
reg         The register port gives no ``rg_ack`` and configuration returns to
            its reset values. Traffic continues with the new configuration.
==========  ==================================================================

A register access in the first reg_clk cycle after reg_rst_n is released is
taken normally. The register handshake is reset by reg_rst_n only, so a core
reset does not end an access. An access whose ``rg_ack`` is high keeps
``rg_ack`` high and ``rg_rdata`` steady until the host lowers ``rg_req``, and
takes effect once. An access not yet acknowledged, or started during a core
reset or its sweep, waits and completes after the sweep. A client frame whose
SOF arrives in the first fc_clk cycle after the link is up is received
normally.

Register map
------------

Registers are 32 bits at word-aligned byte addresses. A write to a read-only
register or an unused address is ignored, and a read of an unused address
returns zero. Reserved and unlisted bits read as zero and ignore writes, and
COUNTER_CLEAR reads as zero. Access handshake: the host raises ``rg_req`` with
``rg_write``, ``rg_addr`` and ``rg_wdata`` stable, the block raises ``rg_ack``
when the access is done (with ``rg_rdata`` valid for a read), the host lowers
``rg_req``, and the block lowers ``rg_ack``.

=======  ==============  ====  ==============  ============================================
Address  Name            Acc   Reset           Fields
=======  ==============  ====  ==============  ============================================
0x000    ID              RO    32'hBE4F_0100   block identifier and version
0x004    CONFIG          RW    32'h0400_0000   [0] emulate port 0, [1] emulate port 1,
                                               [15:8] reserved, [31:16] pace_window
0x008    TX_CREDIT       RW    32'h0000_0808   [7:0] port 0, [15:8] port 1, loaded at link up
0x00C    STATUS          RO    0               [0] sweep busy, [1] line reset,
                                               [2] fc reset, [3] link 0 up, [4] link 1 up,
                                               (bit 0 is the sweep after a line or fc_clk
                                               reset, since an access waits out the sweep
                                               after a core reset)
                                               [15:8] open exchanges, [19:16] epoch
0x010    DEV_SEL         RW    0               write [9:0] device: starts a read of its
                                               word (a write waits while a read is busy);
                                               read [31] busy, [9:0] device
0x014    DEV_WORD_LO     RO    0               [31:0] of the last word read
0x018    DEV_WORD_HI     RO    0               [63:32] of the last word read
0x01C    COUNTER_CLEAR   WO                    write 1 to bit N to clear counter N
0x040+   counters        RO    0               counter N at 0x040 + 4N, listed below
=======  ==============  ====  ==============  ============================================

CONFIG resets to emulation off and a pace window of 1,024 x 16 core cycles.
A DEV_SEL read started during a state sweep stays busy until the sweep has
ended, up to 256 core cycles after a line or fc_clk reset, and then returns
the swept word.

CONFIG and TX_CREDIT are reset by reg_rst_n only. DEV_SEL, DEV_WORD_LO and
DEV_WORD_HI are cleared by a core reset, which ends a DEV_SEL read under way.
TX_CREDIT crosses to fc_clk without a handshake, and each port reads its
field only at the edge where its link comes up. A write acknowledged before
the port's link comes up is loaded whole. One still under way at that edge
may load a mix of the old and new value.

Counters are 32 bits, count up and wrap. The receive counters count frames
that were not dropped, and RX_DROPPED counts the frames that a reset, a
sweep or a link that is not up dropped, including a frame in progress when
the drop began. TX_FRAMES and LN_TX_FRAMES count a frame when it is queued
for its port.

====  =================  ==========================================================
N     Name               Counts
====  =================  ==========================================================
0     RX_FRAMES_0        good frames received on port 0
1     RX_FRAMES_1        good frames received on port 1
2     RX_BAD_CRC         frames with a failed CRC, both ports
3     RX_TRUNCATED       truncated frames, both ports
4     RX_DROPPED         frames dropped by a reset or before link up
5     EMULATED_0         commands answered with good status on port 0
6     EMULATED_1         the same on port 1
7     CHECKS_PRESENTED   held unit checks presented (rows 1 and 2)
8     STATUS_MATCHED     kind-4'h8 frames that matched an exchange
9     STALE_STATUS       kind-4'h8 frames absorbed as stale
10    LN_TX_FRAMES       line frames sent
11    LN_RX_FRAMES       line frames received
12    LN_RX_ERROR        line frames ended early, aborted or of unknown kind, and
                         kind-4'h8 frames with fewer than five body words
13    TX_FRAMES_0        frames sent on client port 0
14    TX_FRAMES_1        frames sent on client port 1
15    RX_OVERRUN         frames received without credit
====  =================  ==========================================================

Collisions and order
--------------------

Where two requests meet on one address or resource, the outcome is:

- Two IUs for one device: each is applied in verdict order, the second to
  the word that the first wrote, whatever their spacing and ports. When both
  verdicts fall in one cycle, port 0 goes first.
- A reconciler update against an IU for the same device: each sees the
  other's result in the order the two enter the chain pipeline. A status
  whose update enters before a command's verdict is presented by that
  command. A status that enters later is presented by the next command.
  Which of the two applies when both are ready in the same cycle is free.
- A local answer against a forwarded frame on the same port: the answer
  waits only for a frame already on the wire, and the qualification rule
  ensures that none is when an emulated command is decided.
- A register access against a counter update in the same core cycle: a read
  returns the value before the update. A clear wins over an update in the
  same cycle, so the counter reads zero afterwards.
- A DEV_SEL read against an IU for the same device: the read returns the
  word as of its own place in the chain pipeline.
- An access in the first cycle after a reset ends: as in the resets section.

Integration notes
-----------------

- The block is one flat hard macro with pins on M4 and M5 and supply straps
  on M8 and M9. Client pins are on the west edge, line pins on the east,
  register, core clock and scan clock pins on the north and scan data pins
  on the south. A 15 x 15 um area at the south-west corner holds no cell and
  no M1 to M5 shape, for the chip's process monitor.
- ck_sel may change only while both PLLs run. A PLL may be stopped only after
  the switch away from it has completed (about three cycles of each clock),
  and must be running before it is selected. A mux left on a stopped clock is
  the one exception: ck_sel is then set to the running clock and a core reset
  restarts the mux on it.
- At most 15 core, line or fc_clk resets may be issued within the longest
  status round trip.
- The far end must treat wrap kinds 4'h1 to 4'h3 as given above and return
  the tag and epoch of each kind-4'h1 command in its final status.
