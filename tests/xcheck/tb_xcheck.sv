// Four-state check that no control output of housefly_lpm is unknown once the resets have acted.
module tb_xcheck;

  timeunit 1ns;
  timeprecision 1ps;

  // TIMING
  localparam realtime CORE_HIGH    = 0.455;
  localparam realtime CORE_LOW     = 0.454;
  localparam realtime CFG_HALF     = 2.5;
  localparam realtime RESET_HOLD   = 30.2;    // six clk_cfg and 33 clk_core cycles, off every edge
  localparam int      RUN_CYCLES   = 600;     // past the 256-cycle drain window

  // The resets are synchronous and act for several cycles of each clock before the pins rise, so
  // every control output is checked from the release on.
  localparam int      CHECK_FROM   = 0;       // clk_core cycles after the release

  localparam int      SIGNALS      = 13;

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
  logic [511:0] rsp_data = 'x;
  logic [15:0]  rsp_tag = 'x;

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
  // and pt_in_ctrl, which pt_out_ctrl follows, are driven to known values.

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
    .ch0_rsp_data  (rsp_data),
    .ch0_rsp_tag   (rsp_tag),
    .ch1_req_valid (req_valid[1]),
    .ch1_req_ready (req_ready[1]),
    .ch1_req_addr  (req_addr[1]),
    .ch1_req_tag   (req_tag[1]),
    .ch1_rsp_valid (rsp_valid[1]),
    .ch1_rsp_ready (rsp_ready[1]),
    .ch1_rsp_data  (rsp_data),
    .ch1_rsp_tag   (rsp_tag),
    .ch2_req_valid (req_valid[2]),
    .ch2_req_ready (req_ready[2]),
    .ch2_req_addr  (req_addr[2]),
    .ch2_req_tag   (req_tag[2]),
    .ch2_rsp_valid (rsp_valid[2]),
    .ch2_rsp_ready (rsp_ready[2]),
    .ch2_rsp_data  (rsp_data),
    .ch2_rsp_tag   (rsp_tag),
    .ch3_req_valid (req_valid[3]),
    .ch3_req_ready (req_ready[3]),
    .ch3_req_addr  (req_addr[3]),
    .ch3_req_tag   (req_tag[3]),
    .ch3_rsp_valid (rsp_valid[3]),
    .ch3_rsp_ready (rsp_ready[3]),
    .ch3_rsp_data  (rsp_data),
    .ch3_rsp_tag   (rsp_tag),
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

  // CONTROL OUTPUTS
  string names [SIGNALS] = '{"lkp_ready", "res_valid", "ch0_req_valid", "ch1_req_valid",
                             "ch2_req_valid", "ch3_req_valid", "ch0_rsp_ready", "ch1_rsp_ready",
                             "ch2_rsp_ready", "ch3_rsp_ready", "cfg_ack", "pt_out_ctrl", "scan_out"};
  int  widths [SIGNALS] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 24, 16};
  logic [23:0] values [SIGNALS];
  int  unknown_samples [SIGNALS] = '{default: 0};
  realtime first_unknown [SIGNALS];
  logic [23:0] first_value [SIGNALS];
  bit  checking = 1'b0;
  int  samples = 0;

  assign values = '{24'(lkp_ready), 24'(res_valid), 24'(req_valid[0]), 24'(req_valid[1]),
                    24'(req_valid[2]), 24'(req_valid[3]), 24'(rsp_ready[0]), 24'(rsp_ready[1]),
                    24'(rsp_ready[2]), 24'(rsp_ready[3]), 24'(cfg_ack), pt_out_ctrl, 24'(scan_out)};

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

  // SEQUENCE
  initial begin
    int failed;

    #RESET_HOLD;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;

    repeat (CHECK_FROM) @(posedge clk_core);
    #0.2;
    checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk_core);
    #0.2;
    checking = 1'b0;

    // VERDICT
    failed = 0;
    for (int i = 0; i < SIGNALS; i++) begin
      if (unknown_samples[i] != 0) begin
        failed++;
        $error("%s unknown in %0d of %0d samples, first at %0.3f ns as %s", names[i],
               unknown_samples[i], samples, first_unknown[i], shown(i));
      end else begin
        $display("%s known in all %0d samples", names[i], samples);
      end
    end

    // A design whose clocks or resets never reached its registers could pass the checks above, so the
    // core must also have left reset and its drain window.
    if (lkp_ready !== 1'b1) begin
      failed++;
      $error("lkp_ready is %b after %0d cycles, so the core never left reset", lkp_ready, RUN_CYCLES);
    end else begin
      $display("lkp_ready high after the drain window");
    end
    $display("%0d passed, %0d failed", SIGNALS + 1 - failed, failed);
    $finish;
  end

endmodule
