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
  input  logic [5:0]  ctl_train_phase,
  input  logic [5:0]  ctl_train_vref,
  input  logic        ctl_odt,

  // to the top
  output logic        sts_train_busy,
  output logic        sts_train_done,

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

endmodule
