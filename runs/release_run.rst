Release 1.0
===========

Release 1.0 is cut from commit f47e778, tagged ``v1.0`` in the release checkout only (the
repository holds no tags). That commit differs from commit 83661a6 of
the *Closure run* only in documents and in the hand-off read-back script; no RTL, constraint, flow
script or setting changed.

Both runs below were made on a clean checkout of commit f47e778 with an empty build folder, one after
the other, in the same checkout, with 8 threads.

``make signoff``
----------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` rebuilt every stage from synthesis to the filled
GDS, ran the own checks and then the whole sign-off run in both modes. It took 132 minutes (7,930
s); the longest check, the constraint audit of the two modes, ended 6,826 s into the sign-off run.

Verdict: **SIGNOFF PASS**, with 30 checks passed and four not applicable: antenna (the kit has no
antenna rules), frozen (nothing is frozen), levels (no hardened block) and record (the run wrote its
20 figures to ``runs/signoff.csv``; they equal the closure run's, so the file did not change). The
target exited 0, so every own check passed as well: ``make measure``, the four-state checks of the
RTL and of the routed netlist, the scan shift through all 16 chains, the equivalence of the routed
netlist with the RTL, and the memory read checks with the memory clock shares.

The rebuild reproduced the closure run's layout exactly: the synthesis netlist, the final DEF and the
final netlist are identical byte for byte, and the GDS differs only in the date stamps of its library
and structure headers (records BGNLIB and BGNSTR, compared record by record).

``signoff run --release``
-------------------------

``signoff run signoff/housefly_lpm.toml --release -j 8`` then judged the same build, after
``make handoff`` (below) had written its views. It took 156 minutes (9,357 s); the constraint audit
ended 8,503 s into the run.

Verdict: **SIGNOFF PASS**, with 31 checks passed and three not applicable: antenna, frozen and
levels, for the reasons above. Nothing is pending in ``signoff/pending``, and the report lists no
check as not run. The record check compared the run's figures with ``runs/signoff.csv`` and passed
22 of 22 items. Every figure equalled that of the ``make signoff`` run.

Report lines of the release run::

    PASS  ir           2 of 2 items passed, 1598 s
    PASS  faults       3 of 3 items passed, 838 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS housefly_lpm: 31 passed; not applicable: frozen, antenna, levels

Figures
-------

Both runs judged the same build. The figures are those of the ``make signoff`` run's report.

==============================  ==============================================================
figure                          value
==============================  ==============================================================
setup, SS                       +40.4 ps (func), +41.6 ps (shift)
hold, FF                        +6.0 ps, both modes
clk_core skew, port skew        22.8 ps, 10.3 ps
power, workload at TT           73.5 mW, of it 48.5 mW in the memories with their added power
static drop                     2.99% on VDD (20.9 mV), 2.95% on VSS (20.7 mV)
coverage                        lines 100%, branches 100%
mutants                         96.7% (29 of 30), control 100% (20 of 20)
bench, gate-level simulation    16 of 16, 24 of 24
DRC, router violations          0, 0
faults, rebuilt                 3 of 3, 3 of 3
goals                           10 of 10 (die 171.50 x 222.48 um, 38,155 um2)
cells, utilization              60,581 and 5,278 taps, 49.1%
timed endpoints, exceptions     56,786, 14 (340 endpoints)
==============================  ==============================================================

Report lines of the ``make signoff`` run::

    PASS  ir           2 of 2 items passed, 1445 s
    PASS  faults       3 of 3 items passed, 830 s
    PASS  sdc          21 of 21 items passed, 6826 s
    SIGNOFF PASS housefly_lpm: 30 passed; not applicable: frozen, antenna, levels, record

Hand-off views
--------------

``make handoff THREADS=8`` then ran in the same checkout on the same final database (16 minutes)
and wrote every view into ``build/handoff/``: the GDS, the abstract, the timing models at SS, TT
and FF (one session each), the netlist with and without physical cells, the SPEF of each corner
and the SDC of each mode. Every read-back was clean:

=============================  ==================================================================
view                           read-back
=============================  ==================================================================
GDS                            254 cells, no layer above M7
abstract                       171.500 x 222.480 um, VDD and VSS on M7, 3,705 signal pins
                               (M4 929, M5 1,546, M6 456, M7 774); 18 of 3,476 M6 tracks and
                               618 of 2,680 M7 tracks open across the block
netlist, physical netlist      60,591 and 178,815 instances, 3,705 ports each
timing models, SS              setup 66.0 ps at the inputs and 82.0 ps at the outputs against
                               66.5 and 83.0 ps of the netlist; hold 35.2 and 105.7 ps against
                               35.3 and 105.5 ps
timing models, TT, FF          within 1 ps of the netlist at the inputs and outputs
=============================  ==================================================================

The models' bound on the reset ports differs from the netlist's by 140 to 234 ps (the model leaves
out the reset's path exceptions); the read-back prints it as a note and does not judge it, as
*Hand-off views* in the integration notes says.

What was not run
----------------

- DRC covers the 83 of 414 windows that the sign-off command samples, not the whole die.
- The drop at other feed offsets than the worst one found was estimated, not measured (record
  *Static drop closure*); ``make offset-drop`` was not run again.
- ``.ci/run`` was run on the commit that records this release, not on the release run's checkout.
