Release 1.3
===========

Release 1.3 makes the first fix in metal alone on the routed and filled database of release 1.2:
``chN_rsp_ready`` no longer falls for a response of the other epoch, and ``REVISION`` reads 0x13.
No cell is added, removed, moved or resized, the filler cells stay, and only V1, M2, V2, M3, V3 and
M4 change. The RTL, benches, model and flow of releases 1.1 and 1.2 stay as they are, so make
rebuilds release 1.2's database first. The change is the patch set in ``eco/ready``, applied after
that of ``eco/epoch`` to a copy in ``build/ready/src``, and ``signoff/housefly_lpm_ready.toml``
signs the layout off against the same locked limits, with a [frozen] table against release 1.2's
final DEF.

Unless a line names another run, figures come from ``make signoff`` on a clean checkout with an
empty build folder (section *Sign-off*).

Sign-off
--------

The runs below were made on one clean checkout (commit b9014b8) beside the locked limits, with an
empty build folder. ``make signoff`` ran at 8 threads; the hand-off views and the seeded drc runs
ran beside it at 4 threads each, on the same build and each with its own output folder.

- ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran for 140 minutes. It built release 1.1 and
  the release 1.2 ECO as their records give them (+35.9 ps at both final stages), applied the
  release 1.3 edit in under a minute (+27.3 ps by the flow's extraction, 0 router violations in the
  29 windows around the new wires, one listed dead end), and ran every own check on the release 1.3
  layout: ``ready-measure`` (every figure within its bound), ``ready-xcheck`` and
  ``ready-xcheck-netlist`` (25 passed in each of the four runs), ``ready-scan-shift`` (17 of 17, 50
  spare flops left out), ``ready-equiv-final`` (the patched RTL against its synthesis in 21 s, that
  synthesis against the layout's netlist register by register in 6 s), ``ready-memory-checks``,
  ``merge-test`` and ``mask-list``. The sign-off command then gave **SIGNOFF FAIL**, 30 passed,
  failed goals; not applicable: antenna, levels and record (it wrote the 21 figures of
  ``housefly_lpm-ready`` into ``runs/signoff.csv``)::

      PASS  frozen       13 of 13 items passed, 295 s
      PASS  slack        36 of 36 items passed, 374 s
      PASS  equiv        6 of 6 items passed, 506 s
      PASS  bench        16 of 16 items passed, 944 s
      PASS  gatesim      24 of 24 items passed, 1368 s
      PASS  power        4 of 4 items passed, 1441 s
      PASS  ir           2 of 2 items passed, 1565 s
      PASS  drc          3 of 3 items passed, 1638 s
      PASS  mutants      2 of 2 items passed, 1729 s
      PASS  sdc          21 of 21 items passed, 7400 s
      FAIL  goals        19 of 21 items passed, 0 s
              fail cells_added: 1 (at most 0)
              fail cells_removed: 1 (at most 0)
      PASS  faults       4 of 4 items passed, 311 s
      SIGNOFF FAIL housefly_lpm-ready (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, record

  The two goals failed on the command's way of counting, not on a cell: the command counts a cell by
  its connections, as release 1.2's record found for its eight open revision ties, so the tie-high
  of ``REVISION`` bit 0, which joined the bit's net, counts as added and its tie-low, left open, as
  removed. The [frozen] items placement and base_layers, which compare every cell and every filler
  with its place in release 1.2, found 0 changes, and the two DEFs hold the same 175,447 instances
  line for line. Both goals stay in the configuration with a bound of 0, and ``signoff/pending``
  lists each as a fault of the command (a row whose reason starts with ``tool:``), with
  base_layers and placement standing in, so the verdict of release 1.3 is SIGNOFF OPEN until those
  rows go. Every other goal passed on this run. No sign-off run has been made with the pending
  rows, and the release run has not been made.
- The hand-off views of the release 1.3 layout (11 minutes at 4 threads, by the command that ``make
  handoff`` runs, written into ``build/ready/handoff``): every read-back clean, 282 cells in the GDS
  and nothing above M7, all 3,707 pins equal release 1.0's, all 929 M4 and 1,546 M5 pins open, 14 M6
  and 1,088 M7 tracks open across the block, 54,902 and 175,447 instances in the two netlists, and
  the timing models within 1.1 ps of the netlist at the ports at SS, TT and FF.
- The seeded drc runs, seeds 1 to 12, each ``--only drc`` in its own output folder: all passed (3
  of 3 items each); ``make drc-coverage`` below.
- ``.ci/run`` on a fresh clone of commit e026527 with an empty HOME: passed in 17 minutes 41
  seconds, with the release 1.3 bench on the patched copy (16 of 16 runs).

The figures of the main run: setup +45.3 ps (func) and +51.4 ps (shift) at SS, hold +6.5 ps at FF,
54,892 placed cells, 18.44 mW of logic power (66.998 mW in all, 48.559 mW of it the memories), and::

      drop/VDD  2.0751 % (at most 3), 14.5 mV at engines[2].u_engine.u_key.u_macro (79.78, 19.104)
      drop/VSS  2.1877 % (at most 3), 15.3 mV at engines[1].u_engine.u_key.u_macro (163.858, 202.32)
      mutants   all 30 of 30 caught, control 20 of 20 caught
      coverage  lines 681 of 681, branches 258 of 258
      bench     4.000 steps and 1.000 IPv4 lookups a cycle, latency 7, pass-through 2

The [frozen] figures against release 1.2's final DEF: cells_added 1 and cells_removed 1 (the tie
pair, as above), cells_resized 0, cells_moved 0 and nets_rerouted 32; ports, pins, pin order,
outline, placement, base layers, clock tree and the layers V4, M5, V5, M6, V6 and M7 with 0 changes.

The edit
--------

``flow/housefly_lpm/ready.tcl`` edits the netlist of release 1.2's final database and leaves every
wire where it is. For each channel it takes the free spare NAND gate and inverter of one cluster,
feeds the old inverter that drives the ready net from ``NAND2(port_open, QN of the second-entry
valid register)``, with ``port_open`` from the spare inverter on the port-open register's QN, and
ties the skid inputs of the register's next-state gate to the nearest spare tie net of the value
that leaves the port reset alone. The tie values come from the gate's Liberty function, by trying
every input at every value. Bit 0 of ``REVISION`` moves from its tie-low to the tie-high beside it.
The edit list (``build/ready/flow/reports/ready_edits.rpt``), with the distance from the spare to
the pin that it joins:

=========================  =================================  =======================  ===============
net                        pin                                spare or tie             distance
=========================  =================================  =======================  ===============
``_013073_`` (open, ch0)   ``spare_r04_c03_inv0/A``           inverter                 9.14 um
``ready_eco_port_open_0``  ``spare_r04_c03_nand/A``, inv Y    NAND gate                new net
``_007909_`` (valid, ch0)  ``spare_r04_c03_nand/B``           NAND gate                8.25 um
``ready_eco_not_ready_0``  ``_043084_/A`` (ready driver)      NAND gate Y              9.56 um
``spare_r04_c03_low``      ``_070147_/A1``, ``_070147_/C``    ``spare_r04_c03_tielo``  10.84, 10.49 um
``_013074_`` (open, ch1)   ``spare_r07_c06_inv0/A``           inverter                 20.56 um
``_007910_`` (valid, ch1)  ``spare_r07_c06_nand/B``           NAND gate                17.43 um
``ready_eco_not_ready_1``  ``_043082_/A`` (ready driver)      NAND gate Y              19.39 um
``spare_r07_c06_high``     ``_070148_/A1``, ``_070148_/C``    ``spare_r07_c06_tiehi``  14.83, 14.74 um
``_013075_`` (open, ch2)   ``spare_r03_c04_inv0/A``           inverter                 11.49 um
``_007911_`` (valid, ch2)  ``spare_r03_c04_nand/B``           NAND gate                12.32 um
``ready_eco_not_ready_2``  ``_043083_/A`` (ready driver)      NAND gate Y              11.98 um
``spare_r03_c04_high``     ``_070149_/B``                     ``spare_r03_c04_tiehi``  10.28 um
``_013076_`` (open, ch3)   ``spare_r00_c05_inv0/A``           inverter                 37.08 um
``_007912_`` (valid, ch3)  ``spare_r00_c05_nand/B``           NAND gate                36.55 um
``ready_eco_not_ready_3``  ``rebuffer6589/A`` (ready driver)  NAND gate Y              27.53 um
``spare_r01_c05_high``     ``_070150_/B``                     ``spare_r01_c05_tiehi``  7.96 um
``epoch_eco_opaque_5``     ``u_revision.g_bit[0].u_high/H``   revision tie-high        0.81 um
=========================  =================================  =======================  ===============

Each channel's inverter output and NAND input share a new net (``ready_eco_port_open_N``), the
inverter and NAND inputs left the cluster's tie nets, the old driver's input left the port-open
register's QN, the tied pins left their nets and bit 0's tie-low left its net. The gates that fed
the tied pins and the old driver inputs stay in place with their inputs connected. Channel 3's
cluster lies 37 um from its registers because its ready driver stands by the south pins, 27.5 um
from the cluster, and the choice weights the distance to the driver three times, since the spare
NAND gate of drive 1 drives that wire.

- Spare cells: the estimate before the first layout run was the plan's four spare gates (a NOR2 on
  each ready net) and ties from the clusters' tie nets. The final edit joins eight gates (four
  inverters and four NAND gates) and gives loads to four tie cells, in five clusters of 50. No
  spare flop joins, so the spare-flop distance stays 18.09 um (``make ready-measure``).
