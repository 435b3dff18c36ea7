// Per-rank codes, active sets and the partition's control words.
// Control-word writes fill the stored codes of four ranks, the strobe-domain
// reset word and the global words that the partition keeps. Each rank select
// loads its side's active set from the stored codes one cycle after it is
// registered, and the code ports show the active set one cycle later, or the
// sweep step in place of the codes that the running training mode sweeps,
// until the step moves on after the sweep's last training window.
module ldb_rank_settings
  import ldb_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // control-word writes
  input  logic            cw_we,
  input  logic [5:0]      cw_addr,
  input  logic [7:0]      cw_data,

  // rank selects
  input  logic            host_sel,
  input  logic [1:0]      host_rank,
  input  logic            dram_sel,
  input  logic [1:0]      dram_rank,

  // sweep
  input  logic [2:0]      train_mode,
  input  logic            train_start,
  input  logic            train_window,
  input  logic [5:0]      train_phase,
  input  logic [5:0]      train_vref,
  input  logic            sweep_active,

  // code ports
  output logic [7:0]      hphy_dq_code,
  output logic [7:0]      hphy_deskew,
  output logic [7:0]      hphy_vref,
  output logic [7:0]      dphy_mdqs_code,
  output logic [7:0]      dphy_mdq_code,
  output logic [7:0]      dphy_deskew,
  output logic [7:0]      dphy_vref,

  // kept words
  output logic            host_strobe_reset,
  output logic            dram_strobe_reset,
  output logic [3:0][2:0] rank_delay,
  output logic [31:0]     seed
);

  localparam int RANKS = 4;
  localparam int CODES = 7;

  // write decode
  logic partition_write;
  logic global_write;

  assign partition_write = cw_we & ~cw_addr[5];
  assign global_write = cw_we & cw_addr[5];

  // stored codes, one gated register each
  logic [7:0] code_data;
  logic [7:0] stored_code [RANKS][CODES];

  assign code_data = rst_n ? cw_data : 8'd0;

  for (genvar r = 0; r < RANKS; r++) begin : g_rank
    for (genvar c = 0; c < CODES; c++) begin : g_code
      logic       code_clk;
      logic [7:0] code;

      ldb_clock_gate u_code_gate (
        .clk(clk),
        .enable(partition_write && cw_addr[4:0] == 5'(8 * r + c)),
        .force_on(~rst_n),
        .test_en(scan_en),
        .gated_clk(code_clk)
      );

      always_ff @(posedge code_clk) begin
        code <= code_data;
      end

      assign stored_code[r][c] = code;
    end
  end

  // strobe-domain reset word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_strobe_reset <= 1'b0;
      dram_strobe_reset <= 1'b0;
    end else if (partition_write && cw_addr[4:0] == REG_STROBE_RESET) begin
      host_strobe_reset <= cw_data[0];
      dram_strobe_reset <= cw_data[1];
    end
  end

  // rank delays
  for (genvar r = 0; r < RANKS; r++) begin : g_rank_delay
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rank_delay[r] <= 3'd0;
      end else if (global_write && cw_addr[4:0] == 5'(CW_RANK_DELAY0 + 8'(r))) begin
        rank_delay[r] <= cw_data[2:0];
      end
    end
  end

  // pattern seed, low byte first
  for (genvar b = 0; b < 4; b++) begin : g_seed
    logic       seed_clk;
    logic [7:0] seed_data;
    logic [7:0] seed_byte;

    assign seed_data = rst_n ? cw_data : SEED_RESET[8 * b +: 8];

    ldb_clock_gate u_seed_gate (
      .clk(clk),
      .enable(global_write && cw_addr[4:0] == 5'(CW_SEED0 + 8'(b))),
      .force_on(~rst_n),
      .test_en(scan_en),
      .gated_clk(seed_clk)
    );

    always_ff @(posedge seed_clk) begin
      seed_byte <= seed_data;
    end

    assign seed[8 * b +: 8] = seed_byte;
  end

  // host-side active set
  logic       host_clk;
  logic [7:0] host_dq_code;
  logic [7:0] host_deskew;
  logic [7:0] host_vref;

  ldb_clock_gate u_host_gate (
    .clk(clk),
    .enable(host_sel),
    .force_on(~rst_n),
    .test_en(scan_en),
    .gated_clk(host_clk)
  );

  always_ff @(posedge host_clk) begin
    if (!rst_n) begin
      host_dq_code <= 8'd0;
      host_deskew <= 8'd0;
      host_vref <= 8'd0;
    end else begin
      host_dq_code <= stored_code[host_rank][CODE_HOST_DQ];
      host_deskew <= stored_code[host_rank][CODE_HOST_DESKEW];
      host_vref <= stored_code[host_rank][CODE_HOST_VREF];
    end
  end

  // DRAM-side active set
  logic       dram_clk;
  logic [7:0] dram_mdqs_code;
  logic [7:0] dram_mdq_code;
  logic [7:0] dram_deskew;
  logic [7:0] dram_vref;

  ldb_clock_gate u_dram_gate (
    .clk(clk),
    .enable(dram_sel),
    .force_on(~rst_n),
    .test_en(scan_en),
    .gated_clk(dram_clk)
  );

  always_ff @(posedge dram_clk) begin
    if (!rst_n) begin
      dram_mdqs_code <= 8'd0;
      dram_mdq_code <= 8'd0;
      dram_deskew <= 8'd0;
      dram_vref <= 8'd0;
    end else begin
      dram_mdqs_code <= stored_code[dram_rank][CODE_MDQS];
      dram_mdq_code <= stored_code[dram_rank][CODE_MDQ];
      dram_deskew <= stored_code[dram_rank][CODE_DRAM_DESKEW];
      dram_vref <= stored_code[dram_rank][CODE_DRAM_VREF];
    end
  end

  // swept codes per mode
  logic sweep_mdqs;
  logic sweep_mdq;
  logic sweep_dram_vref;
  logic sweep_host;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_mdqs <= 1'b0;
      sweep_mdq <= 1'b0;
      sweep_dram_vref <= 1'b0;
      sweep_host <= 1'b0;
    end else begin
      sweep_mdqs <= sweep_active & (train_mode == MODE_MREP || train_mode == MODE_DWL);
      sweep_mdq <= sweep_active & (train_mode == MODE_MRD || train_mode == MODE_MWD);
      sweep_dram_vref <= sweep_active & (train_mode == MODE_MRD);
      sweep_host <= sweep_active & (train_mode == MODE_HWL);
    end
  end

  // end of the steps
  // The top's step wraps to 0 after the last step, while the partition's
  // sweep stays active until that burst is compared. The swept codes give way
  // to the active set as soon as the step leaves the last window's value.
  logic last_window;
  logic last_window_seen;
  logic steps_over;

  assign last_window = train_window & (train_phase == 6'd63) &
                       (~(train_mode == MODE_MRD || train_mode == MODE_HWL) | (train_vref == 6'd63));

  always_ff @(posedge clk) begin
    if (!rst_n || train_start) begin
      last_window_seen <= 1'b0;
    end else if (last_window) begin
      last_window_seen <= 1'b1;
    end
  end

  assign steps_over = last_window_seen & (train_phase != 6'd63);

  // code output registers
  logic [7:0] phase_code;
  logic [7:0] vref_code;

  assign phase_code = {2'b00, train_phase};
  assign vref_code = {2'b00, train_vref};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hphy_dq_code <= 8'd0;
      hphy_deskew <= 8'd0;
      hphy_vref <= 8'd0;
      dphy_mdqs_code <= 8'd0;
      dphy_mdq_code <= 8'd0;
      dphy_deskew <= 8'd0;
      dphy_vref <= 8'd0;
    end else begin
      hphy_dq_code <= (sweep_host & ~steps_over) ? phase_code : host_dq_code;
      hphy_deskew <= host_deskew;
      hphy_vref <= (sweep_host & ~steps_over) ? vref_code : host_vref;
      dphy_mdqs_code <= (sweep_mdqs & ~steps_over) ? phase_code : dram_mdqs_code;
      dphy_mdq_code <= (sweep_mdq & ~steps_over) ? phase_code : dram_mdq_code;
      dphy_deskew <= dram_deskew;
      dphy_vref <= (sweep_dram_vref & ~steps_over) ? vref_code : dram_vref;
    end
  end

endmodule
