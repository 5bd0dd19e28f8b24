===========================
Housefly-LPM specification
===========================

Housefly-LPM is the longest-prefix-match walker of one forwarding slice of a core router. It takes IPv4 and IPv6 destination lookups, reads a root table inside the block, walks a tree-bitmap trie held in an outside node memory over four channels, and returns a 28-bit result index with the tag of the lookup. It also carries the parser-to-classifier header bus across the slice in exactly two cycles. Finding a child or a result follows the mask-and-count-ones method of *A configurable Classification Engine for Polymorphous Chip Architecture*, section 4.1.1 (mask generation and sum of ones in each pipeline), applied here to a tree bitmap with a 7-bit stride.

The block is closed on ASAP7 with a seven-layer metal stack (signals on M2 to M7) at 1.1 GHz on ``clk_core``. Port names, registers and what is seen at the ports are listed in :doc:`interface`. This document gives the function, the formats, the pipeline, the clocks and resets, and the floorplan.

This document describes release 1.6, a whole layout from the RTL. Release 1.2 (commit 25e3d49) added a reset epoch to the node tags, a ``REVISION`` register and spare cells, as an ECO on the layout of release 1.1 (commit 52a3db8). Release 1.3 (commit b9014b8), a metal-only ECO on release 1.2, made ``chN_rsp_ready`` stop falling for a response of the other epoch. Release 1.4 brings the rate back after a request stall (section *Throughput*), counts every drop with fewer than four engines, and reads 0x14 in ``REVISION``. Release 1.5 keeps the rate at every fixed fabric latency at which the contexts cover the loop, for IPv4 as well when the loop is a multiple of three cycles, and reads 0x15. Release 1.6 gives a stream inside one subtree one step a cycle again, moves walks spread by a fine interleave on from a home engine that refuses them at once (section *Walk engines*), and reads 0x16. The pins, the outline, the port budgets and every latency stay as in release 1.1. Where an earlier release behaves differently, the text says so, and each release builds from its own commit.

.. contents::
   :local:
   :depth: 1

Function
========

Lookup
------

A lookup carries a 128-bit address, a family bit (1 for IPv6) and a 16-bit tag. IPv4 addresses sit in ``lkp_addr[31:0]``. The block resolves IPv6 to /64 and never reads ``lkp_addr[63:32]``.

The root table is indexed as follows:

==========  ===================================  ======================  ====================
family      condition                            root index              key after the root
==========  ===================================  ======================  ====================
IPv4        always                               ``lkp_addr[31:21]``     ``lkp_addr[20:0]``
IPv6        ``lkp_addr[127:125] == 3'b001``      ``lkp_addr[124:114]``   ``lkp_addr[113:64]``
IPv6        any other ``lkp_addr[127:125]``      none                    none
==========  ===================================  ======================  ====================

An IPv6 address outside 2000::/3 resolves to the IPv6 default result without a root read.

A root entry is 32 bits, stored in bits [31:0] of a 39-bit word. Bits [38:32] are written as zero and never read.

=========  =========  =================================================
bits       name       meaning
=========  =========  =================================================
31         valid      the entry is in use
30         node       1: ``pointer`` is a node index and a walk starts
                      0: ``pointer`` is the result index
29:28      reserved   written as zero, ignored
27:0       pointer    node index or result index
=========  =========  =================================================

An entry with ``valid`` at 0 resolves to the default result of the family (``DEFAULT_V4`` or ``DEFAULT_V6``). An entry with ``valid`` at 1 and ``node`` at 0 resolves to ``pointer``. An entry with both at 1 starts a walk at node ``pointer`` with no best result. Prefixes shorter than the root (/11 for IPv4, /14 for IPv6) are expanded into the root entries, and into bit 0 of the internal bitmap of a node that an entry points to.

Node format
-----------

A node is 512 bits on ``chN_rsp_data``. The step reads 311 of them. The other bits are never stored or steered.

==========  ================  =====================================================
bits        name              meaning
==========  ================  =====================================================
126:0       internal bitmap   bit ``2**l - 1 + k`` is the prefix of length ``l`` (0 to 6)
                              whose bits below the node are ``k``
