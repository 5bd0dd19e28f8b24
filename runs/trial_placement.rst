Trial layout at 909 ps
======================

The first netlist of the full RTL (ENGINES = 4) was synthesized at the slow corner and placed on the
designed floorplan, through port buffers, design repair and setup repair, with ideal clocks. It
then went on through the clock tree, routing and one repair round on the routed database. All
timing has the 5% derates, 10% on the SRAMs and the SDC's uncertainty. Up to placement it is at SS
with wires estimated from the placement; from the clock tree on, SS and FF with propagated clocks,
and after routing with wires extracted by the derived rules. The SRAM figures rest on
typical-only views, so they are estimates.

Figures by stage
----------------

These rows stand in the table of all runs too (*Runs*).

=====================  =======  =======  ======  ========  =====  ===========  ============
Stage reached          WNS ps   TNS ps   hold    overflow  DRC    cells        area um2
=====================  =======  =======  ======  ========  =====  ===========  ============
synthesis              +2       0        --      --        --     45,684       6,941 + 9,021
global placement       -8.9     -28.6    -7.3    --        --     --           --
placement and repair   +41.1    0        --      --        --     53,560       8,620 + 9,021
clock tree             +29.0    0        +10.1   --        --     56,756       --
detailed route         +53.2    0        -6.7    1,570     0      56,756       --
routed repair round    +53.2    0        +10.1   --        0      58,501       9,078 + 9,021
=====================  =======  =======  ======  ========  =====  ===========  ============

Cells count neither taps (4,698) nor the ten macros. The synthesis slack is the tool's own estimate
of the layout. Overflow counts global-route edges over the capacity reduced by a quarter for the
detailed router; every one of them still had free tracks. DRC is the router's own count.

Synthesis
---------

- 45,684 cells, 13,243 of them registers and 26 instantiated clock gates, in 29 s on 8 threads.
- 11,682 inverters: the ASAP7 flops have only an inverted output, and the registers keep their
  polarity for the equivalence check.
- Threshold voltages by cell count: RVT 92.5%, LVT 4.9%, SLVT 2.6%.

Floorplan and grid
------------------

- Cells 6,941 um2, growth into scan flops 965 um2 and macros 9,021 um2 at 46% give a core of
  169.34 x 220.32 um and a die of 171.50 x 222.48 um (1:1.30).
- Root tables at the south end of the west column, intake between them, column edge at 61.2 um.
  Context memories at the outer sides of the engine quadrants, engine 0's pair centred in its
  quadrant so that rows join the north-west corner to the east.
- Pass-through stages held in columns at x = 63.4 to 74.2 um and 137.5 to 148.3 um.
- North and south pin rows span 75.7 um, centred at 116.3 um over the engines.
- Straps: M7 0.288 um at a 7.68 um pitch take 11.5% of the M7 tracks, M6 0.032 um at a 5.4 um
  pitch take 7.6% of the M6 tracks.

The first grid had 0.288 um M6 straps on the row edges and failed: the grid generator could not
place the rail via stacks next to them, and stopped on 86 unconnected bands of M1 rails. With only M7 straps the root
column was cut off from the rest of VDD, since the macros cut every row between them. Thin M6
straps along the middle of the rows, at an even number of rows' pitch, kept every stack and, with
engine 0's memories moved down from the corner, join the column to the rest of the grid.

Placement
---------

- Global placement (timing driven, density 0.55) took 13 s, placement with port buffers (2,354) and
  repair 12 s.
- After repair: utilization 47.3%, threshold voltages RVT 80.8%, LVT 10.8%, SLVT 8.4%.
- The worst paths run inside the engines, 14 to 15 gates deep, from the state memory read to
  stage 3 of the node step (with the first floorplan, also from the node register, 17 gates)::

    41.1 ps  engines[3].u_engine.u_state.u_macro -> engines[3].u_engine.u_step.host3
    41.3 ps  engines[2].u_engine.u_state.u_macro -> engines[2].u_engine.u_step.host3
    42.7 ps  engines[2].u_engine.u_state.u_macro -> engines[2].u_engine.u_step.candidate3[6]
    44.0 ps  engines[3].u_engine.u_state.u_macro -> engines[3].u_engine.u_step.continue3

The early sign-off run on the global placement passed lock, placement (taps), exceptions,
constrained and sdc in about 5 minutes.

Clock tree and routing
----------------------

- The clock tree took 11 s. Its setup skew on clk_core reads 188 ps, between a register at 290 ps
  of latency and a clock gate at 117 ps.
- Global routing left 1,570 edges over the reduced capacity by 1,903 tracks, all with free tracks.
  The crowded edges lie over the two root tables between y = 80 and 140 um, where the pass-through
  bus and the lookups cross the column: over the macros only M6 runs east to west, and the via
  stacks that feed the macros from the M7 straps take part of it.
- The first detailed route left 1,357 violations, all at the pins of the four context memories at
  the east edge: shorts and spacing on M4 against the memories' supply bars, 48 nm behind their
  pins. An M5 track crossed each of those pins, and the router reached past the pin. The floorplan
  now moves each memory column by whole sites until its pins lie between two M5 tracks, as the
  western ones already did, and the route then ended with no violation in 12 s.
- Extracted timing after routing met setup by 53.2 ps, and hold missed by 6.7 ps. One repair round
  on the routed database put in 1,745 hold buffers (margin 10 ps) and routed again with no
  violation: setup +53.2 ps, hold +10.1 ps.

Not done or not checked
-----------------------

- The SRAM clock pins still sit on the tree builder's own macro branches. No sign-off timing,
  antenna, DRC deck or IR run has been made on the routed layout.
- Scan chains are not stitched. Each scan input takes its flop's data input until then.
