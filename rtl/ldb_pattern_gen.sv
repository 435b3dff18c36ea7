// Training pattern sequence, one copy for the compare and one for WR bursts

module ldb_pattern_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] seed,
  input  logic        compare_next,
  input  logic        write_next,
  input  logic        write_restart,
  output logic [31:0] compare_word,
  output logic [31:0] write_word
);

  function automatic logic [31:0] next_word(input logic [31:0] word);
    return {word[30:0], word[31] ^ word[21] ^ word[1] ^ word[0]};
  endfunction

  // compare copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_word <= '0;
    end else if (start) begin
      compare_word <= seed;
    end else if (compare_next) begin
      compare_word <= next_word(compare_word);
    end
  end

  // write copy
  // Pattern writes framed before a start still carry the earlier sweep's
  // words, so the write copy restarts only at the sweep's first pattern write,
  // from the seed taken at the start.
  logic [31:0] sweep_seed;
  logic [31:0] write_sequence;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_seed <= '0;
    end else if (start) begin
      sweep_seed <= seed;
    end
  end

  assign write_word = write_restart ? sweep_seed : write_sequence;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_sequence <= '0;
    end else if (write_next) begin
      write_sequence <= next_word(write_word);
    end
  end

endmodule
