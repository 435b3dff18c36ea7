// Hardened nibble partition, placed six times in the row.
// Every control input and the chip reset are registered at the west edge, and
// the reset reaches the partition's flops through one more distribution stage.
// Host write data and DRAM read data cross from their strobes in two retiming
// FIFOs, and the write path, read path, rank settings and training block run
// on the core clock.
module ldb_nibble
  import ldb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dqs_clk,
  input  logic        mdqs_clk,

  // from the top
  input  logic        ctl_cw_we,
  input  logic [5:0]  ctl_cw_addr,
  input  logic [7:0]  ctl_cw_data,
  input  logic        ctl_wr_start,
  input  logic [1:0]  ctl_wr_rank,
  input  logic        ctl_wr_train,
  input  logic        ctl_wr_pattern,
  input  logic        ctl_rd_start,
  input  logic [1:0]  ctl_rd_rank,
  input  logic        ctl_rd_train,
  input  logic        ctl_mpr_rd,
  input  logic [11:0] ctl_mpr_addr,
  input  logic        ctl_host_sel,
  input  logic [1:0]  ctl_host_rank,
  input  logic        ctl_dram_sel,
  input  logic [1:0]  ctl_dram_rank,
  input  logic [2:0]  ctl_train_mode,
  input  logic        ctl_train_start,
  input  logic        ctl_seed_keep,
  input  logic [5:0]  ctl_train_phase,
  input  logic [5:0]  ctl_train_vref,
  input  logic        ctl_odt,

  // host PHY
  input  logic [7:0]  hstb_wdata,
  input  logic        hstb_valid,
  output logic [7:0]  hphy_rdata,
  output logic        hphy_dqs_en,
  output logic        hphy_dqs_toggle,
  output logic        hphy_odt,
  output logic [7:0]  hphy_dq_code,
  output logic [7:0]  hphy_deskew,
  output logic [7:0]  hphy_vref,

  // DRAM PHY
  input  logic [7:0]  dstb_rdata,
  input  logic        dstb_valid,
  output logic [7:0]  dphy_wdata,
  output logic        dphy_mdqs_en,
  output logic        dphy_mdqs_toggle,
  output logic        dphy_rcv_en,
  output logic [7:0]  dphy_mdqs_code,
  output logic [7:0]  dphy_mdq_code,
  output logic [7:0]  dphy_deskew,
  output logic [7:0]  dphy_vref,

  // scan
  input  logic        scan_en,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out
);

  // west-edge reset and its distribution stage
  logic rst_west_n;
  logic rst_core_n;

  always_ff @(posedge clk) begin
    rst_west_n <= rst_n;
    rst_core_n <= rst_west_n;
  end

  // west-edge control registers
  logic        cw_we;
  logic [5:0]  cw_addr;
  logic [7:0]  cw_data;
  logic        wr_start;
  logic [1:0]  wr_rank;
  logic        wr_train;
  logic        wr_pattern;
  logic        rd_start;
  logic [1:0]  rd_rank;
  logic        rd_train;
  logic        mpr_start;
  logic [11:0] mpr_addr;
  logic        host_sel;
  logic [1:0]  host_rank;
  logic        dram_sel;
  logic [1:0]  dram_rank;
  logic [2:0]  train_mode;
  logic        train_start;
  logic        seed_keep;
  logic [5:0]  train_phase;
  logic [5:0]  train_vref;
  logic        odt;

  always_ff @(posedge clk) begin
    cw_we <= ctl_cw_we;
    cw_addr <= ctl_cw_addr;
    cw_data <= ctl_cw_data;
    wr_start <= ctl_wr_start;
    wr_rank <= ctl_wr_rank;
    wr_train <= ctl_wr_train;
    wr_pattern <= ctl_wr_pattern;
    rd_start <= ctl_rd_start;
    rd_rank <= ctl_rd_rank;
    rd_train <= ctl_rd_train;
    mpr_start <= ctl_mpr_rd;
    host_sel <= ctl_host_sel;
    host_rank <= ctl_host_rank;
    dram_sel <= ctl_dram_sel;
    dram_rank <= ctl_dram_rank;
    train_mode <= ctl_train_mode;
    train_start <= ctl_train_start;
    seed_keep <= ctl_seed_keep;
    train_phase <= ctl_train_phase;
    train_vref <= ctl_train_vref;
    odt <= ctl_odt;
  end

  // The MPR address is held from its read until the next one, because the
  // training block takes it with the request three cycles later.
  always_ff @(posedge clk) begin
    if (ctl_mpr_rd) begin
      mpr_addr <= ctl_mpr_addr;
    end
  end

  // host termination, two cycles through the partition
  logic odt_delay;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      odt_delay <= 1'b0;
      hphy_odt <= 1'b0;
    end else begin
      odt_delay <= odt;
      hphy_odt <= odt_delay;
    end
  end

  // write marks
  // A pattern write that also carries the training mark is the sweep's first,
  // which restarts the pattern.
  logic wr_train_burst;
  logic wr_pattern_first;
  logic train_window;

  assign wr_train_burst = wr_train & ~wr_pattern;
  assign wr_pattern_first = wr_train & wr_pattern;
  assign train_window = (wr_start & wr_train_burst) | (rd_start & rd_train);

  // codes and control words
  logic            host_strobe_reset;
  logic            dram_strobe_reset;
  logic [3:0][2:0] rank_delay;
  logic [31:0]     seed;
  logic            sweep_active;

  ldb_rank_settings u_rank_settings (
    .clk(clk),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .cw_we(cw_we),
    .cw_addr(cw_addr),
    .cw_data(cw_data),
    .host_sel(host_sel),
    .host_rank(host_rank),
    .dram_sel(dram_sel),
    .dram_rank(dram_rank),
    .train_mode(train_mode),
    .train_start(train_start),
    .train_window(train_window),
    .train_phase(train_phase),
    .train_vref(train_vref),
    .sweep_active(sweep_active),
    .hphy_dq_code(hphy_dq_code),
    .hphy_deskew(hphy_deskew),
    .hphy_vref(hphy_vref),
    .dphy_mdqs_code(dphy_mdqs_code),
    .dphy_mdq_code(dphy_mdq_code),
    .dphy_deskew(dphy_deskew),
    .dphy_vref(dphy_vref),
    .host_strobe_reset(host_strobe_reset),
    .dram_strobe_reset(dram_strobe_reset),
    .rank_delay(rank_delay),
    .seed(seed)
  );

  // per-domain resets, on the clk side only
  logic host_domain_rst_n;
  logic dram_domain_rst_n;

  always_ff @(posedge clk) begin
    host_domain_rst_n <= rst_core_n & ~host_strobe_reset;
    dram_domain_rst_n <= rst_core_n & ~dram_strobe_reset;
  end

  // retiming FIFOs
  logic       host_read;
  logic       host_check;
  logic [7:0] host_data;
  logic       host_slip;
  logic       dram_read;
  logic [7:0] dram_data;
  logic       dram_slip;

  ldb_retime_fifo u_host_fifo (
    .clk(clk),
    .rst_n(rst_core_n),
    .domain_rst_n(host_domain_rst_n),
    .strobe_clk(dqs_clk),
    .strobe_valid(hstb_valid),
    .strobe_data(hstb_wdata),
    .open(wr_start),
    .read(host_read),
    .check(host_check),
    .read_data(host_data),
    .slip(host_slip)
  );

  ldb_retime_fifo u_dram_fifo (
    .clk(clk),
    .rst_n(rst_core_n),
    .domain_rst_n(dram_domain_rst_n),
    .strobe_clk(mdqs_clk),
    .strobe_valid(dstb_valid),
    .strobe_data(dstb_rdata),
    .open(rd_start),
    .read(dram_read),
    .check(1'b1),
    .read_data(dram_data),
    .slip(dram_slip)
  );

  // write path
  logic [31:0] pattern_word;
  logic        pattern_next;
  logic        pattern_restart;
  logic        host_burst_done;
  logic        host_burst_dropped;
  logic [31:0] host_burst_word;
  logic [5:0]  host_burst_phase;
  logic [5:0]  host_burst_vref;

  ldb_write_path u_write_path (
    .clk(clk),
    .rst_n(rst_core_n),
    .wr_start(wr_start),
    .wr_rank(wr_rank),
    .wr_train(wr_train_burst),
    .wr_pattern(wr_pattern),
    .wr_pattern_first(wr_pattern_first),
    .train_start(train_start),
    .rank_delay(rank_delay),
    .strobe_rst_n(host_domain_rst_n),
    .train_phase(train_phase),
    .train_vref(train_vref),
    .fifo_read(host_read),
    .fifo_check(host_check),
    .fifo_data(host_data),
    .pattern_word(pattern_word),
    .pattern_next(pattern_next),
    .pattern_restart(pattern_restart),
    .burst_done(host_burst_done),
    .burst_dropped(host_burst_dropped),
    .burst_word(host_burst_word),
    .burst_phase(host_burst_phase),
    .burst_vref(host_burst_vref),
    .dphy_wdata(dphy_wdata),
    .dphy_mdqs_en(dphy_mdqs_en),
    .dphy_mdqs_toggle(dphy_mdqs_toggle)
  );

  // read path
  logic        mpr_rd;
  logic [31:0] mpr_word;
  logic        dram_burst_done;
  logic        dram_burst_dropped;
  logic [31:0] dram_burst_word;
  logic [5:0]  dram_burst_phase;
  logic [5:0]  dram_burst_vref;

  ldb_read_path u_read_path (
    .clk(clk),
    .rst_n(rst_core_n),
    .rd_start(rd_start),
    .rd_rank(rd_rank),
    .rd_train(rd_train),
    .train_start(train_start),
    .mpr_start(mpr_start),
    .rank_delay(rank_delay),
    .strobe_rst_n(dram_domain_rst_n),
    .train_phase(train_phase),
    .train_vref(train_vref),
    .fifo_read(dram_read),
    .fifo_data(dram_data),
    .mpr_rd(mpr_rd),
    .mpr_word(mpr_word),
    .burst_done(dram_burst_done),
    .burst_dropped(dram_burst_dropped),
    .burst_word(dram_burst_word),
    .burst_phase(dram_burst_phase),
    .burst_vref(dram_burst_vref),
    .dphy_rcv_en(dphy_rcv_en),
    .hphy_rdata(hphy_rdata),
    .hphy_dqs_en(hphy_dqs_en),
    .hphy_dqs_toggle(hphy_dqs_toggle)
  );

  // training
  logic train_busy;
  logic train_done;

  ldb_training u_training (
    .clk(clk),
    .rst_n(rst_core_n),
    .train_mode(train_mode),
    .train_start(train_start),
    .seed(seed),
    .seed_keep(seed_keep),
    .scan_en(scan_en),
    .host_burst_done(host_burst_done),
    .host_burst_dropped(host_burst_dropped),
    .host_burst_word(host_burst_word),
    .host_burst_phase(host_burst_phase),
    .host_burst_vref(host_burst_vref),
    .dram_burst_done(dram_burst_done),
    .dram_burst_dropped(dram_burst_dropped),
    .dram_burst_word(dram_burst_word),
    .dram_burst_phase(dram_burst_phase),
    .dram_burst_vref(dram_burst_vref),
    .pattern_next(pattern_next),
    .pattern_restart(pattern_restart),
    .pattern_word(pattern_word),
    .mpr_rd(mpr_rd),
    .mpr_addr(mpr_addr),
    .mpr_word(mpr_word),
    .host_slip(host_slip),
    .dram_slip(dram_slip),
    .sweep_active(sweep_active),
    .train_busy(train_busy),
    .train_done(train_done)
  );


  // Chains are stitched after synthesis.
  assign scan_out = 3'b000;

endmodule
