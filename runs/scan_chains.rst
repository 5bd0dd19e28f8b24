Scan chains
===========

The floorplan stage swaps every flop for its SDFH twin, and the chains are stitched by location
right after global placement, in the same stage, so that the placement that continuous integration
checks already holds them. Chain i runs from scan_in[i] to scan_out[i].

Stitching
---------

- Each flop's clock is traced back through buffers, inverters and clock gates to its port. The
  13,105 clk_core flops go to chains 0 to 14 and the 138 clk_cfg flops to chain 15, so no chain
  mixes clocks.
- The flops of each clock are ordered along bands of eight rows (2.16 um), west to east and back,
  and cut into chains of equal length. No link inside a chain crosses the die; only the two ends
  of each chain run to the west pins, and placement repair buffers them.
- A chain may not end on a synchronizer stage other than the last (the first stage of lpm_sync,
  the first and second of lpm_reset_sync), since the chain's end feeds a port in functional mode.
  Such a flop moves in front of the nearest other one. None ended there in this run.
- The RTL drives scan_out low through a tie cell and sixteen buffers. The ports move onto the last
  flops' outputs, and the buffers and the tie cell go.

SDFH has only QN, so every flop inverts. Timing repair later put inverter pairs on some links, which
keep the parity. The chain report traces each chain from its input port to its output port through
buffers and inverters, and counts a fault for a broken chain, two clocks in one chain, or an end on
a synchronizer stage. It is written at global placement and again from the final database:
``scan_chains.rpt`` has a row for each chain, ``scan_chain_flops.rpt`` a row for each flop with
its position and the inversions from scan_in to its output, for the scan shift simulation.

=====  ========  ======  ==========  =============================================
chain  clock     flops   inversions  first flop
=====  ========  ======  ==========  =============================================
0      clk_core  873     883         u_intake.queue_family[1]
1      clk_core  874     886         engines[2].u_engine.queue_tail[17]
2      clk_core  874     878         engines[3].u_engine.result_entry[186]
3      clk_core  873     887         engines[3].u_engine.req_node[4]
4      clk_core  874     878         engines[3].u_engine.result_valid[0]
5      clk_core  874     888         engines[0].u_engine.result_entry[45]
6      clk_core  873     887         u_xbar.g_channel[3].node_q[49]
7      clk_core  874     886         u_passthru.stage_two_data[278]
8      clk_core  874     882         u_passthru.stage_one_data[326]
9      clk_core  873     885         u_xbar.g_channel[1].node_q[306]
10     clk_core  874     880         engines[0].u_engine.busy[92]
11     clk_core  874     886         engines[3].u_engine.node[152]
12     clk_core  873     875         engines[0].u_engine.u_step.candidate3[2]
13     clk_core  874     880         engines[3].u_engine.node[51]
14     clk_core  874     878         u_xbar.g_channel[1].spare_node[110]
15     clk_cfg   138     146         u_cfg_port.cfg_rdata[4]
=====  ========  ======  ==========  =============================================

Scan enable and shift timing
----------------------------

The layout reads the functional constraints with scan_en's case analysis taken off and an input
delay of 0 against the registers' mean clock arrival. Two things follow:

- Repair builds a buffer tree for scan_en: 715 buffers in 12 levels to 13,269 pins (the scan
  enables of all flops and the test enables of the 26 clock gates).
- Every link from a flop into the next one's scan input is timed for hold at FF. Of the 6,259
  hold buffers of the final layout, 1,710 drive a scan input directly.

The functional constraints give the scan ports a zero budget on their clocks, and the shift
constraints 3.0 ns at 10 ns.

Checks and gaps
---------------

- The scan shift check (``make scan-shift``) traced all 13,243 flops into the 16 chains of the final
  netlist, agreed with the chain report on lengths and polarity, shifted every chain in simulation
  and ended ``17 passed, 0 failed``. It compares 20 or 21 bits a clk_core chain, not every flop.
- The early sign-off run now judges the scan ports, since they are driven, and stops on the
  functional mode: ``no [[timing.port]] gives input_ns (the SDC has [0, 0] ns as written at SS)``
  for scan_in[0] to [15], and the same for output_ns of scan_out. The sign-off configuration needs
  a port entry for the scan ports in functional mode.
