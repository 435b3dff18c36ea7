// Global control words and forwarding of control-word writes to the partitions.
//
// A decoded CW write updates the global words in the next cycle, in time for
// the first command of any frame that starts after the CW frame. Writes to a
// partition register, to the broadcast range and to the global words that the
// partitions keep (seed and rank delays) leave on the ctl_cw bus from one
// register per partition.
module ldb_cw_file
  import ldb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           cmd_cw_wr,
  input  logic [15:0]                    cmd_payload,

  output logic [4:0]                     write_latency,
  output logic [4:0]                     read_latency,
  output logic [2:0]                     train_mode,
  output logic                           train_write,
  output logic [3:0][2:0]                rank_delay,

  output logic [NIBBLES-1:0]             ctl_cw_we,
  output logic [NIBBLES-1:0][5:0]        ctl_cw_addr,
  output logic [NIBBLES-1:0][7:0]        ctl_cw_data
);

  logic [7:0] address;
  logic [7:0] data;
  logic       forwarded_global;
  logic       global_space;
  logic       broadcast;
  logic [2:0] mode_written;

  assign address = cmd_payload[15:8];
  assign data = cmd_payload[7:0];

  // Address decode
  // Partition n owns 0x20 + 0x20n to 0x3F + 0x20n, so address bits 7:5 equal
  // n + 1, and 0xE0 to 0xFF (bits 7:5 all set) reaches every partition.
  assign global_space = (address[7:5] == 3'd0);
  assign broadcast = (address[7:5] == CW_BROADCAST[7:5]);
  assign forwarded_global = (address >= CW_SEED0) & (address < CW_RANK_DELAY0 + 8'd4);

  // Modes 6 and 7 are not defined, so they are stored as 0 and end a sweep.
  assign mode_written = (data[2:0] > MODE_HWL) ? MODE_NONE : data[2:0];

  // Global words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_latency <= WL_RESET;
      read_latency <= RL_RESET;
      train_mode <= MODE_NONE;
      rank_delay <= '0;
    end else if (cmd_cw_wr) begin
      if (address == CW_WL) begin
        write_latency <= data[4:0];
      end
      if (address == CW_RL) begin
        read_latency <= data[4:0];
      end
      if (address == CW_TRAIN) begin
        train_mode <= mode_written;
      end
      for (int r = 0; r < 4; r++) begin
        if (address == CW_RANK_DELAY0 + 8'(r)) begin
          rank_delay[r] <= data[2:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_write <= 1'b0;
    end else begin
      train_write <= cmd_cw_wr & (address == CW_TRAIN);
    end
  end

  // Partition write bus, one register set per partition
  // The keep attribute stops synthesis from merging the copies, so that the
  // flow can place each set next to its partition.
  for (genvar n = 0; n < NIBBLES; n++) begin : g_forward
    logic selected;

    assign selected = (address[7:5] == 3'(n + 1)) | broadcast | forwarded_global;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ctl_cw_we[n] <= 1'b0;
        ctl_cw_addr[n] <= 6'd0;
        ctl_cw_data[n] <= 8'd0;
      end else begin
        ctl_cw_we[n] <= cmd_cw_wr & selected;
        if (cmd_cw_wr) begin
          ctl_cw_addr[n] <= {global_space, address[4:0]};
          ctl_cw_data[n] <= data;
        end
      end
    end
  end

endmodule
