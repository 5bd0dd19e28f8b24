Release 1.4
===========

Release 1.4 is a whole layout of the RTL, from synthesis to the filled GDS, at the pins, outline,
port budgets and feed array of release 1.0. It mends two faults of the logic that release 1.3
carried: the rate stayed low for good after a short request stall, and ``DROPPED`` could miss a
drop with fewer than four engines. ``REVISION`` reads 0x14. The sources now hold the function
directly, so the epoch and response-ready patch sets of releases 1.2 and 1.3 are folded into
``rtl/``, ``model/`` and the four-state check. The locked bench takes the later releases' changes
from ``tb/patches``. The flow places the spare cells after the clock tree and keeps the revision
tie pairs beside the read data registers.

Unless a line names another run, figures come from ``make signoff`` on a clean checkout with an
empty build folder (section *Sign-off*).

Sign-off
--------

The runs below were made on one clean checkout beside the locked limits, with an empty build
folder, at 8 threads; ``make handoff`` ran at 4 threads beside the sign-off command.

- ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on commit 5625ab8 ran for 52 minutes. It built
  every stage from synthesis to the filled GDS, ran every own check on the final layout and gave
  **SIGNOFF PASS**:

  - ``measure``: all 25 figures within their bounds (clk_core mean -1.4, +1.0 and +2.1 ps from
    release 1.0's, SLVT share 4.2%, spare flop distance 18.3 um, utilization 48.4%).
  - ``xcheck`` and ``xcheck-netlist``: 25 passed in each of the four runs.
  - ``scan-shift``: 17 of 17, 50 spare flops left out.
  - ``equiv-final``: the final netlist proved equal to the RTL in 11 s.
  - ``memory-checks`` and ``merge-test`` (12,160 results, 0 errors).

  The sign-off command printed, in part::

      PASS  equiv        6 of 6 items passed, 177 s
      PASS  slack        36 of 36 items passed, 189 s
      PASS  coverage     3 of 3 items passed, 206 s
      PASS  lvs          7 of 7 items passed, 221 s
      PASS  power        4 of 4 items passed, 655 s
      PASS  bench        16 of 16 items passed, 689 s
      PASS  ir           2 of 2 items passed, 794 s
      PASS  gatesim      24 of 24 items passed, 899 s
      PASS  drc          3 of 3 items passed, 979 s
      PASS  mutants      2 of 2 items passed, 1032 s
      PASS  sdc          21 of 21 items passed, 2853 s
      PASS  goals        17 of 17 items passed, 0 s
      PASS  faults       3 of 3 items passed, 110 s
      N/A   record       21 figures were written to runs/signoff.csv, not compared
      SIGNOFF PASS housefly_lpm: 30 passed; not applicable: frozen, antenna, levels, record

  Its figures: setup +43.0 ps at SS (shift +49.5 ps), hold +4.7 ps at FF, 56,111 placed cells,
  66.36 mW at TT of which 18.45 mW logic and 47.91 mW memory, drop 2.45% on VDD and 2.40% on VSS,
  0 DRC violations in the sampled windows, lines 701 of 701 and branches 266 of 266, and mutants
  30 of 30 (control 20 of 20).
- ``make handoff THREADS=4`` (6 minutes) read every view back clean: 251 cells in the GDS and
  nothing above M7, all 3,707 pins equal release 1.0's, all M4 and M5 pins open, 11 M6 and 1,082 M7
  tracks open over the block, netlists of 56,121 and 177,010 instances, timing models within 1.0
  ps of the netlist at the ports.
- ``.ci/run`` on a fresh clone of commit 599e123 with an empty home folder passed in 7 minutes 35
  seconds; the commits after it change documents, records and the tools' README.
- ``signoff run signoff/housefly_lpm.toml --release -j 8`` then judged the same build at commit
  7119f77, which adds ``runs/signoff.csv`` and documents to commit 5625ab8 and changes no input of
  the layout. It took 54 minutes and gave **SIGNOFF PASS**, 31 passed; not applicable: frozen,
  antenna and levels. The lock check passed 3 of 3, with no pending row for this design, and the
  record check 23 of 23. The worst drops lie at a clk_core leaf buffer at (28.9, 117.5) um on VDD
  and a memory clock tap at (94.6, 150.7) um on VSS.

Rate after a request stall
--------------------------

Under the conditions of *Throughput* (coarse interleave, subtrees two to a channel, a lookup
offered in every cycle, a fabric that answers each request 24 cycles after it takes it), one short
low pulse of a channel's ``chN_req_ready`` lowered the rate for good. With four engines and IPv6
/64 lookups the block settled at 2.58 to 2.63 node steps a cycle (0.32 to 0.33 lookups), and with
three engines at 2.03 to 2.07 (IPv6) and 2.01 to 2.04 (IPv4), on every one of 16 seeds of the new
stall tests on commit 87d8dd7. Four engines with IPv4 came back on 15 of 16 seeds.

The chain, as our own runs measured it on that commit:

- The arbiter grants a channel only while its skid is empty, so a stall of k cycles costs k + 1
  cycles without a grant, and the steps that find their engine's request register occupied park.
- An engine starts no lookup while a context is parked, and a parked context was read back only
  after a gap of four cycles in its responses, which at the full rate comes one loop later or more.
  The engine's two-entry queue fills and ``new_ready`` falls.
- The intake then gave the home channel's walks to the next engine. Every step of those walks still
  requests the home channel, so two engines share it, the round-robin leaves request registers
  occupied, more steps park and more walks move. After one 1-cycle stall the intake moved 4,668
  walks and ``PARKED`` rose by 6,221 in 20,000 cycles, and channel 0 took requests from all four
  engines (3,944, 3,508, 3,134 and 2,525).

Three changes mend it:

- A walk stays with its home engine until that engine has been unable to take a lookup for 40
  cycles in a row. The short block after a stall then holds the intake briefly instead of spreading
  walks over shared channels. Moving walks at the first refusal, or after 8 to 32 cycles that parks
  restart, left the rate short (one subtree fell to 0.93 to 0.95).
- A parked context is read back in any cycle without a response, and its row waits in a held
  register for the next free slot. This brings parked contexts back after a single gap.
- An IPv4 lookup starts only in its engine's phase of every third cycle. At three engines with
  IPv4 the intake (one lookup a cycle) and the engines (one step a cycle each) are both exactly at
  capacity, and after a stall the retirements stayed bunched, so the in-order intake stopped for a
  full engine queue in about 2.4% of cycles (2.92 to 2.94 steps a cycle). A three-step walk that
  starts on the phase retires on it whatever the loop latency, so the free slots return to the
  one-in-three spacing within a few loops. Deeper engine queues (3 to 16 entries) were worse (2.24
  to 2.80), because the larger backlog of the stall never drains at zero slack.

A two-entry arbiter skid saved one park a stall but kept the channel's loop one cycle longer after
it at the full rate, and was not taken.

``DROPPED`` with three engines
------------------------------

The crossbar ORed its engine-number drops, which reach the drop register two cycles after the take,
with its epoch drops, flagged in the cycle of the take, so on one channel the two could fall into
one pulse. With three engines, an engine-field-3 response and a response of the other epoch taken
two cycles apart on channel 0 raised ``DROPPED`` by 1 (``drop_pair`` on commit 87d8dd7). The two
kinds now travel on separate bits into the counter's sum (eight bits with fewer than four engines,
four with four), and every order and spacing from 0 to 4 counts 2.

