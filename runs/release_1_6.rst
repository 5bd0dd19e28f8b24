Release 1.6
===========

Release 1.6 is a whole layout of the RTL, from synthesis to the filled GDS, at the pins, outline,
port budgets and feed array of release 1.0. It gives back two rates that release 1.5 lowered, a
stream inside one subtree and random placement with a fine interleave, and keeps every rate that
release 1.5 mended. ``REVISION`` reads 0x16.

Unless a line names another run, figures come from ``make signoff`` on a clean checkout with an
empty build folder (section *Sign-off*).

One subtree
-----------

With every walk on channel 0 and a coarse interleave, release 1.5 ran at 0.979 node steps a cycle
at four and at three engines, where the channel and the home engine each allow one. A trace of the
home engine showed every slot in use except one in seven during the runs of retiring walks: walks
that start together retire together, one a cycle, and in those runs the engine's ``rsp_ready`` fell
one cycle in seven. Its credit on the six-entry result buffer counted the result that left the
buffer in the same cycle as still there, so with a result leaving and one arriving in every cycle
it came out one entry short.

The credit now counts that cycle's pop, which is certain once the result merge has granted it. The
engine retires a walk and starts one in the same slot in every cycle, and one subtree runs at 1.000
at four and at three engines. Release 1.4 reached 1.000 only because walks spilled to a second
engine after 40 cycles and filled the gaps on channel 0.

Engine choice
-------------

Release 1.5 kept every walk for its home engine until that engine had refused walks for 1,024
cycles in a row. With a fine interleave the home engines of random tables are uneven, and since
the intake hands walks over in order, the head walk waiting for a busy home engine held up every
walk behind it while the other engines ran dry. Setting the window back to 40 cycles on release
1.5's RTL gave the fine-interleave rate back but again left the rate short after a request stall at
latencies of 50 to 76 cycles, so no single window length serves both.

What tells the two cases apart is where the walks go. Under a coarse interleave a walk stays on its
first node's channel, which its home engine fills at one step a cycle; a walk moved to another
engine adds no step there, and its requests meet the home engine's at the channel and park walks of
both. Under a fine interleave the steps of a walk spread over all four channels, so an idle engine
adds real capacity. Each engine now raises ``one_channel`` when the last 16 requests of its
continuing steps went to one channel (a new walk's first request always goes to its home channel
and is not counted). A walk whose home engine refuses it goes to the next engine that takes walks
at once, unless the home engine's ``one_channel`` is high, in which case the 1,024-cycle window of
release 1.5 applies. Every coarse-interleave run of the bench therefore behaves as in release 1.5.

Trials in simulation, each on the RTL with the credit mended:

==========================================  ===========  ===========  ==========================
engine choice                               fine, 4 eng  fine, 3 eng  stall recovery, 24 to 76
==========================================  ===========  ===========  ==========================
1,024 cycles for every walk (release 1.5)   1.60         1.40         all 212 pass
40 cycles for every walk                    2.08         1.85         fails at 70 (4), 71 (3)   
40 cycles unless one channel                2.08         1.85         all 636 pass
8 cycles unless one channel                 2.36         2.07         not run
at once unless one channel (taken)          2.39         2.09         all 636 pass
==========================================  ===========  ===========  ==========================

The fine columns are the mean over eight runs of 1,200 lookups on the bench's fine-interleave
subtrees, in a scratch test outside the repository; release 1.4 gives 1.99 and 1.81 there. The
stall column runs ``stall_latency_v4`` and ``stall_latency_v6`` at every latency from 24 to 76
cycles, one latency a run, at four and at three engines, with seed 1 (212 runs) or seeds 1 to 3
(636 runs). The third row counted every request for ``one_channel``, new walks included; counting
only the continuing steps gave the same fine rates.

Tests
-----

- ``subtree_rate`` offers 1,200 lookups of the IPv6 /64 workload subtree on channel 0 back to back
  with every request ready high and every answer 24 cycles after its request, and requires 0.999
  node steps a cycle between the acceptances of lookups 300 and 900. Release 1.5 gives 0.979 at
  four and three engines, release 1.6 1.000 (4,747 steps in 4,747 cycles).
