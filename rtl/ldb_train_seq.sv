// Training sequencer.
//
// A write of the training word sends the mode and a start pulse to every
// partition and clears both step counters. The issue counter marks each WR
// (HWL) or RD (DRAM modes) as a training burst, as it is decoded, until the
// sweep's 64 or 4,096 steps are used up. In MWD and DWL every WR is marked as a
// pattern write, and the first one after the training word restarts the
// pattern. Its frame sends every partition a pulse that keeps the sweep's seed
// for that write's window. The step counter follows the trained side's windows and moves the
// phase and Vref step on just after each training burst's last data cycle.
module ldb_train_seq
  import ldb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [2:0]              train_mode,
  input  logic                    train_write,
  input  logic                    cmd_wr,
  input  logic                    cmd_rd,
  input  logic                    train_window_due,

  output logic                    wr_train_mark,
  output logic                    rd_train_mark,
  output logic                    wr_pattern_mark,
  output logic                    wr_first_mark,

  output logic [NIBBLES-1:0][2:0] ctl_train_mode,
  output logic [NIBBLES-1:0]      ctl_train_start,
  output logic [NIBBLES-1:0]      ctl_seed_keep,
  output logic [NIBBLES-1:0][5:0] ctl_train_phase,
  output logic [NIBBLES-1:0][5:0] ctl_train_vref
);

  logic        host_mode;
  logic        dram_mode;
  logic        pattern_mode;
  logic        first_pending;
  logic        vref_swept;
  logic [11:0] issue_count;
  logic        issue_complete;
  logic        last_step;
  logic [5:0]  window_delay;
  logic [5:0]  step_phase;
  logic [5:0]  step_vref;

  // Trained side
  assign host_mode = (train_mode == MODE_HWL);
  assign dram_mode = (train_mode == MODE_MREP) | (train_mode == MODE_MRD) | (train_mode == MODE_MWD) | (train_mode == MODE_DWL);
  assign vref_swept = (train_mode == MODE_MRD) | (train_mode == MODE_HWL);
  assign pattern_mode = (train_mode == MODE_MWD) | (train_mode == MODE_DWL);

  assign wr_train_mark = cmd_wr & host_mode & ~issue_complete;
  assign rd_train_mark = cmd_rd & dram_mode & ~issue_complete;

  // Pattern writes
  assign wr_pattern_mark = cmd_wr & pattern_mode;
  assign wr_first_mark = wr_pattern_mark & first_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
    end else if (train_write) begin
      first_pending <= 1'b1;
    end else if (wr_pattern_mark) begin
      first_pending <= 1'b0;
    end
  end

  // Issue counter
  assign last_step = (issue_count[5:0] == 6'd63) & (~vref_swept | (issue_count[11:6] == 6'd63));

  always_ff @(posedge clk) begin
    if (!rst_n || train_write) begin
      issue_count <= 12'd0;
      issue_complete <= 1'b0;
    end else if (wr_train_mark || rd_train_mark) begin
      issue_count <= issue_count + 12'd1;
      if (last_step) begin
        issue_complete <= 1'b1;
      end
    end
  end

  // Step counter
  // The timeline flags a training window four cycles before its first data
  // cycle. The flag is delayed so that the new step reaches the partition port
  // one cycle after the window's last data cycle, which leaves the partition
  // its two register stages and one cycle to spare. The training word clears
  // the flags in flight, because those windows belong to the sweep before.
  always_ff @(posedge clk) begin
    if (!rst_n || train_write) begin
      window_delay <= 6'd0;
    end else begin
      window_delay <= {window_delay[4:0], train_window_due};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || train_write) begin
      step_phase <= 6'd0;
      step_vref <= 6'd0;
    end else if (window_delay[5]) begin
      step_phase <= step_phase + 6'd1;
      if (vref_swept && step_phase == 6'd63) begin
        step_vref <= step_vref + 6'd1;
      end
    end
  end

  // Partition controls, one register set per partition
  // The keep attribute stops synthesis from merging the copies, so that the
  // flow can place each set next to its partition.
  for (genvar n = 0; n < NIBBLES; n++) begin : g_control
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ctl_train_mode[n] <= MODE_NONE;
        ctl_train_start[n] <= 1'b0;
        ctl_seed_keep[n] <= 1'b0;
        ctl_train_phase[n] <= 6'd0;
        ctl_train_vref[n] <= 6'd0;
      end else begin
        ctl_train_mode[n] <= train_mode;
        ctl_train_start[n] <= train_write;
        ctl_seed_keep[n] <= wr_first_mark;
        ctl_train_phase[n] <= step_phase;
        ctl_train_vref[n] <= step_vref;
      end
    end
  end

endmodule
