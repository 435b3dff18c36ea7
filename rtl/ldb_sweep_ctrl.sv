// Sweep control: map-row building and writing, and the analysis scan.
// Pass flags of each training burst are collected in a row buffer, which is written
// whole to the trained side's map once the last phase step of a Vref step is in,
// because the macro has no write mask. Rows follow the step that each burst carries
// from the top, so a burst dropped in this partition alone keeps the sweep in step.
// After the last row the map rows of the sweep are read out to the eye analysis.
// Each map takes one access a cycle: an MPR read first, then a row write, then an
// analysis read, which waits.

module ldb_sweep_ctrl
  import ldb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // mode and start
  input  logic [2:0]                train_mode,
  input  logic                      train_start,
  output logic                      sweep_host,
  output logic                      sweep_active,
  output logic                      train_busy,
  output logic                      train_done,

  // compared bursts
  input  logic                      pass_valid,
  input  logic [DQS_PER_NIBBLE-1:0] pass_flags,
  input  logic [5:0]                pass_phase,
  input  logic [5:0]                pass_vref,

  // MPR map reads
  input  logic                      mpr_host_read,
  input  logic                      mpr_dram_read,
  input  logic [5:0]                mpr_row,

  // map ports
  output logic                      host_enable,
  output logic                      host_write,
  output logic [5:0]                host_address,
  output logic                      dram_enable,
  output logic                      dram_write,
  output logic [5:0]                dram_address,
  output logic [MAP_WIDTH-1:0]      row_buffer,

  // eye analysis, aligned with the map read data
  output logic                      analysis_valid,
  output logic [5:0]                analysis_row,
  output logic [1:0]                analysis_pass,
  output logic                      analysis_last,
  input  logic                      analysis_done
);

  localparam int PASSES = (DQS_PER_NIBBLE + EYE_LANES - 1) / EYE_LANES;
  localparam logic [1:0] LAST_PASS = 2'(PASSES - 1);

  // mode decode
  logic mode_valid;
  logic mode_two_dim;
  logic sweep_two_dim;

  assign mode_valid = (train_mode != MODE_NONE) & (train_mode <= MODE_HWL);
  assign mode_two_dim = (train_mode == MODE_MRD) | (train_mode == MODE_HWL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_host <= 1'b0;
      sweep_two_dim <= 1'b0;
    end else if (train_start) begin
      sweep_host <= train_mode == MODE_HWL;
      sweep_two_dim <= mode_two_dim;
    end
  end

  // last steps, qualified by pass_valid
  logic row_complete;
  logic sweep_complete;

  assign row_complete = pass_phase == 6'd63;
  assign sweep_complete = row_complete & (~sweep_two_dim | (pass_vref == 6'd63));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
    end else if (train_start) begin
      sweep_active <= mode_valid;
    end else if (pass_valid & sweep_complete) begin
      sweep_active <= 1'b0;
    end
  end

  // row buffer
  logic row_clk;

  ldb_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (pass_valid),
    .force_on  (~rst_n),
    .test_en   (scan_en),
    .gated_clk (row_clk)
  );

  for (genvar phase = 0; phase < PHASE_STEPS; phase++) begin : g_phase
    logic phase_hit;
    assign phase_hit = pass_phase == 6'(phase);
    for (genvar dq = 0; dq < DQS_PER_NIBBLE; dq++) begin : g_dq
      always_ff @(posedge row_clk) begin
        if (phase_hit) begin
          row_buffer[PHASE_STEPS*dq+phase] <= pass_flags[dq];
        end
      end
    end
  end

  // row write request
  logic       write_pending;
  logic       write_final;
  logic [5:0] write_row;
  logic       map_taken_by_mpr;
  logic       write_grant;

  assign map_taken_by_mpr = sweep_host ? mpr_host_read : mpr_dram_read;
  assign write_grant = write_pending & ~map_taken_by_mpr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (train_start) begin
      write_pending <= 1'b0;
    end else if (pass_valid & row_complete) begin
      write_pending <= 1'b1;
    end else if (write_grant) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_valid & row_complete) begin
      write_row <= sweep_two_dim ? pass_vref : 6'd0;
      write_final <= sweep_complete;
    end
  end

  // analysis scan over the rows of the sweep
  logic                 scan_run;
  logic [5:0]           scan_row;
  logic [1:0]           scan_pass;
  logic                 scan_grant;
  logic                 scan_row_done;
  logic                 scan_final;

  assign scan_grant = scan_run & ~write_pending & ~map_taken_by_mpr;
  assign scan_row_done = scan_pass == LAST_PASS;
  assign scan_final = scan_row_done & (~sweep_two_dim | (scan_row == 6'd63));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_run <= 1'b0;
    end else if (train_start) begin
      scan_run <= 1'b0;
    end else if (write_grant & write_final) begin
      scan_run <= 1'b1;
    end else if (scan_grant & scan_final) begin
      scan_run <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_row <= '0;
      scan_pass <= '0;
    end else if (train_start) begin
      scan_row <= '0;
      scan_pass <= '0;
    end else if (scan_grant) begin
      if (scan_row_done) begin
        scan_row <= scan_row + 6'd1;
        scan_pass <= '0;
      end else begin
        scan_pass <= scan_pass + 2'd1;
      end
    end
  end

  // map read latency: address cycle, macro, read data register
  logic                 read_valid;
  logic [5:0]           read_row;
  logic [1:0]           read_pass;
  logic                 read_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      analysis_valid <= 1'b0;
    end else if (train_start) begin
      read_valid <= 1'b0;
      analysis_valid <= 1'b0;
    end else begin
      read_valid <= scan_grant;
      analysis_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_row <= scan_row;
    read_pass <= scan_pass;
    read_last <= scan_final;
    analysis_row <= read_row;
    analysis_pass <= read_pass;
    analysis_last <= read_last;
  end

  // busy and done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_busy <= 1'b0;
    end else if (train_start) begin
      train_busy <= mode_valid;
    end else if (analysis_done) begin
      train_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_done <= 1'b0;
    end else if (train_start & mode_valid) begin
      train_done <= 1'b0;
    end else if (analysis_done) begin
      train_done <= 1'b1;
    end
  end

  // map port arbitration
  logic host_row_write;
  logic dram_row_write;

  assign host_row_write = write_grant & sweep_host;
  assign dram_row_write = write_grant & ~sweep_host;

  assign host_enable = mpr_host_read | host_row_write | (scan_grant & sweep_host);
  assign host_write = host_row_write;
  assign dram_enable = mpr_dram_read | dram_row_write | (scan_grant & ~sweep_host);
  assign dram_write = dram_row_write;

  always_comb begin
    if (mpr_host_read) begin
      host_address = mpr_row;
    end else if (write_pending) begin
      host_address = write_row;
    end else begin
      host_address = scan_row;
    end
  end

  always_comb begin
    if (mpr_dram_read) begin
      dram_address = mpr_row;
    end else if (write_pending) begin
      dram_address = write_row;
    end else begin
      dram_address = scan_row;
    end
  end

endmodule
