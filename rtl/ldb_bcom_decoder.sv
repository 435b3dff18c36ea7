// BCOM input registers and frame decoder.
//
// BCOM, BODT and BCKE are registered at the west edge, and a small counter
// tracks the payload cycles of the frame in progress. The cycle after a
// frame's last cycle carries one decoded command with its payload, so every
// command leaves here one cycle after the frame ends at the port. A cycle
// with BCKE low or the chip reset asserted drops the frame in progress.
module ldb_bcom_decoder
  import ldb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic [3:0]         bcom_cmd,
  input  logic               bcom_odt,
  input  logic               bcom_cke,

  output logic               cmd_wr,
  output logic               cmd_rd,
  output logic               cmd_mpr_rd,
  output logic               cmd_cw_wr,
  output logic [15:0]        cmd_payload,

  output logic [NIBBLES-1:0] ctl_odt
);

  logic [3:0]  bcom_in;
  logic        odt_in;
  logic        cke_in;
  logic [11:0] bcom_history;
  logic [2:0]  remaining;
  logic [2:0]  opcode;
  logic [2:0]  start_opcode;
  logic [2:0]  payload_cycles;
  logic        frame_start;
  logic        frame_end;

  // West-edge input registers
  // These take no reset. A frame whose first cycle is sampled together with
  // the first rst_n high must still reach the decoder, and the registered
  // reset is low at that edge.
  always_ff @(posedge clk) begin
    bcom_in <= bcom_cmd;
    odt_in <= bcom_odt;
    cke_in <= bcom_cke;
  end

  // Payload history
  always_ff @(posedge clk) begin
    bcom_history <= {bcom_history[7:0], bcom_in};
  end

  // Frame length
  assign start_opcode = bcom_in[2:0];

  always_comb begin
    case (start_opcode)
      OP_WR: payload_cycles = 3'd1;
      OP_RD: payload_cycles = 3'd1;
      OP_MPR_RD: payload_cycles = 3'd3;
      OP_CW_WR: payload_cycles = 3'd4;
      default: payload_cycles = 3'd0;
    endcase
  end

  assign frame_start = cke_in & bcom_in[3] & (remaining == 3'd0);
  assign frame_end = cke_in & (remaining == 3'd1);

  // Frame tracking
  always_ff @(posedge clk) begin
    if (!rst_n || !cke_in) begin
      remaining <= 3'd0;
    end else if (frame_start) begin
      remaining <= payload_cycles;
    end else if (remaining != 3'd0) begin
      remaining <= remaining - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      opcode <= start_opcode;
    end
  end

  // Decoded command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_wr <= 1'b0;
      cmd_rd <= 1'b0;
      cmd_mpr_rd <= 1'b0;
      cmd_cw_wr <= 1'b0;
    end else begin
      cmd_wr <= frame_end & (opcode == OP_WR);
      cmd_rd <= frame_end & (opcode == OP_RD);
      cmd_mpr_rd <= frame_end & (opcode == OP_MPR_RD);
      cmd_cw_wr <= frame_end & (opcode == OP_CW_WR);
    end
  end

  // The payload nibbles are the last four BCOM cycles, first nibble highest.
  always_ff @(posedge clk) begin
    cmd_payload <= {bcom_history, bcom_in};
  end

  // Termination request, one register per partition
  // The keep attribute stops synthesis from merging the copies, so that the
  // flow can place each one next to its partition.
  for (genvar n = 0; n < NIBBLES; n++) begin : g_odt
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ctl_odt[n] <= 1'b0;
      end else begin
        ctl_odt[n] <= odt_in;
      end
    end
  end

endmodule