- dont_touch is cleared on exactly the 20 objects edited and set again on the other 3,547 in the
  final stage, which reads the layout from the DEF (``ready_dont_touch.rpt``): the instances
  ``u_cfg_regs.u_revision.g_bit[0].u_low`` and ``.u_high``, the NAND gates and first inverters of
  ``spare_r00_c05``, ``spare_r03_c04``, ``spare_r04_c03`` and ``spare_r07_c06``, and the nets
  ``epoch_eco_opaque_5``, the high nets of those four clusters and of ``spare_r01_c05``, and the low
  nets of the four.
- No clock, scan enable or scan input pin changes net, and no net that feeds only scan inputs is
  edited. The port-open register's QN also feeds the next scan input of its chain, and it gains
  the spare inverter as a load, so the chains keep their order; the scan shift passed 17 of 17.

Wires
-----

Only the nets whose pins changed are touched, and nothing from V4 up. ``flow/wire_mend.py mend``
removes from each net the branch of its wire that led only to a lost pin, up to the first junction,
and stops below any V4 via, which stays. ``flow/housefly_lpm/ready_route.tcl`` then reads the mended
DEF in a scratch session, turns every wire into a special wire so that the router holds it, and
draws on M2 to M4 only the links from each gained pin to a tap pin over its net's kept wire (11
nets), or the whole net where nothing of it was kept (10 nets, the eight new ones among them). ``wire_mend.py splice``
adds those links to the mended DEF, cuts the part of a link that runs along a kept segment, and
checks every new V1 via: all 33 land with their M1 enclosure inside the pin shape. Pin bars lower
than the 22 nm enclosure are blocked on M1 in the scratch session, after a first route put three
vias on the horizontal bars of tie-high pins. ``ready_final.tcl`` reads the spliced DEF.

