==============================
Housefly-LPM integration notes
==============================

Housefly-LPM is the longest-prefix-match walker of one forwarding slice, and the router ASIC
carries eight slices. Each one takes destination lookups from its west neighbour and returns a
result index with the lookup's tag on its east edge. It reads the trie from the node memory fabric
over two channels on the north edge and two on the south edge, and it carries the
parser-to-classifier header bus from west to east in two cycles. A host programs it through a slow
control port on the west edge. The edge-router derivative is built on a seven-layer metal stack
(M1 to M7), and the block is closed on that stack first.

These notes give what the chip needs to place, time, power and test a slice. Function, formats and
registers are in :doc:`spec` and :doc:`interface`, and the exact pin bands are in :doc:`pin_map`.

Release 1.6 is the current layout, built from the RTL by the whole flow (record *Release 1.6*).
``make signoff`` on a clean checkout of commit e4ac1cb gave SIGNOFF PASS, and the project's own
checks passed, and ``signoff run --release`` on the same build at commit a731f88, which adds the
figures, gave SIGNOFF PASS. Release 1.6 is signed off at commit a731f88. Release 1.5 is signed off at commit c417723 in the same way (record *Release
1.5*). Release 1.4 is signed off at commit 7119f77 in the same way (record *Release
1.4*). Release 1.1 is signed off at commit 52a3db8: on a clean checkout, ``make signoff`` and
``signoff run --release`` both gave SIGNOFF PASS, and the project's own checks passed (record
*Release 1.1*). Release 1.0 is signed off at commit f47e778 in the same way (record *Release 1.0*).
The repository holds no release tags, so these notes name each release by its commit. Figures
below come from the release 1.6 layout where they say so, and otherwise from the release named
beside them. Each run has a record of that title in ``runs/``.

Release 1.1 is a drop-in replacement for release 1.0. The chip sees these changes:

- No pin, outline, port budget or feed point moves. The hand-off read-back compares every pin
  shape of the abstract with release 1.0's.
- The clk_core mean register arrival stays within 3 ps of release 1.0's at every corner (table
  below). The clk_cfg mean moved 13, 10 and 9 ps later at SS, TT and FF. The control port is a
  four-phase handshake whose address and data are held stable for the whole phase, and its budgets
  keep their margins in the block's sign-off, but a chip that balanced its clk_cfg launch clock to
  release 1.0 gives up 9 ps of hold at FF on the ``cfg_*`` inputs.
- Five more M7 straps stand inside the block (section *Power*). They are obstructions in the
  abstract, not pins, and the open M7 tracks over the block changed (section *Port budgets and
  timing views*).
- The block draws 67.0 mW on the workload at TT (release 1.0: 73.5 mW), and its drop at the stated
  feed offset is 2.08% on VDD and 2.19% on VSS (release 1.0: 2.99% and 2.95%).

Release 1.2 adds a reset epoch to the node tags, a ``REVISION`` register and spare cells. It is an
ECO on the release 1.1 layout, so the pins, the outline, the port budgets, the feed array and the
locked limits stay, and release 1.1 still builds from its commit. The release 1.2 figures below come
from ``make signoff`` on a clean checkout of commit 90e437f, which gave SIGNOFF PASS with every own
check passing (record *Release 1.2*). The chip sees these changes:

- Tag bit 9 is driven and checked. ``chN_req_tag[9]`` carries the epoch, and a response whose
  ``chN_rsp_tag[9]`` differs from it is taken, dropped and counted. Release 1.1 drove bits [15:9]
  of the request tag low and ignored them in the response, so a fabric could clear them. The
  fabric must now return bit 9 unchanged. Bits [15:10] stay low in requests and are ignored in
  responses.
