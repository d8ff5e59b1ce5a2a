Tests for the surviving mutants
===============================

The whole sign-off run ``final_signoff`` left three mutants alive, each
explained as unobservable at the ports. Commit d63d8b9 adds a test or an
assertion for each, and the sign-off's function checks ran again:

::

   signoff run signoff/beryl_fcx.toml --only design,bench,coverage,mutants -j 6 --out build/h1/signoff_function

=======================  ====================  ====================
Figure                   final_signoff         mutant_tests
=======================  ====================  ====================
Mutants caught, all      28 of 30              29 of 30
Mutants caught, control  19 of 20              20 of 20
Coverage, lines          98.3%                 98.34% (1540 of 1566)
Coverage, branches       98.0%                 98.00% (589 of 601)
Bench runs               12, pass              12, pass
=======================  ====================  ====================

Survivor 95 (rtl/reg_port.sv:182, the register read taken one core cycle
early) is now killed by the case ``counter_wrap``, which runs after the
register test in the bench run ``registers`` since commit 87d10c8. It brings
LN_RX_ERROR to 65,535 with one-beat line frames of an unknown kind, aims the
frame that wraps the low half at a read, and checks that the read returns
65,535 or 65,536 and the next one 65,536. The case first measures, away from
the wrap, up to which spacing in core cycles a read still counts a frame,
and checks that boundary at four more clock phases. The aim rests on the
latency from the line port to the counter. If that latency changes, the case
may lose its power to catch the mutant without failing.

Survivor 1 (rtl/client_rx.sv:131, the receive head refilled before a fill of
four is seen) was explained as unobservable, and the explanation was wrong.
An assertion that the head is never refilled while the core sees exactly
four words held in all twelve runs, but fails for input that the
specification covers: both clients send frames without credit, each cut short
by the next SOF, and the core takes the SOFs more slowly than they arrive.
The directed case ``overrun_burst`` sends twelve such frames on each port
while the line is stalled, and RX_OVERRUN must count every one. The mutant
counts 22 of 24.

Survivor 14 (the answer FIFO's read-pointer synchronizer bit stuck at 0)
stays. It changes resp_ready only when the core sees more than twelve words
in the answer FIFO, and a local answer is eight words, of which the transmit
grant lets only one wait. tb/bound_checks.sv states that property and is
bound into every client_tx in the project's bench targets. The sign-off's
bench refuses a bench that looks inside the design, so the check runs in
``make bench``, ``make bench-sim`` (part of ``make ci``) and the clock-switch
test, not in the sign-off's own bench runs. In every run it saw at most
eight words:

::

   note: beryl_fcx_tb.dut.u_client_tx0.u_answer_check: 343953 cycles checked, at most 8 answer words seen with the push

Each new test was seen to fail on a scratch copy of the RTL with its mutant
edited into the source (95, and a read two cycles early, fail ``directed``; 1
in both forms that the netlist can take fails ``directed``), and the bound
check fired on a copy whose read pointer reaches the core 1,000 cycles late.
No make target repeats these edits.

The burst found a fault of the frozen RTL. With 24 or more cut frames a port
on both ports, the client receive FIFO overflows (the RTL's own assertion at
rtl/client_rx.sv:145 fires), and with 40 RX_OVERRUN reads 79 where the
specification asks for 80. The run stays in as a failing test,
``make bench-overrun-burst``, outside the sign-off bench, and the README lists
it as open:

::

   FAIL overrun_burst.sim.log: error: 188726.303 ns: counter RX_OVERRUN reads 79, expected 80

A client that sends without credit breaks the protocol, so the fault needs a
client in error, but the specification promises that every such frame is
dropped and counted. The core takes the SOFs of cut frames more slowly than
two ports can send them, so the fix belongs in the core's receive path. The
RTL stays frozen for this release, and the fix waits for the next.
