Release 1.2
===========

Release 1.2 adds a reset epoch to the node tags, a ``REVISION`` register and spare cells, as an ECO
on the routed and filled database of release 1.1. The RTL, benches, model and flow of release 1.1
stay as they are, and make rebuilds release 1.1's database from them. The change is the patch set in
``eco/epoch``, which make applies to a copy in ``build/epoch/src``; the ECO stage
(``flow/housefly_lpm/epoch.tcl``) works on release 1.1's final database, and
``signoff/housefly_lpm_epoch.toml`` signs the result off against the same locked limits, with a
[frozen] table against release 1.1's final DEF.

Unless a line names another run, figures come from ``make signoff`` on a clean checkout with an
empty build folder (section *Sign-off*).

Sign-off
--------

The runs below were made on one clean checkout beside the locked limits, with an empty build
folder. The sign-off runs ran one after the other at 8 threads; ``make handoff`` and ``make
epoch-offset-drop`` ran at 4 threads beside the first one's constraint audit, on the same build and
each with its own output folder.

- ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on commit 90e437f ran for 128 minutes. It built
  release 1.1 from synthesis to the filled GDS in 4 minutes (release 1.1's flow reads +35.9 ps at
  its final stage, as in its record), applied the ECO in 2 more, and ran every own check on the ECO
  layout: ``epoch-measure`` (every figure within its bound), ``epoch-xcheck`` and
  ``epoch-xcheck-netlist`` (24 passed in each of the four runs), ``epoch-scan-shift`` (17 of 17,
  50 spare flops left out), ``epoch-equiv-final`` (the patched RTL against its synthesis in 23 s,
  that synthesis against the routed netlist register by register in 8 s), ``epoch-memory-checks``
  (both runs pass, 18 memory clocks) and ``merge-test``. The sign-off command then gave **SIGNOFF
  PASS**, 31 passed; not applicable: antenna, levels and record (it wrote the figures of
  ``housefly_lpm-epoch`` into ``runs/signoff.csv``)::

      PASS  electrical   13 of 13 items passed, 396 s
      PASS  slack        36 of 36 items passed, 403 s
      PASS  frozen       7 of 7 items passed, 411 s
              note: placement: frozen.except allows 74 changes
              note: clock_tree: frozen.except allows 52 changes
      PASS  bench        16 of 16 items passed, 1162 s
      PASS  gatesim      24 of 24 items passed, 1374 s
      PASS  power        4 of 4 items passed, 1672 s
      PASS  drc          3 of 3 items passed, 1748 s
      PASS  ir           2 of 2 items passed, 1788 s
      PASS  mutants      2 of 2 items passed, 1837 s
      PASS  sdc          21 of 21 items passed, 7096 s
      PASS  goals        18 of 18 items passed, 0 s
      PASS  faults       3 of 3 items passed, 93 s
      SIGNOFF PASS housefly_lpm-epoch: 31 passed; not applicable: antenna, levels, record

- ``make handoff THREADS=4`` (13 minutes) wrote the views of the ECO layout into
  ``build/epoch/handoff`` and read every one back clean: 282 cells in the GDS and nothing above M7,
  all 3,707 pins equal release 1.0's, all 929 M4 and 1,546 M5 pins open, 14 M6 and 1,088 M7 tracks
  open across the block, 54,902 and 175,447 instances in the two netlists, and the timing models
  within 1.0 ps of the netlist at the ports at SS, TT and FF. The 50 spare flop clocks are counted
  as tied off.
- ``make epoch-offset-drop THREADS=4`` measured the window's worst point, (3.728, 1.280) um, with
  the sign-off power and ir checks (``--only power,ir``): 2.89% on VDD and 2.02% on VSS, against the
  3% limit.
