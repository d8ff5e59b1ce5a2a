Release 1.2.1: the link reset right behind an SOF
=================================================

Release 1.2 kept one failing run whose cause was unknown, ``make
eco2-bench-lr``: the design review's case F1, a client LR on the word right
behind a credited SOF, in which the client model's first frame after the
link reset started 170 to 310 ns after the link came up. The fault is in the
bench's client model, not in the design. Release 1.2.1 keeps 1.2's RTL,
layout and GDS, and corrects the bench.

Cause
-----

The table below comes from a trace of both client ports of the failing
run at every fc_clk edge, written by a monitor module that was compiled into
that run and was never committed. The table therefore cannot be reproduced
from the repository. ``make eco2-bench-lr`` at release 1.2.1 (tag
``v1.2.1``) reruns the case itself, and it passes there. The run repeats the
link-reset round of ``credit_resets`` with the LR on the word right behind a
credited SOF on port 1 (cut at word 0) and one word later on port 0 (cut at
word 1). Times are the rising fc_clk edges at which the port samples a word
from the client or launches one towards it.

================================  ==================  ==================
Event                             32GFC, ``stall``    16GFC, ``gfc16``
================================  ==================  ==================
Port 0, credited SOF sampled      99,139.683 ns       46,081.301 ns
Port 0, first LR sampled          99,144.387 ns       46,090.711 ns
Port 0, block's IDLE words        17, from the next   17, from the next
                                  edge                edge
Port 0, first LRR launched        99,186.723 ns       46,175.401 ns
                                  (18 edges)          (18 edges)
Port 0, client's IDLE sampled     99,189.075 ns       46,180.106 ns
Port 0, link up (block, client)   99,191.427 ns       46,184.811 ns
Port 0, client's first SOF        99,191.427 ns       46,184.811 ns
Port 0, next R_RDY launched       99,219.651 ns       46,241.271 ns
Port 1, credited SOF sampled      99,139.683 ns       46,081.301 ns
Port 1, next word from client     IDLE, no LR         IDLE, no LR
Port 1, block's answer            link stays up;      link stays up;
                                  R_RDY for the cut   R_RDY for the cut
                                  frame 99,158.499    frame 46,123.646
Port 1, client's first SOF        99,160.851 ns       46,128.351 ns
Port 1, link-up time the model    98,986.803 ns       45,827.231 ns
used (from the round before)
================================  ==================  ==================

Neither port had a frame in flight towards the client, and neither queue
lacked room. On port 0 the block answered as the specification (Beryl-FCX
interface, Link reset) requires: IDLE for at least 16 cycles, then LRR
until the client's IDLE, the link up on the next edge, and the first frame
taken on that edge with the client's one credit. On port 1 the client never
sent LR. The block saw an SOF ended by IDLE, counted a truncated frame and
returned its credit, as the specification requires for a frame cut by IDLE.
The client model then sent its next frame on the first edge after that
R_RDY, and judged it against the link-up time of the previous round, 174 ns
and 301 ns earlier. The stream that the case then aims from that frame
missed the R_RDY too, which was the run's second error.

The model asks for its link reset only when the last word of a frame cut by
LR leaves in the branch that drives a frame's later words. A frame cut at
word 0 has no later word: its SOF is driven where a frame starts, so the
link reset was never asked for, and that frame was never ended in the
scoreboard either. Only an LR on the word right behind the SOF, credited or
not, takes this path, so the earlier rounds with the LR 40 or more words
into a frame, and port 0's round at word 1, were right.

Change
------

The bench patch of 1.2.1 (eco/eco2_1_tb.patch, applied after the two ECO
bench patches) starts the link reset when the SOF is the last word of a
frame cut by LR, and ends that frame in the scoreboard on the same edge.
The SOF is taken off the word list before the call that drives it, since
the order in which a call's arguments are evaluated is not defined: the
first version read the list's size first in Verilator, which left the frame
open there and failed the sign-off bench, while the project's simulator
passed it. The model now also lets the block start a frame up to the edge
that samples the client's first LR, which it had flagged as a frame while
the link was down.

The specification did not bound the answer when the queue has room. It now
times the answer from the edge that samples the first LR, or from the EOF
of a frame still being sent: the first LRR leaves on the 18th edge behind 17
IDLE words when the queue has room by then, at either rate, and the link is
up from the edge after the client's first IDLE. It also states that a frame
cut by LR, an SOF with the LR right behind it too, is counted in
RX_TRUNCATED, or in RX_OVERRUN when sent without credit.

The client model now checks the answer to every LR that the client starts:
only IDLE words, at least 16 of them, between the LR (or the EOF) and the
first LRR, and, where a case sets the bound, the LRR on the 18th edge at
the latest. The new case ``lr_after_sof`` in runs ``stall`` and ``gfc16``
sends the LR at each word from 0 to 3 behind a credited SOF and behind an
SOF sent without credit (right behind a credited one that it cuts), on port
0 alone, port 1 alone and both at once. In each round the first frame
follows in the first fc_clk cycle after the link is up, a read of
RX_TRUNCATED is sampled at the first reg_clk edge after it (the case checks
that edge against the link-up edge), RX_OVERRUN is read next, and
RX_DROPPED must not rise, so that the first frame was kept. A last round
fills port 0's queue behind a stalled line: no LRR may come in the 400
cycles of the stall, and the link must come up once the line drains it.

