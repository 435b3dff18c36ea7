// Rank-aligned read path from the DRAM FIFO, and MPR data, to the host PHY.
// A read start runs down a window pipe that raises the MDQS receive enable and
// then reads the four beats from the FIFO. Beats pass the transport register
// and the alignment stage to the output register, with the host DQS enable and
// toggle formed around them. An MPR read has its own short pipe and puts the
// training block's word straight into the last alignment stage.
module ldb_read_path
  import ldb_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // read window
  input  logic            rd_start,
  input  logic [1:0]      rd_rank,
  input  logic            rd_train,
  input  logic            train_start,
  input  logic            mpr_start,
  input  logic [3:0][2:0] rank_delay,
  input  logic            strobe_rst_n,
  input  logic [5:0]      train_phase,
  input  logic [5:0]      train_vref,

  // DRAM FIFO
  output logic            fifo_read,
  input  logic [7:0]      fifo_data,

  // training
  output logic            mpr_rd,
  input  logic [31:0]     mpr_word,
  output logic            burst_done,
  output logic            burst_dropped,
  output logic [31:0]     burst_word,
  output logic [5:0]      burst_phase,
  output logic [5:0]      burst_vref,

  // DRAM PHY
  output logic            dphy_rcv_en,

  // host PHY
  output logic [7:0]      hphy_rdata,
  output logic            hphy_dqs_en,
  output logic            hphy_dqs_toggle
);

  localparam int PIPE_DEPTH = CTL_LEAD + FIFO_READ_OFFSET - 1;
  localparam int OPEN_STAGE = CTL_LEAD;
  localparam int MPR_FIRST = CTL_LEAD + OUT_OFFSET - 2;
  localparam int MPR_DEPTH = MPR_FIRST + 3;
  localparam int ALIGN_DEPTH = 8;

  // window pipe, stage s holds cycle R-3+s
  logic [PIPE_DEPTH:1] pipe_valid;
  logic [PIPE_DEPTH:1] pipe_train;
  logic [1:0]          pipe_rank [1:PIPE_DEPTH];
  logic [2:0]          pipe_delay [1:PIPE_DEPTH];

  // A read whose window opens while the DRAM strobe domain is in reset is
  // dropped here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[PIPE_DEPTH-1:1], rd_start};
      pipe_valid[OPEN_STAGE] <= pipe_valid[OPEN_STAGE-1] & strobe_rst_n;
    end
  end

  // The start pulse clears the training marks in flight, since those bursts
  // belong to the sweep before.
  always_ff @(posedge clk) begin
    if (!rst_n || train_start) begin
      pipe_train <= '0;
    end else begin
      pipe_train <= {pipe_train[PIPE_DEPTH-1:1], rd_train};
    end
  end

  always_ff @(posedge clk) begin
    pipe_rank[1] <= rd_rank;
    pipe_delay[1] <= rank_delay[rd_rank];
    for (int s = 2; s <= PIPE_DEPTH; s++) begin
      pipe_rank[s] <= pipe_rank[s-1];
      pipe_delay[s] <= pipe_delay[s-1];
    end
  end

  // sweep step of a training burst
  always_ff @(posedge clk) begin
    if (rd_start && rd_train) begin
      burst_phase <= train_phase;
      burst_vref <= train_vref;
    end
  end

  // receive enable, R to R+3, kept for dropped reads
  logic       rcv_start;
  logic [1:0] rcv_count;

  assign rcv_start = pipe_valid[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rcv_count <= 2'd0;
      dphy_rcv_en <= 1'b0;
    end else begin
      dphy_rcv_en <= rcv_start | (rcv_count != 2'd0);
      if (rcv_start) begin
        rcv_count <= 2'd3;
      end else if (rcv_count != 2'd0) begin
        rcv_count <= rcv_count - 2'd1;
      end
    end
  end

  // beat sequence, reads at R+4 to R+7
  logic       burst_start;
  logic       burst_more;
  logic       beat_valid;
  logic [1:0] beat_index;
  logic       beat_train;
  logic [1:0] beat_rank;
  logic [2:0] beat_delay;

  assign burst_start = pipe_valid[PIPE_DEPTH];
  assign burst_more = beat_valid & (beat_index != 2'd3);
  assign fifo_read = burst_start | burst_more;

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
    if (!rst_n || train_start) begin
      beat_train <= 1'b0;
    end else if (burst_start) begin
      beat_train <= pipe_train[PIPE_DEPTH];
    end
  end

  always_ff @(posedge clk) begin
    if (burst_start) begin
      beat_rank <= pipe_rank[PIPE_DEPTH];
      beat_delay <= pipe_delay[PIPE_DEPTH];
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
  logic [1:0] transport_rank;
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
    transport_rank <= beat_rank;
    transport_delay <= beat_delay;
    transport_data <= fifo_data;
  end

  // MPR pipe, stage s holds cycle R-3+s. The word is requested in cycle R, so
  // that it is held from R+5 to R+8 while its bytes enter the last alignment
  // stage. An MPR read has no DRAM window, so a read may follow it closely
  // enough to share the FIFO beat stage, which this separate pipe avoids.
  logic [MPR_DEPTH:1] mpr_pipe;
  logic               mpr_insert;
  logic [7:0]         mpr_byte;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mpr_pipe <= '0;
    end else begin
      mpr_pipe <= {mpr_pipe[MPR_DEPTH-1:1], mpr_start};
    end
  end

  assign mpr_rd = mpr_pipe[CTL_LEAD];
  assign mpr_insert = |mpr_pipe[MPR_DEPTH:MPR_FIRST];

  always_comb begin
    mpr_byte = 8'd0;
    for (int k = 0; k < 4; k++) begin
      if (mpr_pipe[MPR_FIRST + k]) begin
        mpr_byte = mpr_word[8 * k +: 8];
      end
    end
  end

  // alignment, entered at the rank delay and shifted toward the output
  logic [ALIGN_DEPTH-1:0] insert;
  logic [ALIGN_DEPTH-1:0] align_valid;
  logic [1:0]             align_rank [ALIGN_DEPTH];
  logic [7:0]             align_data [ALIGN_DEPTH];

  for (genvar j = 0; j < ALIGN_DEPTH; j++) begin : g_insert
    assign insert[j] = transport_valid & (transport_delay == 3'(j));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= '0;
    end else begin
      align_valid <= insert | {1'b0, align_valid[ALIGN_DEPTH-1:1]};
      align_valid[0] <= insert[0] | align_valid[1] | mpr_insert;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 1; j < ALIGN_DEPTH - 1; j++) begin
      align_rank[j] <= insert[j] ? transport_rank : align_rank[j+1];
      align_data[j] <= insert[j] ? transport_data : align_data[j+1];
    end
    align_rank[ALIGN_DEPTH-1] <= transport_rank;
    align_data[ALIGN_DEPTH-1] <= transport_data;
    if (mpr_insert) begin
      align_rank[0] <= 2'd0;
      align_data[0] <= mpr_byte;
    end else if (insert[0]) begin
      align_rank[0] <= transport_rank;
      align_data[0] <= transport_data;
    end else begin
      align_rank[0] <= align_rank[1];
      align_data[0] <= align_data[1];
    end
  end

  // output register
  logic data_valid;
  logic next_valid;

  assign next_valid = align_valid[1] | insert[0] | mpr_insert;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hphy_rdata <= 8'd0;
      data_valid <= 1'b0;
    end else begin
      hphy_rdata <= align_valid[0] ? align_data[0] : 8'd0;
      data_valid <= align_valid[0];
    end
  end

  // Rank and end of the last read at its host-side window. Nothing reads them
  // yet. They are kept beside the DQS logic so that a metal-only change can
  // add the rank compare and one-cycle-gap check for a merged postamble and
  // preamble between reads to different ranks.
  (* keep *) logic [1:0] last_read_rank;
  (* keep *) logic       last_read_ended;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_read_rank <= 2'd0;
      last_read_ended <= 1'b0;
    end else begin
      if (align_valid[0]) begin
        last_read_rank <= align_rank[0];
      end
      last_read_ended <= align_valid[0] & ~next_valid;
    end
  end

  // host DQS enable and toggle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hphy_dqs_en <= 1'b0;
      hphy_dqs_toggle <= 1'b0;
    end else begin
      hphy_dqs_en <= align_valid[0] | data_valid | next_valid;
      hphy_dqs_toggle <= align_valid[0] | (data_valid & next_valid);
    end
  end

endmodule
