// Eye analysis: EYE_LANES lanes reduce the map rows of a sweep and keep the best row.
// With fewer lanes than DQs each row is read once per pass, and pass q feeds DQ
// q * EYE_LANES + lane into each lane. A result register takes a row's eye when the
// row is the first one or its width is larger, so the lowest row wins a tie.

module ldb_eye_analysis
  import ldb_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                flush,
  input  logic                                analysis_host,
  input  logic [MAP_WIDTH-1:0]                host_row,
  input  logic [MAP_WIDTH-1:0]                dram_row,
  input  logic                                analysis_valid,
  input  logic [5:0]                          analysis_row,
  input  logic [1:0]                          analysis_pass,
  input  logic                                analysis_last,
  output logic                                analysis_done,
  output logic [DQS_PER_NIBBLE-1:0][30:0]     host_result,
  output logic [DQS_PER_NIBBLE-1:0][30:0]     dram_result
);

  localparam int LANE_STAGES = 5;

  // row tags beside the lane stages
  logic [LANE_STAGES:1] stage_valid;
  logic [LANE_STAGES:1] stage_last;
  logic [5:0]           stage_row [LANE_STAGES:1];
  logic [1:0]           stage_pass [LANE_STAGES:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (flush) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LANE_STAGES-1:1], analysis_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_last <= {stage_last[LANE_STAGES-1:1], analysis_last};
    stage_row[1] <= analysis_row;
    stage_pass[1] <= analysis_pass;
    for (int stage = 2; stage <= LANE_STAGES; stage++) begin
      stage_row[stage] <= stage_row[stage-1];
      stage_pass[stage] <= stage_pass[stage-1];
    end
  end

  assign analysis_done = stage_valid[LANE_STAGES] & stage_last[LANE_STAGES];

  // lanes run only while a row is in flight
  logic lane_clk;

  ldb_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (analysis_valid | (|stage_valid[LANE_STAGES-1:1])),
    .force_on  (~rst_n),
    .test_en   (scan_en),
    .gated_clk (lane_clk)
  );

  logic [MAP_WIDTH-1:0] map_row;

  assign map_row = analysis_host ? host_row : dram_row;

  // lanes
  logic [6:0] lane_width [EYE_LANES];
  logic [5:0] lane_left [EYE_LANES];
  logic [5:0] lane_right [EYE_LANES];
  logic [5:0] lane_center [EYE_LANES];

  for (genvar lane = 0; lane < EYE_LANES; lane++) begin : g_lane
    logic [PHASE_STEPS-1:0] lane_flags;

    if (lane + EYE_LANES < DQS_PER_NIBBLE) begin : g_second_pass
      assign lane_flags = analysis_pass[0] ? map_row[PHASE_STEPS*(lane+EYE_LANES) +: PHASE_STEPS] : map_row[PHASE_STEPS*lane +: PHASE_STEPS];
    end else begin : g_one_pass
      assign lane_flags = map_row[PHASE_STEPS*lane +: PHASE_STEPS];
    end

    ldb_eye_lane u_lane (
      .clk    (lane_clk),
      .flags  (lane_flags),
      .width  (lane_width[lane]),
      .left   (lane_left[lane]),
      .right  (lane_right[lane]),
      .center (lane_center[lane])
    );
  end

  // best row per map and DQ
  for (genvar dq = 0; dq < DQS_PER_NIBBLE; dq++) begin : g_result
    localparam int LANE = dq % EYE_LANES;
    localparam logic [1:0] PASS = 2'(dq / EYE_LANES);

    logic        row_ready;
    logic [30:0] row_result;
    logic        host_update;
    logic        dram_update;
    logic        host_clk;
    logic        dram_clk;
    logic [30:0] host_best;
    logic [30:0] dram_best;

    assign row_ready = stage_valid[LANE_STAGES] & (stage_pass[LANE_STAGES] == PASS);
    assign row_result = {stage_row[LANE_STAGES], lane_center[LANE], lane_width[LANE], lane_right[LANE], lane_left[LANE]};
    assign host_update = row_ready & analysis_host & ((stage_row[LANE_STAGES] == '0) | (lane_width[LANE] > host_best[18:12]));
    assign dram_update = row_ready & ~analysis_host & ((stage_row[LANE_STAGES] == '0) | (lane_width[LANE] > dram_best[18:12]));

    ldb_clock_gate u_host_gate (
      .clk       (clk),
      .enable    (host_update),
      .force_on  (~rst_n),
      .test_en   (scan_en),
      .gated_clk (host_clk)
    );

    ldb_clock_gate u_dram_gate (
      .clk       (clk),
      .enable    (dram_update),
      .force_on  (~rst_n),
      .test_en   (scan_en),
      .gated_clk (dram_clk)
    );

    always_ff @(posedge host_clk) begin
      if (!rst_n) begin
        host_best <= '0;
      end else begin
        host_best <= row_result;
      end
    end

    always_ff @(posedge dram_clk) begin
      if (!rst_n) begin
        dram_best <= '0;
      end else begin
        dram_best <= row_result;
      end
    end

    assign host_result[dq] = host_best;
    assign dram_result[dq] = dram_best;
  end

endmodule
