`timescale 1ns/1ps
// Scan shift of a placed netlist: every chain at 10 ns with scan_en held high
module scan_shift_tb;

  parameter string LEVEL = "ldb_nibble";
  localparam int CHAINS = 3;
  localparam int EXTRA_BITS = 64;
  localparam int MAX_CYCLES = 65536;

  logic             clk = 1'b0;
  logic             scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  // Every clock port gets the same 10 ns clock. Data inputs are left open,
  // because scan_en selects the scan input of every flop.
  if (LEVEL == "ldb_core") begin : g_core
    ldb_core dut (
      .clk        (clk),
      .rst_n      (1'b1),
      .dqs_clk_0  (clk),
      .dqs_clk_1  (clk),
      .dqs_clk_2  (clk),
      .dqs_clk_3  (clk),
      .dqs_clk_4  (clk),
      .dqs_clk_5  (clk),
      .mdqs_clk_0 (clk),
      .mdqs_clk_1 (clk),
      .mdqs_clk_2 (clk),
      .mdqs_clk_3 (clk),
      .mdqs_clk_4 (clk),
      .mdqs_clk_5 (clk),
      .scan_en    (scan_en),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
    );
  end else begin : g_nibble
    ldb_nibble dut (
      .clk      (clk),
      .rst_n    (1'b1),
      .dqs_clk  (clk),
      .mdqs_clk (clk),
      .scan_en  (scan_en),
      .scan_in  (scan_in),
      .scan_out (scan_out)
    );
  end

  int flops [CHAINS];
  int cycles = 0;
  bit pattern [CHAINS][MAX_CYCLES];
  logic captured [CHAINS][MAX_CYCLES];
  bit [31:0] lfsr [CHAINS];
  int failed_chains = 0;

  // The lockup latch at a chain's end is open while the clock is low, so it
  // adds no cycle. A bit entering a chain of N flops leaves it N cycles later,
  // inverted when N is odd because every scan flop has only a QN output.
  initial begin
    int value;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("flops%0d=%%d", k), value)) begin
        $display("SCAN FAIL: no +flops%0d given", k);
        $finish;
      end
      flops[k] = value;
      cycles = (flops[k] + EXTRA_BITS > cycles) ? flops[k] + EXTRA_BITS : cycles;
      lfsr[k] = 32'h1234_5678 + k;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d cycles is more than the bench holds", cycles);
      $finish;
    end

    // shift
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        lfsr[k] = {lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]};
        pattern[k][cycle] = lfsr[k][0];
        scan_in[k] = lfsr[k][0];
      end
      #4;
      for (int k = 0; k < CHAINS; k++) begin
        captured[k][cycle] = scan_out[k];
      end
    end

    // compare
    for (int k = 0; k < CHAINS; k++) begin
      int mismatches;
      logic expected;
      mismatches = 0;
      for (int cycle = flops[k]; cycle < cycles; cycle++) begin
        expected = pattern[k][cycle - flops[k]] ^ flops[k][0];
        if (captured[k][cycle] !== expected) begin
          mismatches++;
        end
      end
      if (mismatches == 0) begin
        $display("chain %0d: %0d bits out after %0d cycles, %0s", k, cycles - flops[k], flops[k],
          flops[k][0] ? "inverted" : "as shifted in");
      end else begin
        $display("chain %0d: %0d of %0d bits wrong after %0d cycles", k, mismatches, cycles - flops[k], flops[k]);
        failed_chains++;
      end
    end

    if (failed_chains == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d of %0d chains broken", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
