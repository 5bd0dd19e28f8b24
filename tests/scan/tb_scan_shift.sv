// Shift a pseudo-random pattern through every scan chain of the netlist and compare what comes out.
module tb_scan_shift;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int      CHAINS = 16;
  localparam int      EXTRA  = 20;        // pattern bits beyond the chain length
  localparam realtime PERIOD = 10.0;      // both clocks in shift mode

  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // DESIGN
  // Shift mode holds scan_en high and leaves every other input at a known level. The resets are
  // synchronous, so they reach the flops only through the D path, which shift does not use, and they
  // are held inactive.
  housefly_lpm dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (1'b1),
    .rst_cfg_n     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .lkp_valid     (1'b0),
    .lkp_ready     (),
    .lkp_addr      ('0),
    .lkp_family    (1'b0),
    .lkp_tag       ('0),
    .res_valid     (),
    .res_ready     (1'b0),
    .res_index     (),
    .res_tag       (),
    .ch0_req_valid (),
    .ch0_req_ready (1'b0),
    .ch0_req_addr  (),
    .ch0_req_tag   (),
    .ch0_rsp_valid (1'b0),
    .ch0_rsp_ready (),
    .ch0_rsp_data  ('0),
    .ch0_rsp_tag   ('0),
    .ch1_req_valid (),
    .ch1_req_ready (1'b0),
    .ch1_req_addr  (),
    .ch1_req_tag   (),
    .ch1_rsp_valid (1'b0),
    .ch1_rsp_ready (),
    .ch1_rsp_data  ('0),
    .ch1_rsp_tag   ('0),
    .ch2_req_valid (),
    .ch2_req_ready (1'b0),
    .ch2_req_addr  (),
    .ch2_req_tag   (),
    .ch2_rsp_valid (1'b0),
    .ch2_rsp_ready (),
    .ch2_rsp_data  ('0),
    .ch2_rsp_tag   ('0),
    .ch3_req_valid (),
    .ch3_req_ready (1'b0),
    .ch3_req_addr  (),
    .ch3_req_tag   (),
    .ch3_rsp_valid (1'b0),
    .ch3_rsp_ready (),
    .ch3_rsp_data  ('0),
    .ch3_rsp_tag   ('0),
    .pt_in_data    ('0),
    .pt_in_ctrl    ('0),
    .pt_out_data   (),
    .pt_out_ctrl   (),
    .cfg_req       (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      ('0),
    .cfg_wdata     ('0),
    .cfg_ack       (),
    .cfg_rdata     ()
  );

  // CHAINS
  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][];
  int compared [CHAINS];
  int mismatches [CHAINS];
  string first_mismatch [CHAINS];

  bit [31:0] random_state = 32'h2545_f491;

  function automatic bit next_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[31];
  endfunction

  // SHIFT
  initial begin
    int cycles;
    int failed;

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain])) begin
        length[chain] = 0;
      end
      if (!$value$plusargs($sformatf("chain%0d_inverted=%%d", chain), value)) begin
        value = 0;
      end
      inverted[chain] = value[0];
      pattern[chain] = new[length[chain] + EXTRA];
      for (int index = 0; index < length[chain] + EXTRA; index++) begin
        pattern[chain][index] = next_bit();
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
      if (length[chain] + EXTRA > cycles) begin
        cycles = length[chain] + EXTRA;
      end
    end

    // Inputs change and outputs are read in the middle of the low phase of both clocks. Bit k enters
    // at rising edge k and reaches scan_out after exactly length rising edges. A race between flops
    // at unequal clock-tree depths, which the simulation runs without delays, would move a bit twice
    // in one cycle and show as a mismatch.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int emerging;
        logic expected;
        emerging = cycle - length[chain];
        if (length[chain] > 0 && emerging >= 0 && emerging < length[chain] + EXTRA) begin
          expected = pattern[chain][emerging] ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = $sformatf("bit %0d at cycle %0d: %b, expected %b", emerging,
                                                cycle, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = cycle < length[chain] + EXTRA ? pattern[chain][cycle] : 1'b0;
      end
      #(PERIOD / 4);
      clk_core = 1'b1;
      clk_cfg = 1'b1;
      #(PERIOD / 2);
      clk_core = 1'b0;
      clk_cfg = 1'b0;
      #(PERIOD / 4);
    end

    // VERDICT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        failed++;
        $display("SHIFT chain %0d FAIL not traced, so not shifted", chain);
      end else if (mismatches[chain] != 0 || compared[chain] < EXTRA) begin
        failed++;
        $display("SHIFT chain %0d FAIL %0d of %0d bits differ, first %s", chain, mismatches[chain],
                 compared[chain], first_mismatch[chain]);
      end else begin
        $display("SHIFT chain %0d PASS %0d flops, %s, %0d bits compared", chain, length[chain],
                 inverted[chain] ? "inverted" : "true", compared[chain]);
      end
    end
    if (failed != 0) begin
      $error("%0d of %0d chains failed the shift", failed, CHAINS);
    end
    $finish;
  end

endmodule
