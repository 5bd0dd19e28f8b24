Release 1.1
===========

Release 1.1 replaces release 1.0 at the same pins, outline, port budgets, feed array and clock
insertion. It takes power and cells out of the logic and gives the static drop a margin. The layout
of this record is that of commit ee0c0fd, built from a clean checkout with an empty build folder at
8 threads by ``make signoff``, which reproduced the working build's DEF and netlist byte for byte.
Unless a line names another run, figures come from that build and from ``signoff run --only
slack,power,ir`` on the same layout.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran for 126 minutes. Every own check passed, and
the sign-off command printed, in part::

    PASS  slack        36 of 36 items passed, 460 s
    PASS  power        4 of 4 items passed, 1309 s
    PASS  ir           2 of 2 items passed, 1542 s
    PASS  drc          3 of 3 items passed, 1925 s
    PASS  mutants      2 of 2 items passed, 2047 s
            note: survivor 29 (all): rtl/lpm_result_merge.sv:130: bit 1 of a constant inverted in 'source > int'(last_grant)', in the logic of u_merge.grant (Yosys's $gt, pin A, bit 1 of 3)
    PASS  sdc          21 of 21 items passed, 7019 s
    PASS  faults       3 of 3 items passed, 159 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS housefly_lpm: 30 passed; not applicable: frozen, antenna, levels, record

It wrote ``runs/signoff.csv``. The later commits change the repair round's comment (the rebuilt
repair round gave the same DEF, so the stages after it did not run again), the hand-off timing
check, CI and documents. ``make handoff`` on this layout read every view back clean in 12 minutes:
all 3,707 pins equal release 1.0's, all 929 M4 and 1,546 M5 pins are open, and the timing models
come within 1.1 ps of the netlist at the ports.

Release run
-----------

Release 1.1 is cut from commit 52a3db8, tagged ``v1.1`` in the release checkout only (the
repository holds no tags). That commit differs from commit ee0c0fd in
the repair round's comment, the hand-off timing check, CI and documents; no RTL, constraint, flow
setting or stage input that changes the layout.

The runs below were made on a clean checkout of commit 52a3db8 with an empty build folder, one after
the other, in the same checkout and build folder, with 8 threads.

- ``make signoff THREADS=8`` rebuilt every stage from synthesis to the filled GDS in 119 minutes
  (7,156 s). The synthesis netlist, the final DEF and the final netlist equal those of the ee0c0fd
  build byte for byte, and the GDS differs only in the date stamps of its library and structure
  headers (records BGNLIB and BGNSTR, compared record by record). Every own check passed, and the
  sign-off command gave **SIGNOFF PASS**, 30 passed; not applicable: lock, frozen, antenna, levels.
  Its record check compared the run's figures with ``runs/signoff.csv`` and passed 22 of 22 items;
  every figure equals the ee0c0fd run's. The checkout had no copy of the locked limits beside it, so
  the lock check had nothing to compare there.
- ``make handoff THREADS=8`` (11 minutes) read every view back clean, and every view equals the one
  written from the working build byte for byte (abstract, netlists, timing models and parasitics).
- ``signoff run signoff/housefly_lpm.toml --release -j 8`` then judged the same build. A first start
  of it was stopped after six minutes, because its lock check again had nothing to compare; the
  checkout was moved beside the locked limits (the build folder stays where it was, and the kit
  names its files relatively) and the run started again. It took 125 minutes (7,488 s); the
  constraint audit ended 7,316 s into the run. Verdict: **SIGNOFF PASS**, with 31 checks passed
  and three not applicable: frozen (nothing is frozen), antenna (the kit has no antenna rules) and
  levels (no hardened block). The lock check compared
  the project with the locked limits and testbench and passed, ``signoff/pending`` is empty, and
  the report lists no check as not run. The record check passed 22 of 22 items, and every figure
  equals that of the ``make signoff`` runs of both commits.
- ``.ci/run`` on a fresh clone of commit 52a3db8 with an empty home folder passed in 13 minutes.

Report lines of the release run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 377 s
    PASS  power        4 of 4 items passed, 1192 s
    PASS  ir           2 of 2 items passed, 1534 s
    PASS  drc          3 of 3 items passed, 1898 s
    PASS  mutants      2 of 2 items passed, 2010 s
    PASS  sdc          21 of 21 items passed, 7316 s
    PASS  faults       3 of 3 items passed, 162 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS housefly_lpm: 31 passed; not applicable: frozen, antenna, levels

What changed
------------

