// Rank-aligned write path from the host FIFO to the DRAM PHY.
// A write start runs down a window pipe until the first beat is due at the
// FIFO, four cycles after the window's first data cycle, carrying the marks of
// a training burst or a pattern write. Each beat then passes
// the read data register, the transport register and the alignment stage,
// which it enters at the depth given by the burst's rank delay, and leaves
// through the output register with the MDQS enable and toggle formed around it.
module ldb_write_path
  import ldb_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // write window
  input  logic            wr_start,
  input  logic [1:0]      wr_rank,
  input  logic            wr_train,
  input  logic            wr_pattern,
  input  logic            wr_pattern_first,
  input  logic            train_start,
  input  logic [3:0][2:0] rank_delay,
  input  logic            strobe_rst_n,
  input  logic [5:0]      train_phase,
  input  logic [5:0]      train_vref,

  // host FIFO
  output logic            fifo_read,
  output logic            fifo_check,
  input  logic [7:0]      fifo_data,

  // training
  input  logic [31:0]     pattern_word,
  output logic            pattern_next,
  output logic            pattern_restart,
  output logic            burst_done,
  output logic            burst_dropped,
  output logic [31:0]     burst_word,
  output logic [5:0]      burst_phase,
  output logic [5:0]      burst_vref,

  // DRAM PHY
  output logic [7:0]      dphy_wdata,
  output logic            dphy_mdqs_en,
  output logic            dphy_mdqs_toggle
);

  localparam int PIPE_DEPTH = CTL_LEAD + FIFO_READ_OFFSET - 1;
  localparam int OPEN_STAGE = CTL_LEAD;
  localparam int ALIGN_DEPTH = 8;

  // window pipe, stage s holds cycle W-3+s
  logic [PIPE_DEPTH:1] pipe_valid;
  logic [PIPE_DEPTH:1] pipe_train;
  logic [PIPE_DEPTH:1] pipe_pattern;
  logic [PIPE_DEPTH:1] pipe_first;
  logic [2:0]          pipe_delay [1:PIPE_DEPTH];

  // A burst whose window opens while the host strobe domain is in reset is
  // dropped here, before any beat is read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[PIPE_DEPTH-1:1], wr_start};
      pipe_valid[OPEN_STAGE] <= pipe_valid[OPEN_STAGE-1] & strobe_rst_n;
    end
  end

  // The start pulse clears the training marks in flight, since those bursts
  // belong to the sweep before. Pattern marks stay with their writes.
  always_ff @(posedge clk) begin
    if (!rst_n || train_start) begin
      pipe_train <= '0;
    end else begin
      pipe_train <= {pipe_train[PIPE_DEPTH-1:1], wr_train};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_pattern <= '0;
      pipe_first <= '0;
    end else begin
      pipe_pattern <= {pipe_pattern[PIPE_DEPTH-1:1], wr_pattern};
      pipe_first <= {pipe_first[PIPE_DEPTH-1:1], wr_pattern_first};
    end
  end

  always_ff @(posedge clk) begin
    pipe_delay[1] <= rank_delay[wr_rank];
    for (int s = 2; s <= PIPE_DEPTH; s++) begin
      pipe_delay[s] <= pipe_delay[s-1];
    end
  end

  // sweep step of a training burst
  always_ff @(posedge clk) begin
    if (wr_start && wr_train) begin
      burst_phase <= train_phase;
      burst_vref <= train_vref;
    end
  end

  // beat sequence, reads at W+4 to W+7
  logic       burst_start;
  logic       burst_more;
  logic       beat_valid;
  logic [1:0] beat_index;
  logic [2:0] beat_delay;
  logic       beat_train;
  logic       beat_pattern;

  assign burst_start = pipe_valid[PIPE_DEPTH];
  assign burst_more = beat_valid & (beat_index != 2'd3);
  assign fifo_read = burst_start | burst_more;
  assign fifo_check = burst_start ? ~pipe_pattern[PIPE_DEPTH] : ~beat_pattern;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_index <= 2'd0;
    end else begin
      beat_valid <= fifo_read;
      beat_index <= burst_start ? 2'd0 : beat_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_start) begin
      beat_delay <= pipe_delay[PIPE_DEPTH];
      beat_pattern <= pipe_pattern[PIPE_DEPTH];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || train_start) begin
      beat_train <= 1'b0;
    end else if (burst_start) begin
      beat_train <= pipe_train[PIPE_DEPTH];
    end
  end

  // pattern word, held for the burst
  // A dropped pattern write still takes its word, so that the writes after it
  // keep their place in the sequence.
  logic [31:0] burst_pattern;

  assign pattern_next = pipe_pattern[PIPE_DEPTH];
  assign pattern_restart = pipe_first[PIPE_DEPTH];

  always_ff @(posedge clk) begin
    if (burst_start && pipe_pattern[PIPE_DEPTH]) begin
      burst_pattern <= pattern_word;
    end
  end

  // training burst word
  logic [23:0] word_low;

  always_ff @(posedge clk) begin
    if (burst_more && beat_train) begin
      word_low <= {fifo_data, word_low[23:8]};
    end
  end

  // dropped training burst, reported when its last beat would have been read
  logic [4:1] drop_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n || train_start) begin
      drop_pipe <= '0;
    end else begin
      drop_pipe <= {drop_pipe[3:1], pipe_train[PIPE_DEPTH] & ~pipe_valid[PIPE_DEPTH]};
    end
  end

  assign burst_dropped = drop_pipe[4];
  assign burst_done = (beat_valid & beat_train & (beat_index == 2'd3)) | burst_dropped;
  assign burst_word = {fifo_data, word_low};

  // transport
  logic       transport_valid;
  logic [2:0] transport_delay;
  logic [7:0] transport_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transport_valid <= 1'b0;
    end else begin
      transport_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    transport_delay <= beat_delay;
    transport_data <= beat_pattern ? burst_pattern[8 * beat_index +: 8] : fifo_data;
  end

  // alignment, entered at the rank delay and shifted toward the output
  logic [ALIGN_DEPTH-1:0] insert;
  logic [ALIGN_DEPTH-1:0] align_valid;
  logic [7:0]             align_data [ALIGN_DEPTH];

  for (genvar j = 0; j < ALIGN_DEPTH; j++) begin : g_insert
    assign insert[j] = transport_valid & (transport_delay == 3'(j));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= '0;
    end else begin
      align_valid <= insert | {1'b0, align_valid[ALIGN_DEPTH-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < ALIGN_DEPTH - 1; j++) begin
      align_data[j] <= insert[j] ? transport_data : align_data[j+1];
    end
    align_data[ALIGN_DEPTH-1] <= transport_data;
  end

  // output register and MDQS
  logic data_valid;
  logic next_valid;

  assign next_valid = align_valid[1] | insert[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dphy_wdata <= 8'd0;
      data_valid <= 1'b0;
      dphy_mdqs_en <= 1'b0;
      dphy_mdqs_toggle <= 1'b0;
    end else begin
      dphy_wdata <= align_valid[0] ? align_data[0] : 8'd0;
      data_valid <= align_valid[0];
      dphy_mdqs_en <= align_valid[0] | data_valid | next_valid;
      dphy_mdqs_toggle <= align_valid[0] | (data_valid & next_valid);
    end
  end

endmodule
