Release 2.1: the answer's hold across a line reset, and the register handshake across a core reset
==================================================================================================

Simulation at the ports of release 2.0.1 found two faults of the RTL, both
in the laid-out design. Release 2.1 mends them in rtl/, adds a bench case
for each, and lays the block out again from the RTL with the unchanged
flow and limits.

The answer behind a line reset
------------------------------

A line reset asserted 7.5 to 10.6 ns after the EOF of an emulated command
let a forwarded frame that waited behind the pacing hold leave ahead of the
local answer. pending_data raises drop_all from the first cycle of
line_in_reset to the end of the sweep, and drop_all cleared iu_decode's
pacing hold: the wait for the decision (awaiting), the 15-cycle answer
guard and hold_req itself. The chain engine still decided the command that
was already in C1 to C3, and resp_gen, which drop_all does not clear, still
built the answer. hold_req had by then fallen through its synchronizer, and
client_tx started the queued frame in the gap. The same holds for the other
sources of drop_all (an fc_clk reset and the sweep after either reset),
since the hold saw only drop_all.

The wait for a decision, the guard and hold_req now clear only on a core
reset. in_frame, held_valid and pending still clear on drop_all, because
those frames are dropped there and never reach C0. The pace_window part of
the hold still ends at the reset, which the specification now states.

The register handshake behind a core reset
------------------------------------------

The register side of reg_port (request, rg_ack, rg_rdata and the
acknowledge synchronizer) was reset by rst_reg_core_n, which core_clocking
asserted for core_rst_n as well as for reg_rst_n. A core reset alone during
an acknowledged read dropped rg_ack and cleared rg_rdata while rg_req was
still high, and a host that still held rg_req when the sweep ended got the
access done a second time. The register side now takes reg_rst_n alone,
released after its core-clock twin as before, and the request into the core
falls as soon as the acknowledge is taken. The core then holds no part of
an access that rg_ack has answered, and an access not yet answered waits
and completes after the sweep.

Bench cases
-----------

Both cases were written from the specification and run in Verilator on the
RTL of 2.0.1 and on that of 2.1 (commit 35055d6).

- ``answer_after_line_reset`` (resets run). CONFIG 0x0008_0003, TX_CREDIT
  0x2020, four kind-0 frames of 4 to 12 body words for port 1 waiting
  behind the pace window of a first local good status, then a write with
  CC on device 601 and a line reset 10.6, 7.5, 9.0 or 10.5 ns after its EOF
  for 12, 2 or 40 ns, twelve rounds. It checks the local answer (status
  0x0C), its SOF within 16 core plus 8 fc_clk cycles of the EOF, and that
  no forwarded SOF leaves between the first write's SOF and the answer.
- ``core_reset_access`` (registers run). core_rst_n alone for 5 to 40 ns,
  2 to 27 ns after rg_ack rises, during a CONFIG read and during DEV_SEL
  writes, with rg_req held. rg_ack must stay high and rg_rdata steady until
  rg_req falls, rg_ack must rise once, and a DEV_SEL write must not be done
  again after the sweep. Accesses raised during the reset or the sweep must
  be answered once, after the sweep, with the right data.

On 2.0.1's RTL every round of the first case and every trial with rg_ack
up in the second fail (44 and 26 errors):

::

   error: 28686.303 ns: answer_after_line_reset: line reset 10.6 ns after the EOF for 12.0 ns: the answer's SOF left at EOF + 37.632 ns, over the bound of 33.872 ns
   error: 28686.303 ns: answer_after_line_reset: line reset 10.6 ns after the EOF for 12.0 ns: a forwarded frame's SOF left at EOF + 18.816 ns, ahead of the answer at EOF + 37.632 ns
   error: 51146.303 ns: core_reset_access: CONFIG read, core reset 2.0 ns after rg_ack for 5.0 ns: 1 reg_clk cycles after rg_ack, with rg_req still high, rg_ack is 0 and rg_rdata 00000000, not 00100003
   error: 51496.303 ns: core_reset_access: CONFIG read, core reset 2.0 ns after rg_ack for 5.0 ns: rg_ack rose 2 times for one access

On 2.1's RTL both cases pass, with the answer's SOF at EOF + 21.168 ns in
every round, and all twelve runs pass.

=====================================  ======================  ======================
Case                                   2.0.1                   2.1
=====================================  ======================  ======================
Answer SOF after the EOF, 32GFC        37.632 ns (bound        21.168 ns
                                       33.872)
Forwarded SOF ahead of the answer      at EOF + 18.816 ns      none
rg_ack with rg_req held, core reset    falls, rg_rdata 0       held, data steady
rg_ack rises for one access            twice                   once
DEV_SEL write across a core reset      done again              done once
=====================================  ======================  ======================

The first case was also run once by hand at 16GFC (``+test=resets
+gfc16``, offsets and widths doubled): it fails on 2.0.1 (answer at EOF +
75.28 ns against 67.75 ns) and passes on 2.1. It is not in the gfc16 run,
because the older cases of the resets run were written for 32GFC and fail
at 16GFC on both RTLs (a device word expected with another last command).
That failure was not looked into further.

