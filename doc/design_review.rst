=============
Design review
=============

The plan was reviewed against the requirements before design work, by reading alone, in three parts: ordinary operation, limits with errors and mode changes, and budgets. Each row gives the failing case that the review worked through, its severity, the fix that the plan now carries, and the test or run that covers it. Test names are testbench runs (``+test=NAME``) unless stated. R15 and R16 were worked through the frozen RTL. R17 to R21 came from a later review of the memory clock gates, the power grid and the outline, and R22 to R26 from a review of the plan for release 1.1. R27 to R31 came from a review of the plan for release 1.2, worked through against the released RTL, testbench and scripts. Their runs belong to the release 1.2 ECO, and their results come from ``make signoff`` on a clean checkout of commit 90e437f (record *Release 1.2*). R32 to R36 came from a review of the plan for release 1.3, the metal-only ECO, worked through against the release 1.2 layout scripts and records and the sign-off command's notes. Their results come from ``make signoff`` on a clean checkout of commit b9014b8 (record *Release 1.3*). The targets that R27 to R36 name belong to the two ECOs and run at commit 415cec9. Release 1.4 is a whole layout from the RTL again, and the findings on the function (the epoch, the response ready and the spare cells) hold there through the same testbench runs and ``make measure``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A step waited for its child request. With a full return buffer, ``ch1_req_ready`` stays low, engine 1 stalls, the head of the channel 1 skid is a response for engine 1, ``ch1_rsp_ready`` falls and the fabric never frees an entry.
     - high
     - A step never waits for its request. The child index is written into spare row bits and the context is parked, then issued later ahead of new lookups.
     - ``finite_buffer``
   * - R2
     - At least 2,112 crossbar wires cross mid-height, and a 20 um spine has about 546 usable M5 and M7 tracks after the straps.
     - high
     - Only the 311 used node bits and the tag are steered (about 1,320 wires), each engine's mux sits beside its node register, and the channel buses spread as bit slices over the full width.
     - first full pass: global route with no overflow (runs/ run table)
   * - R3
     - The 120-bit prefix sum in one cycle is about ten adder levels (920 ps), and cycle 3 as first written was about 960 ps.
     - high
     - Node-only group counts and prefix sums take cycles 2 and 3 while the key is read, and cycle 4 holds only the prefix-sum select and one masked group.
     - placed SS timing of the trial (+41 ps) and sign-off setup slack of the first full pass, ``workload`` (``step_latency_cycles`` 7)
   * - R4
     - With ``res_ready`` registered, a result is taken twice or the rate halves. The same holds for ``chN_req_ready``.
     - high
     - ``res_ready`` and ``chN_req_ready`` pop the output register and its skid in the same cycle, with that logic under the pins.
     - ``backpressure``, ``workload`` (``ipv4_lookups_per_cycle``)
   * - R5
     - Every IPv6 destination in 2001::/16 to 2003::/16 has root index 0, so with a coarse interleave such a stream gets one lookup every eight cycles.
     - medium
     - The interleave position is a register, coarse by default and fine on request. The rate is stated for balanced subtrees.
     - ``workload`` (one-subtree and fine-interleave rates)
   * - R6
     - A ``clk_core`` reset during the acknowledge phase clears ``ack`` one to three cycles later, a pulse that the ``clk_cfg`` side may or may not see, with the read data gone.
     - medium
     - The core half of the handshake is cleared by the reset only once the synchronized request is low.
     - ``reset_read``
   * - R7
     - A tag with engine 3 sits at a skid head for good when ENGINES is 3. A response for a queued context steps on old state. A response from before a ``clk_core`` reset reaches a context that a new lookup owns.
     - medium
     - Responses whose engine is ENGINES or more, or whose context is not waiting, are dropped and counted. ``lkp_ready`` stays low for a 256-cycle drain window after the reset.
     - ``stale``, ``reset_core``. The engine-number drop cannot arise with ENGINES = 4 and is not reached by the bench.
   * - R8
     - Every flop took its reset one edge after the synchronizer, so ``lkp_ready`` could accept a lookup that the reset then lost.
     - medium
     - Three-stage reset synchronizer. Port-facing flops are held by stage 2 or 3, the rest by stage 3.
     - ``reset_core``, ``reset_cfg``, ``reset_read``
   * - R9
     - 1,160 pins an edge at 0.144 um need 167 um, more than the die width.
     - medium
     - Pins on M5 at 0.096 um and on M7 at 0.192 um, about 75 um an edge, centred over the engines.
     - floorplan check in CI and ``make measure`` on the final layout
   * - R10
     - Pass-through stages at one and two thirds of the width land on the root memories and in the crossbar.
     - medium
     - Stage 1 at about x = 66 um, stage 2 at about x = 140 um, hops of at most 75 um, M6 alone over the macros.
     - trial placement, ``workload`` (``passthru_latency_cycles``), pass-through compared in every run
   * - R11
     - The unit table summed to 37,300 cells, not 30,000, and a 164 x 213 um die then lands at 49 to 53% utilization.
     - medium
     - Corrected estimate. The outline is set at freeze from the synthesized area, scan and the growth seen in the trial layout.
     - first synthesis and trial placement cell counts (runs/ sizing record)
   * - R12
     - With three engines and subtrees over four channels, a quarter of the walks cross the crossbar and collide.
     - medium
     - Walks go to engine ``c mod ENGINES`` and the rate is stated for subtrees over the first ENGINES channels.
     - ENGINES is 4 (runs/ sizing record), so the case does not arise; ``workload``
   * - R13
     - An IPv4 walk without a match returned the IPv6 default.
     - medium
     - One default register for each family. The IPv6 one also answers addresses outside 2000::/3.
     - ``lookups``, ``mixed``
   * - R14
     - The intake stalled only for root writes, but the single-port root memory is read by a lookup in every cycle.
     - medium
     - Every control-port read or write of a root table stalls the intake for one cycle.
     - ``control``
   * - R15
     - With a coarse interleave, all four engines can have all 512 contexts waiting on channel 0. After a ``clk_core`` reset that channel takes one response a cycle, so half of them are still owed when ``lkp_ready`` rises at 256 cycles. A new lookup in engine 0 takes a context whose old response is still coming, accepts it as its node and returns a wrong result, with nothing counted.
     - high
     - Every response transfer on any channel starts the 256-cycle count of the drain window again. The fabric must leave no gap of 256 cycles while it owes responses from before the reset.
     - ``reset_drain`` (in the run ``+test=stale,reset_drain``)
   * - R16
     - With more contexts circulating than the loop holds, a response needs the read ports in every cycle. A parked context is then never read back if each retiring step hands its slot to a new lookup, and its result never appears under sustained load.
     - low
     - None in the RTL. The case does not arise, because no new lookup takes the issue slot of an engine while any of its contexts is parked, so the walks in the engine finish and the read-back gets its cycle. The specification now states that rule and argues forward progress.
     - ``parked_load`` (in the run ``+test=finite_buffer,parked_load``)
   * - R17
     - Once the memory clocks are gated, a context memory's view charges about 0.13 + 5.92 x s mW, where s is the steps a cycle of its engine (about 0.44 to 0.53 in the workload). A memory would then be counted at 1.6 to 3.3 mW, below the specified 2.5 mW, had the added power been dropped for the gated views.
     - high
     - 2.5 mW is added to every context memory and 4 mW to every root table, on top of their views, as before. Gating lowers only the views' part.
     - the sign-off power and ir checks, with each macro's counted power in the power grid record
   * - R18
     - The clock stage disconnected every memory clock pin and drove it from a tap on an ungated net. A gate in the memory wrapper would then drive nothing, the memory clock would run every cycle, and the routed netlist would differ from the RTL at 18 pins.
     - high
     - The gate sits beside its memory between the tap and the clock pin. The clock stage keeps it and trims its output to the early target. Each enable is timed at SS against the gate's early clock.
     - equivalence of the routed netlist, the memory clock toggle rates of ``workload``, setup at SS on the enable paths
   * - R19
     - Five feed columns fit the core only if the first lies within 9 um of the west edge. That origin gave a lower drop by the placement estimate than one at 30 um, and calling it the chip's interface hides the choice. Eight slices need not sit at one phase of the chip's array.
     - medium
     - The feed array is a uniform 40 um array snapped to the straps, stated by pitch and offset. The integration notes ask the chip to place every slice on that pitch at that offset, and the drop at the worst offset is measured and reported.
     - the power grid record with the drop at the worst offset, and the integration notes
   * - R20
     - Straps on 200 free M7 tracks over the two memory columns, stopping at the memory ends, count 122 tracks by length (24.3%), while 728 tracks (27.2%) are blocked for a bus that crosses the die.
     - medium
     - The strap share is judged on whole tracks. The share of track length is reported beside it for information.
     - the strap share measurement on the final layout (``make measure``)
   * - R21
     - The floorplan recomputed the outline from each synthesized netlist. A netlist 11 um2 smaller gave a 169.78 x 220.32 um die, and one 7,170 um2 larger 173.23 x 224.64 um. An area goal alone would also pass a square die.
     - medium
     - The frozen outline, 171.50 x 222.48 um, is a constant in the floorplan. The locked limits hold the die's width, height and area.
     - the sign-off goals on die width, height and area, and the floorplan check
   * - R22
     - Hold repair on extracted wires with 5 ps in hand (trial B of the hold-buffer census) kept 4,694 buffers, 3,402 of them on inputs, which the plan keeps. With the chains reordered (about 520 leaf crossings), about 3,270 to 3,650 buffers and 57,900 to 58,300 instances remain, against first targets of 3,000 and 57,500.
     - high
     - Targets of at most 3,700 hold buffers and 58,500 placed instances. Early clocks on the input registers are a further lever, judged on setup, hold and the mean arrival.
     - the hold-buffer census and the cell count of the release 1.1 layout, 3,539 buffers and 54,262 cells (record *Release 1.1*)
   * - R23
     - 2.70% is 18.9 mV, a cut of 9.6% on VDD and 8.7% on VSS. A 4.8% power cut spread evenly leaves 2.84% and 2.82%, and the worst nodes sit 4 and 10 um from feed points, where the intake, the ungated first pass-through stage and its input buffers draw through two-cut stacks and sparse M6.
     - high
     - The grid takes the step that the drop record names, denser M6 or wider stacks in the intake channel and beside the first pass-through stage, within the M6 tracks left under the share and clear of the bus tracks over the root tables, judged first by a placement estimate.
     - the sign-off power and ir checks on the release 1.1 layout, 2.08% and 2.19%. Denser M6 did not move the drop, whose worst nodes lay on M1 past the last stack, so the step taken was an M7 strap at each far rail end (record *Drop margin*)
   * - R24
     - Feed points snap to the nearest strap. Inside a window whose corners both show 38.4 um between the third and fourth VDD columns, those columns can stand 46 um apart, a spacing that gave 3.03% on VDD before.
     - medium
     - The window is searched at one offset in every snap interval on the chip's 0.576 by 0.192 um placement grid, and its worst point is measured by the sign-off power and ir checks.
     - the offset window of the release 1.1 layout, 60 grid offsets with the worst point measured at 2.89% (record *Release 1.1* and the integration notes)
   * - R25
     - The port budgets are referenced to the mean register arrival, and the chip balances its launch clocks to 170.6 ps at FF. A rebuilt tree whose FF mean lands 5 ps later fails hold on the worst input paths at the chip while the block signs off alone.
     - medium
     - The clk_core mean arrivals at SS, TT and FF stay within 3 ps of release 1.0 (292.9, 214.5 and 170.6 ps).
     - ``make measure`` (clock mean offset at each corner) on the release 1.1 layout, -1.5, +0.6 and +2.2 ps
   * - R26
     - Of 73.5 mW, 28.0 mW is the specified added memory power and about 20.5 mW the memory views. A 3.5 mW cut is 14% of the remaining 25.0 mW, while about 2,900 fewer buffers save about 1.2 mW.
     - medium
     - The target is on logic power, at most 23.0 mW, with memory power reported beside it, after a power breakdown of release 1.0 by unit and by kind.
     - the power breakdowns of releases 1.0 and 1.1, 24.96 and 18.41 mW of logic (record *Power breakdown*)
   * - R27
     - A response of the other epoch held at its skid head and offered to no engine adds a term to each channel's request in the crossbar. The grant changes, and with it the selects of every engine's node register, context register, response valid, node clock gate and context read address. Each of these becomes a changed register, and copying their fan-in cones puts about 2,500 cells into the patch, against a target of 550, with as many swept cells to list.
     - high
     - A response of the other epoch is taken and dropped as it arrives. Its skid entry is written with the valid bit clear, and it is counted in ``DROPPED`` from that cycle. The engine requests, the grant and every engine register keep their function.
     - the ECO's patch report (129 patch cells and 25 repair cells added, 74 removed, no engine register in the patch) and the [frozen] figures of the release 1.2 sign-off run (no start cell moved or resized)
   * - R28
     - The locked testbench fails any request whose tag bits 15 to 9 are not zero, so the first request after a reset that sets the epoch to 1 fails, and a gate-level run from random or all-ones states can fail on the very first. Its tag filler writes random bits into response tag bits 15 to 9, so about half of the real responses would read as the other epoch and their lookups would never finish. Its control run expects zero at 0x0004, where ``REVISION`` reads 0x12.
     - high
     - The ECO's bench patch makes these three edits beside the checks that it adds, and no other. The request tag check and the filler narrow to bits 15 to 10, bit 9 is checked against the epoch, and the probe at 0x0004 becomes the ``REVISION`` check.
     - the release 1.2 bench on the patched RTL (16 of 16 runs pass in the sign-off command), and the bench patch itself, which removes no other check
   * - R29
     - ``rst_core_n`` low for 4 cycles, high for 1 and low for 4 again. Stages 2 and 3 of the synchronizer are never released together, so no request leaves between the pulses, but a toggle keyed to reset entry or exit fires twice and brings the old epoch back. A second reset inside the drain window does the same. A fabric stalled across both resets then returns old responses with the current epoch, and after the second drain window they reach the contexts of new lookups.
     - medium
     - A sent flag without reset, set by any request transfer and cleared by the toggle. The epoch toggles only while the flag is set, in the first cycle with stage 3 asserted, after the ports have closed.
     - ``epoch_twice`` on the release 1.2 bench (two pulses of ``rst_core_n`` one cycle apart, and a second reset inside the drain window, each followed by late responses from before the first, which must be dropped and counted), ``epoch_late`` and ``epoch_resets``, and the reference model's ``test_epoch_two_resets``
   * - R30
     - The scan check fails on any scan flop outside the 16 chains and on any flop without scan. At least 35 spare flops are needed to keep every register within 25 um of one, and none of them can shift with a tied clock. The new functional flops come out of synthesis without scan, and the ECO runs neither the scan swap nor the chain stitching.
     - medium
     - The ECO script swaps the new flops to scan flops, puts each into the chain of its clock leaf and writes the chain report again. The scan check leaves out exactly the spare flops, by name and tied clock pin, and still fails on any other flop outside the chains, which is to be seen once on a damaged netlist.
     - the scan-shift simulation of the release 1.2 layout (``make epoch-scan-shift``, 17 of 17 with 50 spare flops left out), its chain report, and the damaged spare netlist of ``make scan-shift-damaged``
   * - R31
     - The four-state bench holds both reset pins low from time 0, so the synchronizer stages are unknown for the first edges and any toggle condition built from them is unknown. In the netlist run the epoch becomes X whatever its start value and stays X, because it has no reset. The bench drives no lookup or response and checks no output that depends on the epoch, so both runs pass without testing it.
     - low
     - The epoch and the sent flag are deposited at 0 in one run and at 1 in another once stage 3 is known, every other register staying at X. After the drain window one lookup runs with a response that returns the requested tag, and ``chN_req_tag[9]``, ``chN_rsp_ready`` and every other control output must be known.
     - the four-state runs on the patched RTL and on the release 1.2 routed netlist with the epoch at 0 and at 1 (``make epoch-xcheck`` and ``make epoch-xcheck-netlist``, 24 passed in each)
   * - R32
     - A new V1 via on a tie or spare gate pin is filed under M1 by the [frozen] layer comparison, so an M1 entry in the keep list fails every planned edit, and a via whose M1 enclosure stands out of a horizontal pin bar really changes the M1 mask.
     - high
     - [frozen] layers keeps V4, M5, V5, M6, V6 and M7. A new V1 via lands only where its M1 enclosure lies inside the pin shape, and the comparison of the GDS with release 1.2's on merged shapes shows M1 unchanged.
     - the [frozen] figures of the release 1.3 sign-off run, the splice check (33 new V1 vias, each inside its pin, after pin bars lower than the enclosure were blocked) and ``make mask-list`` (V1, M2, V2, M3, V3 and M4 differ, M1 does not)
   * - R33
     - The spare grid's top row lies 13.8 um below the core's top edge, so a spare flop used as the port-open register leaves a register in the top row about 27.8 um from the nearest unused spare flop.
     - medium
     - No spare flop joins. The four ready registers become the port-open registers once their skid inputs are tied in metal.
     - the ECO's edit list (no flop among the eight spares joined) and ``make ready-measure`` (spare-flop distance 18.09 um)
   * - R34
     - A clk_core leaf that gains a sink is routed again on M5 to M7, or moves to thin layers and shifts the arrival at every sink of the leaf, where hold at FF has +6.5 ps. Scan enable and the port reset are alike where their wires reach M5.
     - high
     - As R33: no spare flop joins, and no clock, scan enable or scan link net is touched.
     - the clock_tree item of [frozen] in the release 1.3 sign-off run, and the clk_core mean arrival of ``make ready-measure`` (-1.3, +0.8 and +2.3 ps from release 1.0)
   * - R35
     - The sampled DRC draws about 83 of 414 windows, weighted towards busy ones, and the new geometry lies in perhaps 6 to 12 windows near the edges and in the sparse north-west corner.
     - medium
     - After the main run the drc check runs alone with other seeds until every window that a changed shape touches has been drawn, and a window never drawn is listed as unchecked.
     - the seeded drc runs and ``make drc-coverage`` of the release 1.3 record, and the router's own check of the 29 windows around the new wires
   * - R36
     - Release 1.2 held the spares, the revision ties and the spare clusters' tie nets dont_touch, and the plan cleared it on the spares joined only, so neither the tie swap nor the rewiring of tied inputs could be made.
     - medium
     - The ECO clears dont_touch on exactly the cells and nets that it edits, lists them, and sets it again on the rest.
     - the ECO's dont_touch report (20 objects cleared, 3,547 set again) and the equivalence run of the release 1.3 layout

