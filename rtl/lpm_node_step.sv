// Tree-bitmap node step that turns a node and seven key bits into a child index or a result.
module lpm_node_step (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,        // cycle 2
  input  logic [6:0]   in_context,
  input  logic [310:0] in_node,         // {result base, child base, external, internal}
  input  logic [49:0]  in_key,
  input  logic [2:0]   in_step,
  input  logic         in_family,
  input  logic         in_best_valid,
  input  logic [27:0]  in_best,
  input  logic [15:0]  in_tag,
  output logic         stage3_valid,
  output logic         stage3_continue,
  output logic         stage4_valid,
  output logic         stage4_continue,
  output logic         out_valid,       // cycle 5
  output logic [6:0]   out_context,
  output logic [15:0]  out_tag,
  output logic         out_family,
  output logic [2:0]   out_next_step,
  output logic         out_continue,
  output logic [27:0]  out_child,
  output logic         out_match,       // internal match at this step
  output logic         out_found,       // out_result holds a result
  output logic [27:0]  out_result
);

  // BYTE HELPERS
  function automatic logic [3:0] ones_in_byte(input logic [7:0] bits);
    logic [3:0] count;
    count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      count = count + {3'd0, bits[i]};
    end
    return count;
  endfunction

  function automatic logic [7:0] bits_below(input logic [2:0] position);
    return 8'((9'd1 << position) - 9'd1);
  endfunction

  // NODE FIELDS
  logic [126:0] internal;
  logic [127:0] external;
  logic [27:0]  child_base;
  logic [27:0]  result_base;

  assign internal = in_node[126:0];
  assign external = in_node[254:127];
  assign child_base = in_node[282:255];
  assign result_base = in_node[310:283];

  // KEY-BIT SELECT
  logic [6:0] stride;
  logic       last_v4;
  logic       last_v6;

  always_comb begin
    case (in_step)
      3'd0:    stride = in_key[49:43];
      3'd1:    stride = in_key[42:36];
      3'd2:    stride = in_key[35:29];
      3'd3:    stride = in_key[28:22];
      3'd4:    stride = in_key[21:15];
      3'd5:    stride = in_key[14:8];
      3'd6:    stride = in_key[7:1];
      default: stride = {in_key[0], 6'd0};
    endcase
  end

  assign last_v4 = !in_family && (in_step == 3'd2);
  assign last_v6 = in_family && (in_step == 3'd7);

  // CANDIDATE BITS
  logic [1:0]  level1;
  logic [3:0]  level2;
  logic [7:0]  level3;
  logic [15:0] level4;
  logic [31:0] level5;
  logic [63:0] level6;
  logic [6:0]  candidate;
  logic        external_bit;
  logic        step_continue;
  logic        step_host;

  assign level1 = internal[2:1];
  assign level2 = internal[6:3];
  assign level3 = internal[14:7];
  assign level4 = internal[30:15];
  assign level5 = internal[62:31];
  assign level6 = internal[126:63];

  assign candidate[0] = internal[0];
  assign candidate[1] = level1[stride[6]];
  assign candidate[2] = level2[stride[6:5]] && !last_v6;
  assign candidate[3] = level3[stride[6:4]] && !last_v6;
  assign candidate[4] = level4[stride[6:3]] && !last_v6;
  assign candidate[5] = level5[stride[6:2]] && !last_v6;
  assign candidate[6] = level6[stride[6:1]] && !last_v6;

  assign external_bit = external[stride] && !last_v6;
  assign step_continue = external_bit && !last_v4;
  assign step_host = external_bit && last_v4;

  // GROUP COUNTS
  logic [15:0][7:0]      internal_groups;
  logic [15:0][7:0]      external_groups;
  logic [15:0][3:0]      internal_count;
  logic [15:0][3:0]      external_count;

  assign internal_groups = {1'b0, internal};
  assign external_groups = external;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      internal_count[g] = ones_in_byte(internal_groups[g]);
      external_count[g] = ones_in_byte(external_groups[g]);
    end
  end

  // PREFIX SUMS INSIDE EACH QUAD
  // Entry r of a quad is the count of its groups below group r + 1, and the total covers quads 0 to 2 only.
  logic [3:0][2:0][4:0] internal_local;
  logic [3:0][2:0][4:0] external_local;
  logic [2:0][5:0]      internal_total;
  logic [2:0][5:0]      external_total;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      internal_local[q][0] = {1'b0, internal_count[4*q]};
      internal_local[q][1] = internal_local[q][0] + {1'b0, internal_count[4*q+1]};
      internal_local[q][2] = internal_local[q][1] + {1'b0, internal_count[4*q+2]};
      external_local[q][0] = {1'b0, external_count[4*q]};
      external_local[q][1] = external_local[q][0] + {1'b0, external_count[4*q+1]};
      external_local[q][2] = external_local[q][1] + {1'b0, external_count[4*q+2]};
    end
    for (int q = 0; q < 3; q++) begin
      internal_total[q] = {1'b0, internal_local[q][2]} + {2'd0, internal_count[4*q+3]};
      external_total[q] = {1'b0, external_local[q][2]} + {2'd0, external_count[4*q+3]};
    end
  end

  // STAGE 3 REGISTER
  logic                 clock3;
  logic                 valid3;
  logic [6:0]           candidate3;
  logic [6:0]           stride3;
  logic                 continue3;
  logic                 host3;
  logic [126:0]         internal3;
  logic [7:0]           external_group3;
  logic [3:0][2:0][4:0] internal_local3;
  logic [3:0][2:0][4:0] external_local3;
  logic [2:0][5:0]      internal_total3;
  logic [2:0][5:0]      external_total3;
  logic [27:0]          child_base3;
  logic [27:0]          result_base3;
  logic [6:0]           context3;
  logic [15:0]          tag3;
  logic                 family3;
  logic [2:0]           step3;
  logic                 best_valid3;
  logic [27:0]          best3;

  lpm_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (clock3)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= in_valid;
    end
  end

  always_ff @(posedge clock3) begin
    candidate3 <= candidate;
    stride3 <= stride;
    continue3 <= step_continue;
    host3 <= step_host;
    internal3 <= internal;
    external_group3 <= external_groups[stride[6:3]];
    internal_local3 <= internal_local;
    external_local3 <= external_local;
    internal_total3 <= internal_total;
    external_total3 <= external_total;
    child_base3 <= child_base;
    result_base3 <= result_base;
    context3 <= in_context;
    tag3 <= in_tag;
    family3 <= in_family;
    step3 <= in_step;
    best_valid3 <= in_best_valid;
    best3 <= in_best;
  end

  assign stage3_valid = valid3;
  assign stage3_continue = continue3;

  // LONGEST MATCH
  logic       match3;
  logic [6:0] match_index;

  assign match3 = |candidate3;

  always_comb begin
    if (candidate3[6]) begin
      match_index = 7'd63 + {1'd0, stride3[6:1]};
    end else if (candidate3[5]) begin
      match_index = 7'd31 + {2'd0, stride3[6:2]};
    end else if (candidate3[4]) begin
      match_index = 7'd15 + {3'd0, stride3[6:3]};
    end else if (candidate3[3]) begin
      match_index = 7'd7 + {4'd0, stride3[6:4]};
    end else if (candidate3[2]) begin
      match_index = 7'd3 + {5'd0, stride3[6:5]};
    end else if (candidate3[1]) begin
      match_index = 7'd1 + {6'd0, stride3[6]};
    end else begin
      match_index = 7'd0;
    end
  end

  // MATCHED GROUP
  logic [15:0][7:0] internal_groups3;

  assign internal_groups3 = {1'b0, internal3};

  // REST OF THE PREFIX SUMS
  // The external prefix is finished here because its group is known from the key. The internal one waits for the
  // match.
  logic [3:1][6:0] internal_quad_prefix;
  logic [3:0][6:0] external_quad_prefix;
  logic [3:0][4:0] external_quad_local;
  logic [6:0]      external_prefix;

  assign internal_quad_prefix[1] = {1'b0, internal_total3[0]};
  assign internal_quad_prefix[2] = internal_quad_prefix[1] + {1'b0, internal_total3[1]};
  assign internal_quad_prefix[3] = internal_quad_prefix[2] + {1'b0, internal_total3[2]};
  assign external_quad_prefix[0] = 7'd0;
  assign external_quad_prefix[1] = {1'b0, external_total3[0]};
  assign external_quad_prefix[2] = external_quad_prefix[1] + {1'b0, external_total3[1]};
  assign external_quad_prefix[3] = external_quad_prefix[2] + {1'b0, external_total3[2]};

  assign external_quad_local = {external_local3[stride3[6:5]], 5'd0};
  assign external_prefix = external_quad_prefix[stride3[6:5]] + {2'd0, external_quad_local[stride3[4:3]]};

  // STAGE 4 REGISTER
  logic                 clock4;
  logic                 valid4;
  logic                 match4;
  logic [6:0]           match_index4;
  logic [7:0]           internal_group4;
  logic [3:1][6:0]      internal_quad_prefix4;
  logic [3:0][2:0][4:0] internal_local4;
  logic [6:0]           external_prefix4;
  logic [7:0]           external_group4;
  logic [2:0]           stride_low4;
  logic                 continue4;
  logic                 host4;
  logic [27:0]          child_base4;
  logic [27:0]          result_base4;
  logic [6:0]           context4;
  logic [15:0]          tag4;
  logic                 family4;
  logic [2:0]           step4;
  logic                 best_valid4;
  logic [27:0]          best4;

  lpm_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (valid3),
    .test_enable (scan_en),
    .gated_clk   (clock4)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
    end
  end

  always_ff @(posedge clock4) begin
    match4 <= match3;
    match_index4 <= match_index;
    internal_group4 <= internal_groups3[match_index[6:3]];
    internal_quad_prefix4 <= internal_quad_prefix;
    internal_local4 <= internal_local3;
    external_prefix4 <= external_prefix;
    external_group4 <= external_group3;
    stride_low4 <= stride3[2:0];
    continue4 <= continue3;
    host4 <= host3;
    child_base4 <= child_base3;
    result_base4 <= result_base3;
    context4 <= context3;
    tag4 <= tag3;
    family4 <= family3;
    step4 <= step3;
    best_valid4 <= best_valid3;
    best4 <= best3;
  end

  assign stage4_valid = valid4;
  assign stage4_continue = continue4;

  // PREFIX-SUM SELECT
  logic [3:0][6:0] internal_quad_choice;
  logic [3:0][4:0] internal_local_choice;
  logic [6:0]      internal_quad_part;
  logic [6:0]      internal_local_part;

  assign internal_quad_choice = {internal_quad_prefix4, 7'd0};
  assign internal_local_choice = {internal_local4[match_index4[6:5]], 5'd0};
  assign internal_quad_part = internal_quad_choice[match_index4[6:5]];
  assign internal_local_part = {2'd0, internal_local_choice[match_index4[4:3]]};

  // PARTIAL GROUPS
  logic [3:0] internal_partial;
  logic [3:0] external_partial;
  logic [6:0] internal_offset;
  logic [6:0] external_offset;

  assign internal_partial = ones_in_byte(internal_group4 & bits_below(match_index4[2:0]));
  assign external_partial = ones_in_byte(external_group4 & bits_below(stride_low4));
  assign internal_offset = internal_quad_part + internal_local_part + {3'd0, internal_partial};
  assign external_offset = external_prefix4 + {3'd0, external_partial};

  // STAGE 5 REGISTER
  logic        clock5;
  logic        valid5;
  logic        match5;
  logic [6:0]  internal_offset5;
  logic [6:0]  external_offset5;
  logic        continue5;
  logic        host5;
  logic [27:0] child_base5;
  logic [27:0] result_base5;
  logic [6:0]  context5;
  logic [15:0] tag5;
  logic        family5;
  logic [2:0]  step5;
  logic        best_valid5;
  logic [27:0] best5;

  lpm_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (valid4),
    .test_enable (scan_en),
    .gated_clk   (clock5)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid5 <= 1'b0;
    end else begin
      valid5 <= valid4;
    end
  end

  always_ff @(posedge clock5) begin
    match5 <= match4;
    internal_offset5 <= internal_offset;
    external_offset5 <= external_offset;
    continue5 <= continue4;
    host5 <= host4;
    child_base5 <= child_base4;
    result_base5 <= result_base4;
    context5 <= context4;
    tag5 <= tag4;
    family5 <= family4;
    step5 <= step4;
    best_valid5 <= best_valid4;
    best5 <= best4;
  end

  // BASE ADDS AND DECISION
  // An IPv4 external bit at the last step is a /32 prefix, which is longer than any internal match.
  logic [27:0] result_sum;
  logic [27:0] child_sum;

  assign result_sum = result_base5 + {21'd0, internal_offset5};
  assign child_sum = child_base5 + {21'd0, external_offset5};

  always_comb begin
    if (host5) begin
      out_result = child_sum;
    end else if (match5) begin
      out_result = result_sum;
    end else begin
      out_result = best5;
    end
  end

  assign out_valid = valid5;
  assign out_context = context5;
  assign out_tag = tag5;
  assign out_family = family5;
  assign out_next_step = step5 + 3'd1;
  assign out_continue = continue5;
  assign out_child = child_sum;
  assign out_match = match5;
  assign out_found = host5 || match5 || best_valid5;

endmodule