- ``signoff run signoff/housefly_lpm_epoch.toml --release -j 8`` on commit 25e3d49, which adds the
  figures to ``runs/signoff.csv`` and a fix of the power breakdown script, judged the same build. It
  took 121 minutes (7,240 s); the constraint audit ended 7,054 s into the run. Verdict: **SIGNOFF
  PASS**, 32 checks passed and two not applicable: antenna (the kit has no antenna rules) and levels
  (no hardened block). The lock check compared the project with the locked limits and testbench and
  found none of the 5 locked files missing or changed, ``signoff/pending`` is empty, and the report
  lists no check as not run. The record check passed 23 of 23 items, and every figure equals that of
  the ``make signoff`` run::

      PASS  lock         2 of 2 items passed, 0 s
      PASS  frozen       7 of 7 items passed, 327 s
      PASS  slack        36 of 36 items passed, 379 s
      PASS  bench        16 of 16 items passed, 1032 s
      PASS  power        4 of 4 items passed, 1511 s
      PASS  ir           2 of 2 items passed, 1573 s
      PASS  drc          3 of 3 items passed, 1699 s
      PASS  mutants      2 of 2 items passed, 1798 s
      PASS  sdc          21 of 21 items passed, 7054 s
      PASS  goals        18 of 18 items passed, 0 s
      PASS  record       23 of 23 items passed, 0 s
      SIGNOFF PASS housefly_lpm-epoch: 32 passed; not applicable: antenna, levels

  Its goals read setup +45.3 ps (func) and +51.4 ps (shift) at SS, hold +6.5 ps at FF in both
  modes, 54,892 placed cells, 18.44 mW of logic power and 2.19% of drop, and its other checks
  read::

      drop/VDD  2.0751 % (at most 3), 14.5 mV at engines[2].u_engine.u_key.u_macro (79.78, 19.104)
      drop/VSS  2.1877 % (at most 3), 15.3 mV at engines[1].u_engine.u_key.u_macro (163.858, 202.32)
      mutants   all 30 of 30 caught, control 20 of 20 caught
      coverage  lines 681 of 681, branches 258 of 258

The [frozen] figures of the release run's report, against release 1.1's final DEF:

=======================  =====  ===================================================================
[frozen] figure          value  what
=======================  =====  ===================================================================
cells_added              696    the final DEF holds 704 new instances (129 patch, 25 repair, 550
                                spares); the command's count leaves out the 8 unused revision
                                ties, which connect to no net
cells_removed            74     the dead gates of the patch, each listed under except
cells_resized            0
cells_moved              0      every start cell where release 1.1 placed it
nets_rerouted            613    the command's count; the ECO stage destroyed and routed again the
                                476 nets of its report ``epoch_nets.rpt``
ports, pins, pin_order   0      changes
outline, placement       0      changes (placement allows the 74 removed cells)
clock_tree               0      changes (allows 52 new sinks: the epoch, the sent flag and the
                                50 spare flops)
=======================  =====  ===================================================================

The patch
---------

Synthesis of the patched RTL with the flow's script gave 41,771 cells against 41,558 for release 1.1,
13,250 registers (two more: the epoch and the sent flag). ``flow/cone_patch.py`` cuts both the new
netlist and the final netlist of release 1.1 at registers, ports, macros and the revision ties, and
simulates both with 4,096 random vectors per cut point. Of 15,459 compare points, 24 changed::

    changed u_cfg_regs.core_rdata[0..7] (D)     the REVISION read
    changed u_cfg_regs.drops_seen[0..3] (D)     the crossbar's epoch drops, into DROPPED
    changed u_xbar.head_valid[0..3] (D)         valid clear for a response of the other epoch
    changed u_xbar.spare_valid[0..3] (D)
    changed ch0_req_tag[9] .. ch3_req_tag[9]    the epoch

The revision ties stay free inputs of the comparison, so that every read data bit reads its tie,
whatever the value: otherwise the six bits whose tie is low would compare equal and keep no tie. For
each changed point the script walks the new netlist's cone back, and takes a net from the final
netlist wherever one is proved equal (179 proofs by enumeration of up to 16 inputs and 18 by z3,
none undecided), or else copies the gate. A net that drives an output port, or only output port
buffers, is never taken, and of equal nets the one nearest its source is taken. An input port that
no logic read before (``chN_rsp_tag[9]``) gets a buffer of its own.

``chN_rsp_ready`` keeps its release 1.1 logic. A response of the other epoch that lands in the skid's
second entry then holds ready low for one cycle, as any other response would, and the four ready
registers stay out of the patch. With the epoch in the ready logic, the path from ``chN_rsp_valid``
through five new gates to the ready register had 4.4 ps at SS in the layout's extraction.

Cells
-----

The count of the patch is known before any layout step: the patch script reports the cells it will
copy from the new synthesis, and that count is the estimate against the target of 550. The ECO stage
reports what the layout then added::

    cells copied: 123, new registers: 2                         (patch script, before the layout)
    epoch: 127 cells and 2 registers added by the patch          (123 and the 4 rsp_tag[9] buffers)
    epoch: 74 dead cells removed
    spares: 50 clusters, 550 cells, grid of 7 columns by 8 rows at 24.18 by 27.54 um
    epoch: cells added: patch 129, repair 25, spares 550; removed 74

