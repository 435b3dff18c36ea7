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

endmodule