- The router's count after the ECO route: its own check (``check_drc``) on the final layout, with
  the held wires back as ordinary wires, found 0 violations in the 29 windows of 10 um that the
  wires of the nets with new pins cross. The scratch route itself ended with 148 markers, none on a
  new wire or tap pin: 86 shorts, 53 minimum areas and 9 spacing or end-of-line markers between the
  kept vias of an edited net and the old pins of that net, which the scratch session takes off the
  net so that the router does not route them again.
- The wiring check of the final stage found no fault apart from one listed dead end: net
  ``_017991_`` lost ``_070148_/A1``, which it reached from M5 by a stack of vias, so its M5 wire now
  ends at the V4 via's M4 landing at (148.044, 214.188) um. A metal-only change must leave that
  wire. Two more cuts below V4 (``_013076_`` and ``epoch_eco_opaque_5``) were joined again by the new
  links, which chose those landings as their taps.
- The mask list (``make mask-list``, ``build/ready/flow/reports/mask_list.rpt``), release 1.2's GDS
  against release 1.3's on merged shapes::

      M1            19/0       1222178     1222181     0.000000         0    8.7
      M2            20/0        795719      795739     0.118296        56    3.6
      V1            21/0        420646      420649     0.015228        47    1.6
      M3            30/0        555537      555660     2.898036        68    4.2
      M4            40/0        255568      255671     2.523048        40    1.2
      V4            45/0         87774       87774     0.000000         0    0.4
      M5            50/0        208356      208356     0.000000         0    1.9
      layers that differ: M2 V1 V2 M3 V3 M4

  M1 gains three shapes, the enclosures of new V1 vias, which lie inside the pins, so the merged
  M1 is unchanged.

Trials
------

The layout edit was run three times on release 1.2's database before it was committed, each judged
by the flow's extraction at its final stage, which reads about 10 ps worse than sign-off at the
block's worst path (+35.9 against +45.3 ps) and more on the output budgets.

=====================================================================  ================================
trial                                                                  worst chN_rsp_ready, flow
=====================================================================  ================================
1. a spare NOR2 drives the ready net, as planned                       -142.5 ps (ch2), -76.8, -56.2
2. the old driver stays, fed by a spare NAND2 and inverter, nearest    +5.5 ps (ch3)
3. as 2, with the distance to the ready driver weighted three times    +27.3 ps (ch0)
=====================================================================  ================================

In trial 1 the NOR2 of drive 1 drives the ready net's 26.8 fF, most of it the M7 wire to the port
buffer, in 205 ps with a 412 ps slew, and the port buffer then takes 144 ps. The ready net keeps its
strong inverter as driver from trial 2 on, so the spare gates drive one inverter input. In trial 2
channel 3's NAND gate stood by its registers and drove 40 um to the driver by the south pins, and
trial 3 moved the cluster choice towards the driver. The sign-off slack check reads trial 3 at
+75.0 ps on the ``chN_rsp_ready`` outputs, against +40 ps, and its other slacks equal release 1.2's.