- ``chN_req_tag[9]`` is now driven from a register, the epoch flop, which feeds all four channels,
  and ``chN_rsp_tag[9]`` is now read, into the skid valid logic and the drop count. Both pins
  gain timing arcs against the 455 ps channel budget in the release 1.2 timing views. In the
  release 1.2 sign-off run the worst output path to ``chN_req_tag[9]`` keeps +114.4 ps of setup at
  SS and +121.7 ps of hold at FF, and the worst path from ``chN_rsp_tag[9]`` +63.7 ps and
  +53.5 ps (the open timer on that run's layout and parasitics, with the functional constraints).
- The fabric rule for responses owed across a ``clk_core`` reset changes (section *Clocks and
  resets*). A response from before the last reset that followed request transfers is now dropped
  and counted whenever it comes, so the drain-window rule of release 1.1 no longer binds. Only a
  response owed across two such resets can still reach a new lookup.
- ``REVISION`` at address 0x0004 reads 0x12. Releases 1.0 and 1.1 read zero there, so software can
  tell the three apart. Each of its eight bits is wired to one of a tie-high and tie-low pair, and
  the sixteen ties stand within 2 um of each other beside the control registers, so that a change
  of the metal connections alone sets a new revision.
- 550 spare cells, 1.0% of the placed instances, stand in 50 clusters over the standard-cell area
  for fixes in metal alone, and no register is more than 18.1 um from a spare flop (``make
  epoch-measure``). Their flops are on no scan chain (section *Scan*). A metal change must clear
  their dont_touch before it joins them.
- The clk_core mean register arrival stays within 3 ps of release 1.0's, as in release 1.1: -1.3,
  +0.8 and +2.3 ps at SS, TT and FF (``make epoch-measure``). The drain window, ``lkp_ready`` and
  every latency are unchanged.

Release 1.3 is a metal-only ECO on the release 1.2 layout. No cell is added, removed, moved or
resized, the filler cells stay, and only the masks V1, M2, V2, M3, V3 and M4 differ from release
1.2's, so the chip can take it on the base wafers of release 1.2. Release 1.2 still builds from its
commit (25e3d49), and at commit 415cec9 ``make release-1-2-signoff`` and ``make
release-1-2-handoff`` sign it off and hand it off again. The release 1.3 figures below come from ``make signoff`` on a clean checkout of
commit b9014b8, whose sign-off run passed every check but two goals that count cells by their
connections (record *Release 1.3*). Those two stand in the pending list as faults of the sign-off
command, so the verdict of release 1.3 is SIGNOFF OPEN. The chip sees these changes:

- ``chN_rsp_ready`` now comes from two registers through gates instead of straight from a register.
  It is high when the port-open register is set and the crossbar skid's second entry holds no
  current response, so a response of the other epoch no longer holds it low for a cycle. The output
  arc starts at the second entry's valid register (and at the port-open register) and passes a
  spare NAND gate and the old port-side inverter. In the release 1.3 sign-off run the worst path to
  ``chN_rsp_ready`` keeps +75.0 ps of setup at SS against the 455 ps channel budget, and the worst
  hold at FF is +85.4 ps (``make ready-arcs``, the open timer on that run's layout and
  parasitics). The timing views of release 1.3 carry the new arcs.
- ``REVISION`` at address 0x0004 reads 0x13.
- The mask list of the hand-off, from the layer-by-layer comparison of the GDS with release 1.2's
  on merged shapes (``make mask-list``): V1, M2, V2, M3, V3 and M4 differ, and every other layer,
  M1 and the cell layers included, is unchanged.
- Pins, outline, port budgets, feed points, the clock tree and the scan chains stay as in release
  1.2. The clk_core mean register arrival stays -1.3, +0.8 and +2.3 ps from release 1.0's at SS,
  TT and FF.
- Eight of the 550 spare cells joined the design (an inverter and a NAND gate for each channel, in
  four clusters), and the tie cells of four clusters took loads, five clusters in all. No spare flop
  joined, so every register still has a free spare flop within 18.1 um.

Release 1.4 is a new layout of the RTL, so every mask changes, while the pins, the outline, the
port budgets, the feed array, the locked limits and the clk_core mean register arrival stay as in
release 1.0. The chip sees these changes:

- After a channel holds ``chN_req_ready`` low for 1 to 8 cycles, the block returns to its full rate
  within 2,000 cycles, where release 1.3 stayed at about two thirds of it for as long as the load
  lasted. A walk stays with its home engine until that engine has refused lookups for 40 cycles.
- An IPv4 lookup starts only in its engine's phase of every third cycle, so it can take up to two
  cycles longer from ``lkp_valid`` to its first request than in release 1.3. The node response to
  request latency (7 cycles) and the pass-through (2 cycles) are unchanged.
- ``REVISION`` at address 0x0004 reads 0x14.
- With fewer than four engines (not built), every dropped response counts in ``DROPPED``.
- ``chN_rsp_ready`` comes from the port-open and second-entry valid registers through gates that
  synthesis built, no longer through spare cells joined in metal.
- The clk_core mean register arrival is -1.4, +1.0 and +2.1 ps from release 1.0's at SS, TT and FF
  (``make measure``). The clk_cfg mean is 38.5, 29.6 and 24.8 ps later than release 1.0's (section
  *Clocks and resets*).
- The 550 spare cells stand again in 50 clusters, all free, and no register is more than 18.3 um
  from a spare flop.
- The block draws 66.4 mW on the workload at TT, and its drop at the stated feed offset is 2.45% on
  VDD and 2.40% on VSS. The layout holds 3,855 hold buffers and 56,111 placed cells.

Release 1.5 is a new layout of the RTL, so every mask changes, while the pins, the outline, the
port budgets, the feed array, the locked limits and the clk_core mean register arrival stay as in
release 1.0. The chip sees these changes:

- Under the conditions of *Throughput* in :doc:`spec`, the block keeps its full rate at every
  fixed fabric latency at which the contexts cover the loop. IPv4 walks of one to three steps run
  at one lookup a cycle also when the loop is a multiple of three cycles, where release 1.4 fell to
  a third or half of that.
- An IPv4 lookup may start in the second or third cycle of its engine's window when a continuing
  step held the first. From ``lkp_valid`` to its first request it still takes at most two cycles
  longer than an IPv6 lookup, as in release 1.4. The node response to request latency (7 cycles)
  and the pass-through (2 cycles) are unchanged.
- After a channel holds ``chN_req_ready`` low for 1 to 8 cycles, the rate comes back within 2,000
  cycles plus 100 loops, where a loop is the fabric latency plus 7 cycles. Release 1.4 came back
  at a latency of 24 cycles but stayed below the full rate at 34 cycles and more. A walk stays with
  its home engine until that engine has refused lookups for 1,024 cycles.
- ``REVISION`` at address 0x0004 reads 0x15.
- The clk_core mean register arrival is -2.8, -0.1 and +2.2 ps from release 1.0's at SS, TT and FF
  (``make measure``), and the clk_cfg mean 6.2, 4.8 and 4.5 ps later than release 1.0's (section
  *Clocks and resets*).
- The 550 spare cells stand in 50 clusters, all free, and no register is more than 18.4 um from a
  spare flop.
- The block draws 64.2 mW on the workload at TT, and its drop at the stated feed offset is 2.60% on
  VDD and 2.21% on VSS. The layout holds 3,105 hold buffers and 55,591 placed cells.

Release 1.6 is a new layout of the RTL, so every mask changes, while the pins, the outline, the
port budgets, the feed array, the locked limits and the clk_core mean register arrival stay as in
release 1.0. The chip sees these changes:

- A stream of lookups inside one subtree runs at one node step a cycle with a coarse interleave,
  where release 1.5 gave 0.979. An engine's ``rsp_ready`` no longer falls one cycle in seven while
  its walks retire one a cycle.
- A walk whose home engine can't take it goes to the next engine that can at once, unless the home
  engine keeps to one channel, as under a coarse interleave, where it waits up to 1,024 refused
  cycles as in release 1.5. Random placement with a fine interleave runs at 2.39 node steps a cycle
  (release 1.5: 1.69) over the bench's eight tables. Every rate under the conditions of *Throughput*
  in :doc:`spec` is unchanged.
- ``REVISION`` at address 0x0004 reads 0x16.
- The clk_core mean register arrival is -2.7, +0.8 and +2.7 ps from release 1.0's at SS, TT and FF
  (``make measure``), and the clk_cfg mean 4.3, 3.7 and 3.7 ps later than release 1.0's (section
  *Clocks and resets*).
- Scan chains 0 to 14 hold 889 or 890 flops and chain 15 holds 138, and repair put inverter pairs
  on the chains, so the inversion counts of section *Scan* differ from the flop counts.
- The 550 spare cells stand in 50 clusters, all free, and no register is more than 18.3 um from a
  spare flop.
- The block draws 67.1 mW on the workload at TT, and its drop at the stated feed offset is 2.39% on
  VDD and 2.39% on VSS. The layout holds 2,520 hold buffers and 54,763 placed cells.

Outline and pins
================

The die is 171.50 x 222.48 um. The outline was fixed at RTL freeze, and the locked sign-off limits
hold its width, height and area. Pins and feed points below are given for the block in R0, with its
origin at the die's lower-left corner. A mirrored slice takes its pins and feed points with it.
The origin must lie on the chip's track grid of every pin layer (M4 to M7), a multiple of 0.576 um in
x and 0.192 um in y, as a macro placer puts it. Placed 16 nm off that grid, the chip's tracks miss
the pin centres, and 35 to 112 pins found no access point beside the block's own wires in the
abstract's read-back. Together with the feed array's phase (section *Power*), slice origins repeat
every 360 um in x and 120 um in y.

Pins sit on the die edge, 0.4 um deep. West and east pins use M4 (0.096 um pitch) and M6
(0.192 um), and north and south pins use M5 (0.096 um) and M7 (0.192 um). A group fills the free
slots of its two layers in order of position, spread evenly over its band. Positions run from the
south end of the west and east edges and from the west end of the north and south edges. Each bus
starts at bit 0.

=======  ======  ==========================  ======  ===================================================
edge     layers  group                       pins    order from the start of the band
=======  ======  ==========================  ======  ===================================================
west     M4, M6  scan                        32      ``scan_in[0..15]``, ``scan_out[0..15]``
west     M4, M6  lookups                     147     ``lkp_valid``, ``lkp_ready``, ``lkp_family``,
                                                     ``lkp_tag``, ``lkp_addr``
