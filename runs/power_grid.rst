Power grid
==========

The first whole sign-off run read a static drop of 148% on VDD (1.04 V) and 143% on VSS, against a
limit of 3% (21 mV) on each rail, at 108 mW and 0.7 V. The macros draw 83 mW of it: each context
memory 8.56 mW (12.2 mA) and each root table 7.09 mW. We rebuilt the grid script and the feed
points and judged each step at placement. The drop is now 6.6% on VDD and 7.0% on VSS by our own
estimate at placement, and 6.35% and 5.92% by the sign-off run on the routed layout, so the limit is
still missed.

The estimate runs the layout tool's ``analyze_power_grid`` on the placed database with the sign-off
check's resistances, the macro powers above, and 25 mW of cells spread in proportion to the
instance powers of the first sign-off run. Each net is fed only at its points of the feed array, as
288 nm squares on M7. The script is a development aid and is not part of the repository. On the old
grid it read 270% where the sign-off read 148% on the final layout, so it errs high, and its
figures are estimates.

Cause
-----

- The 288 nm M7 straps were 7.68 um apart for each net, and every context memory had one or two
  straps of each net over it. The east memories lay 18 to 27 um from the nearest VDD feed column.
  Their current ran sideways through the M1 rails and the 32 nm M6 straps (11.9 ohm/um each) and
  then down one M7 strap, which carried 24.5 mA.
- A strap over a memory had no M6 within the memory's height, because M6 straps followed the
  rows. Even a feed point beside a memory reached its straps only through the rows above and
  below, up to 20 um away.
- The pass-through band over the root tables had no stacks. The solver joins the bars of a macro
  pin only through the pin itself, and there the middle of each table read 0.6 V low.

Fix
---

- M7 straps are 544 nm wide at the same pitch, and each column of context memories gets one more
  strap of each net, midway between the core straps.
- M6 straps are 288 nm wide, on every ninth rail of each net and on every eighteenth in the
  pass-through band. A strap on its own rail covers that rail's stack pads and stays 99 nm clear of
  the other net's stacks beside it. pdngen cannot lay such straps (it drops the rail stacks under
  them and then stops on PDN-0179), so the grid script draws them after pdngen.
- Each M6 strap whose rail ends at a macro is carried across it, except over the root tables in
  the pass-through band. Stacks that would come closer than 72 nm to such a strap are removed,
  unless they are of its own net and lie wholly inside it.
- Every crossing of an M6 strap with an M7 strap of its net gets up to three V6 bar cuts, each 45 nm
  or more from every other cut.
- The root tables keep stacks at every eighth bar, and at every sixteenth in the pass-through band.
  The context memories keep every second bar.
- The first feed column runs along the west edge of the west root table (3.24 um), and five columns
  fit the core where four did. The second lies over the east root table, the fifth over the east
  context memories, and the west context memories lie 8 to 12 um from the third. VSS is offset from
  VDD along y only, so both nets share the columns, and the VDD rows start 0.2 um inside the core.
  Each net has 30 feed points, where VDD had 24 and VSS 20.
- The rail stacks are two cuts wide.

Both DRC fixes of *Grid DRC* are folded in. Each rail stack gets an M2 end cap 11 nm past its outer
V1 cuts, as a pad. The 32 nm M6 straps are gone, and an M6 strap end that falls on an M7 strap is
carried 16 nm past it.

Steps
-----

Each step below was estimated with the grid rebuilt on the placement at hand. Overflow is the count
of gcell edges over the adjusted capacity after global routing of that step's own placement.

===================================================================  ==============  ========
step                                                                 VDD, VSS drop   overflow
===================================================================  ==============  ========
old grid, old feed points                                            270%, 263%      0
old grid, feed columns beside the memory columns                     251%, 248%      --
544 nm M7, one more strap pair over each memory column, 288 nm M6    68.3%, 66.4%    13
on every ninth rail, every context bar stacked
M6 straps carried across the context memories                        57.9%, 42.0%    2
M6 across the root tables outside the band, V6 cuts at crossings     6.3%, 10.8%     18
six feed rows for each net                                           6.7%, 6.8%      18
M6 sparser in the band, context stacks at every second bar, root     9.3%, 8.0%      0
stacks at every sixteenth bar in the band
root stacks at every eighth bar in the band                          6.8%, 7.8%      0
five feed columns, the first at the west root table                  6.6%, 7.0%      0
root stacks at every sixteenth bar in the band (kept)                not estimated   1
===================================================================  ==============  ========

The last row came with the clock tree. Built through the clock tree with every eighth root bar
stacked in the band, the grid left three gcell edges over at the east root table's edge in the band
(x = 59.3 to 61.0 um, y = 123.7 um), where the bus leaves the table on M6, so the band went back to
every sixteenth bar.

