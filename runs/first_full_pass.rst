First full pass to GDS
======================

The full netlist (ENGINES = 4, synthesized after the RTL fixes of the engine choice and the result
merge) went from the floorplan to a routed, filled database, its GDS and the measurements, with the
scan chains stitched and the memory clocks on the register tree. ``make final gds final-picture
measure`` runs it all on 8 threads.

======================================  ==========
step                                    wall time
======================================  ==========
synthesis                               31 s
floorplan to final database             2 min 42 s
GDS stream                              13 s
measurements (three clock sessions)     45 s
routed picture                          10 s
======================================  ==========

Of the layout stages the clock tree takes longest (57 s), most of it in placing the memory clock
taps; detailed routing takes 12 s and the repair round's route 4 s.

Results
-------

========================================  ===================  ======================
figure                                    final                limit
========================================  ===================  ======================
cells (taps, fill and macros apart)       61,038
cell area, macro area                     9,296 + 9,021 um2
utilization (cells, taps, macros)         49.1%                40 to 60%
fill cells (decaps in the long gaps)      100,602
setup WNS, TNS at SS                      +25.6 ps, 0
hold at FF                                +10.2 ps
global route, edges over capacity         0                    0
router violations, antenna violations     0, 0                 0
clk_core skew at SS, TT, FF               27.1, 23.7, 23.6 ps  60 ps
strap share, M6 and M7                    7.6%, 11.5%          25%
SLVT share of cells                       3.0%                 25%
shapes on V7, M8, V8, M9, V9 in the GDS   0                    0
pin sides, layers, pitch, span, order     no fault             none
========================================  ===================  ======================

The setup and hold figures are the layout tool's own, on its extraction with both corners loaded.

``make measure`` printed::

    MEASURE slvt_share_pct 3.0 25 PASS
    MEASURE utilization_pct 49.1 40-60 PASS
    MEASURE strap_share_pct 11.5 25 PASS
    MEASURE pin_sides 0 0 PASS
    MEASURE pin_layers 0 0 PASS
    MEASURE pin_pitch 0 0 PASS
    MEASURE pin_span 0 0 PASS
    MEASURE pin_order 0 0 PASS
    MEASURE gds_shapes_above_m7 0 0 PASS
    MEASURE clock_skew_clk_core_SS 27.1 60 PASS
    MEASURE clock_port_window_clk_core_SS 13.2 30 PASS
    MEASURE clock_skew_clk_cfg_SS 4.1 60 PASS
    MEASURE clock_port_window_clk_cfg_SS 2.2 30 PASS

and the same clock lines at TT and FF. Each of these checks was seen to fail on a damaged input
(*Checks of the flow on damaged inputs*). The GDS check was given a copy of the final GDS with one
M8 box added and printed::

    removed layers: V7 75, M8 80, V8 85, M9 90, V9 95
    M8 (80/0): 1 shapes
    read build/scratch/damaged/final_m8.gds, 255 cells
    MEASURE gds_shapes_above_m7 1 0 FAIL

The GDS is streamed by KLayout from the final DEF with the derived layer map. The LEFs are given
with absolute paths, the cells' own layouts are merged in, and only the two SRAM masters stay empty,
as the black boxes that the kit ships them as.

Sign-off groups
---------------

An ``--only`` run of the sign-off command on the routed layout (the configuration's DEF), with its
own output folder, gave:

=============  ==================================================================================
group          result
=============  ==================================================================================
placement      pass, 4 of 4
grid           pass, 7 of 7
macros         pass, 11 of 11
electrical     pass, 13 of 13 (an earlier layout failed port_buffers: setup repair had taken out
               34 port buffers; the nets from the ports to their buffers are now kept)
slack          pass, 36 of 36: setup 49 ps at SS, hold 12.5 ps at FF in both modes
routing        pass, 6 of 6
antenna        N/A, the kit has no antenna rules
=============  ==================================================================================

The clocks group did not finish: its audit of the port registers at SS, one process a mode, had
covered the ports of two channels after 40 minutes and was stopped.

A second ``--only`` run took the DRC deck on a copy of the final GDS, in 83 of the die's 414
windows. It failed on two rules that stock blocks do not break, beside 44,704 markers of the 11
rules that they do:

- ``V1.S.3`` (corner-to-corner spacing of V1 cuts without a 5 nm M2 end-cap, 30 nm), 58 markers.
  Each pairs the outer V1 cut of a rail stack under an M7 strap, whose own M2 ends 2 nm past the
  cut, with a pin via of a cell next to it.
- ``V6.M6.EN.1`` (V6 enclosed by M6 by 11 nm on two opposite sides), 29 markers. The M6 straps are
  32 nm wide, as tall as the V6 cut of the strap via, so a strap that ends at an M7 strap (east of
  engine 0's memories at x = 79.7 um, and in the root column) encloses that cut on no side.

Both come from the grid, not the router. The next grid needs M6 straps of at least 54 nm (11 nm on
both sides of the cut) and rail stacks whose V1 cuts stand further inside their M2.

Its worst setup path is the reset bound: with the input delay counted from a reference register
after the tree, the 400 ps of ``set_max_delay -ignore_clock_latency`` leave 118 ps to the first
synchronizer stage, met by 49 ps.

The early run on the global placement failed its sdc check on the scan ports, which now drive
logic: no port entry of the configuration gives their functional budget (see *Scan chains*).

Not done or not checked
-----------------------

- No whole sign-off run. LVS, power, static IR drop, equivalence and the four-state simulation of
  the final netlist have not run, and DRC ran on a fifth of the die and failed as above. The scan shift check passed on the
  final netlist (see *Scan chains*).
- The configuration still names the trial's files; the final DEF, GDS and netlist are
  ``build/flow/final.def``, ``build/flow/final.gds`` and ``build/flow/final.v``.
- The static IR drop with the thinned memory stacks is unmeasured (see *Root column congestion*).
- The hold margin of 10 ps rests on the layout tool's extraction; sign-off's own read 12.5 ps at FF.