Tests
-----

- ``stall_rate_v4`` and ``stall_rate_v6`` (sign-off bench, and ``make bench-engines3``) run the
  *Throughput* workload until two 1,000-cycle windows hold the full rate, hold one channel's
  request ready low for 1 to 8 cycles (channel and length from the seed), and require the full rate
  of node steps, less ENGINES steps for the window edges, in each of five 2,000-cycle windows from
  2,000 cycles after the stall. Lookups taken are reported and not judged: they differ from the
  steps' share by the change in walks in flight, which moved for thousands of cycles after a stall
  and failed windows at exactly 4.000 node steps in a first version of the test.
- ``drop_pair`` checks that each pair of drops raises ``DROPPED`` by 2, at spacings 0 to 4 in both
  orders, and at four engines the epoch pairs alone, saying which cases it leaves out.
- ``ipv4_phase`` times single IPv4 and IPv6 lookups on an idle block from the lookup transfer to
  the first request, at every offer phase for each engine, and before and after a second reset. The
  IPv4 latencies must be L, L+1 and L+2 with a period of 3, one cycle apart between neighbouring
  engines, and the IPv6 latency L at every phase. It kills the mutant that the sign-off draw left
  alive on one run of the mended RTL (one bit of engine 3's phase ring stuck at 1), and four more
  phase faults made by hand. A fault that shifts every engine's phase alike passes it, since the
  ports do not show which cycle follows the reset.

Stall runs of the bench, 16 seeds each, stalls of 1 to 8 cycles:

==========================  ==========================  =========================
case                        commit 87d8dd7              release 1.4
==========================  ==========================  =========================
four engines, IPv6 /64      16 fail, 2.58 to 2.63       16 pass, 4.000
four engines, IPv4          15 pass, one at 2.54        16 pass, 3.000
three engines, IPv6 /64     16 fail, 2.03 to 2.07       16 pass, 3.000
three engines, IPv4         14 fail, 2.01 to 2.04       16 pass, 3.000
==========================  ==========================  =========================

Figures are node steps a cycle over the 10,000 judged cycles. Over 48 seeds of each case the last
window short of the full rate ended at most 1,203 cycles after the stall (four engines, IPv6), so
the specification states 2,000. The workload test's other figures (sign-off bench): 4.000 node
steps and 1.000 IPv4 lookups a cycle, step latency 7 and pass-through 2, as before; one subtree
1.000; random placement with a fine interleave 2.145, against 2.332 on commit 87d8dd7 and 1.583
with the first spill rule.

Layout
------

The flow ran from synthesis on the mended RTL with three changes of its own:

- The spare clusters are placed after the clock tree (``flow/housefly_lpm/spares.tcl``, sourced by
  the clock stage), and the revision tie pairs stand beside the read data registers under
  dont_touch from detailed placement on. The checks leave out the spare flops, by name and tied
  clock, from the chains and from the unclocked-pin fault.
- Both routed repairs keep 42 ps of setup in hand. Without a margin the final stage read +27 to
  +38 ps across the netlists of this release's development, and one such layout signed off at
  +36.4 ps. Sign-off read the memory write paths at the extraction's own figure and others up to
  9 ps above it.
- The top of the clk_core tree is set at the trim stage. The tree builder left the mean register
  arrival +5.1, +6.0 and +6.0 ps from release 1.0's at SS, TT and FF, against the 3 ps that the
  chip allows. A threshold flavor at the top of the tree moves SS about three times as far as FF,
  so Vt alone could not reach all three corners, while a smaller root moved them about equally.
  Trials, timed at the three corners on a routed layout of the mended RTL with 35 ps of repair
  margin: the threshold flavors by timing that layout again, the smaller cells by running the trim
  and final stages with them.

  ====================================================  ======  ======  ======
  top of the tree                                       SS      TT      FF
  ====================================================  ======  ======  ======
  as built (BUFx12f LVT root, first and second level)   +5.1    +6.0    +6.0
  root SLVT                                             -0.3    +3.1    +4.5
  root and first level SLVT                             -6.0    -0.6    +2.5
  root SLVT BUFx6f, one second-level buffer SLVT        -0.6    +2.4    +3.5
  root and first level SLVT BUFx6f, one second SLVT     -1.4    +0.9    +2.1
  the same, release 1.4 (42 ps of repair margin)        -1.4    +1.0    +2.1
  ====================================================  ======  ======  ======

  The last row was taken. The second-level buffer moves only its half of the tree, so paths between
  the halves lost up to 5 ps at SS (a memory write read +34.9 ps at sign-off), and setup is
  repaired again after the change. Setting it before the routed repair instead moved the mean by
  2.6 ps through the re-routed root nets, to +1.2, +3.3 and +4.2 ps.

Before and after
----------------

=====================================  ======================  ======================
figure                                 release 1.3             release 1.4
=====================================  ======================  ======================
node steps a cycle after a stall       2.58 to 2.63 (4         4.000 (4 engines),
(IPv6 /64)                             engines)                3.000 (3 engines)
``DROPPED`` for a pair, 3 engines      1 at spacing 2          2 at every spacing
``REVISION``                           0x13                    0x14
setup at SS, sign-off                  +45.3 ps                +43.0 ps
hold at FF, sign-off                   +6.5 ps                 +4.7 ps
placed cells                           54,892                  56,111
hold buffers                           3,542                   3,855
logic power, workload at TT            18.44 mW                18.45 mW
memory power                           48.56 mW                47.91 mW
drop, VDD and VSS                      2.08%, 2.19%            2.45%, 2.40%
clk_core mean from release 1.0         -1.3, +0.8, +2.3 ps     -1.4, +1.0, +2.1 ps
clk_cfg mean from release 1.0, SS      +13 ps                  +38.5 ps
fine-interleave rate (reported)        2.332                   2.145
=====================================  ======================  ======================

The release 1.3 figures are those of its record, and its stall figure that of the bench's stall
test on commit 87d8dd7, which holds release 1.3's function.

Open
----

- The clock-top setting is tied to this netlist (README, *Known weaknesses*), and the clk_cfg mean
  moved 38.5 ps later than release 1.0's at SS.
- The drop rose from 2.08% and 2.19% to 2.45% and 2.40%, within the 2.70% target, with the 313 more
  hold buffers and the cells of the setup repair.
- The recovery bound of 2,000 cycles rests on the bench's runs (worst 1,203 cycles over 48 seeds),
  not on a proof.
- The ``ipv4_phase`` test does not pin which cycle after the reset is phase 0.
