// Training pattern sequence, one copy for the compare and one for WR bursts

module ldb_pattern_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic [31:0] seed,
  input  logic        compare_next,
  input  logic        write_next,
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
    end else if (restart) begin
      compare_word <= seed;
    end else if (compare_next) begin
      compare_word <= next_word(compare_word);
    end
  end

  // write copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_word <= '0;
    end else if (restart) begin
      write_word <= seed;
    end else if (write_next) begin
      write_word <= next_word(write_word);
    end
  end

endmodule
