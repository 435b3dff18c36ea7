`timescale 1ns/1ps
// Four-state reset test of ldb_core: every output known and at its reset value
module ldb_core_reset_tb;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [5:0]  host_strobe = '0;
  logic [5:0]  dram_strobe = '0;
  logic [3:0]  bcom_cmd = '0;
  logic        bcom_odt = 1'b0;
  logic        bcom_cke = 1'b1;
  logic [47:0] hstb_wdata = '0;
  logic [5:0]  hstb_valid = '0;
  logic [47:0] dstb_rdata = '0;
  logic [5:0]  dstb_valid = '0;
  logic        scan_en = 1'b0;
  logic [2:0]  scan_in = '0;

  wire  [47:0] hphy_rdata;
  wire  [5:0]  hphy_dqs_en;
  wire  [5:0]  hphy_dqs_toggle;
  wire  [5:0]  hphy_odt;
  wire  [47:0] hphy_dq_code;
  wire  [47:0] hphy_deskew;
  wire  [47:0] hphy_vref;
  wire  [47:0] dphy_wdata;
  wire  [5:0]  dphy_mdqs_en;
  wire  [5:0]  dphy_mdqs_toggle;
  wire  [5:0]  dphy_rcv_en;
  wire  [47:0] dphy_mdqs_code;
  wire  [47:0] dphy_mdq_code;
  wire  [47:0] dphy_deskew;
  wire  [47:0] dphy_vref;
  wire  [2:0]  scan_out;

  ldb_core dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .dqs_clk_0        (host_strobe[0]),
    .dqs_clk_1        (host_strobe[1]),
    .dqs_clk_2        (host_strobe[2]),
    .dqs_clk_3        (host_strobe[3]),
    .dqs_clk_4        (host_strobe[4]),
    .dqs_clk_5        (host_strobe[5]),
    .mdqs_clk_0       (dram_strobe[0]),
    .mdqs_clk_1       (dram_strobe[1]),
    .mdqs_clk_2       (dram_strobe[2]),
    .mdqs_clk_3       (dram_strobe[3]),
    .mdqs_clk_4       (dram_strobe[4]),
    .mdqs_clk_5       (dram_strobe[5]),
    .bcom_cmd         (bcom_cmd),
    .bcom_odt         (bcom_odt),
    .bcom_cke         (bcom_cke),
    .hstb_wdata       (hstb_wdata),
    .hstb_valid       (hstb_valid),
    .hphy_rdata       (hphy_rdata),
    .hphy_dqs_en      (hphy_dqs_en),
    .hphy_dqs_toggle  (hphy_dqs_toggle),
    .hphy_odt         (hphy_odt),
    .hphy_dq_code     (hphy_dq_code),
    .hphy_deskew      (hphy_deskew),
    .hphy_vref        (hphy_vref),
    .dstb_rdata       (dstb_rdata),
    .dstb_valid       (dstb_valid),
    .dphy_wdata       (dphy_wdata),
    .dphy_mdqs_en     (dphy_mdqs_en),
    .dphy_mdqs_toggle (dphy_mdqs_toggle),
    .dphy_rcv_en      (dphy_rcv_en),
    .dphy_mdqs_code   (dphy_mdqs_code),
    .dphy_mdq_code    (dphy_mdq_code),
    .dphy_deskew      (dphy_deskew),
    .dphy_vref        (dphy_vref),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // clocks
  // The strobes run a few picoseconds off the core period, so their edges
  // drift against the core clock as they would in the system.
  always #0.417 clk = ~clk;

  for (genvar n = 0; n < 6; n++) begin : g_strobe
    always #(0.413 + 0.002 * n) host_strobe[n] = ~host_strobe[n];
    always #(0.421 + 0.002 * n) dram_strobe[n] = ~dram_strobe[n];
  end

  // clock-gate enables, generated from the elaborated design
  `include "clock_gates.svh"

  int errors = 0;

  task automatic check(string name, logic [47:0] value);
    if (value !== '0) begin
      if (errors < 20) begin
        $display("  %s = %h at %0t", name, value, $time);
      end
      errors++;
    end
  endtask

  task automatic check_outputs;
    check("hphy_rdata", hphy_rdata);
    check("hphy_dqs_en", hphy_dqs_en);
    check("hphy_dqs_toggle", hphy_dqs_toggle);
    check("hphy_odt", hphy_odt);
    check("hphy_dq_code", hphy_dq_code);
    check("hphy_deskew", hphy_deskew);
    check("hphy_vref", hphy_vref);
    check("dphy_wdata", dphy_wdata);
    check("dphy_mdqs_en", dphy_mdqs_en);
    check("dphy_mdqs_toggle", dphy_mdqs_toggle);
    check("dphy_rcv_en", dphy_rcv_en);
    check("dphy_mdqs_code", dphy_mdqs_code);
    check("dphy_mdq_code", dphy_mdq_code);
    check("dphy_deskew", dphy_deskew);
    check("dphy_vref", dphy_vref);
    check("scan_out", scan_out);
  endtask

  // Every output must be at its reset value (0) from the third edge after
  // rst_n is first sampled low, through the idle cycles that follow.
  bit checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      check_outputs();
    end
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    hold_clock_gates();
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = $test$plusargs("skip_reset");

    repeat (4) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - 3) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    // enables stay low until the partitions' own reset register has let go
    repeat (4) @(posedge clk);
    free_clock_gates();
    repeat (IDLE_CYCLES) @(posedge clk);

    $display("%0d clock gates held low through reset", CLOCK_GATES);
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL: %0d output samples not at their reset value", errors);
    end
    $finish;
  end

endmodule