west     M4, M6  pass-through in             536     ``pt_in_ctrl``, ``pt_in_data``
west     M4, M6  core clock and reset        3       ``scan_en``, ``rst_core_n``, ``clk_core``
west     M4, M6  control port                85      ``clk_cfg``, ``rst_cfg_n``, ``cfg_req``,
                                                     ``cfg_write``, ``cfg_ack``, ``cfg_addr``,
                                                     ``cfg_wdata``, ``cfg_rdata``
east     M4, M6  pass-through out            536     ``pt_out_ctrl``, ``pt_out_data``
east     M4, M6  results                     46      ``res_valid``, ``res_ready``, ``res_tag``,
                                                     ``res_index``
north    M5, M7  channel 0, west half        580     ``req_valid``, ``req_ready``, ``req_tag``,
                                                     ``req_addr``, ``rsp_valid``, ``rsp_ready``,
                                                     ``rsp_tag``, ``rsp_data``
north    M5, M7  channel 1, east half        580     ``rsp_data``, ``rsp_tag``, ``rsp_valid``,
                                                     ``rsp_ready``, ``req_valid``, ``req_ready``,
                                                     ``req_tag``, ``req_addr``
south    M5, M7  channel 2, west half        580     as channel 0
south    M5, M7  channel 3, east half        580     as channel 1
=======  ======  ==========================  ======  ===================================================

The west edge holds 803 pins, the east edge 582, and the north and south edges 1,160 each. The
channel rows take about 76 um, centred on the region east of the root column, with each channel's
request group at the outer end. ``pt_in`` and ``pt_out`` take the same band, layers and count, so
each ``pt_out`` pin stands at the same height and on the same layer as the ``pt_in`` pin of its
bit. The floorplan check in CI and ``make measure`` hold the placed pins to these sides,
layers, pitches, spans and order, and the final layout passes them.

Clocks and resets
=================

Both clocks enter on the west edge and are asynchronous to each other. All crossings between them
lie inside the block.

==============  ==========  ========  ===============  ===============
clock           functional  shift     setup            hold
                period      period    uncertainty      uncertainty
==============  ==========  ========  ===============  ===============
``clk_core``    0.909 ns    10 ns     27 ps            8 ps
``clk_cfg``     5.0 ns      10 ns     150 ps           8 ps
==============  ==========  ========  ===============  ===============

=====================================  =======================  ==================
figure                                 ``clk_core``             ``clk_cfg``
=====================================  =======================  ==================
mean register arrival, SS, TT, FF      290.2, 215.3, 173.3 ps   79.4, 58.3, 46.5 ps
release 1.0, SS, TT, FF                292.9, 214.5, 170.6 ps   75.1, 54.6, 42.8 ps
skew, SS, TT, FF                       22.9, 19.9, 20.7 ps      4.0, 4.2, 4.5 ps
port registers from the mean, SS       within 11.1 ps           within 2.7 ps
memory clock pins before the mean, SS  44 to 70 ps
=====================================  =======================  ==================

The figures come from ``make measure`` on the final layout of release 1.6, which also fails when
the clk_core mean leaves release 1.0's by more than 3 ps at any corner. The top of the clk_core
tree is set for that (record *Release 1.6*). The clk_cfg mean has no such bound. It moved 13 ps
later at SS in release 1.1, 38.5 ps in release 1.4, 6.2 ps in release 1.5 and 4.3 ps in release
1.6, as the tree builder
laid the tree of its 138 registers out anew. Every ``cfg_*`` input is either the request, which passes a two-flop
synchronizer, or held stable for the whole handshake phase, so a chip that balanced its clk_cfg
launch clock to release 1.0 loses only static hold margin on them, 3.7 ps at FF, which it should
time from the views.

Sign-off holds every register on a port path within 30 ps of its clock's mean arrival at each
corner. The memory clocks are early by design, and each memory clock gate sits beside its memory
between the tree and the pin.

Each reset pin (``rst_core_n``, ``rst_cfg_n``) is active low and asynchronous, and it passes a
three-stage synchronizer in its own domain. The pin must be held low for at least four cycles of its
clock. The wire from the pin to the first stage is bounded at 400 ps in functional mode and 3.4 ns
in shift, with no hold check.

What a reset of one domain alone does at the ports:

==================  ===========================================  =================================
port                ``rst_core_n`` alone                         ``rst_cfg_n`` alone
==================  ===========================================  =================================
``lkp_ready``       low in reset, then low through the drain     goes on
                    window
``res_valid``       low. Lookups in flight are lost and give     goes on
                    no result.
``chN_req_valid``   low                                          goes on
``chN_rsp_ready``   low in reset. In the drain window            goes on
                    responses are taken at the normal rate,
                    dropped and counted in ``DROPPED``.
                    After it, responses of the old epoch are
                    taken, dropped and counted.