``make eco2-bench-faults`` runs both runs on scratch copies with one edit
each, listed in tests/cases/lr_answer_faults.tsv. All 14 runs fail with the
expected error:

::

   early_lrr stall: cl0_tx LRR after 15 IDLE words, not 16, in answer to the LR sampled at 98935.059 ns
   late_lrr stall: cl0_tx LRR 19 edges after the LR or EOF at 101160.051 ns, not within 18
   no_room stall: lr_after_sof: LRR on port 0 while its queue held 1 maximum frames behind the stalled line
   late_link_up stall: ... RX_DROPPED rose by 1, so the first frame after link up was dropped
   no_truncated_count stall: ... RX_TRUNCATED rose by 0 in the first reg_clk cycle after link up, not 1
   no_lr stall: ... the client sent no LR, or port 0's frame did not end
   no_first_frame stall: ... port 0 sent no frame after the link came up
   14 runs fail as they must, 0 do not

The first five edit the RTL (LRR two cycles early, one cycle late, without
waiting for room, the link one cycle late into client_rx, RX_TRUNCATED
never counting); the last two edit the bench (no LR, no first frame). With
the corrected model, ``make eco2-bench-lr`` passes, and every bench run
passes in the sign-off's bench check (Verilator) and in the project's
simulator (``make eco2-bench-sim``, 12 runs). The new case adds about 20 us
of simulated time to ``stall`` (to 123 us) and 24 us to ``gfc16`` (to 232
us).

Timing figures of 1.2
---------------------

``make eco2-timing`` gives +56.8 ps on the gfc32 path into
``u_pending.credit[1]`` and the sign-off +71.7 ps on the same endpoint. The
parasitics make the difference. ``make eco2-timing-spef`` times the layout
at the slow corner alone, once on the router's own extraction and once on
the SPEF that the sign-off extracted:

::

   timing: gfc32 router setup slow 56.8 u_pending.read_pointer[11]$_DFFE_PP_/QN -> u_pending.credit[1]$_DFFE_PP_/D
   timing: gfc32 spef setup slow 71.4 u_pending.read_pointer[10]$_DFFE_PP_/QN -> u_pending.credit[1]$_DFFE_PP_/D
   nets 58126
   second/first capacitance: median 0.841, mean 0.822

The router's extraction gives 16% more capacitance on the median net than
the sign-off's, from the same rules file and the same layout, so the path
from ``read_pointer[11]``, which leaves the capture flop's clock branch at
the tree's root (19.4 ps of common path credit), is 17 ps slower there.
On the sign-off's parasitics the worst path starts at ``read_pointer[10]``
on the capture flop's own leaf branch (49.1 ps of credit). Loading one
corner or two changes nothing. The remaining 0.3 ps lie in the sign-off's
own timing session. The ECO's repair ran on the router's extraction, so it
aims at the lower figure, and the sign-off's figure is the one that binds.

Sign-off
--------

From a clean checkout of 04a9ad1 with build/ a fresh folder, ``make signoff
RECORD=1`` rebuilt 1.0's and 1.1's layouts, the ECO and its hand-off views,
ran the sign-off with the new bench and the project's layout checks:

::

   PASS  bench        20 of 20 items passed, 2536 s
   PASS  mutants      2 of 2 items passed, 3934 s
   PASS  gatesim      24 of 24 items passed, 4312 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS beryl_fcx_eco2: 30 passed; not applicable: antenna, levels, faults, record
   EXIT 0 after 5469 s

Coverage is 98.4% of lines and 98.0% of branches, and the mutants check
caught 28 of 30 and 20 of 20, with the same two survivors as in 1.1 and 1.2.
The gate-level runs of ``stall`` and ``gfc16`` on the synthesized and the
final netlist carry the new case and pass. Every layout figure equals 1.2's,
and the GDS has 1.2's SHA-256 (3c4c41e1...9b12). The recording run wrote the
same 19 figures that runs/signoff.csv held, so the file did not change. The
release run ``signoff run signoff/beryl_fcx_eco2.toml --release`` on
c0b6c3c, the release commit, gave SIGNOFF PASS on the same build (31 passed;
lock and record passed; antenna, levels and faults not applicable; exit 0 in
74 min). CI (``.ci/run``, clean clone, empty HOME) passed on c0b6c3c in
1,173 s.

==========================  ==============  ==============
Figure                      1.2             1.2.1
==========================  ==============  ==============
Setup, worst (gfc32 SS)     +71.7 ps        +71.7 ps
Hold, worst (FF)            +9.5 ps         +9.5 ps
Static drop VDD, VSS        1.46%, 1.08%    1.46%, 1.08%
Power in the workload       63.6 mW         63.6 mW
Cells in the final layout   57,210          57,210
Coverage, lines/branches    98.4%, 98.0%    98.4%, 98.0%
Mutants caught              28/30, 20/20    28/30, 20/20
Bench, stall and gfc16      103, 208 us     123, 232 us
(simulated time)
``make eco2-bench-lr``      fails           passes
==========================  ==============  ==============

Not checked: ``make signoff-1.0`` and ``make signoff-1.1`` were not run for
this release.
