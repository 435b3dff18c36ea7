// Training pattern sequence, one copy for the compare and one for WR bursts

module ldb_pattern_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] seed,
  input  logic        seed_keep,
  input  logic        scan_en,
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
  // A sweep's first pattern write restarts the write copy from the seed taken
  // at that sweep's start, whatever start came after its frame. Each start
  // writes the seed into the slot at the keep pointer. The pulse from the
  // first pattern write's frame moves the keep pointer on, so that the slot
  // stays with that write, and the write's window takes the slot at the take
  // pointer. With a frame's last cycle at C, the pulse arrives in C+4, the
  // window takes the slot in C+WL+4 (C+35 at most) and the next sweep's start
  // pulse comes ten cycles after the frame at the earliest. The first pattern
  // writes of two sweeps are at least seven cycles apart, so a start writes
  // its slot at least 38 cycles after the write that held it five sweeps
  // before, and five slots are enough.
  localparam int SEEDS = 5;

  logic [2:0]  keep_ptr;
  logic [2:0]  take_ptr;
  logic [31:0] seed_slot [SEEDS];
  logic [31:0] seed_data;
  logic [31:0] write_sequence;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep_ptr <= 3'd0;
    end else if (seed_keep) begin
      keep_ptr <= (keep_ptr == 3'(SEEDS - 1)) ? 3'd0 : keep_ptr + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_ptr <= 3'd0;
    end else if (write_restart) begin
      take_ptr <= (take_ptr == 3'(SEEDS - 1)) ? 3'd0 : take_ptr + 3'd1;
    end
  end

  assign seed_data = rst_n ? seed : 32'd0;

  for (genvar k = 0; k < SEEDS; k++) begin : g_slot
    logic        slot_clk;
    logic [31:0] slot;

    ldb_clock_gate u_slot_gate (
      .clk(clk),
      .enable(start && keep_ptr == 3'(k)),
      .force_on(~rst_n),
      .test_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= seed_data;
    end

    assign seed_slot[k] = slot;
  end

  assign write_word = write_restart ? seed_slot[take_ptr] : write_sequence;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_sequence <= '0;
    end else if (write_next) begin
      write_sequence <= next_word(write_word);
    end
  end

endmodule
