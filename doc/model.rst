Beryl-FCX protocol models
=========================

The chain-emulation protocol is model-checked in Murphi before the chain
engine and status reconciler are written. The message model checks the frames
exchanged by the host, the block, the line and the far end. The pipeline model
checks the chain-state pipeline C0 to C3 cycle by cycle. Both are checked with
Rumur, and ``make model`` runs them outside CI (``model/model.mk``, included
by the top-level Makefile). Rumur is the Debian package ``rumur``.

Message model
-------------

``model/messages.m`` holds these parts:

- the host, which sends one command at a time per device and waits for its
  answer
- the block's receive path, the decision rows, the device words, the
  exchange table and the epoch
- the line, one ordered queue in each direction
- the far end, which executes kind 4'h1 and returns kind 4'h8 with the tag,
  epoch and a good status or unit check, returns a forwarded check for kind
  4'h2, drops kind 4'h3 and executes kind 4'h0

Each direction of the line is split where a reset can cut it. Towards the
line, a frame sits in the pending queue, then in the line transmit FIFO, then
on the wire. From the line, a frame is on the wire and then in the line
receive FIFO. Local answers and forwarded status share one queue to the
client. The resets drop exactly what the interface specification (section
Resets) says they drop. No frame is lost otherwise. Any answer, frame kind
or status that the receiving state does not expect stops the run with an
error.

The size is 2 devices on one port, 2 exchange entries, 4 commands and up to
15 resets of any kind, with the specified 4-bit epoch. Two devices and two
entries are the smallest size at which two exchanges are open at once, the
table can be full, and a tag is reused by another command. Four commands let
one device present a reset check, take an exchange, and take the reused tag
after two resets. The reset bound is the specification's limit of 15 within
one status round trip (section Epoch).

=======================================  ====================================================
Property                                 Checked as
=======================================  ====================================================
answers match the command                the host accepts only the answer that its
                                         command's row gives (local good for row 3, local
                                         check for row 1, forwarded check for row 2,
                                         forwarded status for row 4)
no status for an emulated exchange       follows from the above, since a row-3 command
                                         accepts only its local good status
exchange ownership                       an entry is taken only when free, and a kind-4'h8
                                         match must carry the owner's command (ghost serial)
stale status                             the same match check, across every reset order
open_exch                                equals the device's open entries in every state
no exchange leaks                        no entry is open once all traffic has ended
no check is lost                         a ghost flag is set when an emulated write fails
                                         or its status is lost, and when a presented check
                                         is lost, and once traffic ends the device must
                                         hold a check wherever the flag is set
no deadlock                              every state with no enabled rule must be the end
                                         state (``--deadlock-detection stuck``)
=======================================  ====================================================

Pipeline model
--------------

``model/pipeline.m`` steps the chain engine one core clock edge per rule.
Each edge makes the same choices the hardware sees. A verdict may arrive on
each port and a remote status may match any open entry, with or without a
unit check. C3 samples the transmit grant. The model holds these parts:

- the C0 arbitration with port 0, then port 1, then reconciler updates, and
  the bank-full hold
- the single-port bank, where a read wins over a write
- the two-entry write buffer, drained oldest first at edges without a read
- the register of the write drained at the last edge
- C1 and C2, and the C2 compare set in the plan's order
- C3 with the update rows, and the exchange table with lowest-free
  allocation at C3
- the reconciler, which releases an entry at the match and queues the update
  for C0

One bank holds both devices, so every request conflicts with every other. The
model has 6 verdicts and 2 exchange entries, and the reconciler queue holds 2
updates. The word holds ``held``, ``open_exch`` and ``iu_count`` (modulo 4).
Verdicts and statuses can arrive at every cycle, so every offset between two
requests is covered up to the bound. Empty stages, buffer entries and queue
slots are undefined, so their old contents never split states.

A ghost copy of each word is updated in C0 order. At C3 the word that the
pipeline selected must equal that copy. This is the check that no update is
lost or applied twice. It also checks that a check set by a reconciler update
is seen by exactly the next command in C0 order. Once the pipeline is empty,
the macro must hold the copy. A liveness property requires that every request
can still leave the pipeline from every state, which rules out a hold that
never opens.

Results
-------

Both models were run with ``make model`` on the 15-core development machine,
with Rumur v2025.02.02 and 4 threads.

