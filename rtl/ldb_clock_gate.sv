// Integrated clock gate with reset and test overrides
module ldb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic force_on,
  input  logic test_en,
  output logic gated_clk
);

  logic gate_enable;

  assign gate_enable = enable | force_on;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(gate_enable),
    .SE(test_en),
    .GCLK(gated_clk)
  );

endmodule