Before and after
----------------

======================================  ======================  ====================  ======================
figure                                  release 1.2             release 1.3 target    release 1.3
======================================  ======================  ====================  ======================
cells added, removed, moved, resized                            none                  none (base_layers)
layers that differ, merged shapes                               V1, M2, V2, M3, V3,   V1, M2, V2, M3, V3, M4
                                                                M4 at most
spare cells joined                      none of 550             estimated, no flop    8 gates, 4 ties
spare-flop distance                     18.09 um                25 um                 18.09 um
setup at SS, func and shift             +45.3, +51.4 ps         at least +40 ps       +45.3, +51.4 ps
``chN_rsp_ready`` setup SS, hold FF     from a register         (455 ps budget)       +75.0, +85.4 ps
hold at FF, both modes                  +6.5 ps                 at least 0            +6.5 ps
hold buffers, placed instances          3,542, 54,892           unchanged             3,542, 54,892
logic power, workload at TT             18.44 mW                at most 19.0 mW       18.44 mW
static drop at the stated offset        2.08%, 2.19%            at most 2.70% each    2.08%, 2.19%
clk_core mean arrival SS, TT, FF        -1.3, +0.8, +2.3 ps     within 3 ps           -1.3, +0.8, +2.3 ps
pins                                    equal to release 1.0    equal to release 1.0  equal, 3,707 pins
bench                                   4.000, 1.000, 7, 2      the same              4.000, 1.000, 7, 2
``REVISION``                            0x12                    0x13                  0x13
nets rerouted ([frozen])                613                                           32
======================================  ======================  ====================  ======================

The bench row gives node steps and IPv4 lookups a cycle, response-to-request latency and
pass-through latency in cycles. The mean arrivals are offsets from release 1.0's, by ``make
ready-measure``, and the output arcs come from ``make ready-arcs`` on the main run's layout and
parasitics. The drop at the window's worst point was not measured again, since no wire of the grid
and no cell changed.

What was not run or stays open
------------------------------

- DRC coverage of the change (R35). ``make mask-list`` writes the places where the GDS differs from
  release 1.2's (351 boxes on V1 to M4), and ``make drc-coverage`` finds the sign-off check's
  windows that they touch, an even grid of 18 by 23 windows of 9.53 by 9.67 um over the die, and
  which run drew each. On the main run and seeds 1 to 12 the 351 changed places touch 20
  windows; 15 were drawn and 5 were never drawn, so they are unchecked by the sign-off deck: x13y1,
  x14y0 and x15y1 (the link of channel 3 along the south edge, M2 to M4), x15y22 and x16y21
  (channel 1's links under the north pins). The router's own check found no violation there. The
  report is ``make drc-coverage`` (``build/ready/flow/reports/drc_coverage.rpt``), which fails
  while a window is unchecked.
- The router's own check of the finished layout covers the windows of the nets with new pins. The
  nets that only lost a wire branch (such as ``_034251_``, whose wire went whole) are left to the
  sign-off DRC, since a cut can only leave less metal.
- The release run, ``signoff run signoff/housefly_lpm_ready.toml --release``, was not run: it takes
  about two hours after the two hours of ``make signoff``, and the whole run on the configuration
  without the two connection-count goals has to come first.
- The sign-off mutant draw of 30 put no mutant on the new ready gate or the port-open register. The
  bench caught every hand-made mutant of those lines (ready without the second entry: a lookup
  never finishes; ready without port-open: ``clk_core in reset: ch0_rsp_ready 1``; the port-open
  register reset by the logic reset: ``ch0_rsp_ready 1 in the cycle after one with the port reset
  asserted``; the second entry's valid without the epoch term: the other-epoch message and a count
  mismatch), but these do not count in the sign-off check. Other seeds of the draw (27 and 28 of
  30) left survivors only in logic that release 1.3 does not touch: round-robin masks in the
  crossbar, request arbiter and result merge, an engine credit term and a node-step bit.
- Each new check of the benches was seen to fail once on a damaged copy: release 1.2's ready logic
  put back fails ``ready_skid`` and ``reset_core,epoch_resets`` with ``ch3_rsp_ready 0 with the port
  open and no current response in the second skid entry: a response of the other epoch was taken
  in the cycle before``; REVISION 0x12 fails ``control`` with ``read of address 0004 gave 00000012,
  expected 00000013``; a ready gate that passes an unknown fails the four-state check with
  ``ch0_rsp_ready unknown in 1 and high after the port reset in 0 of 630 samples``. These ran on
  scratch copies of the patched RTL and are not among the sign-off [[fault]] entries, because each
  needs a bench run of its own.
