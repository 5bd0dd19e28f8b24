First whole sign-off run
========================

The first whole ``signoff run`` went over the layout of the first full pass, rebuilt from a clean
checkout of commit f67a81c (``make final gds``, 4 minutes on 6 threads), with the configuration of
commit b6c9795 and 8 cores. It ran for more than half an hour. Every check up to the clock audit finished, and the clock audit was still
running when this record was written; its result is not recorded here.

=============  ==========  ================================================================
check          result      figure or first failing item
=============  ==========  ================================================================
lock           pass
design         pass        14 of 14
bench          pass        12 runs, 4.000 steps and 1.000 IPv4 lookups a cycle, latency 7
coverage       pass        lines and branches 100% (CI run of commit eab2ef8)
mutants        pass        26 of 30 caught over all modules, 19 of 20 in control logic
gatesim        fail        every run from the all-ones start: a stray result in cycle 1
size           pass        46,011 of the 96,000 cells allowed
equiv, rtl     pass        final netlist proved against synthesis and the RTL
structure      pass        44 constant outputs and 864 unread inputs, all listed
crossings      fail        83 control-port crossings without an entry
placement      pass
macros, grid   pass
routing        pass        no router marker, no open or short
antenna        N/A         the kit has no antenna rules
power          pass        estimate, SRAM power from the limits file
ir             fail        148% on VDD, 143% on VSS (limit 3%)
drc            fail        V1.S.3 (58), V6.M6.EN.1 (29) in 83 of 414 windows
lvs            pass        metal and vias traced to every pin
parasitics     pass
slack          pass        setup +49 ps at SS, hold +12.5 ps at FF, both modes
corners        pass
electrical     pass
=============  ==========  ================================================================

Causes and fixes
----------------

- **gatesim.** From an all-ones start the result register offers a result before the power-up reset
  has passed the three-stage synchronizer, and the testbench took it. The bench now drives and
  judges the ports from the fifth core cycle, since outputs mean nothing before the reset has acted.
  The RTL is unchanged.
- **crossings.** The configuration listed only the reset pins. The control port's request and
  acknowledge are now listed as synchronizers, and its address, write data and read data as
  qualified by them.
- **ir.** The drop is highest at the context memories on the east edge. The M7 straps run north to
  south and only some of them carry a feed point; current between them flows on the 32 nm M6 straps
  and the M1 rails, which are far too thin. A grid with wider M6 straps, clear of the rail via
  stacks, is the next layout change.
- **drc.** Both rules come from the grid: the rail via stacks' V1 cuts end 2 nm inside their M2
  next to cell pin vias, and the 32 nm M6 straps have no enclosure where they end at a V6.

A rerun of gatesim and crossings alone (``--only``, commit 271c005, same layout) passed both:
gatesim 24 of 24 runs on the synthesized and the final netlist from three random starts and all
ones, crossings 5 of 5. IR drop and DRC stay open in ``signoff/pending``. The early run in CI also failed once on the scan
ports, which carried no functional budget after stitching; they now take the lookup budget in
functional mode.

Not checked
-----------

- The clock group (tree, slew, port-register window) of the whole run did not finish; the own clock
  report passed at SS, TT and FF (see *First full pass to GDS*).
- The SRAM timing and power rest on typical-only views, so slack, power and drop are estimates.