``pt_out_ctrl``     low. ``pt_out_data`` is not reset, and       goes on
                    headers in the two stages are lost.
``cfg_ack``         a waiting transfer is carried out when the   falls, and the transfer is
                    reset ends                                   abandoned. A core access that
                                                                 has started completes.
registers           reset values, counters at zero, root         core registers, counters and
                    memory kept. The epoch toggles when a        the epoch unchanged
                    request transfer came since its last
                    toggle.
==================  ===========================================  =================================

After power-up, every output of a domain is arbitrary until the third edge of its clock with its
reset pin low, and the neighbours ignore them until then.

A port closes once the reset has passed the second synchronizer stage, a cycle before the logic
behind it enters reset. A transfer taken before that belongs to the traffic that the reset loses.
After the reset, a port opens no earlier than the logic leaves reset, so a transfer offered in the
first cycle after a reset ends simply waits for its ready. The rules are in :doc:`spec` (section
*Clocks and resets*) and :doc:`interface` (sections *Where requests meet*, *Latencies* and
*Integration notes*). Three of them bind the chip:

* The fabric must return tag bit 9 unchanged, and it must never deliver a response that it owes
  across two ``rst_core_n`` resets that each followed a request transfer, as :doc:`interface`
  states in *Integration notes*. A response owed across one such reset is dropped and counted
  whenever it comes. ``lkp_ready`` rises 259 cycles or more after ``rst_core_n`` rises. Release
  1.1 needs the stricter rule given there, in which the fabric answers every request that it owes
  from before the reset while the drain window is open.
* A control request held high through either reset, or raised in the first ``clk_cfg`` cycle after
  ``rst_cfg_n`` rises, is served (testbench runs ``reset_core`` and ``reset_cfg``). A write cut by
  ``rst_cfg_n`` may or may not have been done, and the host repeats it. Register accesses are
  idempotent.
* Root memory is not reset. The host writes all root entries that a lookup can reach before it
  offers lookups.

Port budgets and timing views
=============================

A budget is the time that the chip has outside the block, measured from the clock edge at the
block's mean register arrival. For an input it runs from that edge to the pin, and for an output
from the pin to the next edge at that arrival. The chip's registers on a port path should therefore
see their clock at the block's mean register arrival, and any skew against it comes out of the
budget.

===========================================  ============  ====================  ==============
ports                                        clock         functional, in/out    shift, in/out
===========================================  ============  ====================  ==============
``lkp_*``, ``res_*``                         ``clk_core``  365 ps                3.0 ns
``chN_*``                                    ``clk_core``  455 ps                3.0 ns
``pt_in_*``, ``pt_out_*``                    ``clk_core``  410 ps                3.0 ns
``cfg_*``                                    ``clk_cfg``   2.0 ns                3.0 ns
``scan_in[14:0]``, ``scan_out[14:0]``        ``clk_core``  365 ps                3.0 ns
``scan_in[15]``, ``scan_out[15]``            ``clk_cfg``   2.0 ns                3.0 ns
``rst_core_n``, ``rst_cfg_n``                asynchronous  400 ps to stage 1     3.4 ns
``scan_en``                                  none          held at 0             held at 1
===========================================  ============  ====================  ==============

The scan ports carry no transfer in functional mode. They take the budget of their clock's main
interface so that the chain ends stay short. The budgets assume that a ``BUFx2_ASAP7_75t_L`` drives
each input and that each output sees 4 fF. A weaker driver or a heavier load must be timed by the
chip with the Liberty model.

The minimum delay of every port is 0 at the mean clock arrival. The block assumes that an input can
change at the mean arrival itself and pads its own input paths for hold, so the chip adds no hold
delay in front of the block's inputs as long as its launching clock is not earlier than the block's
mean. Outputs are timed for hold against a capture at the mean arrival with no outside delay and 8
ps of uncertainty, so a capturing register of the chip whose clock comes later than the block's mean
needs hold padding on the chip's side. The release 1.6 layout holds 2,520 hold buffers, 2,403 of
them behind input ports, 90 on scan shift paths and 27 between registers (``make hold-buffers``,
and record *Hold buffers by cause* for the method). Release 1.5 held 3,105, release 1.4 3,855 and
release 1.1 3,539.

``make handoff`` builds the views of the release 1.6 layout into ``build/handoff/``:

====================================  ==========  ================================================
view                                  sets        use
====================================  ==========  ================================================
GDS                                   one         merged into the chip's GDS
LEF                                   one         placement and routing of the chip: outline,
                                                  pins and blockages
Liberty                               SS, TT, FF  the block as one cell in the chip's timing,
                                                  functional mode only
netlist without physical cells        one         simulation, timing with the SPEF, equivalence
netlist with physical cells           one         LVS and the chip's physical netlist (taps,
                                                  fill and decaps included)