- ``fine_rate`` builds eight tables of eight IPv6 subtrees with nodes at random places, runs 1,200
  lookups on each at a fine interleave, and compares the rate over the whole run with release 1.4's
  on the same tables: the mean at least release 1.4's less 0.02 and each table at least release
  1.4's less 0.10. Release 1.4 gives a mean of 1.947 at four engines and 1.774 at three, release 1.5
  1.689 and 1.500 (six and seven tables short), and release 1.6 2.390 and 2.089, with every table
  above release 1.4's.
- The whole bench passes at four and at three engines, ``ipv4_latency`` and the stall tests
  included.

The two tests join the two ``mixed`` runs of the sign-off bench, which keeps its 12 runs, and
``make bench-engines3``.

Layout
------

The flow ran from synthesis on the new RTL. The tree builder gave this netlist a new clk_core tree,
and the clock stage stopped, because the cells whose masters it set were not there. The builder had
put two buffers in a row between the root and the buffer that feeds the third level, and the routed
mean register arrival read +12.5, +11.3 and +10.8 ps from release 1.0's at SS, TT and FF.

Trials, each a routed layout of the whole flow from the clock stage on:

============================================================  =====  =====  =====
top of the tree                                               SS     TT     FF
============================================================  =====  =====  =====
as built                                                      +12.5  +11.3  +10.8
first of the two buffers taken out                            +2.7   +5.5   +7.1
the same, wires of twice the width and spacing on the top     +4.8   +6.9   +8.1
the same, no wide wires, SLVT BUFx6f root                     -3.3   +0.4   +2.3
the same, ``clkbuf_3_2__f`` a BUFx16f                         -2.7   +0.8   +2.7
============================================================  =====  =====  =====

Cell changes timed on the routed layout with its own parasitics showed why the first two rows do
not reach the bound: a flavor or a larger buffer anywhere at the top moves the SS mean two to three
times as far as the FF mean, and larger root, feed or third-level buffers make every corner later.
Only a smaller root moved the corners apart the other way (BUFx6f: +2.9, +0.7 and -0.5 ps). The last
row was taken. Its SS and FF means lie 0.3 ps inside the bound.

Sign-off
--------

The runs below were made on one clean checkout beside the locked limits, with an empty build
folder, at 8 threads; ``make handoff`` and ``make hold-buffers`` ran at 4 threads beside the
sign-off command.

- ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on commit e4ac1cb ran for 50 minutes. It built
  every stage from synthesis to the filled GDS, ran every own check on the final layout and gave
  **SIGNOFF PASS**:

  - ``measure``: all 25 figures within their bounds (clk_core mean -2.7, +0.8 and +2.7 ps from
    release 1.0's, SLVT share 3.3%, spare flop distance 18.3 um, utilization 48.2%).
  - ``xcheck`` and ``xcheck-netlist``: 25 passed in each of the four runs.
  - ``scan-shift``: 17 of 17, 50 spare flops left out.
  - ``equiv-final``: the final netlist proved equal to the RTL in 13 s.
  - ``memory-checks`` and ``merge-test`` (12,160 results, 0 errors).

  The sign-off command printed, in part::

      PASS  slack        36 of 36 items passed, 169 s
      PASS  lvs          7 of 7 items passed, 168 s
      PASS  equiv        6 of 6 items passed, 187 s
      PASS  coverage     3 of 3 items passed, 705 s
      PASS  power        4 of 4 items passed, 951 s
      PASS  bench        16 of 16 items passed, 964 s
      PASS  ir           2 of 2 items passed, 1100 s
      PASS  drc          3 of 3 items passed, 1327 s
      PASS  gatesim      24 of 24 items passed, 1328 s
      PASS  mutants      2 of 2 items passed, 1388 s
      PASS  sdc          21 of 21 items passed, 2765 s
      PASS  goals        17 of 17 items passed, 0 s
      PASS  faults       3 of 3 items passed, 86 s
      N/A   record       21 figures were written to runs/signoff.csv, not compared
      SIGNOFF PASS housefly_lpm: 30 passed; not applicable: frozen, antenna, levels, record

  Its figures: setup +50.8 ps at SS (shift +53.3 ps), hold +2.9 ps at FF, 54,763 placed cells,
  67.11 mW at TT of which 18.64 mW logic and 48.47 mW memory, drop 2.39% on VDD and 2.39% on VSS,
  0 DRC violations in the sampled windows, lines 726 of 726 and branches 279 of 279, and mutants
  30 of 30 (control 20 of 20). The worst drops lie beside the memory clock taps of the south
  engines at (98.2, 62.9) um on VDD and at engine 1's key memory at (163.9, 202.3) um on VSS. The
  workload run takes 17,965 cycles (release 1.5: 20,958), because its fine-interleave part runs
  faster, so the same work draws more power on average: logic 18.64 mW against 18.12 mW.
- ``make handoff THREADS=4`` read every view back clean: 270 cells in the GDS and nothing above M7,
  all 3,707 pins equal release 1.0's, all M4 and M5 pins open, 18 M6 and 1,026 M7 tracks open over
  the block, netlists of 54,773 and 181,237 instances, timing models within 0.6 ps of the netlist
  at the ports.
- ``make hold-buffers``: 2,520 hold buffers, 2,403 behind input ports, 90 on scan shift paths and
  27 between registers.
- ``make bench-engines3`` passed all 26 tests at three engines.
- ``signoff run signoff/housefly_lpm.toml --release -j 8`` then judged the same build at commit
  a731f88, which adds ``runs/signoff.csv``, documents and the layout picture to commit e4ac1cb and
  changes no input of the layout or of the sign-off command. It took 53 minutes and gave **SIGNOFF
  PASS**, 31 passed; not applicable: frozen, antenna and levels. The lock check passed 3 of 3, with
  no pending row for this design, and the record check 23 of 23. Release 1.6 is signed off at
  commit a731f88.

Before and after
----------------

=====================================  ======================  ======================
figure                                 release 1.5             release 1.6
=====================================  ======================  ======================
one subtree, coarse interleave         0.979 (4 and 3          1.000 (4 and 3
(``subtree_rate``)                     engines)                engines)
fine interleave, mean of 8 tables      1.689 (4), 1.500 (3)    2.390 (4), 2.089 (3)
(``fine_rate``)
fine interleave, ``workload``          1.586                   2.433
``REVISION``                           0x15                    0x16
setup at SS, sign-off                  +46.2 ps                +50.8 ps
hold at FF, sign-off                   +5.6 ps                 +2.9 ps
placed cells                           55,591                  54,763
hold buffers                           3,105                   2,520
logic power, workload at TT            18.12 mW                18.64 mW
memory power                           46.04 mW                48.47 mW
drop, VDD and VSS                      2.60%, 2.21%            2.39%, 2.39%
clk_core mean from release 1.0         -2.8, -0.1, +2.2 ps     -2.7, +0.8, +2.7 ps
clk_core skew at SS                    37.6 ps                 22.9 ps
clk_cfg mean from release 1.0, SS      +6.2 ps                 +4.3 ps
=====================================  ======================  ======================

Release 1.4 gives 1.000 on ``subtree_rate`` and 1.947 and 1.774 on ``fine_rate``, and 2.145 on the
workload's fine-interleave figure.

Open
----

- The clock-top setting is tied to this netlist, and the SS and FF means lie 0.3 ps inside their
  bound (README, *Known weaknesses*).
- The one-channel rule was measured at a coarse (26) and a fine (0) interleave only.
- ``subtree_rate`` passes one step a cycle by about five steps of its 4,700-cycle window, and
  ``fine_rate`` detects a slow engine choice only on tables whose subtrees fall unevenly on the
  engines.
- The recovery bound after a stall still rests on simulation runs, not on a proof.
- Hold at FF fell from +5.6 to +2.9 ps, still above zero.