- RTL. The register groups that the power breakdown found idle are clocked through the project's
  clock gate: the engines' request register, busy, waiting and parked maps, new-lookup queue and
  result entries, the intake's skid, queue and root-read registers, the arbiter's skid entries and
  the merge unit's intake and output skid entries (specification, *Register clocks*). No port,
  latency or model changed. The bench passed 16 of 16 runs with 4.000 steps and 1.000 IPv4
  lookups a cycle, coverage stayed at 100% of lines and branches, and the mutant check caught 29 of
  30, all 20 in control logic.
- Clock stage. The register clock gates take the LVT ICGx4 before the tree is built, the scan
  chains are stitched again by clock leaf after it, and the stage repairs no hold.
- Hold. Repair runs once, in the repair round on the routed and extracted layout, with 5 ps in
  hand. A new trim stage then takes out the hold buffers that the extracted layout shows to be
  spare.
- Grid. Five M7 straps stand at the rail ends that lay more than 3 um past their net's last strap
  (record *Drop margin*). They carry no supply pins.
- Abstract. The obstructions are cut back from the pin shapes, and the read-back compares every
  pin with release 1.0 and checks the M4 and M5 pin band.

Targets
-------

======================================  ======================  ====================  ======================
figure                                  release 1.0             release 1.1 target    release 1.1
======================================  ======================  ====================  ======================
hold buffers                            5,928                   at most 3,700         3,539
placed instances, without taps          60,581                  at most 58,500        54,262
logic power, workload at TT             24.96 mW                at most 23.0 mW       18.41 mW
memory power, views and added           48.52 mW                reported              48.56 mW
static drop, stated offset              2.99% VDD, 2.95% VSS    at most 2.70% each    2.08% VDD, 2.19% VSS
clk_core mean arrival SS, TT, FF        292.9, 214.5, 170.6 ps  within 3 ps           291.4, 215.1, 172.8 ps
setup at SS, both modes                 +40.4 ps                at least 0            +45.4 ps
hold at FF, both modes                  +6.0 ps                 at least 0            +6.5 ps
SLVT share of cells                     3.9%                    at most 25%           4.8%
strap share, M6 and M7 tracks           19.6%, 20.1%            at most 25%           19.6%, 22.2%
total power                             73.47 mW                                      66.97 mW
routed wire, sign-off                   703.6 mm                                      709.6 mm
======================================  ======================  ====================  ======================

The mean arrivals are those of ``make measure`` (-1.5, +0.6 and +2.2 ps from release 1.0), and the
shares, utilization (47.8%) and pin checks pass there too. The drops read::

    drop/VDD  2.075 % (at most 3), 14.5 mV at engines[2].u_engine.u_key.u_macro (79.78, 19.104)
    drop/VSS  2.1876 % (at most 3), 15.3 mV at engines[1].u_engine.u_key.u_macro (163.858, 202.32)

Clock gates and the mean arrival
--------------------------------

The tree builder balances the branches behind clock gates against the rest of the tree, so the
deepest gated branch sets the insertion delay of every register. With the RTL's new gates at the
ICGx1 that the RTL instantiates, the clk_core mean moved 27, 19 and 14 ps later at SS, TT and FF on
a routed layout, against the 3 ps that the chip allows. We tried four other settings on the clock
stage's placement-based estimate, where release 1.0 itself reads +10.6 ps at SS and +5.7 ps at FF:

=================================================  ===========  ===========  ================
clock stage setting                                mean SS      mean FF      setup at stage
=================================================  ===========  ===========  ================
gates as the RTL has them (ICGx1, RVT)             +39.1 ps     +21.0 ps     +3.4 ps
tree without the insertion delay behind gates      +53.5 ps     +33.7 ps     -19.1 ps
every register gate an ICGx4, LVT                  +10.4 ps     +7.8 ps      +20.6 ps
every register gate an ICGx5, LVT                  +5.5 ps      +5.4 ps      +23.7 ps
gate copies allowed, ICGx4                         +10.4 ps     +7.8 ps      +20.6 ps
=================================================  ===========  ===========  ================

The ICGx4 stands where release 1.0 stood on the same estimate, and the routed layout confirmed it.
By the same comparison the ICGx5 would have put the routed SS mean about 5 ps early, so it was not
taken.

Scan chains and hold
--------------------

The chains were stitched along the placement before the tree, and 6,068 links then crossed from one
clock leaf to another. After the tree the flops of each leaf now follow one another, the tour going
on to the leaf with the nearest flop. 776 links cross leaves, and the chains hold 25.7 mm of links
against 21.7 mm. 108 of those 776 links carry hold buffers, and 117 hold buffers end at scan inputs,
where release 1.0 had 1,971.

The repair round adds hold buffers at FF with 5 ps in hand, and that margin comes from the gap
between the flow's hold slack on its own extraction and sign-off's worst hold slack over both modes:

=============================================  ============  ============  =======
layout                                         flow, FF      sign-off      gap
=============================================  ============  ============  =======
release 1.0, margin 10 ps                      +10.1 ps      +6.0 ps       4.1 ps
chains by leaf, release 1.0 RTL, margin 5 ps   +7.5 ps       +7.3 ps       0.2 ps
clock gates, before the grid step              +7.9 ps       +6.4 ps       1.5 ps
release 1.1                                    +5.4 ps       +6.5 ps       -1.1 ps
=============================================  ============  ============  =======

5 ps covers the largest gap seen, 4.1 ps, with 0.9 ps left. The clock stage's setup repair put in
156 hold buffers of its own, where its changes broke hold on the estimate. The stage asks for no
hold repair, and we left the tool's behaviour as it is.

The repair round times the wires of its new buffers on estimates and overshoots behind input ports
that feed registers of several channels. The same netlist gave 2,790 buffers on one layout and 4,415
on another that differed only by the grid. The trim stage takes a hold buffer out where the worst
hold path through it keeps 8 ps on the extracted layout without the buffer's delay, and routes the
changed nets again. On release 1.1 it took out 1,032 of 4,571 buffers, and the worst hold slack of
the flow stayed at +5.4 ps. The census (``make hold-buffers``) now reads:

================================  =======  =============
cause                             buffers  slack median
================================  =======  =============
input ``chN_rsp_*``               2,497    26.9 ps
input ``pt_in_*``                 487      29.6 ps
input ``lkp_*``                   222      27.1 ps
register to register (D)          164      18.5 ps
scan shift, register to SI        117      19.9 ps
input ``cfg_*``                   48       13.0 ps
others                            4
total                             3,539
================================  =======  =============

The channel response inputs still hold 2,497 buffers whose paths keep 27 ps in the median. The
trim removes one buffer at a time and stops where the next removal would cross 8 ps on the worst
path, and those inputs fan out to the four channels of the crossbar, so one branch holds the buffer
for all. Clocking the input registers early, which the plan names as a further lever, was not tried,
because it moves the mean earlier and the SS mean has 1.5 ps left before its bound.

Static drop and the offset window
---------------------------------

With the rail-end straps and the lower logic power, the drop fell to 2.08% on VDD and 2.19% on VSS.
Both worst nodes now sit at context memories.

``make offset-window`` searched the window of feed offsets on this layout with the instance powers
of its sign-off power check. It estimated 55 cases for 60 grid offsets in about 6 minutes::

    window: x -3.184 to 10.064 um, y 1.088 to 1.280 um (48 grid offsets, 30 snap intervals)
    worst point in the window: offset (3.728, 1.280) um, VDD 20.20 mV (2.89%) at engines\[2\].u_engine.u_key.u_macro (79.78, 19.104)
    side x-: stopped by offset (-3.760, 1.280) um, VSS 22.19 mV (3.17%) at engines\[1\].u_engine.u_key.u_macro
    side x+: stopped by offset (10.640, 1.280) um, VSS 42.96 mV (6.14%) at engines\[3\].u_engine.u_key.u_macro
    side y-: stopped by offset (1.424, 0.896) um, VSS 29.16 mV (4.17%) at engines\[3\].u_engine.u_key.u_macro
    side y+: stopped by offset (1.424, 1.472) um, VSS 26.17 mV (3.74%) at engines\[0\].u_engine.u_key.u_macro

The window is 13 um wide along x, where release 1.1's lower power left room, and one grid step deep
along y, where a feed row leaves the core on either side. ``make offset-drop`` measured the worst
point with the sign-off power and ir checks, and the estimate matched it::

    drop/VDD 2.8854 % (at most 3), 20.2 mV at engines[2].u_engine.u_key.u_macro (79.78, 19.104)
    drop/VSS 2.0041 % (at most 3), 14 mV at memory_clock_tap_16 (111.888, 159.3)

The offsets just outside the window were judged by the estimate alone. At y = 0.896 um the
estimate reads high where a feed square lands on a via (record *Drop margin*), so that edge is
conservative.

Engine locality
---------------

The engines keep the free placement of release 1.0, because holding them in their quadrants moved
wire into the crossbar and drew the same power (record *Engine locality*). The layout picture in the
README shows where each engine's logic lies.

What is open
------------

- The clock stage's setup repair puts in hold buffers of its own (156 here).
- By the census's estimate 1,630 hold buffers could still go with 5 ps kept, 1,043 of them on the
  channel response inputs. The trim's one-at-a-time rule leaves them.
- The mutant that survives the sign-off bench is caught only by the project's own unit test of the
  merge (``make merge-test-mutant``), which does not count in the sign-off mutants check.