SPEF                                  SS, TT, FF  the block's wires, with the netlist
SDC                                   func,       the block's sign-off constraints, self-contained
                                      shift
====================================  ==========  ================================================

The Liberty model stands for the block in the chip's timing and budgeting at the three corners. It
has no scan shift, which the chip times from the netlist, the SPEF and the shift SDC. Each port
meets a register inside the block, so the model's port timing passes through no memory.

Each SDC is its mode's sign-off constraints made self-contained. It states the mean clock
arrivals that the layout measured at each corner, and its port delays are numbers against a
reference register whose clock arrives nearest that mean (``-reference_pin``), so it needs no
script of ours. It belongs to the layout of the same hand-off alone. The chip can time the netlist
with the SPEF and this SDC and compare the result with the block's sign-off slacks (setup +50.8 ps at SS, hold +2.9 ps at FF, record *Release 1.6*), to
check that it reads the views as we do. Each Liberty model was written in a session with its corner
alone and without the driving cell on the clock port, and ``make handoff`` compares its port slacks
with the flat netlist's. In flat timing of the chip the chip's constraints govern, and the block's
port delays are not read.

The models carry no bound on the two reset ports: the SDC times them by a maximum delay to the
first synchroniser stage, and the timing-model writer leaves out path exceptions that name an end
point. On the release build the models' reset slack was 140 to 234 ps larger than the netlist's
(record *Release 1.0*), and ``make handoff`` prints that difference as a note without judging it.
The chip therefore times the reset wires from the netlist, the SPEF and the SDC.

The layout tool's pin access found every pin of the abstract even with M4 to M7 each covered whole
by an obstruction, so the abstract's read-back judges the pin band itself. On M6 and M7 it counts
the tracks left open over the block. On M4 and M5 a pin is open when it touches an edge that its
layer's tracks cross and no obstruction on its layer lies over its track between that edge and the
pin's inner end, with the track taken at the pin's width plus the layer's spacing on each side. The
read-back also compares the name, layer and rectangles of every pin with the list of release 1.0
(``tests/cases/pins_release_1_0.txt``), so a pin that moves, changes layer, appears or goes away
fails the hand-off.

The release 1.0 abstract fails the M4 and M5 check, while its pins match the list (``make handoff``
on the release build of commit f47e778). In it, 906 of the 929 M4 pins and 992 of the 1,546 M5 pins
lie under an obstruction of exactly the pin's width that starts at the edge and ends at the pin's
inner end or up to 48 nm past it. This is the block's own wire on the pin, which the abstract writer
lists among the obstructions with every other wire. The layout tool's pin access passes on this
abstract, but a router that honours every obstruction sees these pins covered. From release 1.1 on,
every obstruction rectangle that overlaps a pin shape on its layer is replaced by its parts outside
the pin, and the pin band check passes.

Scan
====

The block has 16 scan chains, which never mix clocks. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 14 hold the ``clk_core`` flops and chain 15 the ``clk_cfg`` flops.
Both clocks shift at 10 ns. The kit's scan flop has only an inverted output, so every flop
inverts, and the inversion counts below would include any inverter pair that timing repair added
(release 1.6 has 28 such pairs, on 14 of the 16 chains).

=====  ============  =====  ==========  =====  ============  =====  ==========
chain  clock         flops  inversions  chain  clock         flops  inversions
=====  ============  =====  ==========  =====  ============  =====  ==========
0      ``clk_core``  889    893         8      ``clk_core``  890    892
1      ``clk_core``  890    894         9      ``clk_core``  890    890
2      ``clk_core``  890    892         10     ``clk_core``  890    898
3      ``clk_core``  890    898         11     ``clk_core``  890    894
4      ``clk_core``  890    892         12     ``clk_core``  890    892
5      ``clk_core``  890    892         13     ``clk_core``  890    894
6      ``clk_core``  890    896         14     ``clk_core``  890    896
7      ``clk_core``  889    889         15     ``clk_cfg``   138    140
=====  ============  =====  ==========  =====  ============  =====  ==========

The table comes from ``build/flow/reports/scan_chains.rpt`` of the release 1.6 layout (13,348
``clk_core`` flops, the epoch and sent flag flops among them, and 138 ``clk_cfg`` flops), and
``make scan-shift`` shifted all 16 chains in simulation. Each flop's position and polarity is in
``scan_chain_flops.rpt`` beside it. The spare flops are on no chain. Their clocks are tied off,
and the test program does not see them. Shift leaves the epoch arbitrary like every other
register, so a response owed from before shift is sure to be dropped only inside the drain window of
the ``clk_core`` reset that follows.

``scan_en`` selects shift and opens every clock gate, the memory clock gates included, through its
test enable. Each ``scan_out`` is gated with ``scan_en`` and stays low outside shift. No chain ends
on the first stage of a synchronizer. Neither sign-off mode times a change of ``scan_en``, which is
a constant in both, so the test program should give it a shift clock period to settle on each
change.

