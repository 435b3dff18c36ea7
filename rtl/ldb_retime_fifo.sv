// Retiming FIFO from a strobe domain into the core clock.
// The strobe side writes each valid beat into the next of eight entries and
// starts again at entry 0 after a strobe cycle without a beat, so no strobe-side
// state outlives a burst. The core side reads each beat at a fixed time in its
// window under the same rule and checks it twice: against the synchronized Gray
// write count, and against a generation bit that every write of an entry flips.
// A beat whose entry was not written once since its last read, or that the count
// shows early or possibly overwritten, sets the live slip bit for its burst.
module ldb_retime_fifo (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       domain_rst_n,

  // strobe side
  input  logic       strobe_clk,
  input  logic       strobe_valid,
  input  logic [7:0] strobe_data,

  // core side
  input  logic       read,
  input  logic       check,
  output logic [7:0] read_data,
  output logic       slip
);

  // strobe-domain reset
  logic strobe_rst_n;

  ldb_sync2 u_reset_sync (
    .clk(strobe_clk),
    .d(domain_rst_n),
    .q(strobe_rst_n)
  );

  // write count, and the entry for the next beat as a one-hot select so that
  // the valid input passes a single gate before the entry enables
  logic       valid_seen;
  logic [3:0] write_count;
  logic [3:0] write_gray;
  logic [3:0] write_next;
  logic [7:0] write_select;

  // A restart changes several bits of the Gray count at once. It always
  // follows a strobe cycle without a beat, so no read is checked against the
  // count while the synchronizer can catch it mid-change.
  assign write_next = valid_seen ? write_count + 4'd1 : 4'd1;

  always_ff @(posedge strobe_clk) begin
    if (!strobe_rst_n) begin
      valid_seen <= 1'b0;
      write_count <= 4'd0;
      write_gray <= 4'd0;
      write_select <= 8'd1;
    end else begin
      valid_seen <= strobe_valid;
      if (strobe_valid) begin
        write_count <= write_next;
        write_gray <= write_next ^ (write_next >> 1);
        write_select <= {write_select[6:0], write_select[7]};
      end else begin
        write_select <= 8'd1;
      end
    end
  end

  // entries, written directly by the strobe
  logic [7:0] entry [8];

  always_ff @(posedge strobe_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (strobe_valid && strobe_rst_n && write_select[i]) begin
        entry[i] <= strobe_data;
      end
    end
  end

  // entry generations, flipped by every write
  logic [7:0] entry_generation;

  always_ff @(posedge strobe_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!strobe_rst_n) begin
        entry_generation[i] <= 1'b0;
      end else if (strobe_valid && write_select[i]) begin
        entry_generation[i] <= ~entry_generation[i];
      end
    end
  end

  // write count into the core clock
  logic [3:0] synced_gray;

  for (genvar g = 0; g < 4; g++) begin : g_pointer_sync
    ldb_sync2 u_pointer_sync (
      .clk(clk),
      .d(write_gray[g]),
      .q(synced_gray[g])
    );
  end

  // read
  logic       reading;
  logic [3:0] read_count;
  logic [3:0] read_index;

  assign read_index = reading ? read_count + 4'd1 : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_count <= 4'd0;
    end else begin
      reading <= read;
      if (read) begin
        read_count <= read_index;
      end
    end
  end

  // The generation bit is taken with the data word, so the same count check
  // qualifies both.
  logic read_generation;

  always_ff @(posedge clk) begin
    if (read) begin
      read_data <= entry[read_index[2:0]];
      read_generation <= entry_generation[read_index[2:0]];
    end
  end

  // pointer check, one cycle behind the read
  logic [3:0] seen_count;
  logic [3:0] checked_index;
  logic       checking;
  logic [3:0] lead;
  logic       lead_slip;

  always_ff @(posedge clk) begin
    seen_count[3] <= synced_gray[3];
    seen_count[2] <= ^synced_gray[3:2];
    seen_count[1] <= ^synced_gray[3:1];
    seen_count[0] <= ^synced_gray[3:0];
    checked_index <= read_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= read & check;
    end
  end

  // The count seen at a read is two to three core cycles old, so up to three
  // more beats may have landed since. A beat counts as safe only while the
  // writer leads it by one to five, which keeps its entry clear of a rewrite.
  assign lead = seen_count - checked_index - 4'd1;
  assign lead_slip = lead[3] | (lead[2] & (lead[1] | lead[0]));

  // generation check
  logic [7:0] last_generation;
  logic [7:0] generation_known;
  logic [2:0] checked_entry;
  logic       unchanged;
  logic       beat_slip;

  assign checked_entry = checked_index[2:0];
  assign unchanged = generation_known[checked_entry] & (read_generation == last_generation[checked_entry]);
  assign beat_slip = lead_slip | unchanged;

  always_ff @(posedge clk) begin
    if (reading) begin
      last_generation[checked_entry] <= read_generation;
    end
  end

  // live slip bit, one burst at a time
  logic burst_end;
  logic burst_slip;

  assign burst_end = checking & (checked_index[1:0] == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n || !domain_rst_n) begin
      burst_slip <= 1'b0;
      slip <= 1'b0;
    end else if (checking) begin
      if (checked_index[1:0] == 2'd0) begin
        burst_slip <= beat_slip;
      end else begin
        burst_slip <= burst_slip | beat_slip;
      end
      if (burst_end) begin
        slip <= burst_slip | beat_slip;
      end
    end
  end

  // known generations
  logic slip_found;

  always_ff @(posedge clk) begin
    if (!rst_n || !domain_rst_n) begin
      slip_found <= 1'b0;
    end else begin
      slip_found <= burst_end & (burst_slip | beat_slip);
    end
  end

  // A slipped burst can leave entries written but never read, or written after
  // their read, so every entry counts as unknown until its next checked read.
  // Both resets do the same, because a strobe that was idle through its reset
  // keeps its generation bits.
  always_ff @(posedge clk) begin
    if (!rst_n || !domain_rst_n || slip_found) begin
      generation_known <= 8'd0;
    end else if (reading) begin
      generation_known[checked_entry] <= checking;
    end
  end

endmodule
