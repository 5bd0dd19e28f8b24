Second full pass and sign-off run
=================================

The first full pass left a clean ``make final`` stopping at the clock stage, scan_out unknown after
reset in the final netlist, a static drop of 148% and two grid DRC rules, and its sign-off run never
reached a verdict. This pass rebuilt every stage from synthesis on, at commit 929d494 (RTL with the
restarting drain window) and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on it, own checks
included. The sign-off run took 121 minutes, 120 of them in the constraint audit of each mode, and
ended::

    SIGNOFF FAIL housefly_lpm (not signed off): 26 passed; failed: drc; open: ir; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

Changes
-------

- Clock stage: after the tap of each memory clock pin is chosen, a late pin gets a stronger tap and
  an early one gets buffers between its tap and its driver until it lies within 10 ps of its target.
  All 18 memory clock pins now arrive 40 to 54 ps before the register mean (window 25 to 75 ps).
- Scan: an AND gate with scan_en drives each scan_out, so the chain ends (data flops with no reset)
  no longer show at the pins outside shift. The layout leaves out the scan_en to scan_out path,
  which both sign-off modes hold constant.
- Power grid: rebuilt (record *Power grid*).
- Placement: a site of padding on each side of every cell in global and detailed placement. Without
  it the clock stage's global route had 12 to 14 gcell edges one track over the adjusted capacity at
  the edges of the pass-through band, where repair and hold buffers crowd the densest logic.
- Global route: the flow stops before detailed routing only at more than ten edges over the adjusted
  capacity. The count moved by one to three edges with any small change of placement, each edge with
  free tracks left, and a trial detailed route closed 14 such edges in five iterations with no
  violation left.

Layout
------

=====================  =======  =======  ======  ========  ====  ======  =========
stage                  WNS ps   TNS ps   hold    overflow  DRC   cells   area um2
=====================  =======  =======  ======  ========  ====  ======  =========
synthesis              +5       0        --      --        --    45,661  6,825
global place           -36.4    -1,817   -4.5    --        --    --      --
place, repair          +34.2    0        +9.6    --        --    53,943  8,662
clock tree             +24.6    0        +10.0   --        --    58,815  9,184
global route           +25.1    0        -6.5    1         --    58,815  --
detailed route         +38.0    0        -6.7    --        0     58,815  --
repair, fill, final    +37.8    0        +9.8    --        0     60,699  9,337
=====================  =======  =======  ======  ========  ====  ======  =========

Synthesis slack is the synthesis tool's estimate. Cells count neither taps (4,746), fill nor macros.
Utilization is 49.2%, SLVT 4.4% of cells, strap share 16.0% on M6 and 19.7% on M7, clk_core skew
22.8, 16.7 and 18.6 ps at SS, TT and FF (``make measure``, all targets met). The four-state netlist
check (14 of 14) and the scan shift through all 16 chains (17 of 17) pass. The equivalence checker
proves the routed netlist equal to the RTL, with scan held off, in 24 s (``make equiv-final``, run
after the sign-off run and now part of ``make signoff``).

Sign-off
--------

=============  ======  =============================================================
check          result  figure or reason
=============  ======  =============================================================
slack          pass    setup +49.2 ps at SS, hold +8.3 ps at FF, both modes
clocks, sdc    pass    clk_core skew 21.4 ps, port skew 8.2 ps
constrained,   pass    14 exceptions over 340 endpoints
exceptions
bench, goals   pass    16 of 16 items, steps a cycle 4.000, IPv4 lookups a cycle 1.000
gatesim        pass    24 of 24
coverage       pass    lines and branches 100%
mutants        pass    28 of 30 caught over all modules, 20 of 20 in control logic
equiv, rtl     pass
crossings      pass    5 of 5
lvs, routing   pass    router violations 0
power          pass    107.9 mW at TT, 82.7 mW of it in the memories
ir             open    6.35% on VDD, 5.92% on VSS (limit 3%)
drc            fail    no marker of a judged rule in 83 of 414 windows; the two grid
                       rows in signoff/pending had nothing left under them
=============  ======  =============================================================

The two surviving mutants cannot be seen by any simulation without delays. One inverts the write
clock of a context memory: every write-port input is a register output with no path from a pin,
and the engine never reads a row in the cycle it writes it, so the same data lands half a cycle
early. The other holds a step-stage clock gate's test enable at 1: those registers then load in
every cycle, but the engine reads them only while the stage is valid. Both stay listed here.

Not checked
-----------

- DRC covered 83 of the die's 414 windows.
- The drop of each memory rests on Liberty's figure plus the 4 and 2.5 mW that the specification
  adds, and the memories' timing views are typical only.