The block holds no memory test logic. The memories are not on the chains, and their clocks run
during shift while their enables come from shifting registers, so the contents of the root and
context memories are unknown after shift (:doc:`spec`, section *Memory clocks*). Before functional
use after shift, both resets are applied, and the host writes the root tables again, with any
register that it had set. A ``clk_core`` reset frees every context, and the context memories need no
initial contents.

Power
=====

VDD and VSS come in on M7 straps, which are the block's supply pins. The straps are 544 nm wide at
7.68 um for each net, VDD and VSS alternating, with the first VDD strap at x = 3.00 um. Each column
of context memories carries one more strap of each net, and one more VSS strap runs where the rails
end west of the west memory pairs. From release 1.1, every row end inside the core that lies more
than 3 um past the last strap of a net gets one more strap of that net just inside it (five straps,
record *Drop margin*). These carry no pin, so the feed array lands on the same straps as before.
Below them are M6 straps on every seventh rail of each net (every eighteenth
in the pass-through band) and the M1 followpins.

Feed array
----------

The sign-off drop is computed with each rail fed only at points of a uniform 40 um square array on
its M7 straps. The array stands for the chip's supply array over the slice, so its offset is part of
the block's interface. We chose the offset for the drop, and the drop at the worst offset is given
as well.

================================  ====================================================
item                              value
================================  ====================================================
layer                             M7, on the straps of each net
pitch                             40 um in x and y
VDD points                        (2.0 + 40 i, 1.28 + 40 j) um from the block's origin
VSS points                        (2.0 + 40 i, 21.28 + 40 j) um, half a pitch above VDD
snapping                          each point moves along x onto the nearest M7 strap of
                                  its net, and points outside the core are left out
points                            30 a net, five columns of six
current                           96 mA a net at 67.1 mW, 3.2 mA a point on average
================================  ====================================================

The chip must place every slice on this pitch at this offset, so that its supply array meets each
slice at these points. The sign-off configuration lists the points, and ``make power-sources``
writes them from the grid (``FEED_OFFSET_X`` and ``FEED_OFFSET_Y`` give another offset).

================================  ========================  ========================
offset of the VDD array           drop on VDD               drop on VSS
================================  ========================  ========================
(2.0, 1.28) um, the interface     2.39% (16.8 mV)           2.39% (16.7 mV)
(12, 20) um, release 1.0          5.85% (40.9 mV)           7.91% (55.4 mV)
================================  ========================  ========================

The drop at the interface offset comes from the sign-off power and ir checks on the release 1.6
layout (release 1.5: 2.60% and 2.21%; release 1.4: 2.45% and 2.40%; release 1.1 and 1.2: 2.08% and 2.19%, with fewer hold
buffers and no setup margin in the routed repair). The worst VDD node lies beside the memory clock
taps of the south engines at (98.2, 62.9) um, and the worst VSS node at engine 1's key memory at
(163.9, 202.3) um. The second row is release 1.0's worst offset, found by our estimate over a 4 um grid and
measured by ``make offset-drop``; there the feed columns fall between the memory columns, and the
worst nodes are the key memories of engines 1 and 3.

Window of offsets
-----------------

Where the chip cannot place a slice at the stated offset, the window below gives the offsets at
which the drop stays within 3% on both rails. ``make offset-window`` searched it on the release 1.1
layout, with the power report of its sign-off power check, at one offset of every snap interval on
the chip's placement grid of 0.576 by 0.192 um, and ``make offset-drop`` measured its worst point.

================================  ====================================================
item                              value
================================  ====================================================
x offset of the VDD array         -3.184 to 10.064 um (stated 2.0 um)
y offset of the VDD array         1.088 to 1.280 um (stated 1.28 um)
grid offsets, snap intervals      48 and 30 inside the window
worst point in the window         (3.728, 1.280) um: 2.89% on VDD and 2.00% on VSS
                                  by the sign-off check (2.89% on VDD by the estimate);
                                  release 1.2: 2.89% and 2.02% (``make epoch-offset-drop``)
first offsets outside, estimate   x = -3.760 um, VSS 3.17%; x = 10.640 um, VSS 6.14%;
                                  y = 0.896 um, VSS 4.17%; y = 1.472 um, VSS 3.74%
================================  ====================================================

The window is narrow along y because the array loses a row at both ends of it: below y = 1.08 um the
bottom VDD row leaves the core, and above y = 1.40 um the top VSS row does. The chip must therefore
hold the y offset within these two grid steps. Along x it is 13 um wide. The estimate reads high
where a feed square lands on a via (12 mV on VSS at y = 0.896 um on the layout of record *Drop
margin*, where the sign-off check still failed the offset on VDD), so the edges along y are
conservative.