==========  ===========  =============  ======  ========  ========
Model       States       Rules fired    Time    Memory    Result
==========  ===========  =============  ======  ========  ========
messages    26,137,687   152,471,221    105 s   1.8 GB    no error
pipeline    713,312      3,782,828      31 s    40 MB     no error
==========  ===========  =============  ======  ========  ========

``make model-bugs`` builds each model with one constant changed by sed and
requires that the run stops with the named error. Without this, a property
that could never fail would pass unnoticed.

=========================  ===========================================  ====================================  =========
Variant                    Change                                       Error                                 States
=========================  ===========================================  ====================================  =========
``epoch_one_bit``          1-bit epoch, a core then a line reset        stale status closed a newer exchange  95,042
``epoch_sixteen_resets``   4-bit epoch, 16 resets                       stale status closed a newer exchange  2,093,784
``no_link_reset_sweep``    line and fc_clk resets close only the        no check is lost                      2,118
                           open exchanges, as now specified
``no_drained_entry``       compare set without the drained write        C3 word differs from the sequential   4,072
                                                                        model
``no_bank_hold``           no bank-full hold at C0                      write buffer overflow                 422
=========================  ===========================================  ====================================  =========

While the models were sized, the message model was also run with a 2-bit
epoch. It passes with 3 resets and fails with 4. A W-bit epoch therefore
tolerates exactly 2^W - 1 resets within one status round trip. The 4-bit
epoch and the limit of 15 in the specification agree.

Counterexamples and bench cases
-------------------------------

Each counterexample becomes a directed case in the testbench.

