Clock tree
==========

The trees of clk_core (13,105 flops, 26 clock gates) and clk_cfg (138 flops) are built on the
placed layout with clock wires estimated on M5, and the ten memories' 18 clock pins are hung on the
clk_core tree afterwards. After the tree the constraints are read again with the port budgets
against the mean register arrival, and setup and hold are repaired.

Skew bound
----------

Sign-off holds every register on a port path to within 30 ps of its clock's mean arrival at each
corner (for ASAP7 the tighter of 5% of the period and 30 ps). We hold every register of both trees
to that window, so the spread of a tree's register arrivals, its skew, may be at most 60 ps at any
corner. The clock report checks both: the skew of all registers against 60 ps and the registers on
port paths against 30 ps. Clock gates and memories are reported apart, since both are meant to be
early.

Findings
--------

- The tree builder gave the memories a branch of their own (the trial clocked a context memory at
  123 ps, up to 169 ps before its registers). Their pins now leave the clock before the tree is
  built.
- Hanging a memory pin straight on a tree net did not work: the pins take 25 fF each, and a root
  table pin on a net 150 um away saw 587 ps of slew and switched 230 ps after the registers. A
  strong driver at
  the pin fixed the slew, but on a leaf net its input and wire moved about 2,500 registers 30 ps
  late. Each pin now has a driver beside it and a small tap at an inner tree net (one that feeds
  tree buffers alone), which adds 0.5 fF to that net. The tap tries the six nets whose first guess
  comes nearest, legally placed at each, and keeps the best timed one.
- With the tree builder's default bound, setup repair spent skew on timing and moved register
  clocks by up to 70 ps: the skew at SS grew from 29 to 91 ps, with port registers 71 ps from the
  mean. The tree is now built with no skew spent on timing (a layout tool option, kept in the tools
  folder), and repair leaves it as built.
- The trial's "188 ps setup skew" between a register at 290 ps and a clock gate at 117 ps was the
  offset of a gating check, not a skew between registers. Each gate drives its own subtree of 300
  to 400 flops, so it switches 70 to 150 ps ahead of them at SS. Those gating checks still have at
  least 70 ps of setup slack.

Results
-------

Final database, extracted wires, one corner per session (times in ps):

=======  ========  =========  =====  ===================  =============  ==================
corner   clock     insertion  skew   port registers from  clock pin      memories before
                                     the mean, at most    slew, at most  the register mean
=======  ========  =========  =====  ===================  =============  ==================
SS       clk_core  283.6      27.1   13.2                 41.8           45 to 71
SS       clk_cfg   122.5      4.1    2.2                  28.2           --
TT       clk_core  208.1      23.7   11.6                 33.2           31 to 52
TT       clk_cfg   92.1       3.1    1.7                  22.1           --
FF       clk_core  165.8      23.6   12.0                 29.8           22 to 42
FF       clk_cfg   74.5       3.3    1.9                  19.4           --
=======  ========  =========  =====  ===================  =============  ==================

Report lines at SS::

    clock clk_core SS: insertion 283.6 ps (mean of 13105 registers), skew 27.1 ps, port registers within 13.2 ps of the mean, clock pin slew up to 41.8 ps
    MEASURE clock_skew_clk_core_SS 27.1 60 PASS
    MEASURE clock_port_window_clk_core_SS 13.2 30 PASS

===========================  ==============================  ==============================
figure at SS                 trial                           first full pass
===========================  ==============================  ==============================
clk_core latency spread      169 ps, memory pins included    27.1 ps over the registers
earliest memory clock        123.6 ps, 169 ps before the     212.9 ps, 71 ps before the
                             latest register                 register mean
===========================  ==============================  ==============================

The final layout has 6,259 hold buffers. 1,710 of them drive a scan input; most others sit behind
the input ports, whose minimum delay of 0 at the mean register arrival leaves about 35 ps to pad at
FF once the early and late derates act on the clock.

Not checked
-----------

- The memories sit 45 to 71 ps early at SS but only 22 to 42 ps at FF, where hold is checked. The
  plan's 50 ps holds at SS alone; the flow accepts 25 to 75 ps at SS and stops outside that.
- The clock report reads the layout tool's extraction; sign-off extracts anew.
