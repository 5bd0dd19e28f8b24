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
