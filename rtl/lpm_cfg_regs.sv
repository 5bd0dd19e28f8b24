// Control registers on clk_core: core side of the handshake, settings, counters and root access.
module lpm_cfg_regs #(
  parameter int ENGINES = 4,
  parameter int XBAR_DROP_BITS = (ENGINES < 4) ? 8 : 4
) (
  input  logic               clk,
  input  logic               rst,

  // HANDSHAKE
  input  logic               core_req,          // clk_cfg register, synchronized here
  input  logic               core_write,        // held while core_req is high
  input  logic [15:0]        core_addr,
  input  logic [31:0]        core_wdata,
  output logic               core_ack,
  output logic [31:0]        core_rdata,

  // SETTINGS
  output logic [4:0]         interleave,
  output logic [27:0]        default_v4,
  output logic [27:0]        default_v6,

  // ROOT TABLE
  output logic               root_access,
  output logic               root_write,
  output logic               root_family,
  output logic [10:0]        root_index,
  output logic [31:0]        root_wdata,
  input  logic [31:0]        root_entry,

  // EVENTS
  input  logic               lookup_event,
  input  logic               result_event,
  input  logic [ENGINES-1:0] step_events,
  input  logic [ENGINES-1:0] park_events,
  input  logic [ENGINES-1:0] drop_events,
  input  logic [XBAR_DROP_BITS-1:0] xbar_drop_events
);

  logic [7:0]  revision;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_DECODE,
    PHASE_ROOT,
    PHASE_ROOT_DATA
  } phase_t;

  logic        request;
  phase_t      phase;
  logic        start;
  logic        finish;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_root;
  logic [31:0] register_value;
  logic [31:0] finish_value;

  logic        lookup_seen;
  logic        result_seen;
  logic [ENGINES-1:0] steps_seen;
  logic [ENGINES-1:0] parks_seen;
  logic [ENGINES+XBAR_DROP_BITS-1:0] drops_seen;
  logic [2:0]  step_sum;
  logic [2:0]  park_sum;
  logic [3:0]  drop_sum;
  logic [2:0]  step_count;
  logic [2:0]  park_count;
  logic [3:0]  drop_count;
  logic [31:0] lookups;
  logic [31:0] results;
  logic [31:0] steps;
  logic [31:0] dropped;
  logic [31:0] parked;

  // REVISION
  lpm_revision #(.VALUE(lpm_pkg::REVISION)) u_revision (
    .revision (revision)
  );

  // REQUEST SYNCHRONIZER
  lpm_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (core_req),
    .q   (request)
  );

  // ACCESS SEQUENCE
  // No access starts in reset. A request that waits through the reset is served once it ends.
  assign start = (phase == PHASE_IDLE) && request && !core_ack && !rst;
  assign access_root = access_addr[15:12] == 4'h1;
  assign finish = ((phase == PHASE_DECODE) && !access_root) || (phase == PHASE_ROOT_DATA);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      root_access <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_DECODE;
          end
        end
        PHASE_DECODE: begin
          if (access_root) begin
            phase <= PHASE_ROOT;
            root_access <= 1'b1;
          end else begin
            phase <= PHASE_IDLE;
          end
        end
        PHASE_ROOT: begin
          phase <= PHASE_ROOT_DATA;
          root_access <= 1'b0;
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // The address and data of the clk_cfg side are stable here, because start waits for the
  // synchronized request.
  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= core_write;
      access_addr <= core_addr;
      access_wdata <= core_wdata;
    end
  end

  // ROOT ACCESS
  assign root_write = access_write;
  assign root_family = access_addr[11];
  assign root_index = access_addr[10:0];
  assign root_wdata = access_wdata;

  // ACKNOWLEDGE AND READ DATA
  // Both are held through a clk_core reset while the request is high, so the clk_cfg side always
  // sees a whole four-phase cycle with stable data. An access whose request falls in a clk_cfg reset
  // still finishes, and its acknowledge stays low or falls with the request.
  assign finish_value = (phase == PHASE_ROOT_DATA) ? root_entry : register_value;

  always_ff @(posedge clk) begin
    if (!request) begin
      core_ack <= 1'b0;
    end else if (finish && !rst) begin
      core_ack <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst && !request) begin
      core_rdata <= '0;
    end else if (finish && !rst) begin
      core_rdata <= access_write ? 32'd0 : finish_value;
    end
  end

  // REGISTER READ
  always_comb begin
    case (access_addr)
      lpm_pkg::REG_ID:         register_value = lpm_pkg::ID_BASE + 32'(ENGINES);
      lpm_pkg::REG_INTERLEAVE: register_value = {27'd0, interleave};
      lpm_pkg::REG_DEFAULT_V4: register_value = {4'd0, default_v4};
      lpm_pkg::REG_DEFAULT_V6: register_value = {4'd0, default_v6};
      lpm_pkg::REG_REVISION:   register_value = {24'd0, revision};
      lpm_pkg::REG_LOOKUPS:    register_value = lookups;
      lpm_pkg::REG_RESULTS:    register_value = results;
      lpm_pkg::REG_STEPS:      register_value = steps;
      lpm_pkg::REG_DROPPED:    register_value = dropped;
      lpm_pkg::REG_PARKED:     register_value = parked;
      default:                 register_value = 32'd0;
    endcase
  end

  // SETTINGS
  always_ff @(posedge clk) begin
    if (rst) begin
      interleave <= lpm_pkg::INTERLEAVE_RESET;
      default_v4 <= '0;
      default_v6 <= '0;
    end else if ((phase == PHASE_DECODE) && access_write) begin
      case (access_addr)
        lpm_pkg::REG_INTERLEAVE: interleave <= access_wdata[4:0];
        lpm_pkg::REG_DEFAULT_V4: default_v4 <= access_wdata[27:0];
        lpm_pkg::REG_DEFAULT_V6: default_v6 <= access_wdata[27:0];
        default: ;
      endcase
    end
  end

  // EVENT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_seen <= 1'b0;
      result_seen <= 1'b0;
      steps_seen <= '0;
      parks_seen <= '0;
      drops_seen <= '0;
    end else begin
      lookup_seen <= lookup_event;
      result_seen <= result_event;
      steps_seen <= step_events;
      parks_seen <= park_events;
      drops_seen <= {drop_events, xbar_drop_events};
    end
  end

  // EVENT COUNTS
  always_comb begin
    step_sum = '0;
    park_sum = '0;
    drop_sum = '0;
    for (int e = 0; e < ENGINES; e++) begin
      step_sum = step_sum + 3'(steps_seen[e]);
      park_sum = park_sum + 3'(parks_seen[e]);
    end
    for (int i = 0; i < ENGINES + XBAR_DROP_BITS; i++) begin
      drop_sum = drop_sum + 4'(drops_seen[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_count <= '0;
      park_count <= '0;
      drop_count <= '0;
    end else begin
      step_count <= step_sum;
      park_count <= park_sum;
      drop_count <= drop_sum;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      lookups <= '0;
      results <= '0;
      steps <= '0;
      dropped <= '0;
      parked <= '0;
    end else begin
      lookups <= lookups + 32'(lookup_seen);
      results <= results + 32'(result_seen);
      steps <= steps + 32'(step_count);
      dropped <= dropped + 32'(drop_count);
      parked <= parked + 32'(park_count);
    end
  end

endmodule
