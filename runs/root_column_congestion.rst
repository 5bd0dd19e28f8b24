Root column congestion
======================

The trial's global route left 1,570 gcell edges over the adjusted capacity, nearly all horizontal
and over the two root tables between y = 60 and 140 um. Over a root table M1 to M4 are blocked and
M6 is the only horizontal layer. We judged every step below at global route, on the same netlist.

Cause
-----

Two things filled M6 over the tables:

- The grid put a stack from every M4 supply bar of a table (one every 0.768 um for each net) up to
  each M7 strap above it. Each stack leaves a pad on M6, and together they took about half of the M6
  tracks over the tables. On the trial's own placement, thinning these stacks alone took the count
  from 1,570 to 90.
- The 536 wires of the pass-through bus crossed the column inside the 49 um of their pins and of
  the first stage column. At 0.064 um pitch, with the quarter held back and half of the rest under
  stacks, that band held about 290 tracks.

In the first version of the new floorplan the pin band was taller than the stage column, so the
wires converged on the column's top end over the east table.

Fix
---

- Stacks over the memories are thinned after the grid is built. Inside the pass-through band no
  stack stands over a root table; outside it every eighth bar keeps its stacks (about 17 a strap
  for the table's 6 mA). Context memories keep every second bar. The grid check passes on both nets.
- The pass-through pins, both stage columns and the stretch without stacks share one band, 0.335
  to 0.615 of the die height (74.5 to 136.8 um, 62 um). To make room, engine 0's memory pair moved
  up to end 12 um below the core's north edge (its lower end from 131.8 to 138.2 um). Rows and M6
  straps above it still join the control port corner to the rest of the grid.
- Global placement swells cells where the routes would take over 90% of the adjusted capacity.

Steps
-----

=====================================================================  ================
layout                                                                 edges over
=====================================================================  ================
trial: stacks at every bar, pins and column 80 to 129 um               1,570
trial placement, stacks at every eighth bar (global route only)        90
new placement, pins 71 to 134 um, column 74.5 to 130 um                8
pins matched to the column                                             6
stacks at every sixteenth bar                                          4
with routability-driven placement at 90%                               9
memory pair raised, band 74.5 to 136.8 um                              0
same, without routability-driven placement                             1
port nets kept (placement moved): one edge at a strap column over      2
the east table's edge, one over engine 0's state memory
no stack in the band, every eighth bar outside, context memories       0
every second bar (first full pass)
=====================================================================  ================

Two other ideas made it worse and were dropped: a target density of 0.50 (53 edges, the cells
spread into the channels), and a lower adjustment of M6 over the column alone (182 edges: the
router applied it on top of the layer adjustment). More rounds of the router's own rip-up did not
change the count.

Report lines of the first full pass::

    stacks over the memories on VDD: 261 kept, 1176 removed
    stacks over the memories on VSS: 278 kept, 1376 removed
    global route: 0 gcell edges over the adjusted capacity
    route: 0 violations left by the detailed router

Not checked
-----------

- The margin is thin. Each placement change above moved one or two edges over or back by one
  track, at M7 strap columns, where the stacks from the M1 rails take part of M2 to M6.
- The static IR drop with the thinned stacks is not measured yet. A stack (V4 to V6) is about
  23 ohm, and each kept stack carries 0.1 to 0.2 mA, a few mV at the memory pins.
