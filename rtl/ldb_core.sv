// Data-buffer core: the control column at the west end and six nibble partitions in a row
module ldb_core
  import ldb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dqs_clk_0,
  input  logic        dqs_clk_1,
  input  logic        dqs_clk_2,
  input  logic        dqs_clk_3,
  input  logic        dqs_clk_4,
  input  logic        dqs_clk_5,
  input  logic        mdqs_clk_0,
  input  logic        mdqs_clk_1,
  input  logic        mdqs_clk_2,
  input  logic        mdqs_clk_3,
  input  logic        mdqs_clk_4,
  input  logic        mdqs_clk_5,

  // buffer command bus
  input  logic [3:0]  bcom_cmd,
  input  logic        bcom_odt,
  input  logic        bcom_cke,

  // host PHY
  input  logic [47:0] hstb_wdata,
  input  logic [5:0]  hstb_valid,
  output logic [47:0] hphy_rdata,
  output logic [5:0]  hphy_dqs_en,
  output logic [5:0]  hphy_dqs_toggle,
  output logic [5:0]  hphy_odt,
  output logic [47:0] hphy_dq_code,
  output logic [47:0] hphy_deskew,
  output logic [47:0] hphy_vref,

  // DRAM PHY
  input  logic [47:0] dstb_rdata,
  input  logic [5:0]  dstb_valid,
  output logic [47:0] dphy_wdata,
  output logic [5:0]  dphy_mdqs_en,
  output logic [5:0]  dphy_mdqs_toggle,
  output logic [5:0]  dphy_rcv_en,
  output logic [47:0] dphy_mdqs_code,
  output logic [47:0] dphy_mdq_code,
  output logic [47:0] dphy_deskew,
  output logic [47:0] dphy_vref,

  // scan
  input  logic        scan_en,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out
);

  logic                      core_rst_n;

  logic                      cmd_wr;
  logic                      cmd_rd;
  logic                      cmd_mpr_rd;
  logic                      cmd_cw_wr;
  logic [15:0]               cmd_payload;

  logic [4:0]                write_latency;
  logic [4:0]                read_latency;
  logic [2:0]                train_mode;
  logic                      train_write;
  logic [3:0][2:0]           rank_delay;

  logic                      wr_train_mark;
  logic                      rd_train_mark;
  logic                      wr_pattern_mark;
  logic                      wr_first_mark;
  logic                      train_window_due;

  logic [NIBBLES-1:0]        ctl_cw_we;
  logic [NIBBLES-1:0][5:0]   ctl_cw_addr;
  logic [NIBBLES-1:0][7:0]   ctl_cw_data;
  logic [NIBBLES-1:0]        ctl_wr_start;
  logic [NIBBLES-1:0][1:0]   ctl_wr_rank;
  logic [NIBBLES-1:0]        ctl_wr_train;
  logic [NIBBLES-1:0]        ctl_wr_pattern;
  logic [NIBBLES-1:0]        ctl_rd_start;
  logic [NIBBLES-1:0][1:0]   ctl_rd_rank;
  logic [NIBBLES-1:0]        ctl_rd_train;
  logic [NIBBLES-1:0]        ctl_mpr_rd;
  logic [NIBBLES-1:0][11:0]  ctl_mpr_addr;
  logic [NIBBLES-1:0]        ctl_host_sel;
  logic [NIBBLES-1:0][1:0]   ctl_host_rank;
  logic [NIBBLES-1:0]        ctl_dram_sel;
  logic [NIBBLES-1:0][1:0]   ctl_dram_rank;
  logic [NIBBLES-1:0][2:0]   ctl_train_mode;
  logic [NIBBLES-1:0]        ctl_train_start;
  logic [NIBBLES-1:0]        ctl_seed_keep;
  logic [NIBBLES-1:0][5:0]   ctl_train_phase;
  logic [NIBBLES-1:0][5:0]   ctl_train_vref;
  logic [NIBBLES-1:0]        ctl_odt;

  // Training status is read from each partition by MPR reads of its status
  // register, so nothing in the top loads these.

  logic [NIBBLES:0][2:0]     scan_chain;

  // Chip reset register
  // This single register resets the top's own logic and drives every
  // partition's rst_n, which registers it again at its west edge.
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // Command decode
  ldb_bcom_decoder u_bcom_decoder (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bcom_cmd    (bcom_cmd),
    .bcom_odt    (bcom_odt),
    .bcom_cke    (bcom_cke),
    .cmd_wr      (cmd_wr),
    .cmd_rd      (cmd_rd),
    .cmd_mpr_rd  (cmd_mpr_rd),
    .cmd_cw_wr   (cmd_cw_wr),
    .cmd_payload (cmd_payload),
    .ctl_odt     (ctl_odt)
  );

  // Control words
  ldb_cw_file u_cw_file (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cmd_cw_wr     (cmd_cw_wr),
    .cmd_payload   (cmd_payload),
    .write_latency (write_latency),
    .read_latency  (read_latency),
    .train_mode    (train_mode),
    .train_write   (train_write),
    .rank_delay    (rank_delay),
    .ctl_cw_we     (ctl_cw_we),
    .ctl_cw_addr   (ctl_cw_addr),
    .ctl_cw_data   (ctl_cw_data)
  );

  // Window timing and rank selects
  ldb_cmd_pipe u_cmd_pipe (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .cmd_wr           (cmd_wr),
    .cmd_rd           (cmd_rd),
    .cmd_mpr_rd       (cmd_mpr_rd),
    .cmd_payload      (cmd_payload[11:0]),
    .wr_train_mark    (wr_train_mark),
    .rd_train_mark    (rd_train_mark),
    .wr_pattern_mark  (wr_pattern_mark),
    .wr_first_mark    (wr_first_mark),
    .train_write      (train_write),
    .write_latency    (write_latency),
    .read_latency     (read_latency),
    .rank_delay       (rank_delay),
    .train_window_due (train_window_due),
    .ctl_wr_start     (ctl_wr_start),
    .ctl_wr_rank      (ctl_wr_rank),
    .ctl_wr_train     (ctl_wr_train),
    .ctl_wr_pattern   (ctl_wr_pattern),
    .ctl_rd_start     (ctl_rd_start),
    .ctl_rd_rank      (ctl_rd_rank),
    .ctl_rd_train     (ctl_rd_train),
    .ctl_mpr_rd       (ctl_mpr_rd),
    .ctl_mpr_addr     (ctl_mpr_addr),
    .ctl_host_sel     (ctl_host_sel),
    .ctl_host_rank    (ctl_host_rank),
    .ctl_dram_sel     (ctl_dram_sel),
    .ctl_dram_rank    (ctl_dram_rank)
  );

  // Training
  ldb_train_seq u_train_seq (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .train_mode       (train_mode),
    .train_write      (train_write),
    .cmd_wr           (cmd_wr),
    .cmd_rd           (cmd_rd),
    .train_window_due (train_window_due),
    .wr_train_mark    (wr_train_mark),
    .rd_train_mark    (rd_train_mark),
    .wr_pattern_mark  (wr_pattern_mark),
    .wr_first_mark    (wr_first_mark),
    .ctl_train_mode   (ctl_train_mode),
    .ctl_train_start  (ctl_train_start),
    .ctl_seed_keep    (ctl_seed_keep),
    .ctl_train_phase  (ctl_train_phase),
    .ctl_train_vref   (ctl_train_vref)
  );

  // Scan chains run west to east through the partitions.
  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[NIBBLES];

  ldb_nibble u_nibble_0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .dqs_clk          (dqs_clk_0),
    .mdqs_clk         (mdqs_clk_0),
    .ctl_cw_we        (ctl_cw_we[0]),
    .ctl_cw_addr      (ctl_cw_addr[0]),
    .ctl_cw_data      (ctl_cw_data[0]),
    .ctl_wr_start     (ctl_wr_start[0]),
    .ctl_wr_rank      (ctl_wr_rank[0]),
    .ctl_wr_train     (ctl_wr_train[0]),
    .ctl_wr_pattern   (ctl_wr_pattern[0]),
    .ctl_rd_start     (ctl_rd_start[0]),
    .ctl_rd_rank      (ctl_rd_rank[0]),
    .ctl_rd_train     (ctl_rd_train[0]),
    .ctl_mpr_rd       (ctl_mpr_rd[0]),
    .ctl_mpr_addr     (ctl_mpr_addr[0]),
    .ctl_host_sel     (ctl_host_sel[0]),
    .ctl_host_rank    (ctl_host_rank[0]),
    .ctl_dram_sel     (ctl_dram_sel[0]),
    .ctl_dram_rank    (ctl_dram_rank[0]),
    .ctl_train_mode   (ctl_train_mode[0]),
    .ctl_train_start  (ctl_train_start[0]),
    .ctl_seed_keep    (ctl_seed_keep[0]),
    .ctl_train_phase  (ctl_train_phase[0]),
    .ctl_train_vref   (ctl_train_vref[0]),
    .ctl_odt          (ctl_odt[0]),
    .hstb_wdata       (hstb_wdata[7:0]),
    .hstb_valid       (hstb_valid[0]),
    .hphy_rdata       (hphy_rdata[7:0]),
    .hphy_dqs_en      (hphy_dqs_en[0]),
    .hphy_dqs_toggle  (hphy_dqs_toggle[0]),
    .hphy_odt         (hphy_odt[0]),
    .hphy_dq_code     (hphy_dq_code[7:0]),
    .hphy_deskew      (hphy_deskew[7:0]),
    .hphy_vref        (hphy_vref[7:0]),
    .dstb_rdata       (dstb_rdata[7:0]),
    .dstb_valid       (dstb_valid[0]),
    .dphy_wdata       (dphy_wdata[7:0]),
    .dphy_mdqs_en     (dphy_mdqs_en[0]),
    .dphy_mdqs_toggle (dphy_mdqs_toggle[0]),
    .dphy_rcv_en      (dphy_rcv_en[0]),
    .dphy_mdqs_code   (dphy_mdqs_code[7:0]),
    .dphy_mdq_code    (dphy_mdq_code[7:0]),
    .dphy_deskew      (dphy_deskew[7:0]),
    .dphy_vref        (dphy_vref[7:0]),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[0]),
    .scan_out         (scan_chain[1])
  );

  ldb_nibble u_nibble_1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .dqs_clk          (dqs_clk_1),
    .mdqs_clk         (mdqs_clk_1),
    .ctl_cw_we        (ctl_cw_we[1]),
    .ctl_cw_addr      (ctl_cw_addr[1]),
    .ctl_cw_data      (ctl_cw_data[1]),
    .ctl_wr_start     (ctl_wr_start[1]),
    .ctl_wr_rank      (ctl_wr_rank[1]),
    .ctl_wr_train     (ctl_wr_train[1]),
    .ctl_wr_pattern   (ctl_wr_pattern[1]),
    .ctl_rd_start     (ctl_rd_start[1]),
    .ctl_rd_rank      (ctl_rd_rank[1]),
    .ctl_rd_train     (ctl_rd_train[1]),
    .ctl_mpr_rd       (ctl_mpr_rd[1]),
    .ctl_mpr_addr     (ctl_mpr_addr[1]),
    .ctl_host_sel     (ctl_host_sel[1]),
    .ctl_host_rank    (ctl_host_rank[1]),
    .ctl_dram_sel     (ctl_dram_sel[1]),
    .ctl_dram_rank    (ctl_dram_rank[1]),
    .ctl_train_mode   (ctl_train_mode[1]),
    .ctl_train_start  (ctl_train_start[1]),
    .ctl_seed_keep    (ctl_seed_keep[1]),
    .ctl_train_phase  (ctl_train_phase[1]),
    .ctl_train_vref   (ctl_train_vref[1]),
    .ctl_odt          (ctl_odt[1]),
    .hstb_wdata       (hstb_wdata[15:8]),
    .hstb_valid       (hstb_valid[1]),
    .hphy_rdata       (hphy_rdata[15:8]),
    .hphy_dqs_en      (hphy_dqs_en[1]),
    .hphy_dqs_toggle  (hphy_dqs_toggle[1]),
    .hphy_odt         (hphy_odt[1]),
    .hphy_dq_code     (hphy_dq_code[15:8]),
    .hphy_deskew      (hphy_deskew[15:8]),
    .hphy_vref        (hphy_vref[15:8]),
    .dstb_rdata       (dstb_rdata[15:8]),
    .dstb_valid       (dstb_valid[1]),
    .dphy_wdata       (dphy_wdata[15:8]),
    .dphy_mdqs_en     (dphy_mdqs_en[1]),
    .dphy_mdqs_toggle (dphy_mdqs_toggle[1]),
    .dphy_rcv_en      (dphy_rcv_en[1]),
    .dphy_mdqs_code   (dphy_mdqs_code[15:8]),
    .dphy_mdq_code    (dphy_mdq_code[15:8]),
    .dphy_deskew      (dphy_deskew[15:8]),
    .dphy_vref        (dphy_vref[15:8]),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[1]),
    .scan_out         (scan_chain[2])
  );

  ldb_nibble u_nibble_2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .dqs_clk          (dqs_clk_2),
    .mdqs_clk         (mdqs_clk_2),
    .ctl_cw_we        (ctl_cw_we[2]),
    .ctl_cw_addr      (ctl_cw_addr[2]),
    .ctl_cw_data      (ctl_cw_data[2]),
    .ctl_wr_start     (ctl_wr_start[2]),
    .ctl_wr_rank      (ctl_wr_rank[2]),
    .ctl_wr_train     (ctl_wr_train[2]),
    .ctl_wr_pattern   (ctl_wr_pattern[2]),
    .ctl_rd_start     (ctl_rd_start[2]),
    .ctl_rd_rank      (ctl_rd_rank[2]),
    .ctl_rd_train     (ctl_rd_train[2]),
    .ctl_mpr_rd       (ctl_mpr_rd[2]),
    .ctl_mpr_addr     (ctl_mpr_addr[2]),
    .ctl_host_sel     (ctl_host_sel[2]),
    .ctl_host_rank    (ctl_host_rank[2]),
    .ctl_dram_sel     (ctl_dram_sel[2]),
    .ctl_dram_rank    (ctl_dram_rank[2]),
    .ctl_train_mode   (ctl_train_mode[2]),
    .ctl_train_start  (ctl_train_start[2]),
    .ctl_seed_keep    (ctl_seed_keep[2]),
    .ctl_train_phase  (ctl_train_phase[2]),
    .ctl_train_vref   (ctl_train_vref[2]),
    .ctl_odt          (ctl_odt[2]),
    .hstb_wdata       (hstb_wdata[23:16]),
    .hstb_valid       (hstb_valid[2]),
    .hphy_rdata       (hphy_rdata[23:16]),
    .hphy_dqs_en      (hphy_dqs_en[2]),
    .hphy_dqs_toggle  (hphy_dqs_toggle[2]),
    .hphy_odt         (hphy_odt[2]),
    .hphy_dq_code     (hphy_dq_code[23:16]),
    .hphy_deskew      (hphy_deskew[23:16]),
    .hphy_vref        (hphy_vref[23:16]),
    .dstb_rdata       (dstb_rdata[23:16]),
    .dstb_valid       (dstb_valid[2]),
    .dphy_wdata       (dphy_wdata[23:16]),
    .dphy_mdqs_en     (dphy_mdqs_en[2]),
    .dphy_mdqs_toggle (dphy_mdqs_toggle[2]),
    .dphy_rcv_en      (dphy_rcv_en[2]),
    .dphy_mdqs_code   (dphy_mdqs_code[23:16]),
    .dphy_mdq_code    (dphy_mdq_code[23:16]),
    .dphy_deskew      (dphy_deskew[23:16]),
    .dphy_vref        (dphy_vref[23:16]),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[2]),
    .scan_out         (scan_chain[3])
  );

  ldb_nibble u_nibble_3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .dqs_clk          (dqs_clk_3),
    .mdqs_clk         (mdqs_clk_3),
    .ctl_cw_we        (ctl_cw_we[3]),
    .ctl_cw_addr      (ctl_cw_addr[3]),
    .ctl_cw_data      (ctl_cw_data[3]),
    .ctl_wr_start     (ctl_wr_start[3]),
    .ctl_wr_rank      (ctl_wr_rank[3]),
    .ctl_wr_train     (ctl_wr_train[3]),
    .ctl_wr_pattern   (ctl_wr_pattern[3]),
    .ctl_rd_start     (ctl_rd_start[3]),
    .ctl_rd_rank      (ctl_rd_rank[3]),
    .ctl_rd_train     (ctl_rd_train[3]),
    .ctl_mpr_rd       (ctl_mpr_rd[3]),
    .ctl_mpr_addr     (ctl_mpr_addr[3]),
    .ctl_host_sel     (ctl_host_sel[3]),
    .ctl_host_rank    (ctl_host_rank[3]),
    .ctl_dram_sel     (ctl_dram_sel[3]),
    .ctl_dram_rank    (ctl_dram_rank[3]),
    .ctl_train_mode   (ctl_train_mode[3]),
    .ctl_train_start  (ctl_train_start[3]),
    .ctl_seed_keep    (ctl_seed_keep[3]),
    .ctl_train_phase  (ctl_train_phase[3]),
    .ctl_train_vref   (ctl_train_vref[3]),
    .ctl_odt          (ctl_odt[3]),
    .hstb_wdata       (hstb_wdata[31:24]),
    .hstb_valid       (hstb_valid[3]),
    .hphy_rdata       (hphy_rdata[31:24]),
    .hphy_dqs_en      (hphy_dqs_en[3]),
    .hphy_dqs_toggle  (hphy_dqs_toggle[3]),
    .hphy_odt         (hphy_odt[3]),
    .hphy_dq_code     (hphy_dq_code[31:24]),
    .hphy_deskew      (hphy_deskew[31:24]),
    .hphy_vref        (hphy_vref[31:24]),
    .dstb_rdata       (dstb_rdata[31:24]),
    .dstb_valid       (dstb_valid[3]),
    .dphy_wdata       (dphy_wdata[31:24]),
    .dphy_mdqs_en     (dphy_mdqs_en[3]),
    .dphy_mdqs_toggle (dphy_mdqs_toggle[3]),
    .dphy_rcv_en      (dphy_rcv_en[3]),
    .dphy_mdqs_code   (dphy_mdqs_code[31:24]),
    .dphy_mdq_code    (dphy_mdq_code[31:24]),
    .dphy_deskew      (dphy_deskew[31:24]),
    .dphy_vref        (dphy_vref[31:24]),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[3]),
    .scan_out         (scan_chain[4])
  );

  ldb_nibble u_nibble_4 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .dqs_clk          (dqs_clk_4),
    .mdqs_clk         (mdqs_clk_4),
    .ctl_cw_we        (ctl_cw_we[4]),
    .ctl_cw_addr      (ctl_cw_addr[4]),
    .ctl_cw_data      (ctl_cw_data[4]),
    .ctl_wr_start     (ctl_wr_start[4]),
    .ctl_wr_rank      (ctl_wr_rank[4]),
    .ctl_wr_train     (ctl_wr_train[4]),
    .ctl_wr_pattern   (ctl_wr_pattern[4]),
    .ctl_rd_start     (ctl_rd_start[4]),
    .ctl_rd_rank      (ctl_rd_rank[4]),
    .ctl_rd_train     (ctl_rd_train[4]),
    .ctl_mpr_rd       (ctl_mpr_rd[4]),
    .ctl_mpr_addr     (ctl_mpr_addr[4]),
    .ctl_host_sel     (ctl_host_sel[4]),
    .ctl_host_rank    (ctl_host_rank[4]),
    .ctl_dram_sel     (ctl_dram_sel[4]),
    .ctl_dram_rank    (ctl_dram_rank[4]),
    .ctl_train_mode   (ctl_train_mode[4]),
    .ctl_train_start  (ctl_train_start[4]),
    .ctl_seed_keep    (ctl_seed_keep[4]),
    .ctl_train_phase  (ctl_train_phase[4]),
    .ctl_train_vref   (ctl_train_vref[4]),
    .ctl_odt          (ctl_odt[4]),
    .hstb_wdata       (hstb_wdata[39:32]),
    .hstb_valid       (hstb_valid[4]),
    .hphy_rdata       (hphy_rdata[39:32]),
    .hphy_dqs_en      (hphy_dqs_en[4]),
    .hphy_dqs_toggle  (hphy_dqs_toggle[4]),
    .hphy_odt         (hphy_odt[4]),
    .hphy_dq_code     (hphy_dq_code[39:32]),
    .hphy_deskew      (hphy_deskew[39:32]),
    .hphy_vref        (hphy_vref[39:32]),
    .dstb_rdata       (dstb_rdata[39:32]),
    .dstb_valid       (dstb_valid[4]),
    .dphy_wdata       (dphy_wdata[39:32]),
    .dphy_mdqs_en     (dphy_mdqs_en[4]),
    .dphy_mdqs_toggle (dphy_mdqs_toggle[4]),
    .dphy_rcv_en      (dphy_rcv_en[4]),
    .dphy_mdqs_code   (dphy_mdqs_code[39:32]),
    .dphy_mdq_code    (dphy_mdq_code[39:32]),
    .dphy_deskew      (dphy_deskew[39:32]),
    .dphy_vref        (dphy_vref[39:32]),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[4]),
    .scan_out         (scan_chain[5])
  );

  ldb_nibble u_nibble_5 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .dqs_clk          (dqs_clk_5),
    .mdqs_clk         (mdqs_clk_5),
    .ctl_cw_we        (ctl_cw_we[5]),
    .ctl_cw_addr      (ctl_cw_addr[5]),
    .ctl_cw_data      (ctl_cw_data[5]),
    .ctl_wr_start     (ctl_wr_start[5]),
    .ctl_wr_rank      (ctl_wr_rank[5]),
    .ctl_wr_train     (ctl_wr_train[5]),
    .ctl_wr_pattern   (ctl_wr_pattern[5]),
    .ctl_rd_start     (ctl_rd_start[5]),
    .ctl_rd_rank      (ctl_rd_rank[5]),
    .ctl_rd_train     (ctl_rd_train[5]),
    .ctl_mpr_rd       (ctl_mpr_rd[5]),
    .ctl_mpr_addr     (ctl_mpr_addr[5]),
    .ctl_host_sel     (ctl_host_sel[5]),
    .ctl_host_rank    (ctl_host_rank[5]),
    .ctl_dram_sel     (ctl_dram_sel[5]),
    .ctl_dram_rank    (ctl_dram_rank[5]),
    .ctl_train_mode   (ctl_train_mode[5]),
    .ctl_train_start  (ctl_train_start[5]),
    .ctl_seed_keep    (ctl_seed_keep[5]),
    .ctl_train_phase  (ctl_train_phase[5]),
    .ctl_train_vref   (ctl_train_vref[5]),
    .ctl_odt          (ctl_odt[5]),
    .hstb_wdata       (hstb_wdata[47:40]),
    .hstb_valid       (hstb_valid[5]),
    .hphy_rdata       (hphy_rdata[47:40]),
    .hphy_dqs_en      (hphy_dqs_en[5]),
    .hphy_dqs_toggle  (hphy_dqs_toggle[5]),
    .hphy_odt         (hphy_odt[5]),
    .hphy_dq_code     (hphy_dq_code[47:40]),
    .hphy_deskew      (hphy_deskew[47:40]),
    .hphy_vref        (hphy_vref[47:40]),
    .dstb_rdata       (dstb_rdata[47:40]),
    .dstb_valid       (dstb_valid[5]),
    .dphy_wdata       (dphy_wdata[47:40]),
    .dphy_mdqs_en     (dphy_mdqs_en[5]),
    .dphy_mdqs_toggle (dphy_mdqs_toggle[5]),
    .dphy_rcv_en      (dphy_rcv_en[5]),
    .dphy_mdqs_code   (dphy_mdqs_code[47:40]),
    .dphy_mdq_code    (dphy_mdq_code[47:40]),
    .dphy_deskew      (dphy_deskew[47:40]),
    .dphy_vref        (dphy_vref[47:40]),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[5]),
    .scan_out         (scan_chain[6])
  );

endmodule