An early detailed route of this grid left 102 violations, all on supply shapes: 52 ``Rect Only`` and
36 ``Metal Spacing`` on M6 where stack pads stood partly outside a strap over a macro, and 14 V6
cuts against the stack cuts of the east memories. Removing those stacks and checking every cut
cleared them. Four-cut rail stacks then left one edge over, and two-cut stacks left none.

Tried and dropped:

- M7 straps in a macro grid over the context memories. pdngen removes the core straps over a
  macro that has straps of its own, and the new straps were cut off from the grid.
- A second set of extra M7 straps, which pdngen did not draw.
- M7 at a pitch of 6.72 um: 1.0 and 0.2 points lower, at 22.2% of the M7 tracks.
- M6 on every seventh rail: 0.6 and 0.5 points lower, at 20.5% of the M6 tracks. It was not routed
  on its own.
- M6 straps along the feed rows: 3 mV less on the average cell, and 2 to 6 edges over in the three
  layouts that had them.
- Stacks at every context memory bar: 6.0% on both nets with the kept feed points, and 2 to 9 edges
  over engine 0's key memory, which the control port's wires cross.
- More V5 cuts in the memory stacks (``-split_cuts``), which left parts of the grid cut off.
- Root stacks at every fourth bar outside the band, and rows of small V6 cuts in place of the bar
  cuts: no change at the worst node.

Results
-------

==============================  =====================  ====================
figure                          old grid               new grid
==============================  =====================  ====================
VDD worst, average (estimate)   1.89 V, 146 mV         46.2 mV, 15.4 mV
VSS worst, average (estimate)   1.84 V, 104 mV         48.8 mV, 14.7 mV
VDD, VSS worst (sign-off)       148%, 143%             6.35%, 5.92%
largest wire current            24.5 mA                7.5 mA
feed points, VDD and VSS        24 and 20              30 and 30
strap share M6                  7.6%                   16.0%
strap share M7                  11.5%                  19.7%
global route, edges over        0                      0
detailed route, violations      0                      0 (no clock tree)
setup WNS, TNS at placement     +25.1 ps, 0 (note)     +31.0 ps, 0
cells at placement              54,058 (note)          54,415
==============================  =====================  ====================

The old grid's routing and placement figures are those of the first full pass, whose netlist came
before the scan-port budgets. The new grid's are on the current netlist.

The worst nodes are now the west context memories (41 to 49 mV), which lie farthest from a feed
column, and the root tables (40.2 mV on VDD at the west one, 41.2 mV on VSS at the east one). The
cells average 13 mV, and at 12 um or more from a feed point they sit at 13 to 15 mV, so the grid
between feed points takes two thirds of the limit before any macro is counted.

Report lines of the kept grid::

    M6 straps over the memories: 155, 151 stacks removed
    V6 cuts added at M6 and M7 crossings on VDD: 2024
    M2 end caps on VDD: 6570
    strap share M6: 557 of 3476 tracks, 16.0%
    strap share M7: 528 of 2680 tracks, 19.7%
    global route: 0 gcell edges over the adjusted capacity
    power sources: 30 feed points on VDD
    pass: supply wires on M1, M6, M7
    floorplan check: clean

``make power-sources`` wrote the new ``[power]`` sources of the sign-off configuration.

Sign-off
--------

The whole sign-off run of the second full pass (commit 929d494) read 6.35% on VDD (44.5 mV) and
5.92% on VSS (41.4 mV), both at engine 2's key memory, and found no marker of V1.S.3 or V6.M6.EN.1
in its 83 DRC windows. Our estimate of the same routed database read 8.3% and 7.0%, so it errs high
by about a fifth. Sorted by the distance to the nearest VDD feed point, the cells' drop on VDD
was::

    distance   cells   mean drop   worst drop
    0-2 um       439      3.7 mV       9.2 mV
    4-6 um     2,190      8.8 mV      23.9 mV
    8-10 um    4,088     11.4 mV      25.5 mV
    14-16 um   7,250     13.5 mV      38.3 mV
    20-22 um   6,532     13.6 mV      44.5 mV

So the typical cell meets the limit, and most of its drop comes within 10 um of the point feed. The
misses lie in the column between the root tables and the third feed column (x = 60 to 80 um), which
holds the west context memories and the first pass-through stage and is fed from the east only. A
feed array shifted so that a column lies over those memories was estimated too: with four columns
in place of five it read 9.3% and 7.8% (origin at 30 um), and 8.9% and 11.7% with the rows moved as
well, so the five-column array stays.

Not checked
-----------

- The limit is not met. The best grid seen at placement read 6.0% on both nets by the estimate but
  left 9 edges over. Every further step that lowered the drop took routing capacity.
- DRC covered 83 of the die's 414 windows.
- Strap share is measured as tracks that any long strap comes near anywhere on the die, so a strap
  over the memory columns alone counts as fully as one across the die.