=====================================  ========  ==========================================
new cells                              count     what
=====================================  ========  ==========================================
estimate, the patch script             129       123 copied, 2 registers, 4 input buffers
patch, placed                          129       103 gates, 16 revision ties, 4 port buffers of
                                                 ``chN_req_tag[9]``, 4 input buffers of
                                                 ``chN_rsp_tag[9]``, the epoch and sent flag
repair of the patch                    25        22 slew buffers and sizes, 3 hold buffers
patch and repair, target at most 550   154
spare cells                            550       50 clusters of 11: SDFHx1, NAND2, NOR2, AOI21,
                                                 OAI21, XOR2, two INVx1, BUFx2, TIEHI, TIELO
removed, dead after the patch          74        listed under [frozen] except
=====================================  ========  ==========================================

The setup repair before the route of the new cells started from 24 failing endpoints of the patch on
estimated wires (-243 ps) and sized 56 new cells (13 up, 43 to another threshold voltage) to +19.1
ps; it adds no cell. On the routed layout the worst setup path is release 1.1's own (+35.9 ps in the
layout's extraction). Hold repair added 3 buffers and left +5.3 ps. The placement moved 30 new cells
over up to 12 rows (``epoch_eco_35`` by 12.5 um) where no free site lay nearer. The scan check names
the spare flops apart (13,300 scan flops, 13,250 on the chains and 50 spares left out by name and
tied clock pin), and the equivalence of the routed netlist leaves them unpaired.

Before and after
----------------

======================================  ======================  ====================  ======================
figure                                  release 1.1             release 1.2 target    release 1.2
======================================  ======================  ====================  ======================
start cells moved                                               none                  0 (74 removed)
patch and its repair, spares apart                              at most 550           154
spare cells                             none                    about 1%, 25 um       550 (1.0%), 18.09 um
placed instances, without taps          54,262                  at most 58,500        54,892
hold buffers                            3,539                   at most 3,700         3,542
setup at SS, func and shift             +45.4, +52.3 ps         at least +40 ps       +45.3, +51.4 ps
hold at FF, both modes                  +6.5 ps                 at least 0            +6.5 ps
logic power, workload at TT             18.41 mW                at most 19.0 mW       18.44 mW
memory power, views and added           48.56 mW                reported              48.56 mW
total power                             66.97 mW                                      67.00 mW
static drop, stated offset              2.08% VDD, 2.19% VSS    at most 2.70% each    2.08% VDD, 2.19% VSS
drop at the window's worst point        2.89% VDD, 2.00% VSS    3% limit              2.89% VDD, 2.02% VSS
clk_core mean arrival SS, TT, FF        -1.5, +0.6, +2.2 ps     within 3 ps           -1.3, +0.8, +2.3 ps
pins                                    equal to release 1.0    equal to release 1.0  equal, 3,707 pins
bench                                   4.000, 1.000, 7, 2      the same              4.000, 1.000, 7, 2
SLVT share of cells                     4.8%                                          4.7%
strap share, M6 and M7 tracks           19.6%, 22.2%            at most 25%           19.6%, 22.2%
utilization                             47.8%                                         48.0%
routed wire, sign-off                   709.6 mm                                      715.7 mm
======================================  ======================  ====================  ======================

The bench row gives node steps and IPv4 lookups a cycle, response-to-request latency and
pass-through latency in cycles. Mean arrivals are offsets from release 1.0's, by ``make
epoch-measure``; the window's worst point is the one that ``make offset-window`` found on release
1.1 (3.728, 1.280 um), measured again on the release 1.2 layout by ``make epoch-offset-drop`` with
the sign-off power and ir checks. Logic power is the sign-off command's own figure, and ``make
power-breakdown`` on the same power report splits it: registers 8.90 mW, clock tree 4.15 mW, repair
and port buffers 2.90 mW, combinational logic 1.94 mW and hold buffers 0.55 mW (``make
power-breakdown POWER_DIR=build/signoff/housefly_lpm-epoch/power
POWER_NETLIST=build/epoch/flow/final.v POWER_DEF=build/epoch/flow/final.def
POWER_REPORT=build/epoch/power_breakdown.txt``, on the power report of the ``make signoff`` run).
Logic power rose by 0.03 mW over release 1.1. The 598 cells that belong to no unit, the spare cells
among them, draw less than 0.001 mW.

Trials
------

The ECO stage was tried five times on release 1.1's final database before it was committed, each
time with the full patch, placement, repair and route. Slacks are the layout's own extraction at SS
(release 1.1 reads +35.9 ps there and +45.4 ps at sign-off).