255:128     external bitmap   bit ``128 + k`` is set when the child whose next seven
                              bits are ``k`` exists
283:256     child base        node index of the first child
315:288     result base       result index of the first internal prefix
511:316,    unused            not read
127
==========  ================  =====================================================

Children of one node are stored as one contiguous block from the child base, in order of ``k``. Results of one node are stored from the result base, in order of internal bit number.

Node step
---------

A walk keeps, for each lookup, its remaining key bits, a step number ``s`` and a best result. The key is held left-aligned in a 50-bit field (``key[49:0]``), so step ``s`` reads the seven bits ``key[49-7s : 43-7s]`` as the stride value ``v``. IPv4 puts its 21 key bits in ``key[49:29]`` and IPv6 its 50 key bits in ``key[49:0]``.

1. Longest internal match. For ``l`` from the largest allowed length down to 0, the candidate bit is ``2**l - 1 + (v >> (7 - l))``. The first candidate whose internal bit is set is the match at bit ``m``. The largest allowed length is 6, except at IPv6 step 7, where it is 1.
2. Result. When there is a match, the best result becomes ``result_base + popcount(internal[m-1:0])`` (28-bit sum, modulo 2**28).
3. Child. When the step is not the last of its family and external bit ``v`` is set, the next node is ``child_base + popcount(external[v-1:0])`` (modulo 2**28), and the walk continues with ``s + 1``.
4. IPv4 step 2 is the last IPv4 step. There, a set external bit ``v`` stands for a /32 prefix, and the lookup retires with ``child_base + popcount(external[v-1:0])``.
5. IPv6 step 7 is the last IPv6 step. It reads one key bit (``key[0]``, as the top bit of ``v`` with the other six at zero), considers lengths 0 and 1 only, and ignores the external bitmap.
6. A step that does not continue retires the lookup with its best result, or with the default result of its family when it has none.

IPv4 thus takes at most three steps (prefixes /11 to /32) and IPv6 at most eight (prefixes /14 to /64).

Results
-------

Every accepted lookup gives exactly one result: ``res_index`` and the tag of the lookup. Results leave in any order. The tag is the only link between a lookup and its result, and two lookups in flight may carry the same tag. Each then gets its own result.

Requests and channels
---------------------

