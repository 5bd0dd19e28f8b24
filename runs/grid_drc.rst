Grid DRC
========

The sampled DRC run of the first full pass (83 of the die's 414 windows) failed two rules that stock
blocks pass, both on the supply grid: ``V1.S.3``, 58 markers, and ``V6.M6.EN.1``, 29. A fix of the
grid script was found and built, but not proven in time: the layout that passed DRC failed a
floorplan check, and the layout that passed every check had no DRC run. Nothing in ``flow/`` has
changed; this record keeps the findings.

Cause
-----

- ``V1.S.3``: a rail stack under an M7 strap starts with four V1 cuts at 80 nm pitch. pdngen's V1
  array draws its M2 2 nm past the outer cuts, the V2 array above draws M2 5 nm past them, and the
  deck counts an M2 end-cap only where M2 reaches more than 5 nm past a cut. So each outer cut is
  capless and wants 30 nm corner to corner from a cell's pin via, a rule the router does not know.
- ``V6.M6.EN.1``: the V6 cut of a strap via is 288 x 32 nm, as wide as the M7 strap and as tall as
  the 32 nm M6 strap. Where an M6 strap ends on an M7 strap (157 strap pieces, 314 ends, at the
  memories' edges and in the root column) the cut has M6 on no side.

What was tried
--------------

- M6 straps of 54 nm: pdngen stops with ``PDN-0114``; the technology allows M6 straps of 32, 160,
  288, 416 or 544 nm only, and 160 nm in the middle of a 270 nm row comes within 28 nm of the
  stacks' M6 pads on the row edges.
- A 54 nm M6 pad over each of the 314 strap-end cuts: the detailed router left 314 ``Rect Only``
  and 160 ``Metal Spacing`` faults (M6 must stay rectangular). With an 11 nm M2 end-cap, these pads
  also left one gcell edge over capacity at an M7 strap column (110.0 to 110.6 um, 131.1 to 131.7 um).
- Kept: after pdngen and the thinning of the memory stacks, an M2 bar at each of the 12,601 rail
  stacks that reaches 11 nm past the outer V1 cuts, and each of the 314 strap ends carried 16 nm
  past the far edge of its M7 strap. The script is plain odb on the supply nets' special wires.

With the M2 bars tagged as stripes (build A), ``make THREADS=6 final gds measure`` reached the GDS,
but the floorplan check in ``make measure`` failed: ``FAIL: supply wires on M2``; it allows supply
wires other than pads on M1, M6 and M7 only. Tagged as pads (DRCFILL, like pdngen's own; build B,
built in a separate folder), the check passed, but the layout differs from build A from the clock
tree on (same global placement), and its DRC run could not finish before the deadline.

Results
-------

Build A was judged by ``signoff run signoff/housefly_lpm.toml --only drc --out
build/signoff_only/drc_2 -j 4`` (1,232 s), in the same 83 windows as before; build B by its own
reports only.

====================================  ===============  ==================  ================
figure                                first full pass  build A (stripes)   build B (pads)
====================================  ===============  ==================  ================
DRC result                            fail             pass                not run
V1.S.3, V6.M6.EN.1 markers            58, 29           0, 0                not run
markers of stock rules (not judged)   44,704           44,691              not run
global route, edges over capacity     0                0                   0
router violations (route, repair)     0, 0             0, 0                0, 0
setup WNS, TNS at SS                  +25.6 ps, 0      +33.6 ps, 0         +36.5 ps, 0
hold at FF                            +10.2 ps         +10.1 ps            +10.0 ps
cells, cell area                      61,038, 9,296    60,920, 9,297 um2   60,134, 9,247
strap share M6, M7                    7.6%, 11.5%      7.6%, 11.5%         7.6%, 11.5%
``make measure``                      pass             fail (M2 supply)    pass
====================================  ===============  ==================  ================

The sign-off run on build A printed::

    PASS  drc          3 of 3 items passed, 1232 s
            note: the deck ran on 83 of the die's 414 windows; --seed draws others
            note: 44691 markers lie in 11 rules that stock blocks break too, and are not judged

Report lines of build B::

    global route: 0 gcell edges over the adjusted capacity
    route: 0 violations left by the detailed router
    eco: 0 violations left by the detailed router
    strap share M6: 264 of 3476 tracks, 7.6%
    pass: supply wires on M1, M6, M7
    floorplan check: clean

``make power-sources`` wrote the same 24 VDD and 20 VSS feed points as before: the M7 straps do not
move.

Not checked
-----------

- No DRC run on build B, the only form that passed ``make measure``; that run is the step left
  before the grid script can change.
- DRC covered 83 of 414 windows, and no other sign-off group ran on either build.
- The global route margin stays thin: an M2 end-cap of 7 nm instead of 11 gave 0 edges over but one
  wiring fault, and small grid changes move the routability-driven placement.
- ``build/flow`` does not match the committed flow. Its ``final.def`` and ``final.gds`` are build
  A's. Rebuilding it with the unchanged grid script ran synthesis again (the functional SDC changed
  in the meantime), and the clock stage then stopped on 4 faults: the memory clocks of
  ``engines[0].u_engine.u_key`` arrive 16.5 and 16.7 ps before their registers, and those of
  ``u_root_table.u_root_v4`` and ``u_root_v6`` 77.2 and 82.5 ps before (the window is 25 to 75 ps).
  The stages from the clock tree on have not been rebuilt.