========================================================  =======  ============  =====================
trial                                                     setup    repair cells  worst path of the patch
========================================================  =======  ============  =====================
1. repair with start cells dont_touch, their nets free    +4.4     1,504         ``ch_rsp_ready[2]``
2. every net outside the patch dont_touch                 +4.7     35            ``ch_rsp_ready[2]``
3. ready keeps release 1.1's logic, nearest equal net     +12.2    28            ``spare_valid[2]``
4. repair priced for slack (area per period 30)           +17.4    28            ``spare_valid[2]``
5. placement by net centres, no taps on output nets       +35.9    27            ``spare_valid[0]``, +42.5
========================================================  =======  ============  =====================

Setup is the worst of the layout, which in trial 5 is release 1.1's own path again. Hold stood at
+5.3 to +5.5 ps in every trial. Two earlier starts stopped on errors of the script itself.

- Trial 1. Hold repair on the extracted start database buffered 1,473 paths of the release 1.1
  logic that the flow had closed (the repair works with 5 ps in hand, and the trim stage had left
  some paths under it), and slew repair 28 more. The fix holds every net that no new cell joins
  dont_touch, so that repair can only size the new cells and buffer the patch's nets.
- Trial 2. The ready path ran from the second buffer of ``ch2_rsp_valid`` through five gates.
- Trial 3. The patch took ``ch1_req_valid`` from the INVx1 that drives its port buffer, and the sent
  flag's wire slowed the port's path to +29.9 ps. Nets that feed output ports are left since, and the
  gate is copied instead. ``spare_valid[2]`` was five gates spread over 50 um, placed at the mean of
  every pin they touch.
- Trial 4. The repair stopped at the default price of area against slack. ``tools/eco_options.tcl``
  sets the price for the ECO.
- Trial 5. Each new cell starts at the mean of the centres of the nets it joins, so a wide net no
  longer pulls a gate off its path. The worst path is release 1.1's own again.

A sixth run added the input buffers of ``chN_rsp_tag[9]``, which the sign-off electrical check asked
for (``port_buffers``: four ports meet logic with no buffer between). In its layout, repair had moved
seven of the eight revision ties that drive a read data bit towards their loads, up to 40 um from
their partners, so that a metal change of the revision would have had to cross the control
registers. A seventh run holds the sixteen ties and their nets dont_touch through repair, and every
tie now lies within 2 um of its partner, in a block of 1.7 by 0.6 um beside ``u_cfg_regs``. Its
setup slack in the layout's extraction is the sixth run's (+35.9 ps, release 1.1's own path), it
holds two cells fewer (54,892), and it gave the layout that was signed off.

Equivalence
-----------

The routed netlist against the patched RTL with the synthesis hints ended undecided at the 900 s
budget: the hints describe the new synthesis, of which the routed netlist holds only the copied
cones. ``make epoch-equiv-final`` therefore proves it in two runs: the patched RTL against its
synthesis with the hints (23 s in the clean build), then that synthesis against the routed netlist
in mode strict, register by register (8 s; 13,354 registers paired, the 50 spare flops unpaired,
the four ``drops_seen`` registers renamed by their new reset, 28,901 compare points, no
difference). A copy with one AND2 made an OR2 fails the
second run. The sign-off command's equiv and rtl checks compare the same netlists.

Open
----

- ``chN_rsp_ready`` keeps release 1.1's logic, so a response of the other epoch that lands in the
  skid's second entry holds ready low for one cycle, as a current one would.
- A response owed across two ``clk_core`` resets that each followed request transfers carries the
  current epoch again and can still reach a new lookup (the fabric rule of the integration notes).
- In the four-state runs the epoch and the sent flag are deposited together, so the run at 1
  toggles the epoch to 0 at the reset and both runs send tag bit 9 low; the crossbar's check against
  an epoch of 1 is exercised by the bench (``epoch_resets``) and not by the four-state runs.
- The patch script finds changed points by random simulation and by new variables in their cones.
  A change seen only on rare inputs would be missed there, and the equivalence of the routed netlist
  with the patched RTL would then fail.
- Every spare cell and every revision tie is dont_touch, so a metal change must clear it first.
- The draw of 30 mutants did not include release 1.1's survivor in the result merge; the merge unit
  test kills it, outside the sign-off mutants check.
- DRC ran on the windows that the sign-off command samples, not on the whole die.
- The clk_cfg mean register arrival moved 13, 10 and 9 ps later at SS, TT and FF from release 1.0,
  as in release 1.1; only clk_core is held to release 1.0's mean.