A node request carries the node address and a tag. The address is ``{4'b0000, node_index[27:0]}``. The tag is ``{6'b000000, epoch, engine[1:0], context[6:0]}``, with the reset epoch (section *Reset epoch*) in bit 9. The fabric returns the tag unchanged with the node. In release 1.1 the tag is ``{7'b0000000, engine[1:0], context[6:0]}``. The channel of a node is ``node_index[p+1:p]``, where ``p`` is the ``INTERLEAVE`` register (0 to 31, with index bits above 27 read as zero). The reset value 26 is a coarse interleave, in which each quarter of the node space lives on one channel. The value 0 is a fine interleave.

A response is dropped and counted in ``DROPPED`` when its tag bit 9 differs from the epoch, when its engine field is ``ENGINES`` or more, or when its context is not waiting for a response. Response tag bits [15:10] are ignored (bits [15:9] in release 1.1). A dropped response has no other effect.

Walk engines
------------

The block has ``ENGINES`` walk engines (parameter on ``housefly_lpm``, 4). Each holds 128 contexts. A context stores its lookup in two rows of 64 bits, one in the key memory and one in the state memory of its engine.

==========  =========  ===============================================
memory      bits       field
==========  =========  ===============================================
key         49:0       remaining key bits, left-aligned
key         63:50      parked child node index, bits [13:0]
state       2:0        step number ``s``
state       3          family
state       4          best result valid
state       32:5       best result
state       48:33      lookup tag
state       62:49      parked child node index, bits [27:14]
state       63         unused, written as zero
==========  =========  ===============================================

A walk whose first node is on channel ``c`` goes to engine ``c mod ENGINES``, its home engine. When the home engine can't take it, the walk goes to the first engine after it, in cyclic order, that can. An engine can take a lookup when it has a free context that is not yet promised to a queued lookup and its two-entry lookup queue has room.

The walk waits instead when its home engine keeps to one channel, that is, when the last 16 requests of the engine's continuing steps, read-backs included, all went to one channel. The first request of a new lookup is not counted, because it always goes to the channel of the walk's first node. Such a walk goes to another engine only once the home engine has been unable to take a lookup for 1,024 cycles in a row. With a coarse interleave a walk stays on the channel of its first node, and its home engine already fills that channel at one step a cycle. Another engine would add no step there, and its requests would meet the home engine's at the channel and park walks of both. With a fine interleave the steps of every walk spread over the channels, so an idle engine adds steps, and a run of 16 requests on one channel is rare (one in 4\ :sup:`15` for random placement). Release 1.5 keeps every walk for 1,024 cycles of refusals, release 1.4 for 40 cycles, and release 1.3 moves it at once.

Each engine has one issue slot a cycle. The slot either writes back the state of a step that continues, or writes the initial rows of a new lookup from the queue. A step that retires leaves the slot free, and an IPv6 lookup can take it without a bubble. An IPv4 lookup takes the slot in the first cycle of a window of three, the cycles n after the ``clk_core`` reset with (n + e) mod 3 = 0, where e is the engine number. It takes the slot in the second or third cycle of the window only if a continuing step held the slot in the first and no IPv4 lookup has started in the window. A three-step walk retires in a cycle of the phase in which it started whatever the loop latency, and the later cycles of the window let IPv4 walks use every slot when the loop is a multiple of three cycles.

Every write of a continuing context stores the child node index in the spare bits of both rows, through the write masks. When the request register of the engine is occupied, the context is marked parked instead of issuing. Up to three requests of an engine wait for a closed channel (request register, arbiter skid and channel output register) before its continuing steps park. ``PARKED`` counts each park. Parked contexts are read back, lowest context first among those parked at the time, one in each cycle in which no response needs the read ports, and the row read back issues in the first cycle with a free slot, waiting in a held register until then. No new lookup takes the slot while a row read back waits to issue. New lookups keep taking free slots while contexts are parked, until contexts of the engine have been parked for 255 cycles in a row; from then on no new lookup starts in the engine until none is parked. A step therefore never waits for a request to leave, and responses are always taken whatever the fabric does with its request readies.

Each engine keeps a busy bit, a waiting bit and a parked bit for each context. The waiting bit is set when the request leaves the engine and cleared when its response is taken.

Forward progress
----------------

Each engine has three kinds of work: responses, parked contexts and new lookups. As long as the fabric takes requests and answers them and ``res_ready`` keeps taking results, none of them can hold off another for good.

* Responses are always taken. A continuing step owns the issue slot and parks when the request register is occupied, so it never waits.
* Parked contexts need a cycle without a response. A park leaves a gap in the engine's responses one loop later, where the context is read back. When contexts have been parked for 255 cycles in a row, no new lookup starts in the engine, so the walks already in it can only finish, each within eight steps. The responses for the engine then stop and the parked contexts are read back. A parked context therefore waits at most 255 cycles and then until the other walks of its engine have finished.
* New lookups wait while a row read back waits to issue, while contexts of their engine have been parked for 255 cycles, while a continuing step holds the slot, or, for IPv4, for a cycle of the engine's window in which they may start. These end because the held row issues at the next free slot, the parked contexts come back, the walks finish and leave the slot free, and the first cycle of a window comes every third cycle. The queue is first in, first out, so its head starts before any later lookup. A walk whose home engine keeps to one channel and stays full for 1,024 cycles goes to another engine that has room.

Letting new lookups take free slots without a limit would not be enough. With more contexts circulating than the loop holds, a response needs the read ports in every cycle. If every retiring step handed its slot to a new lookup, which needs no read port, the responses would never run out and a parked context would never be read. The limit of 255 cycles is longer than any loop that the contexts of an engine can fill, so under the conditions of *Throughput* the gaps of the parks read the contexts back first.

Throughput
----------

The block sustains ``ENGINES`` node steps a cycle. With ``ENGINES`` = 4 that is one IPv4 lookup a cycle (three steps) or one IPv6 /64 lookup every two cycles (eight steps), under these conditions, which the workload run reproduces:

* the fabric accepts a request on every channel in every cycle and answers each after a fixed latency at which the contexts of an engine cover the loop (24 cycles in the workload run),
* coarse interleave, each root subtree on one channel, the subtrees spread evenly over the first ``ENGINES`` channels, and lookups that visit them in turn,
* IPv6 lookups resolve at /64 after eight steps, and IPv4 lookups after three.

IPv4 walks of one to three steps run at one lookup a cycle at four and at three engines. A loop is the fabric latency plus 7 cycles. After ``chN_req_ready`` of one channel is low for 1 to 8 cycles under these conditions, the rate is back to ``ENGINES`` node steps a cycle within 2,000 cycles plus 100 loops of the end of the stall, at four and at three engines (5,100 cycles at a latency of 24). The steps that found their request register occupied park and come back one loop later, and the engines can take many loops to settle into a common rhythm again, since the intake hands lookups over in order.

A stream that stays inside one subtree gets one step a cycle with a coarse interleave, at four and at three engines. Its home engine retires and starts a walk in the same slot even when every walk in the loop retires in turn, since the credit behind the engine's ``rsp_ready`` counts the result that leaves its result buffer in the same cycle (section *Unit interfaces*). With random placement and a fine interleave, walks that their home engine refuses go to the engines that have room, and the rate is at least that of release 1.4 on the same tables. The workload run also reports both rates.

Control port
============

The control port runs on ``clk_cfg`` with a four-phase handshake. The host drives ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` no later than the ``clk_cfg`` cycle in which it raises ``cfg_req``. It holds them stable until it has seen ``cfg_ack`` high and dropped ``cfg_req``. The block raises ``cfg_ack`` once the access is done, with ``cfg_rdata`` valid for a read, and drops it after ``cfg_req`` falls. The host raises ``cfg_req`` again only after ``cfg_ack`` is low. The registers are listed in :doc:`interface`.

A root access takes the single port of the root memory for one cycle, and the intake waits that cycle. A lookup accepted after ``cfg_ack`` rises for a root write sees the new entry. A lookup accepted before it may see the old entry or the new one. Root memory contents are not reset.

Every register access is idempotent, and counters are not cleared on read, so a transfer cut by a reset can be repeated.

Clocks and resets
=================

======================  ===========  ======================================================
clock                   period       domain
======================  ===========  ======================================================
``clk_core``            0.909 ns     everything but the control port
``clk_cfg``             5.0 ns       ``lpm_cfg_port``, asynchronous to ``clk_core``
======================  ===========  ======================================================

Every crossing is a two-flop ``lpm_sync`` on the four-phase request and acknowledge. The address, write data and read data are held stable while the other side samples them. The control port works at any ratio of the two clock periods. ``clk_cfg`` may stop while no control transfer is open.

Each reset pin (``rst_core_n``, ``rst_cfg_n``, active low and asynchronous at the pin) passes a three-stage synchronizer (``lpm_reset_sync``) in its own domain. Its outputs are synchronous resets, because the scan flops of the library have no asynchronous reset. The pin must be held low for at least four cycles of its clock. Port-facing registers are reset while stage 2 or stage 3 is asserted, and the rest while stage 3 is asserted. A port therefore closes one cycle before the logic behind it enters reset, and it opens no earlier than the logic leaves it.

While a domain is in reset, from the third edge of its clock with its reset pin low, no port of that domain accepts a transfer: ``lkp_ready``, ``chN_rsp_ready`` and ``cfg_ack`` are low, and ``res_valid``, ``chN_req_valid`` and ``pt_out_ctrl`` are low.

Reset of ``clk_core`` alone
---------------------------

Every context is freed and every lookup in flight is lost. Registers return to their reset values and counters to zero, except the epoch and the sent flag, which have no reset. Root memory keeps its contents.

A drain window follows, and ``lkp_ready`` stays low until it ends. A response transfer at most 256 cycles after ``rst_core_n`` rises, or after the previous response transfer, restarts the window, and one 257 or more after does not. The cycles from ``rst_core_n`` to ``lkp_ready`` are given with the latencies in :doc:`interface`. The channels keep taking responses at their normal rate, at most one a cycle for each engine, so ``chN_rsp_ready`` can fall when several channels answer one engine, for no more cycles in a row than the bound given with the latencies in :doc:`interface`. Every response in the window finds no waiting context and is dropped and counted.

The count starts again on each response because a channel takes at most one response a cycle. With a coarse interleave, all four engines can have every context waiting on channel 0, and those 512 responses need at least 512 cycles after the reset, twice a fixed window of 256.

A response from before the reset that comes after the window carries the old epoch, so it is dropped and counted as well (section *Reset epoch*). Release 1.1 has no epoch. There, such a response may reach a context that a new lookup has taken, and that lookup returns a wrong result with nothing counted, so the fabric must keep the drain-window rule of the integration notes in :doc:`interface`.

A control transfer that is waiting when the reset ends is carried out then. The core half of the handshake (its acknowledge and read-data registers) is cleared by the reset only once the synchronized ``cfg_req`` is low, so every four-phase cycle completes once, with stable data.

Reset of ``clk_cfg`` alone
--------------------------

The transfer on the control port is abandoned and ``cfg_ack`` falls. The core side finishes an access that it has started. A request that is still high when the reset ends is served as a new transfer. Lookups, walks and results go on, and the epoch and the sent flag keep their values.

Reset epoch
-----------

The epoch marks each node request with the ``clk_core`` reset interval in which it left, so that a response to a request from before a reset is told apart from a response to a new request on the same context, however late it comes. Two flops on ``clk_core`` hold it, and neither has a reset:

* the epoch, which drives bit 9 of every request tag,
* the sent flag, which is set by any request transfer on any channel (``chN_req_valid`` and ``chN_req_ready`` both high).

The epoch toggles in the first cycle in which stage 3 of the core reset synchronizer is asserted, and only when the sent flag is set. The toggle clears the sent flag. The request ports closed a cycle earlier, with stage 2, so every request that left before the reset carries the old epoch and none leaves with it afterwards. A reset with no request transfer since the last toggle leaves the epoch alone. Two resets with no request between them, such as a second reset inside the drain window, therefore leave the epoch where the first one put it.

The crossbar compares ``chN_rsp_tag[9]`` with the epoch as a response is taken. A response of the other epoch is taken like any other, but its skid entry is written with the valid bit clear, so it never holds ``chN_rsp_ready`` low. In release 1.2 such a response that landed in the skid's second entry held ``chN_rsp_ready`` low for one cycle, as a current one does. It is counted in ``DROPPED`` whatever its engine and context fields, and no engine sees it. The engine requests, the grant and the engine registers work as in release 1.1.

A response carries the epoch of its request, so it is dropped after an odd number of toggles and passes the epoch check after an even number. A response from before the last reset that followed a request transfer is thus dropped whenever it comes. Only a response owed across two such resets can reach a context again, and the integration notes in :doc:`interface` give the rule that the fabric keeps for it.

The values of both flops at power-up are arbitrary, and every value is correct. The first requests carry whatever epoch the flop holds, and a sent flag that powers up set costs only one more toggle at the first reset. A reset of ``clk_cfg`` alone leaves both flops alone. Scan shift leaves them at arbitrary values, as it does every register, and a ``clk_core`` reset follows shift as before. A response owed from before shift is therefore sure to be dropped only inside the drain window of that reset, as in release 1.1.

The drain window, ``lkp_ready`` and every latency are the same as in release 1.1.

Modes
=====

=========  ============================================================================
mode       description
=========  ============================================================================
func       both clocks at their periods, ``scan_en`` at 0
shift      both clocks at 10 ns, ``scan_en`` at 1
=========  ============================================================================

Full scan uses 16 chains, 15 on ``clk_core`` and one on ``clk_cfg``, which never mix clocks. ``scan_en`` selects shift and opens every clock gate through its test enable. No chain ends on the first stage of a synchronizer. The RTL holds the scan ports, with ``scan_out`` driven low. Chains are stitched after placement and stitched again after the clock tree, with the flops of each clock leaf in a row, so that few links cross from one leaf to another.

Memory clocks
-------------

Every memory port has a clock gate of its own (``lpm_clock_gate`` in the memory wrapper), enabled by that port's enable:

=====================  ==============  ==================================================================
memory                 clock pin       enabled in a cycle that
=====================  ==============  ==================================================================
context memory         ``rclk``        reads for a response or a parked read-back
context memory         ``wclk``        writes a continuing step or a new lookup's first rows
root memory            ``clk``         reads for a lookup or carries a control-port access
=====================  ==============  ==================================================================

An idle port therefore takes no clock edge. A macro changes its read data only on an edge with its read enable, with or without the gate, so the data of the last read holds until the next read of that port. The design never relies on that: the engine and the intake use a memory's read data only in the cycle after the edge that read it (the step's stage 2, the read-back row, the root entry).

The gate sits beside its memory, between the clock tree's tap and the memory's clock pin, and the gated clock reaches the pin about 50 ps before the mean clock of the registers. An enable must therefore reach its gate about 75 ps before the register clock edge at SS.

In shift mode the test enable opens every gate, while the port enables come from registers that are shifting. Every memory can then be read and written at any row, so the contents of the root and context memories are unknown after scan shift. The root tables must be written again through the control port, and a ``clk_core`` reset frees every context. A lookup writes both rows of its context before any read, so the context memories need no initial contents.

Register clocks
---------------

The wide register groups that load in only some cycles are clocked through ``lpm_clock_gate`` as well, with ``scan_en`` on the test enable. A gated register has no hold path of its own, because the gate holds it. Each enable is formed from registers, and at most one input pin, through shallow logic.

======================  =======================================  ==========================================================
unit                    registers                                clocked in a cycle that
======================  =======================================  ==========================================================
``lpm_intake``          each input skid entry                    accepts a lookup into that entry
``lpm_intake``          root read key, tag and flags             issues a root read
``lpm_intake``          each hand-off queue entry                writes that entry
``lpm_rsp_xbar``        each channel's head and spare entries    loads that entry
``lpm_engine``          node register                            takes a response
``lpm_node_step``       stages 3, 4 and 5                        has a valid step in the stage before
``lpm_engine``          request register                         loads a request
``lpm_engine``          held read-back row                       reads a parked context back
``lpm_engine``          busy, waiting and parked maps            can set or clear a bit of that map, or is in reset
``lpm_engine``          new-lookup queue head and tail           loads that entry
``lpm_engine``          each result buffer entry                 pushes into that entry, or pops with a valid entry above
``lpm_req_arb``         each channel's skid entry                grants a request while the skid is empty
``lpm_result_merge``    each intake skid entry                   writes that entry
``lpm_result_merge``    each result FIFO entry                   writes that entry
``lpm_result_merge``    output skid entry                        moves a result from the FIFO behind a full output register
======================  =======================================  ==========================================================

The waiting map is clocked in every cycle with a response in the engine's node register, because testing the waiting bit of that context would put a 128-bit select in front of the gate. The channel output registers, the result output register and the pass-through stages stay on the free-running clock. The first two load in almost every cycle that a transfer can take place, and the pass-through bus has no valid to gate on.

Pipeline
========

The loop from a node response at the pins to its dependent request at the pins:

=======  ==========================  ==============================================================
cycle    where                       work
=======  ==========================  ==============================================================
0        channel input skid          capture the 311 used node bits and the tag, clear the entry's
                                     valid bit for a response of the other epoch
1        crossbar, engine input      check the tag, arbitrate, steer to the engine node register,
                                     drive the context read address
2        engine                      memory read, key-bit select, candidate bits, group counts,
                                     first half of the prefix sums
3        engine                      longest match, rest of the prefix sums
4        engine                      prefix-sum select, masked partial-group counts
5        engine                      result and child adds, decision, write-back, request register
                                     or park
6        request arbiter             channel choice, channel output register
=======  ==========================  ==============================================================

A response at the pins in cycle 0 gives its request at the pins in cycle 7, inside the limit of eight. The 120-bit ones-counts are split so that the counts that depend only on the node (8-bit group counts and their prefix sums) take cycles 2 and 3 while the key arrives from memory, and only a prefix-sum select and one masked 8-bit group are left for cycle 4.

Every data and valid input goes straight into a register, and every output except ``chN_rsp_ready`` comes straight from one. ``lkp_ready`` is registered, so the input behind it has a two-entry skid. ``res_ready`` and ``chN_req_ready`` pop the output register and its skid in the same cycle, with that logic placed under the pins.

``chN_rsp_ready`` also has a two-entry skid behind it. From release 1.3 it comes from two registers through gates: it is high when the port-open register is set and the skid's second entry holds no current response. The port-open register is the port reset delayed by one cycle, so ``chN_rsp_ready`` is low in the cycle after one with the port reset asserted, and while the second entry holds a current response. The long path from ``chN_rsp_valid`` ends at the second entry's valid register as before. In releases 1.0 to 1.2 ``chN_rsp_ready`` came straight from a register.

The pass-through bus (512 data and 24 control bits) takes exactly two ``clk_core`` cycles from ``pt_in`` to ``pt_out``.

Units
=====

=====================  ==========================================================================
unit                   function
=====================  ==========================================================================
``lpm_intake``         input skid, root index, root read, engine choice, first request, drain window
``lpm_root_table``     root memories, control-port reads and writes, one-cycle intake stall for each
``lpm_engine``         busy, waiting and parked maps, issue slot, write-back and parking, request
                       register, retire
``lpm_node_step``      key-bit select, internal longest match, masked ones-counts, base adds
``lpm_rsp_xbar``       channel input skids, tag checks, round-robin over channels for each engine,
                       4x4 steering of the used node bits
``lpm_req_arb``        round-robin over engines for each channel, channel output registers
``lpm_result_merge``   round-robin over the intake and the engines, result FIFO, output register
``lpm_passthru``       two 536-bit register stages
``lpm_cfg_port``       control port on ``clk_cfg``, its half of the handshake
``lpm_cfg_regs``       core half of the handshake, registers and counters
``lpm_epoch``          epoch and sent flag of the node tags
=====================  ==========================================================================

Memories, clock gates, synchronizers and tie cells sit behind wrappers: ``lpm_sram_2048x39`` (root memories ``u_root_v4`` and ``u_root_v6``, single port), ``lpm_sram_128x64_1r1w`` (``u_key`` and ``u_state`` in every engine), ``lpm_clock_gate``, ``lpm_sync``, ``lpm_reset_sync`` and ``lpm_revision`` (the tie pairs of ``REVISION``).

Unit interfaces
---------------

All unit ports are on ``clk_core`` unless stated. ``rst`` is the logic reset (stage 3) and ``rst_port`` the port reset (stage 2 or 3), both active high.

Intake to engine ``e``: ``new_valid``, ``new_ready``, ``new_key[49:0]``, ``new_family``, ``new_tag[15:0]``, ``new_node[27:0]``. A transfer happens when both valid and ready are high. ``new_ready`` is a register output of the engine. ``one_channel`` from the engine, from registers, is high while the engine keeps to one channel (section *Walk engines*).

Crossbar to engine ``e`` (cycle 1): ``rsp_valid``, ``rsp_context[6:0]``, ``rsp_node[310:0]`` (``{result base, child base, external, internal}``), and ``rsp_ready`` from the engine, a register output. The crossbar sends nothing to an engine whose ``rsp_ready`` is low, and the engine takes everything sent while it is high. ``rsp_ready`` is a credit on the engine's six-entry result buffer: it is high only when the results held, every step in flight that may still retire and one more response fit in the buffer after the result that leaves it in the current cycle.

Engine ``e`` to request arbiter: ``req_valid``, ``req_node[27:0]``, ``req_channel[1:0]``, ``req_context[6:0]`` from the request register, and ``req_ready`` from the arbiter, which takes the request in the cycle that it is high.

Engine ``e`` and intake to result merge: ``valid``, ``index[27:0]``, ``tag[15:0]``, ``ready``.

Engine to control registers: one-cycle pulses ``step_event``, ``drop_event`` and ``park_event``, and the ``interleave[4:0]`` input.

Crossbar to control registers: ``drop_events``, one pulse for each response that the crossbar drops, on a bit of its channel. Epoch drops take bits [3:0]. With fewer than four engines, drops by engine number take bits [7:4], so that the two kinds on one channel in one cycle count as two.

Epoch to crossbar and request arbiter: ``epoch``, the flop output.

Crossbar to intake: ``ch_rsp_taken[3:0]``, a one-cycle pulse for each channel in the cycle after a response transfer on it.

Floorplan
=========

The die is 1:1.3, width to height, from a starting utilization of 46%. The floorplan follows the data flow.

Outline
-------

The outline was derived at RTL freeze from the first full pass (synthesis of the frozen RTL), and it is fixed from then on. The floorplan takes 171.50 x 222.48 um as a constant, so a later netlist that is slightly smaller or larger does not move the die, and the floorplan check holds both sides:

==========================================  ==================
item                                        value
==========================================  ==================
synthesized cell area                       6,964 um2
growth of every flop into its scan twin     965 um2
ten macros                                  9,021 um2
core at 46%                                 36,848 um2
core width, rounded up to 1.728 um          169.34 um
core height, 1.3 times, rounded up to rows  220.32 um (102 rows)
die, with a 1.08 um margin all round        171.50 x 222.48 um
die area                                    38,155 um2
==========================================  ==================

The north and south pin rows take 75.7 um, well inside the width. The final placement, with the
clock tree, port and hold buffers, reached 49.1% utilization.

=========================================  =================================================================
region                                     contents
=========================================  =================================================================
west column, about 62 um wide              both root memories upright, pins facing inward, intake between them
north-west corner                          control port and its synchronizers
four quadrants east of the west column     engines 0 and 1 north, 2 and 3 south, each with its two context
                                           memories at the outer side of its quadrant, the west pairs at
                                           x = 75.6 um under a feed column and the east pairs at the edge
engine region, full width                  the crossbar as bit slices spread over the width
north and south edges                      channel skids and output registers under their pins
x = 75.6 um and x = 137.5 um               the two pass-through stages
east edge, mid height                      result merge and FIFO
=========================================  =================================================================

Signals route on M2 to M7. The crossbar runs north to south on M5 and M7, and the pass-through west to east on M4 and M6 (M6 alone over the macros, which block M1 to M4). North and south pins sit on M5 at 0.096 um and M7 at 0.192 um pitch, about 75 um an edge centred over the engines. West and east pins sit on M4 and M6.

The power grid is M1 followpins with VDD and VSS straps on M6 and M7 only, at most 25% of their tracks. Each rail is fed on its M7 straps at points of a uniform 40 um square array, which stands for the chip's supply array. VDD points lie at (2.0 + 40 i, 1.28 + 40 j) um from the block's origin and VSS points half a pitch higher, at (2.0 + 40 i, 21.28 + 40 j) um, each moved along x onto the nearest strap of its net. The chip places every slice on this pitch at this offset, as :doc:`integration` states. The derived kit is written at build time from the installed ASAP7 without M8, M9, V7 and V8.

Spare cells and revision ties
-----------------------------

The layout is prepared for fixes in metal alone. Release 1.1 has neither of the following.

Spare cells make up about 1% of the placed instances. They stand in clusters on a regular grid over the standard-cell area, and each cluster holds a scan flop, NAND, NOR, AOI, OAI and XOR gates, inverters, a buffer and a tie-high and tie-low pair. Their inputs are tied, their outputs are left open, and the flop clocks are tied off, so a metal change joins a flop to the nearest clock leaf when it is used. Repair and sweeping keep every spare. No register of the design is more than about 25 um from a spare flop.

Spare flops are on no scan chain. The scan check leaves out exactly the flops that are named as spares and have their clock pin tied, and it still fails on any other flop outside the chains. The epoch and sent flag flops are scan flops and join the chain of their clock leaf.

Each bit of ``REVISION`` is driven by one cell of a tie-high and tie-low pair. The eight pairs are placed together beside the control registers and kept through synthesis and repair, so that a metal change alone sets a new revision. Release 1.3 moved bit 0 to its tie-high in this way. Release 1.4 sets the value in the RTL.

The flow places the spare clusters after the clock tree, on free sites nearest the points of their grid, because a dont_touch flop stops the tree builder. Release 1.3 joined spare gates of four clusters in metal. Release 1.4 is a new layout in which every spare is free again.