Layout
------

The layout is a new full run of the flow from the 2.1 RTL, with the same
floorplan, tree, routing and ECO scripts and settings as 2.0. Synthesis
gives 45,916 cells (46,016 in 2.0). On eight threads ``make handoff`` took
13 min from the RTL to the views.

Figures of the recording run ``release_2_1`` against 2.0.1's (run
``release_2_0_1``, the 2.0 layout). Placed cells come from ``make early``
and the hold buffers from ``make cell-kinds`` on a build of the same
commit.

=========================================  ==================  ==================
Figure                                     2.0.1               2.1
=========================================  ==================  ==================
Setup, gfc32, slow corner                  +94.8 ps            +107.1 ps
Setup, gfc16, slow corner                  +214.8 ps           +217.0 ps
Setup, shift, slow corner                  +597.3 ps           +604.9 ps
Hold, gfc32 and gfc16, fast corner         +11.0 ps            +10.1 ps
Hold, shift, fast corner                   +6.9 ps             +1.6 ps
Core insertion, gfc32 and gfc16, slow      333.1 ps, 336.0 ps  339.5 ps, 342.7 ps
Core skew, slow corner                     45.6 ps             42.4 ps
Core phase, timer and simulation, slow     464.7 ps, 463.2 ps  462.8 ps, 464.9 ps
Static drop, VDD and VSS                   1.46%, 0.97%        1.74%, 1.24%
Power in the workload (estimate)           62.1 mW             61.8 mW
Cells synthesized, placed, final           46,016, 50,359,     45,916, 50,279,
                                           58,792              59,801
Hold buffers                               7,719               8,881
Placed utilization, final                  62.82%              63.15%
SLVT share                                 4.37%               4.75%
Coverage, lines and branches               98.4%, 98.0%        98.5%, 97.5%
Mutants caught                             28 of 30, 20 of 20  28 of 30, 20 of 20
=========================================  ==================  ==================

The worst hold path in shift at the fast corner runs from scan_in[7] to
u_pending.write_data[58] (+1.6 ps), an input counted from scan_clk with no
minimum delay outside the block against the core tree's arrival. The worst
setup path of gfc32 is in the ck_a group (+107.1 ps), and the worst bounded
crossing is the register port read from u_reg_port.held_address to
u_reg_port.read_raw (+217.0 ps, which is also gfc16's worst setup). The two
mutants that survive are those of 2.0 (1 and 14).

Sign-off
--------

From a clean checkout of dd06a57, with build/ a new empty folder, ``make
signoff RECORD=1`` ran for 122 min and exited 0 (run ``release_2_1``):

::

   PASS  rebuilt      19 of 19 items passed, 9 s
   PASS  slack        66 of 66 items passed, 1036 s
   PASS  bench        20 of 20 items passed, 1730 s
   PASS  clocks       27 of 27 items passed, 3465 s
   PASS  drc          3 of 3 items passed, 4358 s
   PASS  gatesim      24 of 24 items passed, 5217 s
   SIGNOFF PASS beryl_fcx: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   listed miss: 7 core phases under half a ck_a period (signoff/pending)
   clock trees within 350 ps and 80 ps
   ir: VDD drops 1.74% of the supply, within 2%
   SCAN SHIFT PASS: 16 chains, 21930 flops, 1513 bits a chain over 3010 shifts
   slow corner: listed miss, phases under half a ck_a period (signoff/pending), traffic and switches clean
   HANDOFF SDC PASS: 18 sessions, the worst slack of all paths, from the inputs and to the outputs and of each interface within 1 ps, no warning in B
   EXIT 0 7321 s

Every layout check and every self-test passed, and the hand-off SDC check
gave 0.00 ps in every row. The checkout stood outside the project's usual
place, so the lock was not compared in this run. The run shared the
machine with a bench build and a placement run, which is why it took longer
than 2.0.1's 98 min. The GDS has the SHA-256
6895b21668a23460d92db89ad5dbe9074cd0a4652a1e34e91fa642c3c7fd9880.

The release commit 8e7204f holds these records and rewrites two loops of
the new bench cases as indexed loops, because the simulator's warning
summary about them ended each run's log and failed the bench verdict of
``make bench-sim`` in CI (12 of 12 runs failed on 1445e23 with every run
itself passing, and 12 passed on 8e7204f). In a checkout in the project's
usual place, ``signoff run signoff/beryl_fcx.toml --release`` on the same
build gave:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  gatesim      24 of 24 items passed, 5410 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS beryl_fcx: 30 passed; not applicable: frozen, antenna, levels, faults
   EXIT 0 5423 s

CI (``.ci/run``, clean clone, empty HOME) passed on 8e7204f in 1,437 s,
beside the release run.

What was not run
----------------

- The line-reset case at 16GFC only by hand, as above.
- The worst paths of 2.1 were not excerpted in the form of Release 2.0.1:
  worst paths by mode, and the reference registers that the sign-off's OCV
  session takes were not compared with the hand-off files again.
- The DEV_SEL probe of the second case accepts a cleared or an unchanged
  DEV_SEL after the core reset, and rejects only the swept word of a second
  execution.
