=======================
Housefly-LPM interfaces
=======================

This note gives every port and register of ``housefly_lpm`` and what is seen at them, fully enough to verify the block from. It describes release 1.6 and names release 1.1 (commit 52a3db8), release 1.2 (commit 25e3d49), release 1.3 (commit b9014b8), release 1.4 (commit bf031e4) or release 1.5 (commit c417723) where that differs. Formats of the root entry, node, request and tag are in :doc:`spec`. Every port is on ``clk_core`` except the control port (``cfg_*``), which is on ``clk_cfg``.

Ports
=====

=====================  =====  ======  =======  ==========================================================
port                   dir    width   edge     description
=====================  =====  ======  =======  ==========================================================
``clk_core``           in     1       west     core clock, 0.909 ns
``clk_cfg``            in     1       west     control-port clock, 5.0 ns, asynchronous
``rst_core_n``         in     1       west     core reset, active low, asynchronous at the pin
``rst_cfg_n``          in     1       west     control-port reset, active low, asynchronous at the pin
``scan_en``            in     1       west     scan shift enable
``scan_in``            in     16      west     scan chain inputs (15 on ``clk_core``, bit 15 on ``clk_cfg``)
``scan_out``           out    16      west     scan chain outputs
``lkp_valid``          in     1       west     lookup offered
``lkp_ready``          out    1       west     lookup taken when both are high (registered)
``lkp_addr``           in     128     west     destination address
``lkp_family``         in     1       west     1 for IPv6
``lkp_tag``            in     16      west     returned with the result
``res_valid``          out    1       east     result offered
``res_ready``          in     1       east     result taken when both are high
``res_index``          out    28      east     result index
``res_tag``            out    16      east     tag of the lookup
``chN_req_valid``      out    1       N/S      node request offered on channel N
``chN_req_ready``      in     1       N/S      request taken when both are high
``chN_req_addr``       out    32      N/S      ``{4'b0000, node_index}``
``chN_req_tag``        out    16      N/S      ``{6'b0, epoch, engine, context}`` (release 1.1:
                                                ``{7'b0, engine, context}``)
``chN_rsp_valid``      in     1       N/S      node response offered
``chN_rsp_ready``      out    1       N/S      response taken when both are high (from registers)
``chN_rsp_data``       in     512     N/S      node
``chN_rsp_tag``        in     16      N/S      tag of the request. Bits [9:0] are read, bits
                                                [15:10] ignored (release 1.1: bits [8:0] read)
``pt_in_data``         in     512     west     pass-through data
``pt_in_ctrl``         in     24      west     pass-through control
``pt_out_data``        out    512     east     ``pt_in_data`` two cycles later
``pt_out_ctrl``        out    24      east     ``pt_in_ctrl`` two cycles later, low in reset
``cfg_req``            in     1       west     four-phase request
``cfg_write``          in     1       west     1 for a write
``cfg_addr``           in     16      west     register word address
``cfg_wdata``          in     32      west     write data
``cfg_ack``            out    1       west     four-phase acknowledge
``cfg_rdata``          out    32      west     read data, valid while ``cfg_ack`` is high after a read
=====================  =====  ======  =======  ==========================================================

Channels 0 and 1 are on the north edge and channels 2 and 3 on the south edge.

All valid/ready interfaces follow the usual rules. A source keeps its valid and data stable until the transfer, and a valid never waits for a ready. ``lkp_ready`` and ``chN_rsp_ready`` may fall while the valid is high. ``res_ready`` and ``chN_req_ready`` may change in any cycle and act in the same cycle.

Registers
=========

``cfg_addr`` is a word address. Unlisted addresses read as zero and ignore writes. Writes to read-only registers are ignored.

==================  =====================  ======  ==============  ===========================================
address             name                   access  reset           description
==================  =====================  ======  ==============  ===========================================
0x0000              ``ID``                 RO      0x4C504D00 +    block identifier, engine count in bits [7:0]
                                                   ENGINES
0x0001              ``INTERLEAVE``         RW      26              bits [4:0]: lowest node-index bit of the
                                                                   channel number
0x0002              ``DEFAULT_V4``         RW      0               bits [27:0]: IPv4 result without a match
0x0003              ``DEFAULT_V6``         RW      0               bits [27:0]: IPv6 result without a match,
                                                                   also for addresses outside 2000::/3
0x0004              ``REVISION``           RO      0x16            bits [7:0]: release, major and minor
                                                                   number a nibble each
0x0010              ``LOOKUPS``            RO      0               lookups accepted
0x0011              ``RESULTS``            RO      0               results sent
0x0012              ``STEPS``              RO      0               node steps taken
0x0013              ``DROPPED``            RO      0               responses dropped
0x0014              ``PARKED``             RO      0               contexts parked
0x1000 to 0x17FF    ``ROOT_V4[i]``         RW      not reset       IPv4 root entry ``i``
0x1800 to 0x1FFF    ``ROOT_V6[i]``         RW      not reset       IPv6 root entry ``i``
==================  =====================  ======  ==============  ===========================================

Unused bits of a register read as zero. Counters are 32 bits, wrap, are cleared only by the ``clk_core`` reset and are not cleared on read. A root entry reads back bits [31:0] as written. ``INTERLEAVE`` is written only while no lookup is in flight.

A counter trails the port transfer that it counts. A transfer in cycle n shows in the counter from cycle n + k:

===============  ==========================================================  ===
counter          transfer counted                                            k
===============  ==========================================================  ===
``LOOKUPS``      lookup                                                      3
``RESULTS``      result                                                      3
``STEPS``        response that a step takes                                  6
``DROPPED``      response whose tag bit 9 differs from the epoch             3
``DROPPED``      response for an idle or queued context                      6
``DROPPED``      response with an engine number of ``ENGINES`` or more       5
                 (``ENGINES`` below 4)
``PARKED``       response whose step parks                                   9
===============  ==========================================================  ===

The figures for a response that reaches an engine (``STEPS``, ``PARKED`` and a drop for an idle or queued context) hold when the crossbar passes it on in the cycle after the transfer. A response that waits in the crossbar is counted later by the cycles that it waits. A read returns the count of one ``clk_core`` cycle within the access, between the rise of ``cfg_req`` and the rise of ``cfg_ack``.

``REVISION`` reads 0x16 in release 1.6, 0x15 in release 1.5, 0x14 in release 1.4, 0x13 in release 1.3 and 0x12 in release 1.2, whatever reset came before. Releases 1.0 and 1.1 have no ``REVISION`` register and read zero at 0x0004, as at any unlisted address.

Where requests meet
===================

==========================================  ================================================================
case                                        outcome
==========================================  ================================================================
root write against lookups                  a lookup accepted after ``cfg_ack`` rises sees the new entry.
                                            One accepted before may see either entry. The access takes the
                                            root memory for one cycle and the intake waits that cycle.
root read against lookups                   as for a write. The read returns the entry as last written.
``DEFAULT_V4`` or ``DEFAULT_V6`` write      as for a root write against lookups, without the intake
                                            stall.
two lookups with one tag                    each gets its own result. Their order is free.
lookups in general                          results leave in any order.
responses out of order                      allowed on every channel. Each is steered by its tag.
                                            A response may come back on any channel.
two channels answering one engine           the engine takes one response a cycle, channels in round-robin
                                            order. The other waits in its skid.
two engines requesting one channel          the channel takes one request a cycle, engines in round-robin
                                            order.
parked contexts against new lookups         new lookups keep taking free slots until contexts of the
                                            engine have been parked for 255 cycles in a row, then wait
                                            until none is parked. Parked contexts are read back lowest
                                            context first, among those parked at the time, and issue in
                                            that order.
IPv4 lookup against the engine's window     it starts in the first cycle of its engine's window of three
                                            cycles, or in a later cycle of the window when a continuing
                                            step held the first (:doc:`spec`, *Walk engines*).
home engine full                            the walk goes to the first engine after it that can take it,
                                            at once. If the home engine keeps to one channel
                                            (:doc:`spec`, *Walk engines*), the walk waits until that
                                            engine has refused lookups for 1,024 cycles in a row.
                                            Release 1.5 waits so for every walk, release 1.4 for 40
                                            cycles, and release 1.3 moves it at once.
parked contexts against responses           responses take the read ports first.
response for an idle or queued context      dropped and counted in ``DROPPED``.
response for engine ``ENGINES`` or more     dropped and counted in ``DROPPED``, also in the cycle of an
                                            epoch drop on its channel.
response of the other epoch (tag bit 9)     taken, dropped as it arrives and counted in ``DROPPED``,
                                            whatever its engine and context fields. No engine sees it.
response from before a ``clk_core`` reset   dropped and counted whenever it comes, because the first
                                            reset after its request toggles the epoch. Only a
                                            response owed across two resets that both followed
                                            request transfers can reach a context again (integration
                                            notes). Release 1.1 drops it only when the fabric meets
                                            the drain-window rule.
``clk_core`` reset, sent flag clear         the epoch keeps its value. The flag is clear when no
                                            request transfer took place since the last toggle. After
                                            power-up or scan shift it may be either.
``clk_cfg`` reset                           the epoch and the sent flag keep their values.
control transfer in a ``clk_core`` reset    carried out when the reset ends.
``clk_cfg`` reset during a transfer         the transfer is abandoned. A started core access completes.
==========================================  ================================================================

Latencies
=========

==============================================  ===========
path                                            cycles
==============================================  ===========
node response at the pins to its request        7 (limit 8)
``pt_in`` to ``pt_out``                         exactly 2
``rst_core_n`` rising to ``lkp_ready``          259, with no response in the window
last drain-window response to ``lkp_ready``     259
``chN_rsp_ready`` low in a row, drain window    at most 3
==============================================  ===========

Cycles from ``rst_core_n`` count from the ``clk_core`` cycle whose closing edge first samples it high. A response transfer at most 256 cycles after ``rst_core_n`` rises, or after the previous response transfer, restarts the window, and one 257 or more after does not.

The bound on ``chN_rsp_ready`` in the drain window follows from the crossbar and holds whatever the tags of the responses:

* No context is waiting in the window, so no step runs and every engine takes a response in every cycle.
* Each engine grants the channels whose skid heads carry its number in round-robin order, so a head is taken at the latest in its fourth cycle at the head of its skid.
* ``chN_rsp_ready`` is low while the second skid entry holds a current response, from the cycle after that entry fills, which is no earlier than the cycle after the head arrived, up to the cycle in which that head is taken. A response of the other epoch never holds it low (release 1.2: for one cycle when it landed in the second entry).

Outside the drain window, ``chN_rsp_ready`` also falls while the engine named by the head response has no room for a result, with no bound.

Integration notes
=================

* The fabric answers only a request that it has taken. A response that names a context whose request is offered at the pins but not yet taken would be used as that context's answer, because the waiting bit is set when the request leaves the engine.
* The fabric must return every tag with bits [9:0] unchanged. Bits [15:10] are ignored. A response whose bit 9 was changed is dropped and its lookup never gives a result.
* The fabric must never deliver a response that it owes across two ``clk_core`` resets, each of which followed a request transfer. Such a response carries the current epoch again and may reach a context that a new lookup has taken, and that lookup then returns a wrong result with nothing counted. Responses owed across one reset, or across resets with no request transfer between them, are dropped and counted whenever they come.
* Release 1.1 has no epoch, and its fabric rule is stricter. In the drain window after a ``clk_core`` reset, the fabric must deliver every response that it owes for requests accepted before the reset while the window is open. A response transfer at most 256 cycles after ``rst_core_n`` rises, or after the previous response transfer, restarts the window, and one 257 or more after does not. A later response may reach a context that a new lookup has taken. A fabric that keeps such a response offered meets the rule, because the channels go on taking responses in the window. A fabric that keeps this rule also keeps the release 1.2 one, because no request leaves after a reset before its drain window has ended.
* Each reset pin must be held low for at least four cycles of its clock.
* Root memory contents are not reset. Every root entry that a lookup can reach must be written first.
