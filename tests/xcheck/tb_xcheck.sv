// Four-state check that no control output of housefly_lpm is unknown once the resets have acted.
module tb_xcheck;

  timeunit 1ns;
  timeprecision 1ps;

  // TIMING
  localparam realtime CORE_HIGH    = 0.455;
  localparam realtime CORE_LOW     = 0.454;
  localparam realtime CFG_HALF     = 2.5;
  localparam realtime RESET_HOLD   = 30.2;    // six clk_cfg and 33 clk_core cycles, off every edge
  localparam int      RUN_CYCLES   = 600;     // past the 256-cycle drain window and one lookup

  // The resets are synchronous and act for several cycles of each clock before the pins rise, so
  // every control output is checked from the release on.
  localparam int      CHECK_FROM   = 0;       // clk_core cycles after the release

  localparam int      SIGNALS      = 17;

  // LOOKUP AND NODE
  // One IPv4 lookup whose root entry starts a walk at NODE_INDEX. The node holds only the prefix of
  // length 0 and no child, so the first step retires the lookup with RESULT_BASE.
  localparam logic [31:0]  LOOKUP_ADDR    = 32'hC0A8_1E05;
  localparam logic [15:0]  LOOKUP_TAG     = 16'h5A3C;
  localparam logic [27:0]  NODE_INDEX     = 28'h9D2_4B61;   // channel 2 at the reset interleave
  localparam logic [27:0]  RESULT_BASE    = 28'h31C_70A5;
  localparam logic [27:0]  CHILD_BASE     = 28'h0E5_A19C;
  localparam logic [15:0]  ROOT_ADDR      = 16'h1000 + 16'(LOOKUP_ADDR[31:21]);
  localparam logic [31:0]  ROOT_ENTRY     = {1'b1, 1'b1, 2'b00, NODE_INDEX};
  localparam int           NODE_CHANNEL   = int'(NODE_INDEX[27:26]);
  localparam int           FABRIC_LATENCY = 8;       // clk_core cycles from request to response
  localparam int           CFG_TIMEOUT    = 40;      // clk_cfg cycles for each handshake phase

  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         lkp_valid = 1'b0;
  logic         lkp_ready;
  logic [127:0] lkp_addr = 'x;
  logic         lkp_family = 1'bx;
  logic [15:0]  lkp_tag = 'x;

  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [27:0]  res_index;
  logic [15:0]  res_tag;

  logic [3:0]   req_valid;
  logic [3:0]   req_ready = '1;
  logic [31:0]  req_addr [4];
  logic [15:0]  req_tag [4];
  logic [3:0]   rsp_valid = '0;
  logic [3:0]   rsp_ready;
  logic [511:0] rsp_data [4] = '{default: 'x};
  logic [15:0]  rsp_tag [4] = '{default: 'x};

  logic [511:0] pt_in_data = 'x;
  logic [23:0]  pt_in_ctrl = '0;
  logic [511:0] pt_out_data;
  logic [23:0]  pt_out_ctrl;

  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'bx;
  logic [15:0]  cfg_addr = 'x;
  logic [31:0]  cfg_wdata = 'x;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  // INPUTS LEFT UNKNOWN
  // Data without a valid of its own stays x, because the interface reads it only with its valid
  // (lkp_*, chN_rsp_data and chN_rsp_tag) or with cfg_req high (cfg_write, cfg_addr, cfg_wdata), and
  // pt_in_data reaches pt_out_data alone. Clocks, resets, scan_en, scan_in, every valid and ready,
  // and pt_in_ctrl, which pt_out_ctrl follows, are driven to known values. With its valid, the
  // lookup drives only the IPv4 address bits, and the node only the 311 bits that the step reads.

  // DESIGN
  housefly_lpm dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .lkp_valid     (lkp_valid),
    .lkp_ready     (lkp_ready),
    .lkp_addr      (lkp_addr),
    .lkp_family    (lkp_family),
    .lkp_tag       (lkp_tag),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_index     (res_index),
    .res_tag       (res_tag),
    .ch0_req_valid (req_valid[0]),
    .ch0_req_ready (req_ready[0]),
    .ch0_req_addr  (req_addr[0]),
    .ch0_req_tag   (req_tag[0]),
    .ch0_rsp_valid (rsp_valid[0]),
    .ch0_rsp_ready (rsp_ready[0]),
    .ch0_rsp_data  (rsp_data[0]),
    .ch0_rsp_tag   (rsp_tag[0]),
    .ch1_req_valid (req_valid[1]),
    .ch1_req_ready (req_ready[1]),
    .ch1_req_addr  (req_addr[1]),
    .ch1_req_tag   (req_tag[1]),
    .ch1_rsp_valid (rsp_valid[1]),
    .ch1_rsp_ready (rsp_ready[1]),
    .ch1_rsp_data  (rsp_data[1]),
    .ch1_rsp_tag   (rsp_tag[1]),
    .ch2_req_valid (req_valid[2]),
    .ch2_req_ready (req_ready[2]),
    .ch2_req_addr  (req_addr[2]),
    .ch2_req_tag   (req_tag[2]),
    .ch2_rsp_valid (rsp_valid[2]),
    .ch2_rsp_ready (rsp_ready[2]),
    .ch2_rsp_data  (rsp_data[2]),
    .ch2_rsp_tag   (rsp_tag[2]),
    .ch3_req_valid (req_valid[3]),
    .ch3_req_ready (req_ready[3]),
    .ch3_req_addr  (req_addr[3]),
    .ch3_req_tag   (req_tag[3]),
    .ch3_rsp_valid (rsp_valid[3]),
    .ch3_rsp_ready (rsp_ready[3]),
    .ch3_rsp_data  (rsp_data[3]),
    .ch3_rsp_tag   (rsp_tag[3]),
    .pt_in_data    (pt_in_data),
    .pt_in_ctrl    (pt_in_ctrl),
    .pt_out_data   (pt_out_data),
    .pt_out_ctrl   (pt_out_ctrl),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata)
  );

  // CLOCKS
  always begin
    #CORE_LOW clk_core = 1'b1;
    #CORE_HIGH clk_core = 1'b0;
  end

  always begin
    #CFG_HALF clk_cfg = ~clk_cfg;
  end

  // EPOCH REGISTERS
  // The RTL run reaches the two flops by name, and the netlist run by the instance names that
  // netlist_flops.py finds. The flops of synthesis and the scan flops of the layout have only QN.
  // The cell models keep their state in a primitive, which a force and release of QN leaves at x, so
  // the netlist run forces D across one clock edge instead.
  logic stage_two_n;
  logic stage_three_n;
  logic epoch_now;
  logic sent_now;
  logic epoch_start;
  logic sent_start;