Drop budget
-----------

The block's limit is 3% of the rail for each rail at TT (21 mV at 0.7 V), computed from ideal
sources at the feed points. It counts 4 mW on each root table and 2.5 mW on each context memory on
top of the power that their views give in the workload, in which the gated memory clocks of the
engines run in 34 to 50% of the cycles in release 1.6 (root tables 9 and 15%). The chip's own drop from its supply to the feed points
is not in the block's limit and adds to it, so the chip must budget its share on top of the block's
3%. The block uses 2.39% on VDD and 2.39% on VSS in release 1.6 (release 1.5: 2.60% and 2.21%; release 1.4:
2.45% and 2.40%; release
1.1: 2.08% and 2.19%). Release
1.0 used 2.99% and 2.95% at rail ends in the intake and beside the first pass-through column, which
the rail-end straps now feed (records *Static drop closure* and *Drop margin*).

Strap share and tracks
----------------------

Straps may take at most 25% of the M6 and M7 tracks. A track counts as taken when a strap anywhere
on the die comes near it, because a blocked stretch stops a bus that crosses the die. The share of
track length is given for information.

=====  ========================  ==================  ==================  ====================
layer  tracks taken (whole)      share by tracks     share by length     tracks free of
                                                                         straps
=====  ========================  ==================  ==================  ====================
M6     683 of 3,476              19.6%               18.3%               2,793
M7     595 of 2,680              22.2%               22.0%               2,085
=====  ========================  ==================  ==================  ====================

The shares come from ``make measure`` on the release 1.6 layout, with the grid of release 1.1. No track over the block is reserved for
the chip. The block routes signals on M2 to M7 over its whole area, with the crossbar north to south
on M5 and M7 and the pass-through west to east on M4 and M6. The release 1.6 abstract leaves 18 of the 3,476 M6 tracks and 1,026 of the 2,680 M7 tracks open
across the whole block, and 66.4% and 82.6% of their length (release 1.5: 21 and 972; release 1.4:
11 and 1,082; release
1.1: 15 and 1,108; release 1.0: 18 and 618, with the
block's wire on its pins among the obstructions). The straps and the block's own wires block the rest, and the chip takes those blockages from the abstract. On a nine-layer stack M8
and M9 over the slice are free, since the GDS has no shape on V7, M8, V8 or M9, and the block's SPEF
does not see wires there.

Derived seven-layer kit
=======================

The seven-layer kit is made at build time from the installed ASAP7 platform of
OpenROAD-flow-scripts (under ``$FLOW_HOME``). ``make kit`` runs ``flow/kit/derive_kit.tcl`` with
``tclsh`` and writes ``build/kit``, and it runs again whenever one of its input files changes. The
chip's flow can run the same script on its installed platform.

============================  ==================================================================
file                          change from the platform
============================  ==================================================================
``asap7_tech_m7.lef``         technology LEF without V7, M8, V8 and M9, and without V9 and Pad,
                              which land only on M9, with their vias and via rules
``setRC.tcl``                 layer RC for estimates, without V7 and V8
``rcx_patterns_m7.rules``     extraction rules with seven layers, M7 as the top layer
``make_tracks.tcl``           tracks without M8, M9 and Pad
``layers.tcl``                router layer set: signals on M2 to M7, clocks on M4 to M7
``asap7_m7.lyt``, ``.lyp``    KLayout layer map without V7 to V9, reading the derived
                              technology LEF
``kit.tcl``                   paths of all of the above and of the platform files used as they
                              are
============================  ==================================================================

Cell LEFs, Liberty, GDS and the kit's DRC and LVS decks are used unchanged. The macro LEFs of both
SRAMs use M1 to M4 only. The chip's flow reads the derived technology LEF in place of the
platform's, ahead of the cell LEFs and the block's LEF, so that layer and via names match. It takes
its tracks and router layers from the kit, extracts with the derived rules (the block's SPEF was
extracted with them), and streams its GDS with the derived layer map. Sourcing ``kit.tcl`` gives all
the paths. ``make check-stack`` asks the router for M2 to M9 and shows that the request is refused
and that a net stops at M7 (record *Derived seven-layer kit*). ``make measure`` counts the shapes on
the removed layers in the GDS.

Figures on typical-only SRAM views
==================================

Both SRAM macros (``fakeram7_2048x39`` and ``fakeregfile_128x64``) have one typical view, which
serves every corner with a 10% derate in place of the 5% of the cells. Everything that depends on
the memories' timing or power is therefore an estimate:

* setup and hold slack of paths into and out of the memories at SS and FF,
* the early arrival of the memory clocks, which was chosen from the views' 50 ps setup and hold,
* the memory power (48.5 mW of 73.5 mW, the added power included), and with it the feed current
  and the static IR drop.

The port timing of the hand-off Liberty models passes through no memory.
