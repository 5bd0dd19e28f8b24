Sizing: number of walk engines
==============================

The plan sets ``ENGINES`` to 3 or 4 after the first synthesis, whichever comes nearest about 48,000
placed instances. We synthesized the full RTL with ``ENGINES`` = 4 at the slow corner and placed it
on the designed floorplan (run recorded in ``trial_placement.rst``).

=========================  ==========  ==========================================
figure                     ENGINES 4   note
=========================  ==========  ==========================================
synthesized cells          45,684      13,243 registers, 11,682 inverters
placed cells               53,560      with 2,354 port buffers, before the tree
placed cells, routed       58,501      with the tree and 1,745 hold buffers
=========================  ==========  ==========================================

One engine with its node step is about 7,000 synthesized cells (4,600 for the engine control and
2,400 for the node step), so three engines would have placed near 46,000 cells, nearer the estimate
of 48,000 than four engines at about 54,000.

We keep ``ENGINES`` = 4. The sustained rate is one node step a cycle for each engine, and the
specification holds the workload to at least 4.0 steps a cycle (``steps_per_cycle``) and 1.0 IPv4
lookups a cycle. Three engines can give at most 3.0 steps a cycle, so they cannot meet that goal.
The count is 12% over the estimate. The main causes are the inverters behind the flops (the kit's
flops have only an inverted output, and registers keep their polarity for the equivalence check)
and the crossbar skids, which hold 2,560 flops where the plan counted about 5,000 cells for the whole
crossbar.