`ifdef NETLIST
  `include "netlist_flops.svh"

  assign stage_two_n = ~`XCHECK_STAGE_TWO .QN;
  assign stage_three_n = ~`XCHECK_STAGE_THREE .QN;
  assign epoch_now = ~`XCHECK_EPOCH .QN;
  assign sent_now = ~`XCHECK_SENT .QN;

  task automatic deposit();
    force `XCHECK_EPOCH .D = epoch_start;
    force `XCHECK_SENT .D = sent_start;
    @(posedge clk_core);
    #0.2;
    release `XCHECK_EPOCH .D;
    release `XCHECK_SENT .D;
  endtask
`else
  assign stage_two_n = dut.u_reset_core.second_stage_n;
  assign stage_three_n = dut.u_reset_core.third_stage_n;
  assign epoch_now = dut.u_epoch.epoch;
  assign sent_now = dut.u_epoch.sent;

  task automatic deposit();
    force dut.u_epoch.epoch = epoch_start;
    force dut.u_epoch.sent = sent_start;
    @(posedge clk_core);
    #0.2;
    release dut.u_epoch.epoch;
    release dut.u_epoch.sent;
  endtask
`endif

  // Both flops take the value of +epoch. A clk_core reset with the sent flag set toggles the epoch
  // once and clears the flag, so every request after the reset carries the expected epoch.
  int  epoch_value = -1;
  logic expected_epoch;
  bit  deposited = 1'b0;
  string deposit_error = "";

  initial begin
    if (!$value$plusargs("epoch=%d", epoch_value) || !(epoch_value inside {0, 1})) begin
      $fatal(1, "the run needs +epoch=0 or +epoch=1");
    end
    epoch_start = epoch_value[0];
    sent_start = epoch_value[0];
    expected_epoch = sent_start ? ~epoch_start : epoch_start;

    wait (!$isunknown(stage_three_n));
    @(negedge clk_core);
    if (stage_three_n !== 1'b0) begin
      deposit_error = $sformatf("stage 3 of the core reset synchronizer is %b, not asserted",
                                stage_three_n);
    end
    deposit();
    @(negedge clk_core);
    if (epoch_now !== epoch_start || sent_now !== sent_start) begin
      deposit_error = $sformatf("epoch %b and sent %b after depositing %b and %b", epoch_now, sent_now,
                                epoch_start, sent_start);
    end else if (rst_core_n !== 1'b0) begin
      deposit_error = "deposit after the core reset ended";
    end
    deposited = 1'b1;
    $display("epoch and sent deposited at %0d at %0.3f ns", epoch_value, $realtime);
  end

  // CONTROL OUTPUTS
  string names [SIGNALS] = '{"lkp_ready", "res_valid", "ch0_req_valid", "ch1_req_valid",
                             "ch2_req_valid", "ch3_req_valid", "ch0_rsp_ready", "ch1_rsp_ready",
                             "ch2_rsp_ready", "ch3_rsp_ready", "cfg_ack", "pt_out_ctrl", "scan_out",
                             "ch0_req_tag[9]", "ch1_req_tag[9]", "ch2_req_tag[9]", "ch3_req_tag[9]"};
  int  widths [SIGNALS] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 24, 16, 1, 1, 1, 1};
  logic [23:0] values [SIGNALS];
  int  unknown_samples [SIGNALS] = '{default: 0};
  realtime first_unknown [SIGNALS];
  logic [23:0] first_value [SIGNALS];
  bit  checking = 1'b0;
  int  samples = 0;

  assign values = '{24'(lkp_ready), 24'(res_valid), 24'(req_valid[0]), 24'(req_valid[1]),
                    24'(req_valid[2]), 24'(req_valid[3]), 24'(rsp_ready[0]), 24'(rsp_ready[1]),
                    24'(rsp_ready[2]), 24'(rsp_ready[3]), 24'(cfg_ack), pt_out_ctrl, 24'(scan_out),
                    24'(req_tag[0][9]), 24'(req_tag[1][9]), 24'(req_tag[2][9]), 24'(req_tag[3][9])};

  // Each falling edge of either clock samples the outputs, half a period from the edges that move them.
  task automatic sample();
    samples++;
    for (int i = 0; i < SIGNALS; i++) begin
      if ($isunknown(values[i])) begin
        if (unknown_samples[i] == 0) begin
          first_unknown[i] = $realtime;
          first_value[i] = values[i];
        end
        unknown_samples[i]++;
      end
    end
  endtask

  function automatic string shown(int i);
    string bits = "";
    for (int bit_index = widths[i] - 1; bit_index >= 0; bit_index--) begin
      bits = {bits, $sformatf("%b", first_value[i][bit_index])};
    end
    return bits;
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      sample();
    end
  end

  always @(negedge clk_cfg) begin
    if (checking) begin
      sample();
    end
  end

  // ROOT ENTRY
  // A four-phase write from the falling edge of clk_cfg, with the fields back at x once cfg_req falls.
  bit  root_written = 1'b0;
  string root_error = "";

  initial begin
    int guard;

    wait (rst_cfg_n === 1'b1);
    repeat (2) @(negedge clk_cfg);
    cfg_write = 1'b1;
    cfg_addr = ROOT_ADDR;
    cfg_wdata = ROOT_ENTRY;
    cfg_req = 1'b1;

    guard = 0;
    while (cfg_ack !== 1'b1 && guard < CFG_TIMEOUT) begin
      @(negedge clk_cfg);
      guard++;
    end
    cfg_req = 1'b0;
    cfg_write = 1'bx;
    cfg_addr = 'x;
    cfg_wdata = 'x;
    if (guard == CFG_TIMEOUT) begin
      root_error = "no cfg_ack for the root write";
    end else begin
      guard = 0;
      while (cfg_ack !== 1'b0 && guard < CFG_TIMEOUT) begin
        @(negedge clk_cfg);
        guard++;
      end
      if (guard == CFG_TIMEOUT) begin
        root_error = "cfg_ack stays high after the root write";
      end else begin
        root_written = 1'b1;
      end
    end
  end

  // LOOKUP
  // Offered at the first falling edge of clk_core with lkp_ready high after the root write, which is
  // the end of the drain window. The valid drops after the rising edge that takes it.
  int  core_cycle = 0;
  int  lookup_cycle = -1;
  int  release_cycle = -1;

  always @(posedge clk_core) begin
    core_cycle++;
  end

  always @(negedge clk_core) begin
    if (lookup_cycle >= 0) begin
      if (lkp_valid) begin
        lkp_valid = 1'b0;
        lkp_addr = 'x;
        lkp_family = 1'bx;
        lkp_tag = 'x;
      end
    end else if (root_written && lkp_ready === 1'b1) begin
      lkp_valid = 1'b1;
      lkp_addr = {96'bx, LOOKUP_ADDR};
      lkp_family = 1'b0;
      lkp_tag = LOOKUP_TAG;
      lookup_cycle = core_cycle;
    end
  end

  // FABRIC
  // Every request is answered on its own channel after FABRIC_LATENCY cycles with the node and the
  // request's tag. Outputs are read at the falling edge, where they hold their value for the next
  // rising edge, so a valid seen with its ready is a transfer at that edge.
  int  requests = 0;
  int  responses = 0;
  int  answer_cycle [4] = '{default: -1};
  logic [15:0] answer_tag [4];
  bit  rsp_taken [4] = '{default: 1'b0};
  string request_errors [$];
  logic [511:0] node;

  assign node = {196'bx, RESULT_BASE, 4'bx, CHILD_BASE, 128'b0, 1'bx, 127'b1};

  always @(negedge clk_core) begin
    for (int c = 0; c < 4; c++) begin
      if (rsp_taken[c]) begin
        rsp_valid[c] = 1'b0;
        rsp_data[c] = 'x;
        rsp_tag[c] = 'x;
        rsp_taken[c] = 1'b0;
      end
      if (answer_cycle[c] == core_cycle) begin
        rsp_valid[c] = 1'b1;
        rsp_data[c] = node;
        rsp_tag[c] = answer_tag[c];
      end
      if (rsp_valid[c] && rsp_ready[c] === 1'b1) begin
        rsp_taken[c] = 1'b1;
        responses++;
      end

      if (req_valid[c] === 1'b1) begin
        requests++;
        answer_cycle[c] = core_cycle + FABRIC_LATENCY;
        answer_tag[c] = req_tag[c];
        if (c != NODE_CHANNEL || req_addr[c] !== {4'b0000, NODE_INDEX}) begin
          request_errors.push_back($sformatf("request on channel %0d for %h, expected %0d and %h", c,
                                             req_addr[c], NODE_CHANNEL, {4'b0000, NODE_INDEX}));
        end
        if ($isunknown(req_tag[c]) || req_tag[c][15:10] !== 6'b0 || req_tag[c][9] !== expected_epoch)
        begin
          request_errors.push_back($sformatf("ch%0d_req_tag %b, expected 000000 and epoch %b", c,
                                             req_tag[c], expected_epoch));
        end
      end
    end
  end

  // RESPONSE READY FROM THE PORT RESET
  // Ready comes from the port-open register, which takes the port reset (stage 2 or 3 asserted) a
  // cycle later, through one gate with the second skid entry's valid register, which only the logic
  // reset clears a cycle after that. From the cycle after the port reset is known, ready must be
  // known, and low in each cycle after one with the port reset asserted.
  logic port_reset;
  logic port_reset_before = 1'bx;   // at the falling edge of the cycle before
  realtime port_reset_known = -1.0;
  int  ready_samples = 0;
  int  ready_unknown [4] = '{default: 0};
  int  ready_high_in_reset [4] = '{default: 0};
  realtime ready_first_bad [4];
  logic ready_first_value [4];

  assign port_reset = ~(stage_two_n & stage_three_n);

  always @(negedge clk_core) begin
    if (!$isunknown(port_reset_before)) begin
      ready_samples++;
      for (int c = 0; c < 4; c++) begin
        if ($isunknown(rsp_ready[c]) || (port_reset_before === 1'b1 && rsp_ready[c] !== 1'b0)) begin
          if (ready_unknown[c] + ready_high_in_reset[c] == 0) begin
            ready_first_bad[c] = $realtime;
            ready_first_value[c] = rsp_ready[c];
          end
          if ($isunknown(rsp_ready[c])) ready_unknown[c]++;
          else ready_high_in_reset[c]++;
        end
      end
    end else if (!$isunknown(port_reset)) begin
      port_reset_known = $realtime;
    end
    port_reset_before = port_reset;
  end

  // RESULT
  int  results = 0;
  string result_errors [$];

  always @(negedge clk_core) begin
    if (res_valid === 1'b1) begin
      results++;
      if (res_index !== RESULT_BASE || res_tag !== LOOKUP_TAG) begin
        result_errors.push_back($sformatf("result %h with tag %h, expected %h with tag %h", res_index,
                                          res_tag, RESULT_BASE, LOOKUP_TAG));
      end
    end
  end

  // SEQUENCE
  initial begin
    int failed;
    int checks;
    int ready_bad;

    #RESET_HOLD;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    release_cycle = core_cycle;

    repeat (CHECK_FROM) @(posedge clk_core);
    #0.2;
    checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk_core);
    #0.2;
    checking = 1'b0;

    // VERDICT
    failed = 0;
    checks = SIGNALS + 8;
    for (int i = 0; i < SIGNALS; i++) begin
      if (unknown_samples[i] != 0) begin
        failed++;
        $error("%s unknown in %0d of %0d samples, first at %0.3f ns as %s", names[i],
               unknown_samples[i], samples, first_unknown[i], shown(i));
      end else begin
        $display("%s known in all %0d samples", names[i], samples);
      end
    end

    ready_bad = 0;
    for (int c = 0; c < 4; c++) ready_bad += ready_unknown[c] + ready_high_in_reset[c];
    if (ready_samples == 0) begin
      failed++;
      $error("the port reset of clk_core never became known");
    end else if (ready_bad != 0) begin
      failed++;
      for (int c = 0; c < 4; c++) begin
        if (ready_unknown[c] + ready_high_in_reset[c] != 0) begin
          $error("ch%0d_rsp_ready unknown in %0d and high after the port reset in %0d of %0d samples from the cycle after the port reset was known at %0.3f ns, first at %0.3f ns as %b",
                 c, ready_unknown[c], ready_high_in_reset[c], ready_samples, port_reset_known,
                 ready_first_bad[c], ready_first_value[c]);
        end
      end
    end else begin
      $display("chN_rsp_ready known in all %0d samples from the cycle after the port reset was known at %0.3f ns, and low after each cycle with it asserted",
               ready_samples, port_reset_known);
    end

    // A design whose clocks or resets never reached its registers could pass the checks above, so the
    // core must also have left reset and its drain window.
    if (lkp_ready !== 1'b1) begin
      failed++;
      $error("lkp_ready is %b after %0d cycles, so the core never left reset", lkp_ready, RUN_CYCLES);
    end else begin
      $display("lkp_ready high after the drain window");
    end

    if (!deposited || deposit_error != "") begin
      failed++;
      $error("epoch deposit: %s", deposited ? deposit_error : "stage 3 never known");
    end else begin
      $display("epoch and sent held %0d after the deposit", epoch_value);
    end

    if (!root_written || root_error != "") begin
      failed++;
      $error("root write: %s", root_error != "" ? root_error : "not finished");
    end else begin
      $display("root entry %h written at %h", ROOT_ENTRY, ROOT_ADDR);
    end

    if (lookup_cycle < 0 || lookup_cycle - release_cycle < 256) begin
      failed++;
      $error("lookup offered %0d cycles after the core reset, not after the drain window",
             lookup_cycle - release_cycle);
    end else begin
      $display("lookup offered %0d cycles after the core reset", lookup_cycle - release_cycle);
    end

    if (requests != 1 || request_errors.size() != 0) begin
      failed++;
      if (requests != 1) $error("%0d requests, expected 1", requests);
      foreach (request_errors[i]) $error("%s", request_errors[i]);
    end else begin
      $display("one request on channel %0d with epoch %b in chN_req_tag[9]", NODE_CHANNEL,
               expected_epoch);
    end

    if (responses != 1) begin
      failed++;
      $error("%0d responses taken, expected 1", responses);
    end else begin
      $display("the response with the requested tag was taken");
    end

    if (results != 1 || result_errors.size() != 0) begin
      failed++;
      if (results != 1) $error("%0d results, expected 1", results);
      foreach (result_errors[i]) $error("%s", result_errors[i]);
    end else begin
      $display("result %h with tag %h", RESULT_BASE, LOOKUP_TAG);
    end

    $display("%0d passed, %0d failed", checks - failed, failed);
    $finish;
  end

endmodule
