// Command timing pipe.
//
// Each decoded WR, RD or MPR RD is staged for one cycle while its slot
// numbers are computed from the latencies and the rank delay, and is then
// written into two timelines that shift one slot toward slot 0 every cycle.
// The start timeline holds the window starts, and the late timeline holds the
// windows that come after the rank delay (a WR's DRAM side and an RD's host
// side). Slot 0 feeds the partition registers, and a rank select is issued
// for a window unless a window of the same side started four cycles earlier.
// A write of the training word clears the training marks still in the
// timeline, so that only bursts framed after it are steps of the new sweep.
module ldb_cmd_pipe
  import ldb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     cmd_wr,
  input  logic                     cmd_rd,
  input  logic                     cmd_mpr_rd,
  input  logic [11:0]              cmd_payload,
  input  logic                     wr_train_mark,
  input  logic                     rd_train_mark,
  input  logic                     wr_pattern_mark,
  input  logic                     wr_first_mark,
  input  logic                     train_write,

  input  logic [4:0]               write_latency,
  input  logic [4:0]               read_latency,
  input  logic [3:0][2:0]          rank_delay,

  output logic                     train_window_due,

  output logic [NIBBLES-1:0]       ctl_wr_start,
  output logic [NIBBLES-1:0][1:0]  ctl_wr_rank,
  output logic [NIBBLES-1:0]       ctl_wr_train,
  output logic [NIBBLES-1:0]       ctl_wr_pattern,
  output logic [NIBBLES-1:0]       ctl_rd_start,
  output logic [NIBBLES-1:0][1:0]  ctl_rd_rank,
  output logic [NIBBLES-1:0]       ctl_rd_train,
  output logic [NIBBLES-1:0]       ctl_mpr_rd,
  output logic [NIBBLES-1:0][11:0] ctl_mpr_addr,
  output logic [NIBBLES-1:0]       ctl_host_sel,
  output logic [NIBBLES-1:0][1:0]  ctl_host_rank,
  output logic [NIBBLES-1:0]       ctl_dram_sel,
  output logic [NIBBLES-1:0][1:0]  ctl_dram_rank
);

  // Slot k holds the events that the partition samples in cycle C+5+k for
  // a frame ending in cycle C. A window start is due at C+latency-CTL_LEAD, and
  // a window behind the rank delay at C+latency+OUT_OFFSET+rd-CTL_LEAD.
  localparam int PIPE_CYCLES = 5;
  localparam int MAX_LATENCY = 31;
  localparam int MAX_RANK_DELAY = 7;
  localparam int START_SHIFT = CTL_LEAD + PIPE_CYCLES;
  localparam int LATE_SHIFT = OUT_OFFSET - CTL_LEAD - PIPE_CYCLES;
  localparam int START_SLOTS = MAX_LATENCY - START_SHIFT + 1;
  localparam int LATE_SLOTS = MAX_LATENCY + MAX_RANK_DELAY + LATE_SHIFT + 1;

  logic [4:0]  latency;
  logic [2:0]  command_rank_delay;
  logic        stage_wr;
  logic        stage_rd;
  logic        stage_mpr_rd;
  logic        stage_train;
  logic        stage_pattern;
  logic        stage_first;
  logic [11:0] stage_payload;
  logic [4:0]  stage_start_slot;
  logic [5:0]  stage_late_slot;
  logic [1:0]  stage_rank;

  logic [START_SLOTS-1:0]       start_wr;
  logic [START_SLOTS-1:0]       start_wr_train;
  logic [START_SLOTS-1:0]       start_wr_pattern;
  logic [START_SLOTS-1:0]       start_wr_first;
  logic [START_SLOTS-1:0][1:0]  start_wr_rank;
  logic [START_SLOTS-1:0]       start_rd;
  logic [START_SLOTS-1:0]       start_rd_train;
  logic [START_SLOTS-1:0][1:0]  start_rd_rank;
  logic [START_SLOTS-1:0]       start_mpr_rd;
  logic [START_SLOTS-1:0][11:0] start_mpr_addr;
  logic [LATE_SLOTS-1:0]        late_host;
  logic [LATE_SLOTS-1:0][1:0]   late_host_rank;
  logic [LATE_SLOTS-1:0]        late_dram;
  logic [LATE_SLOTS-1:0][1:0]   late_dram_rank;

  logic        host_due;
  logic [1:0]  host_due_rank;
  logic        host_load;
  logic [3:0]  host_history;
  logic        dram_due;
  logic [1:0]  dram_due_rank;
  logic        dram_load;
  logic [3:0]  dram_history;

  // Command stage
  assign latency = cmd_wr ? write_latency : read_latency;
  assign command_rank_delay = rank_delay[cmd_payload[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_wr <= 1'b0;
      stage_rd <= 1'b0;
      stage_mpr_rd <= 1'b0;
    end else begin
      stage_wr <= cmd_wr;
      stage_rd <= cmd_rd;
      stage_mpr_rd <= cmd_mpr_rd;
    end
  end

  always_ff @(posedge clk) begin
    stage_train <= wr_train_mark | rd_train_mark;
    stage_pattern <= wr_pattern_mark;
    stage_first <= wr_first_mark;
    stage_payload <= cmd_payload;
    stage_start_slot <= latency - 5'(START_SHIFT);
    stage_late_slot <= 6'(latency) + 6'(command_rank_delay) + 6'(LATE_SHIFT);
  end

  assign stage_rank = stage_payload[1:0];

  // Start timeline
  for (genvar k = 0; k < START_SLOTS; k++) begin : g_start
    logic hit;
    logic next_wr;
    logic next_wr_train;
    logic next_wr_pattern;
    logic next_wr_first;
    logic [1:0] next_wr_rank;
    logic next_rd;
    logic next_rd_train;
    logic [1:0] next_rd_rank;
    logic next_mpr_rd;
    logic [11:0] next_mpr_addr;

    assign hit = (stage_start_slot == 5'(k));

    if (k == START_SLOTS - 1) begin : g_last
      assign next_wr = 1'b0;
      assign next_wr_train = 1'b0;
      assign next_wr_pattern = 1'b0;
      assign next_wr_first = 1'b0;
      assign next_wr_rank = 2'd0;
      assign next_rd = 1'b0;
      assign next_rd_train = 1'b0;
      assign next_rd_rank = 2'd0;
      assign next_mpr_rd = 1'b0;
      assign next_mpr_addr = 12'd0;
    end else begin : g_shift
      assign next_wr = start_wr[k + 1];
      assign next_wr_train = start_wr_train[k + 1];
      assign next_wr_pattern = start_wr_pattern[k + 1];
      assign next_wr_first = start_wr_first[k + 1];
      assign next_wr_rank = start_wr_rank[k + 1];
      assign next_rd = start_rd[k + 1];
      assign next_rd_train = start_rd_train[k + 1];
      assign next_rd_rank = start_rd_rank[k + 1];
      assign next_mpr_rd = start_mpr_rd[k + 1];
      assign next_mpr_addr = start_mpr_addr[k + 1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        start_wr[k] <= 1'b0;
        start_wr_train[k] <= 1'b0;
        start_wr_pattern[k] <= 1'b0;
        start_wr_first[k] <= 1'b0;
        start_wr_rank[k] <= 2'd0;
        start_rd[k] <= 1'b0;
        start_rd_train[k] <= 1'b0;
        start_rd_rank[k] <= 2'd0;
        start_mpr_rd[k] <= 1'b0;
        start_mpr_addr[k] <= 12'd0;
      end else begin
        start_wr[k] <= next_wr | (stage_wr & hit);
        start_wr_train[k] <= (next_wr_train | (stage_wr & stage_train & hit)) & ~train_write;
        start_wr_pattern[k] <= next_wr_pattern | (stage_wr & stage_pattern & hit);
        start_wr_first[k] <= next_wr_first | (stage_wr & stage_first & hit);
        start_wr_rank[k] <= (stage_wr & hit) ? stage_rank : next_wr_rank;
        start_rd[k] <= next_rd | (stage_rd & hit);
        start_rd_train[k] <= (next_rd_train | (stage_rd & stage_train & hit)) & ~train_write;
        start_rd_rank[k] <= (stage_rd & hit) ? stage_rank : next_rd_rank;
        start_mpr_rd[k] <= next_mpr_rd | (stage_mpr_rd & hit);
        start_mpr_addr[k] <= (stage_mpr_rd & hit) ? stage_payload : next_mpr_addr;
      end
    end
  end

  // Late timeline
  for (genvar k = 0; k < LATE_SLOTS; k++) begin : g_late
    logic hit;
    logic next_host;
    logic [1:0] next_host_rank;
    logic next_dram;
    logic [1:0] next_dram_rank;

    assign hit = (stage_late_slot == 6'(k));

    if (k == LATE_SLOTS - 1) begin : g_last
      assign next_host = 1'b0;
      assign next_host_rank = 2'd0;
      assign next_dram = 1'b0;
      assign next_dram_rank = 2'd0;
    end else begin : g_shift
      assign next_host = late_host[k + 1];
      assign next_host_rank = late_host_rank[k + 1];
      assign next_dram = late_dram[k + 1];
      assign next_dram_rank = late_dram_rank[k + 1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        late_host[k] <= 1'b0;
        late_host_rank[k] <= 2'd0;
        late_dram[k] <= 1'b0;
        late_dram_rank[k] <= 2'd0;
      end else begin
        late_host[k] <= next_host | (stage_rd & hit);
        late_host_rank[k] <= (stage_rd & hit) ? stage_rank : next_host_rank;
        late_dram[k] <= next_dram | (stage_wr & hit);
        late_dram_rank[k] <= (stage_wr & hit) ? stage_rank : next_dram_rank;
      end
    end
  end

  // Window starts of each side
  assign host_due = start_wr[0] | late_host[0];
  assign host_due_rank = start_wr[0] ? start_wr_rank[0] : late_host_rank[0];
  assign dram_due = start_rd[0] | late_dram[0];
  assign dram_due_rank = start_rd[0] ? start_rd_rank[0] : late_dram_rank[0];

  // A burst is four cycles, so a window that starts four cycles after the
  // previous one of its side follows it directly and keeps the active set.
  assign host_load = host_due & ~host_history[3];
  assign dram_load = dram_due & ~dram_history[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_history <= 4'd0;
      dram_history <= 4'd0;
    end else begin
      host_history <= {host_history[2:0], host_due};
      dram_history <= {dram_history[2:0], dram_due};
    end
  end

  assign train_window_due = start_wr_train[0] | start_rd_train[0];

  // Partition controls, one register set per partition
  // The keep attribute stops synthesis from merging the copies, so that the
  // flow can place each set next to its partition.
  for (genvar n = 0; n < NIBBLES; n++) begin : g_control
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ctl_wr_start[n] <= 1'b0;
        ctl_wr_rank[n] <= 2'd0;
        ctl_wr_train[n] <= 1'b0;
        ctl_wr_pattern[n] <= 1'b0;
        ctl_rd_start[n] <= 1'b0;
        ctl_rd_rank[n] <= 2'd0;
        ctl_rd_train[n] <= 1'b0;
        ctl_mpr_rd[n] <= 1'b0;
        ctl_mpr_addr[n] <= 12'd0;
        ctl_host_sel[n] <= 1'b0;
        ctl_host_rank[n] <= 2'd0;
        ctl_dram_sel[n] <= 1'b0;
        ctl_dram_rank[n] <= 2'd0;
      end else begin
        ctl_wr_start[n] <= start_wr[0];
        ctl_wr_rank[n] <= start_wr_rank[0];
        ctl_wr_train[n] <= start_wr_train[0] | start_wr_first[0];
        ctl_wr_pattern[n] <= start_wr_pattern[0];
        ctl_rd_start[n] <= start_rd[0];
        ctl_rd_rank[n] <= start_rd_rank[0];
        ctl_rd_train[n] <= start_rd_train[0];
        ctl_mpr_rd[n] <= start_mpr_rd[0];
        ctl_mpr_addr[n] <= start_mpr_addr[0];
        ctl_host_sel[n] <= host_load;
        ctl_host_rank[n] <= host_due_rank;
        ctl_dram_sel[n] <= dram_load;
        ctl_dram_rank[n] <= dram_due_rank;
      end
    end
  end

endmodule
