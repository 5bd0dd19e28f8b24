// Top of the Housefly-LPM longest-prefix-match walker.
module housefly_lpm #(parameter int ENGINES = 4) (
  // CLOCKS, RESETS AND SCAN
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // LOOKUPS
  input  logic         lkp_valid,
  output logic         lkp_ready,
  input  logic [127:0] lkp_addr,
  input  logic         lkp_family,
  input  logic [15:0]  lkp_tag,

  // RESULTS
  output logic         res_valid,
  input  logic         res_ready,
  output logic [27:0]  res_index,
  output logic [15:0]  res_tag,

  // CHANNEL 0
  output logic         ch0_req_valid,
  input  logic         ch0_req_ready,
  output logic [31:0]  ch0_req_addr,
  output logic [15:0]  ch0_req_tag,
  input  logic         ch0_rsp_valid,
  output logic         ch0_rsp_ready,
  input  logic [511:0] ch0_rsp_data,
  input  logic [15:0]  ch0_rsp_tag,

  // CHANNEL 1
  output logic         ch1_req_valid,
  input  logic         ch1_req_ready,
  output logic [31:0]  ch1_req_addr,
  output logic [15:0]  ch1_req_tag,
  input  logic         ch1_rsp_valid,
  output logic         ch1_rsp_ready,
  input  logic [511:0] ch1_rsp_data,
  input  logic [15:0]  ch1_rsp_tag,

  // CHANNEL 2
  output logic         ch2_req_valid,
  input  logic         ch2_req_ready,
  output logic [31:0]  ch2_req_addr,
  output logic [15:0]  ch2_req_tag,
  input  logic         ch2_rsp_valid,
  output logic         ch2_rsp_ready,
  input  logic [511:0] ch2_rsp_data,
  input  logic [15:0]  ch2_rsp_tag,

  // CHANNEL 3
  output logic         ch3_req_valid,
  input  logic         ch3_req_ready,
  output logic [31:0]  ch3_req_addr,
  output logic [15:0]  ch3_req_tag,
  input  logic         ch3_rsp_valid,
  output logic         ch3_rsp_ready,
  input  logic [511:0] ch3_rsp_data,
  input  logic [15:0]  ch3_rsp_tag,

  // PASS-THROUGH
  input  logic [511:0] pt_in_data,
  input  logic [23:0]  pt_in_ctrl,
  output logic [511:0] pt_out_data,
  output logic [23:0]  pt_out_ctrl,

  // CONTROL PORT
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata
);

  // Epoch drops on four bits, and drops by engine number on four more when an engine number can be missing
  localparam int XBAR_DROP_BITS = (ENGINES < 4) ? 8 : 4;

  logic                       rst_core;
  logic                       rst_core_port;
  logic                       rst_cfg;
  logic                       rst_cfg_port;

  logic [4:0]                 interleave;
  logic [27:0]                default_v4;
  logic [27:0]                default_v6;

  logic                       root_read;
  logic                       root_family;
  logic [10:0]                root_index;
  logic                       root_stall;
  logic [31:0]                root_entry;
  logic                       root_access;
  logic                       root_write;
  logic                       root_access_family;
  logic [10:0]                root_access_index;
  logic [31:0]                root_wdata;

  logic [ENGINES-1:0]         new_valid;
  logic [ENGINES-1:0]         new_ready;
  logic [ENGINES-1:0]         one_channel;
  logic [49:0]                new_key;
  logic                       new_family;
  logic [15:0]                new_tag;
  logic [27:0]                new_node;

  logic                       intake_valid;
  logic                       intake_ready;
  logic [27:0]                intake_index;
  logic [15:0]                intake_tag;

  logic [ENGINES-1:0]         rsp_valid;
  logic [ENGINES-1:0]         rsp_ready;
  logic [ENGINES-1:0][6:0]    rsp_context;
  logic [ENGINES-1:0][310:0]  rsp_node;

  logic [ENGINES-1:0]         req_valid;
  logic [ENGINES-1:0]         req_ready;
  logic [ENGINES-1:0][27:0]   req_node;
  logic [ENGINES-1:0][1:0]    req_channel;
  logic [ENGINES-1:0][6:0]    req_context;

  logic [ENGINES-1:0]         result_valid;
  logic [ENGINES-1:0]         result_ready;
  logic [ENGINES-1:0][27:0]   result_index;
  logic [ENGINES-1:0][15:0]   result_tag;

  logic [ENGINES-1:0]         step_events;
  logic [ENGINES-1:0]         drop_events;
  logic [ENGINES-1:0]         park_events;
  logic [XBAR_DROP_BITS-1:0]  xbar_drop_events;
  logic                       lookup_event;
  logic                       result_event;

  logic [3:0]                 ch_req_valid;
  logic [3:0]                 ch_req_ready;
  logic [3:0][31:0]           ch_req_addr;
  logic [3:0][15:0]           ch_req_tag;
  logic [3:0]                 ch_rsp_valid;
  logic [3:0]                 ch_rsp_ready;
  logic [3:0]                 ch_rsp_taken;
  logic [3:0][511:0]          ch_rsp_data;
  logic [3:0][15:0]           ch_rsp_tag;

  logic                       core_req;
  logic                       core_write;
  logic [15:0]                core_addr;
  logic [31:0]                core_wdata;
  logic                       core_ack;
  logic [31:0]                core_rdata;

  logic [15:0]                unused_scan_in;
  logic                       epoch;

  // SCAN
  // The chains are stitched after placement, so the RTL leaves scan_in open and scan_out low.
  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // RESET SYNCHRONIZERS
  lpm_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_n_pin (rst_core_n),
    .rst       (rst_core),
    .rst_port  (rst_core_port)
  );

  lpm_reset_sync u_reset_cfg (
    .clk       (clk_cfg),
    .rst_n_pin (rst_cfg_n),
    .rst       (rst_cfg),
    .rst_port  (rst_cfg_port)
  );

  // LOOKUP INTAKE
  lpm_intake #(.ENGINES(ENGINES)) u_intake (
    .clk          (clk_core),
    .rst          (rst_core),
    .rst_port     (rst_core_port),
    .scan_en      (scan_en),
    .lkp_valid    (lkp_valid),
    .lkp_ready    (lkp_ready),
    .lkp_addr     (lkp_addr),
    .lkp_family   (lkp_family),
    .lkp_tag      (lkp_tag),
    .lookup_event (lookup_event),
    .interleave   (interleave),
    .default_v4   (default_v4),
    .default_v6   (default_v6),
    .root_stall   (root_stall),
    .root_read    (root_read),
    .root_family  (root_family),
    .root_index   (root_index),
    .root_entry   (root_entry),
    .ch_rsp_taken (ch_rsp_taken),
    .new_valid    (new_valid),
    .new_ready    (new_ready),
    .one_channel  (one_channel),
    .new_key      (new_key),
    .new_family   (new_family),
    .new_tag      (new_tag),
    .new_node     (new_node),
    .intake_valid (intake_valid),
    .intake_ready (intake_ready),
    .intake_index (intake_index),
    .intake_tag   (intake_tag)
  );

  // ROOT TABLES
  lpm_root_table u_root_table (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .lookup_read   (root_read),
    .lookup_family (root_family),
    .lookup_index  (root_index),
    .access_valid  (root_access),
    .access_write  (root_write),
    .access_family (root_access_family),
    .access_index  (root_access_index),
    .access_wdata  (root_wdata),
    .stall         (root_stall),
    .read_entry    (root_entry)
  );

  // WALK ENGINES
  for (genvar e = 0; e < ENGINES; e++) begin : engines
    lpm_engine #(.ENGINE(e)) u_engine (
      .clk         (clk_core),
      .rst         (rst_core),
      .scan_en     (scan_en),
      .interleave  (interleave),
      .default_v4  (default_v4),
      .default_v6  (default_v6),
      .new_valid   (new_valid[e]),
      .new_ready   (new_ready[e]),
      .one_channel (one_channel[e]),
      .new_key     (new_key),
      .new_family  (new_family),
      .new_tag     (new_tag),
      .new_node    (new_node),
      .rsp_valid   (rsp_valid[e]),
      .rsp_context (rsp_context[e]),
      .rsp_node    (rsp_node[e]),
      .rsp_ready   (rsp_ready[e]),
      .req_valid   (req_valid[e]),
      .req_node    (req_node[e]),
      .req_channel (req_channel[e]),
      .req_context (req_context[e]),
      .req_ready   (req_ready[e]),
      .res_valid   (result_valid[e]),
      .res_index   (result_index[e]),
      .res_tag     (result_tag[e]),
      .res_ready   (result_ready[e]),
      .step_event  (step_events[e]),
      .drop_event  (drop_events[e]),
      .park_event  (park_events[e])
    );
  end

  // NODE CHANNELS
  assign ch_rsp_valid = {ch3_rsp_valid, ch2_rsp_valid, ch1_rsp_valid, ch0_rsp_valid};
  assign ch_rsp_data = {ch3_rsp_data, ch2_rsp_data, ch1_rsp_data, ch0_rsp_data};
  assign ch_rsp_tag = {ch3_rsp_tag, ch2_rsp_tag, ch1_rsp_tag, ch0_rsp_tag};
  assign ch_req_ready = {ch3_req_ready, ch2_req_ready, ch1_req_ready, ch0_req_ready};

  assign ch0_rsp_ready = ch_rsp_ready[0];
  assign ch1_rsp_ready = ch_rsp_ready[1];
  assign ch2_rsp_ready = ch_rsp_ready[2];
  assign ch3_rsp_ready = ch_rsp_ready[3];

  assign ch0_req_valid = ch_req_valid[0];
  assign ch1_req_valid = ch_req_valid[1];
  assign ch2_req_valid = ch_req_valid[2];
  assign ch3_req_valid = ch_req_valid[3];
  assign ch0_req_addr = ch_req_addr[0];
  assign ch1_req_addr = ch_req_addr[1];
  assign ch2_req_addr = ch_req_addr[2];
  assign ch3_req_addr = ch_req_addr[3];
  assign ch0_req_tag = ch_req_tag[0];
  assign ch1_req_tag = ch_req_tag[1];
  assign ch2_req_tag = ch_req_tag[2];
  assign ch3_req_tag = ch_req_tag[3];

  // The tag's epoch bit tells responses to requests sent before the last reset from new ones.
  lpm_epoch u_epoch (
    .clk          (clk_core),
    .rst          (rst_core),
    .ch_req_valid (ch_req_valid),
    .ch_req_ready (ch_req_ready),
    .epoch        (epoch)
  );

  lpm_rsp_xbar #(.ENGINES(ENGINES), .DROP_BITS(XBAR_DROP_BITS)) u_xbar (
    .clk          (clk_core),
    .rst          (rst_core),
    .rst_port     (rst_core_port),
    .scan_en      (scan_en),
    .epoch        (epoch),
    .ch_rsp_valid (ch_rsp_valid),
    .ch_ready     (ch_rsp_ready),
    .ch_rsp_data  (ch_rsp_data),
    .ch_rsp_tag   (ch_rsp_tag),
    .eng_valid    (rsp_valid),
    .eng_context  (rsp_context),
    .eng_node     (rsp_node),
    .eng_ready    (rsp_ready),
    .drop_events  (xbar_drop_events),
    .ch_rsp_taken (ch_rsp_taken)
  );

  lpm_req_arb #(.ENGINES(ENGINES)) u_req_arb (
    .clk          (clk_core),
    .rst          (rst_core),
    .rst_port     (rst_core_port),
    .scan_en      (scan_en),
    .epoch        (epoch),
    .eng_valid    (req_valid),
    .eng_node     (req_node),
    .eng_channel  (req_channel),
    .eng_context  (req_context),
    .eng_ready    (req_ready),
    .ch_req_valid (ch_req_valid),
    .ch_req_ready (ch_req_ready),
    .ch_req_addr  (ch_req_addr),
    .ch_req_tag   (ch_req_tag)
  );

  // RESULTS
  lpm_result_merge #(.ENGINES(ENGINES)) u_merge (
    .clk          (clk_core),
    .rst          (rst_core),
    .rst_port     (rst_core_port),
    .scan_en      (scan_en),
    .intake_valid (intake_valid),
    .intake_ready (intake_ready),
    .intake_index (intake_index),
    .intake_tag   (intake_tag),
    .eng_valid    (result_valid),
    .eng_ready    (result_ready),
    .eng_index    (result_index),
    .eng_tag      (result_tag),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_index    (res_index),
    .res_tag      (res_tag),
    .result_event (result_event)
  );

  // PASS-THROUGH
  lpm_passthru u_passthru (
    .clk      (clk_core),
    .rst_port (rst_core_port),
    .in_data  (pt_in_data),
    .in_ctrl  (pt_in_ctrl),
    .out_data (pt_out_data),
    .out_ctrl (pt_out_ctrl)
  );

  // CONTROL PORT
  lpm_cfg_port u_cfg_port (
    .clk        (clk_cfg),
    .rst        (rst_cfg),
    .rst_port   (rst_cfg_port),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .core_req   (core_req),
    .core_write (core_write),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata)
  );

  lpm_cfg_regs #(.ENGINES(ENGINES), .XBAR_DROP_BITS(XBAR_DROP_BITS)) u_cfg_regs (
    .clk              (clk_core),
    .rst              (rst_core),
    .core_req         (core_req),
    .core_write       (core_write),
    .core_addr        (core_addr),
    .core_wdata       (core_wdata),
    .core_ack         (core_ack),
    .core_rdata       (core_rdata),
    .interleave       (interleave),
    .default_v4       (default_v4),
    .default_v6       (default_v6),
    .root_access      (root_access),
    .root_write       (root_write),
    .root_family      (root_access_family),
    .root_index       (root_access_index),
    .root_wdata       (root_wdata),
    .root_entry       (root_entry),
    .lookup_event     (lookup_event),
    .result_event     (result_event),
    .step_events      (step_events),
    .park_events      (park_events),
    .drop_events      (drop_events),
    .xbar_drop_events (xbar_drop_events)
  );

endmodule
