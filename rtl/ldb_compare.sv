// Per-DQ pass flags of one training burst against its pattern word

module ldb_compare
  import ldb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      enable,
  input  logic                      host_side,
  input  logic                      host_burst_done,
  input  logic                      host_burst_dropped,
  input  logic [31:0]               host_burst_word,
  input  logic [5:0]                host_burst_phase,
  input  logic [5:0]                host_burst_vref,
  input  logic                      dram_burst_done,
  input  logic                      dram_burst_dropped,
  input  logic [31:0]               dram_burst_word,
  input  logic [5:0]                dram_burst_phase,
  input  logic [5:0]                dram_burst_vref,
  input  logic [31:0]               pattern_word,
  output logic                      burst_taken,
  output logic                      pass_valid,
  output logic [DQS_PER_NIBBLE-1:0] pass_flags,
  output logic [5:0]                pass_phase,
  output logic [5:0]                pass_vref
);

  logic [31:0]               burst_word;
  logic                      burst_dropped;
  logic [31:0]               bit_match;
  logic [DQS_PER_NIBBLE-1:0] dq_pass;

  // trained side
  assign burst_taken = enable & (host_side ? host_burst_done : dram_burst_done);
  assign burst_word = host_side ? host_burst_word : dram_burst_word;
  assign burst_dropped = host_side ? host_burst_dropped : dram_burst_dropped;
  assign bit_match = ~(burst_word ^ pattern_word);

  // eight bits per DQ
  for (genvar dq = 0; dq < DQS_PER_NIBBLE; dq++) begin : g_dq
    logic [7:0] dq_bits;
    for (genvar beat = 0; beat < 4; beat++) begin : g_beat
      assign dq_bits[2*beat] = bit_match[8*beat+dq];
      assign dq_bits[2*beat+1] = bit_match[8*beat+4+dq];
    end
    assign dq_pass[dq] = &dq_bits;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
    end else begin
      pass_valid <= burst_taken;
    end
  end

  // flags and step, qualified by pass_valid
  // A burst dropped by a strobe-domain reset still takes its step, with every
  // DQ failing.
  always_ff @(posedge clk) begin
    pass_flags <= burst_dropped ? '0 : dq_pass;
    pass_phase <= host_side ? host_burst_phase : dram_burst_phase;
    pass_vref <= host_side ? host_burst_vref : dram_burst_vref;
  end

endmodule
