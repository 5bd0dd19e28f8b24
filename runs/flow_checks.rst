Checks of the flow on damaged inputs
====================================

The flow through global placement stops on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro and an unconnected supply pin, and ``flow/check_floorplan.tcl`` holds
the layout to the floorplan and scan targets. We gave each check one damaged input, in a scratch
folder under ``build/``, on the databases of the first trial placement. Every run ended with exit
status 1.

=====================================  ================================================================
Damage                                 What the check printed
=====================================  ================================================================
``set_false_path -hold -to             ``FLOW CHECK: the constraint query 'get_ports  res_valid_typo'
[get_ports res_valid_typo]`` added     matches nothing``
to the functional SDC, global
placement stage run
output delays of the lookup and        ``FLOW CHECK: constraints: Warning: There are 46 output ports
result outputs removed, global         missing set_output_delay.``
placement stage run                    ``FLOW CHECK: constraints: Warning: There are 46 unconstrained
                                       endpoints.``
IPv6 root table moved to x 10.001 um   ``FLOW CHECK: macro u_root_table.u_root_v6.u_macro is off the
on the grid database, macro check      site grid (10.001 2.16)``
                                       ``FLOW CHECK: macros u_root_table.u_root_v6.u_macro and
                                       u_root_table.u_root_v4.u_macro overlap``
VDD pin of one scan flop               ``FLOW CHECK: supply pin engines\[0\].u_engine.busy\[0\]$_SDFF_PP0_/VDD
disconnected, supply check             is unconnected``
IPv6 root table turned to MY and       ``FAIL: root tables are MY and MY, not MY and R0 with pins facing``
``ch0_rsp_data[0]`` moved to the west  ``FAIL: port ch0_rsp_data[0] is on the west edge, not north``
edge on M4, floorplan check            ``FAIL: port ch0_rsp_data[0] is on M4, not on M5 M7``
                                       ``FAIL: north pins span 78.4 to 154.2 um, not about 75 um
                                       centred at 106.2``
=====================================  ================================================================

How each check works:

- Constraints that match nothing: while the SDC is read, every object query (``get_ports``,
  ``get_pins``, ``get_cells``, ``get_nets``, ``get_clocks``, ``get_lib_cells``) is run again pattern
  by pattern, and an empty pattern is a fault.
- Unconstrained endpoints: ``check_setup -verbose`` must print nothing. Input ports that drive
  nothing are left out of its list of endpoints and counted in a note. They appear there once the
  port delays count from a reference register after the clock tree (880 unread node bits).
- Macros: each is placed, inside the core, on the manufacturing grid and the site grid of the
  rows, and overlaps no other.
- Supply pins: every supply pin of every instance is on a net of its kind, and ``check_power_grid``
  passes for VDD and VSS (before legal placement, in its floorplan form).

The damaged root table also moved its outline over rows, so the floorplan check reported 625 rows
in a keep-out and the engine region centre at 106.2 um. The scan and layer checks passed on that
input, as they should.

Checks of the routed layout and the measurements
------------------------------------------------

The first full pass added checks to the layout stages and the measurement scripts of ``make
measure``. Each was given one damaged input in ``build/scratch/damaged``, made from the final
database, DEF or GDS of that pass, or was seen to fail in one of its runs. Every damaged run ended
with exit status 1.

=====================================  ================================================================
Damage                                 What the check printed
=====================================  ================================================================
one shape added on M8 (80/0) to a      ``M8 (80/0): 1 shapes``
copy of the final GDS, GDS layer       ``MEASURE gds_shapes_above_m7 1 0 FAIL``
check
every LVT and RVT cell swapped for     ``MEASURE slvt_share_pct 99.9 25 FAIL``
its SLVT twin, SLVT share
12,000 SDFHx4 cells added, utilization ``MEASURE utilization_pct 63.5 40-60 FAIL``
M7 straps added every 0.384 um over    ``M7: straps take 1458 of 2680 tracks, 54.4%``
the die, strap share                   ``MEASURE strap_share_pct 54.4 25 FAIL``
pt_in_data[3] and [5] swapped and      ``FAIL: port pt_in_data[4] stands at 77.776 um, not after the
ch0_req_valid moved 28 um west in the  port before it at 77.964 um``
final DEF, floorplan check             ``FAIL: port ch0_req_valid stands at 50.004 um, outside its row
                                       from 78.4 to 116.4 um``
                                       ``MEASURE pin_span 2 0 FAIL``, ``MEASURE pin_order 2 0 FAIL``
the driver of one leaf clock net of    ``MEASURE clock_skew_clk_core_SS 96.8 60 FAIL``
46 flops made a BUFx2, clock report
the scan input of a clk_cfg flop       ``FLOW CHECK: scan chain 10 breaks after 1 flops: 2 successors``
taken from a clk_core flop, chain      ``FLOW CHECK: scan chain 15 breaks after 71 flops: 0 successors``
report                                 ``FLOW CHECK: scan chains hold 12303 flops of 13243``
one flop moved 0.216 um on the routed  59 entries counted in the router's report, which the routed
layout, router's check only            check stops on
25 filler cells removed, fill check    ``FLOW CHECK: rows are not filled: 37 sites left over``
=====================================  ================================================================

Seen to fail in the runs themselves:

- Global route overflow: ``FLOW CHECK: global route: 8 gcell edges over the adjusted capacity``,
  and in later runs 6, 4, 9 and 2 (see *Root column congestion*).
- A report that the router did not write: ``FLOW CHECK: the report
  build/flow/reports/global_route_congestion.rpt is missing``, when the router had no edge to
  report. The route stage now starts that report as an empty file.
- The memory clock window, while it was 30 to 70 ps: ``FLOW CHECK: the clock of
  engines\[0\].u_engine.u_state.u_macro arrives 29.8 ps before its registers, not 30 to 70``.

The antenna check cannot fail on this kit, which has no antenna rules.
