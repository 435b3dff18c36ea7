// One eye-analysis lane: the longest run of passes in one DQ's 64 phase flags.
// We summarize 8-step segments (leading passes, trailing passes, longest run and its
// start) and join neighbours in a tree, one level per stage after the first, so a new
// row can enter every cycle. The last stage turns the run into edges and center.

module ldb_eye_lane
  import ldb_pkg::*;
(
  input  logic                   clk,
  input  logic [PHASE_STEPS-1:0] flags,
  output logic [6:0]             width,
  output logic [5:0]             left,
  output logic [5:0]             right,
  output logic [5:0]             center
);

  // two-step leaves
  logic [1:0] prefix2 [32];
  logic [1:0] suffix2 [32];
  logic [1:0] best2 [32];
  logic       start2 [32];

  for (genvar i = 0; i < 32; i++) begin : g_leaf
    logic low_pass;
    logic high_pass;
    assign low_pass = flags[2*i];
    assign high_pass = flags[2*i+1];
    assign prefix2[i] = {low_pass & high_pass, low_pass & ~high_pass};
    assign suffix2[i] = {low_pass & high_pass, high_pass & ~low_pass};
    assign best2[i] = {low_pass & high_pass, low_pass ^ high_pass};
    assign start2[i] = high_pass & ~low_pass;
  end

  // four-step segments
  logic [2:0] prefix4 [16];
  logic [2:0] suffix4 [16];
  logic [2:0] best4 [16];
  logic [1:0] start4 [16];

  for (genvar i = 0; i < 16; i++) begin : g_span4
    ldb_run_merge #(.SPAN_BITS(1)) u_merge (
      .low_prefix  (prefix2[2*i]),
      .low_suffix  (suffix2[2*i]),
      .low_best    (best2[2*i]),
      .low_start   (start2[2*i]),
      .high_prefix (prefix2[2*i+1]),
      .high_suffix (suffix2[2*i+1]),
      .high_best   (best2[2*i+1]),
      .high_start  (start2[2*i+1]),
      .prefix      (prefix4[i]),
      .suffix      (suffix4[i]),
      .best        (best4[i]),
      .start       (start4[i])
    );
  end

  // eight-step segments, stage 1
  logic [3:0] prefix8 [8];
  logic [3:0] suffix8 [8];
  logic [3:0] best8 [8];
  logic [2:0] start8 [8];
  logic [3:0] prefix8_q [8];
  logic [3:0] suffix8_q [8];
  logic [3:0] best8_q [8];
  logic [2:0] start8_q [8];

  for (genvar i = 0; i < 8; i++) begin : g_span8
    ldb_run_merge #(.SPAN_BITS(2)) u_merge (
      .low_prefix  (prefix4[2*i]),
      .low_suffix  (suffix4[2*i]),
      .low_best    (best4[2*i]),
      .low_start   (start4[2*i]),
      .high_prefix (prefix4[2*i+1]),
      .high_suffix (suffix4[2*i+1]),
      .high_best   (best4[2*i+1]),
      .high_start  (start4[2*i+1]),
      .prefix      (prefix8[i]),
      .suffix      (suffix8[i]),
      .best        (best8[i]),
      .start       (start8[i])
    );

    always_ff @(posedge clk) begin
      prefix8_q[i] <= prefix8[i];
      suffix8_q[i] <= suffix8[i];
      best8_q[i] <= best8[i];
      start8_q[i] <= start8[i];
    end
  end

  // 16-step segments, stage 2
  logic [4:0] prefix16 [4];
  logic [4:0] suffix16 [4];
  logic [4:0] best16 [4];
  logic [3:0] start16 [4];
  logic [4:0] prefix16_q [4];
  logic [4:0] suffix16_q [4];
  logic [4:0] best16_q [4];
  logic [3:0] start16_q [4];

  for (genvar i = 0; i < 4; i++) begin : g_span16
    ldb_run_merge #(.SPAN_BITS(3)) u_merge (
      .low_prefix  (prefix8_q[2*i]),
      .low_suffix  (suffix8_q[2*i]),
      .low_best    (best8_q[2*i]),
      .low_start   (start8_q[2*i]),
      .high_prefix (prefix8_q[2*i+1]),
      .high_suffix (suffix8_q[2*i+1]),
      .high_best   (best8_q[2*i+1]),
      .high_start  (start8_q[2*i+1]),
      .prefix      (prefix16[i]),
      .suffix      (suffix16[i]),
      .best        (best16[i]),
      .start       (start16[i])
    );

    always_ff @(posedge clk) begin
      prefix16_q[i] <= prefix16[i];
      suffix16_q[i] <= suffix16[i];
      best16_q[i] <= best16[i];
      start16_q[i] <= start16[i];
    end
  end

  // 32-step segments, stage 3
  logic [5:0] prefix32 [2];
  logic [5:0] suffix32 [2];
  logic [5:0] best32 [2];
  logic [4:0] start32 [2];
  logic [5:0] prefix32_q [2];
  logic [5:0] suffix32_q [2];
  logic [5:0] best32_q [2];
  logic [4:0] start32_q [2];

  for (genvar i = 0; i < 2; i++) begin : g_span32
    ldb_run_merge #(.SPAN_BITS(4)) u_merge (
      .low_prefix  (prefix16_q[2*i]),
      .low_suffix  (suffix16_q[2*i]),
      .low_best    (best16_q[2*i]),
      .low_start   (start16_q[2*i]),
      .high_prefix (prefix16_q[2*i+1]),
      .high_suffix (suffix16_q[2*i+1]),
      .high_best   (best16_q[2*i+1]),
      .high_start  (start16_q[2*i+1]),
      .prefix      (prefix32[i]),
      .suffix      (suffix32[i]),
      .best        (best32[i]),
      .start       (start32[i])
    );

    always_ff @(posedge clk) begin
      prefix32_q[i] <= prefix32[i];
      suffix32_q[i] <= suffix32[i];
      best32_q[i] <= best32[i];
      start32_q[i] <= start32[i];
    end
  end

  // whole row, stage 4
  logic [6:0] cross64;
  logic [5:0] cross_start64;
  logic       keep_low64;
  logic       keep_cross64;
  logic [6:0] best64_q;
  logic [5:0] start64_q;

  logic [6:0] low_best64;
  logic [6:0] high_best64;

  assign low_best64 = {1'b0, best32_q[0]};
  assign high_best64 = {1'b0, best32_q[1]};
  assign cross64 = {1'b0, suffix32_q[0]} + {1'b0, prefix32_q[1]};
  assign cross_start64 = 6'd32 - suffix32_q[0];
  assign keep_low64 = (low_best64 >= cross64) & (low_best64 >= high_best64);
  assign keep_cross64 = cross64 >= high_best64;

  always_ff @(posedge clk) begin
    if (keep_low64) begin
      best64_q <= low_best64;
      start64_q <= {1'b0, start32_q[0]};
    end else if (keep_cross64) begin
      best64_q <= cross64;
      start64_q <= cross_start64;
    end else begin
      best64_q <= high_best64;
      start64_q <= {1'b1, start32_q[1]};
    end
  end

  // edges and center, stage 5
  logic [6:0] width_less_one;

  assign width_less_one = best64_q - 7'd1;

  always_ff @(posedge clk) begin
    width <= best64_q;
    if (best64_q == '0) begin
      left <= '0;
      right <= '0;
      center <= '0;
    end else begin
      left <= start64_q;
      right <= start64_q + width_less_one[5:0];
      center <= start64_q + width_less_one[6:1];
    end
  end

endmodule