Check lost in a line or fc_clk reset (``no_link_reset_sweep``).
   A device holds a check and its next command is decided by row 2, so the
   check leaves with a kind-4'h2 frame and ``held`` is cleared. A line reset
   then drops that frame from the pending queue, and the host times out. The
   reset closes only open exchanges, so the device no longer holds any
   check. The same happens when a line reset drops the forwarded check in the
   line receive FIFO, and when an fc_clk reset drops the frame or a row-1
   local answer in the client FIFO. An acknowledged write that failed is then
   never reported. The model was changed so that line and fc_clk resets clear
   the table and sweep every word to a held status-lost check (sense 8'h40).
   The specification must follow.
   Cases ``line_reset_drops_kind2`` and ``fc_reset_drops_check`` of the
   bench run ``directed``. Give device 0x125 a held check, with the
   far end returning a unit check for an emulated write. Keep a forwarded
   maximum frame on the port's transmit side and hold ``ln_tx_ready`` low.
   Send a command to 0x125, which must leave as kind 4'h2, and assert
   ``line_rst_n`` while the frame is still queued. For the fc_clk case, send
   the command with the transmit side idle so that it is answered locally,
   and sweep the assertion of ``fc_rst_n`` from the command's EOF to the
   answer's SOF. After the reset,
   and after the link comes up in the fc_clk case, the first command to 0x125
   and to an idle device must both get a unit check with sense 8'h40.

Stale status after two resets (``epoch_one_bit``).
   An emulated write W1 on device D takes tag 0. Its unit-check status is on
   the wire when a core reset and then a line reset return a 1-bit epoch to
   its old value. The next command to D presents the reset check. The one
   after it is emulated, takes tag 0 with the same epoch, and W1's status
   closes its exchange. Case ``stale_after_core_line`` of the bench run
   ``directed``. Emulate
   one write to device 0x004 and make the far end hold its kind-4'h8 status
   (unit check). Assert ``core_rst_n`` and then ``line_rst_n``, send one
   command (expect the check) and one emulated write W2 (expect tag 0), then
   release W1's status. Check that STALE_STATUS rises by one, STATUS shows
   one open exchange, DEV_SEL shows ``held = 0``, and that W2's own status
   matches afterwards. Repeat with 15 resets between W1 and W2, with the same
   result.

Drained write missing from the compare set (``no_drained_entry``).
   Request A for device D enters C0, and request B for D enters three cycles
   later. A's write enters the buffer at the edge where B reads the bank. The
   next edge has no read, because the next request is held by the bank-full
   hold or there is none. A's write drains while B is in C1, so B finds it
   neither in the buffer nor in the macro data and loses A's update. Case
   ``drained_write`` of the bench run ``directed``. Send a unit-check status for device
   0x010 and a command for 0x010 whose verdict follows the status's update
   by 3 core cycles, once with a third same-bank request (0x014) in the next
   cycle and once with none. Sweep the offset from 1 to 8. The command must
   present the check exactly once, and ``iu_count`` read through DEV_SEL must
   equal the number of IUs sent.

Write buffer overflow (``no_bank_hold``).
   Five requests to one bank read at edges t, t+1, t+2, t+4 and t+5. The
   buffer only drains at t+3, before the first write has arrived, so the third
   write finds it full. Case ``bank_burst`` of the bench run ``directed``.
   Open four exchanges on devices of bank 0 (0x000, 0x004, 0x008 and 0x00C) and make
   the far end return their statuses back to back, while both ports send
   short commands to bank 0 devices. The reconciler updates then queue behind
   the verdicts and fill C0 on consecutive cycles. The RTL assertions on bank
   accesses and buffer fill must hold, and every word read through DEV_SEL
   must be correct. The case passes, but it does not reach the overflow: each
   client port gives at most one IU per frame and kind-8 statuses complete at
   most two per 8 line cycles, so the densest burst seen at C0 was four reads
   in t to t+3. With the bank-full hold removed from a scratch copy of the RTL
   the case still passed, so only the pipeline model covers this hold.

Decisions
---------

- The host uses one OX_ID for every command to a device, since a channel
  program can run in one exchange. Tag and epoch alone then separate two
  statuses, which is the worst case for the match.
- A command and its data frames are one message. The far end keeps them in
  order, so splitting them would only add interleavings that the queue
  order forbids.
- The message model starts after each device's power-up reset check has been
  presented. A reset later in the run gives the same state again.
- Whether a local answer is possible is a free choice at every decision. This
  covers both sides of the synchronizer window.
- The host gives up on a command only when no answer can still arrive. This
  stands for a missing-interrupt timeout longer than any round trip.
- The fix for a lost check sweeps every device after a line or fc_clk reset,
  the same as the core reset with sense 8'h40. A narrower fix would mark the
  words whose check was sent by row 1 or 2 and re-arm only those. That needs
  a read-modify-write walk of all 1,024 words, and it still adds a check when
  the original one had been delivered. The sweep was chosen, because it
  exists already.
- Checks set before a device's next command merge into one, with the newest
  sense byte. This is the specification's wording. "Presented exactly once"
  holds between resets. A reset can add a check but never removes one.
- A matching status releases its entry in the reconciler at once, and the
  entry can be allocated again from the next cycle. ``open_exch`` falls only
  when the posted update passes C3, so it can count more than the device's
  open entries for a few cycles. The excess is at most the reconciler queue
  plus 3.
- A C3 result always enters the write buffer, and writes drain oldest first.
  The "write the bank took in the previous cycle" is the write taken at the
  edge that begins the request's C2 cycle.
- The bank-full hold counts the buffer and the bank's requests in C1, C2 and
  C3. The held winner blocks lower-priority sources for that cycle.
- A remote status may match an entry in any cycle after its allocation. The
  real round trip is far longer, so this covers more than the hardware does.

What the models leave out
-------------------------

- Sense bytes, pacing, credit, frame contents and CRC. Bad frames change no
  state, so they are left out.
- A second port. Both devices are on port 0, which gives the most
  collisions on the client queue.
- The sweep's own pipeline traffic, DEV_SEL reads and the four-bank layout.
  The pipeline model has one bank so that every request conflicts.
- In the pipeline model, the reconciler queue holds 2 updates and a match
  waits while the queue is full. The RTL queue must take one status a cycle.
- Forwarded frames carry no epoch. After a core or fc_clk reset a forwarded
  status from before the reset can still reach the host. The host must
  discard it as the status of an exchange that it has aborted. The model's
  host waits for such a status instead, so the case does not arise.
- More than 6 verdicts in the pipeline model. With 8 verdicts it passes in
  133 s, and 6 are kept so that both models stay well inside five minutes
  on a loaded machine.
- The receive framer's cycle count per word. The models take one event per
  frame boundary, so the cycle that the framer saves on a cut frame that the
  block does not keep is not modelled. The bench's cut-frame cases cover
  that rate instead.
- Receive credit. Neither model holds credit state, so where the credit is
  decided (at the port, with the SOF) does not reach either model. The
  bench's credit cases cover it.
