Gate-level run times
====================

A clean rebuild of release 1.0 on a slower machine ended in SIGNOFF FAIL:
the gate-level runs of the directed test on the final netlist gave no verdict
within the sign-off's 20 minutes. Every other check passed there. The
directed test had grown to 325 us of simulated time, of which the counter
wrap case took 135 us (65,535 one-beat line frames to bring LN_RX_ERROR to
the wrap of its low half). The final netlist simulates about 6.5 times
slower than the synthesized one, and on that machine the run needed 36
minutes alone. On the machine of ``release_1_0`` the same run took 16.5
minutes under the load of the whole sign-off, inside the limit but not by
half.

Change
------

- The counter wrap case now runs after the register test, in the bench run
  ``registers`` (commit 87d10c8). No case changed and none was dropped, so
  the mutants that the case kills are still run against it. The longest
  gate-level run falls from 325 to 190 us of simulated time: ``directed``
  190 us, ``registers`` 187 us.
- The sign-off configuration sets ``patience = 3``, so each tool gets three
  times its own time-out, 60 minutes for a gate-level run. With the split
  alone the slowest run took 10.1 minutes here, just over half of 20.

Run
---

From a clean clone of 87d10c8, with build/ a fresh folder, ``make signoff``
took 78 minutes and gave SIGNOFF PASS with the locked limits, and the
project's layout checks and their self-tests passed (run
``gate_level_time``):

::

   PASS  mutants      2 of 2 items passed, 3644 s
   PASS  gatesim      24 of 24 items passed, 3948 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS beryl_fcx: 30 passed; not applicable: frozen, antenna, levels, faults

The figures equal runs/signoff.csv (setup +135.1 ps, hold +11.0 ps,
63.6 mW), the layout is the one of ``release_1_0`` and the GDS has the
same SHA-256. Mutants were run again on the moved case and still catch 29
of 30 and 20 of 20.

Wall time of each gate-level run in that sign-off, at -j 8, over the four
starts (three random and all ones). The simulated time is the same for every
start. Each run's limit is 60 minutes.

=================  ===========  ===============  ===============
Bench run          Simulated    Synthesized (s)  Final (s)
=================  ===========  ===============  ===============
directed           190 us       88 to 96         603 to 605
registers          187 us       94 to 99         584 to 591
gfc16              158 us       72 to 81         454 to 464
collide            101 us       53 to 60         353 to 364
workload           84 us        43 to 55         277 to 290
latency            77 us        37 to 51         251 to 278
errors             76 us        38 to 49         261 to 274
stall              67 us        36 to 54         211 to 222
chains             64 us        33 to 43         206 to 224
random seed 1      54 us        25 to 28         165 to 166
random seed 2      54 us        23 to 30         173 to 178
resets             28 us        14 to 17         86 to 90
=================  ===========  ===============  ===============

The slowest run, ``directed`` on the final netlist, took 605 s against its
3,600 s limit, 17%. The machine that failed simulated the final netlist at
147 ns a second alone, 2.2 times slower than this one under load. At that
speed the longest run now takes about 22 minutes, under half of its limit
with room left for the load of the other checks.

Not run again: the slower machine itself, which is not available here, and
``signoff run --release`` on 87d10c8.
