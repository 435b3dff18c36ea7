// MPR read words: status, eye results and map words, five cycles after the request

module ldb_mpr_readback
  import ldb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            mpr_rd,
  input  logic [11:0]                     mpr_addr,

  // map reads
  output logic                            map_host_read,
  output logic                            map_dram_read,
  output logic [5:0]                      map_row,
  input  logic [MAP_WIDTH-1:0]            host_row,
  input  logic [MAP_WIDTH-1:0]            dram_row,

  // register sources
  input  logic [DQS_PER_NIBBLE-1:0][30:0] host_result,
  input  logic [DQS_PER_NIBBLE-1:0][30:0] dram_result,
  input  logic                            host_slip,
  input  logic                            dram_slip,
  input  logic                            train_busy,
  input  logic                            train_done,

  output logic [31:0]                     mpr_word
);

  localparam logic [1:0] SPACE_REGISTERS = 2'd0;
  localparam logic [1:0] SPACE_HOST_MAP = 2'd1;
  localparam logic [1:0] SPACE_DRAM_MAP = 2'd2;
  localparam logic [1:0] SPACE_NONE = 2'd3;

  // request pipeline
  logic [4:1]  read_stage;
  logic [1:0]  request_space;
  logic [8:0]  request_offset;
  logic [1:0]  space_stage [4:2];
  logic [3:0]  index_stage [4:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[3:1], mpr_rd};
    end
  end

  always_ff @(posedge clk) begin
    request_space <= mpr_addr[11:10];
    request_offset <= mpr_addr[8:0];
    space_stage[2] <= request_space;
    index_stage[2] <= request_offset[3:0];
    space_stage[3] <= space_stage[2];
    index_stage[3] <= index_stage[2];
    space_stage[4] <= space_stage[3];
    index_stage[4] <= index_stage[3];
  end

  // map access
  assign map_host_read = read_stage[1] & (request_space == SPACE_HOST_MAP);
  assign map_dram_read = read_stage[1] & (request_space == SPACE_DRAM_MAP);
  assign map_row = request_offset[8:3];

  // map word select
  logic [MAP_WIDTH-1:0] selected_row;
  logic [31:0]          map_word;

  assign selected_row = (space_stage[3] == SPACE_HOST_MAP) ? host_row : dram_row;

  always_ff @(posedge clk) begin
    if (space_stage[3] == SPACE_NONE) begin
      map_word <= '0;
    end else begin
      map_word <= selected_row[32*index_stage[3][2:0] +: 32];
    end
  end

  // status spare bit, rewired to a flop by a metal change
  logic status_spare;

  (* keep *) TIELOx1_ASAP7_75t_R u_status_spare_tie (.L(status_spare));

  // register word
  logic [31:0] register_word;

  always_comb begin
    case (index_stage[4])
      4'd0: register_word = {27'd0, train_done, train_busy, status_spare, dram_slip, host_slip};
      4'd1: register_word = {1'b0, host_result[0]};
      4'd2: register_word = {1'b0, host_result[1]};
      4'd3: register_word = {1'b0, host_result[2]};
      4'd4: register_word = {1'b0, host_result[3]};
      4'd5: register_word = {1'b0, dram_result[0]};
      4'd6: register_word = {1'b0, dram_result[1]};
      4'd7: register_word = {1'b0, dram_result[2]};
      4'd8: register_word = {1'b0, dram_result[3]};
      default: register_word = '0;
    endcase
  end

  // returned word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mpr_word <= '0;
    end else if (read_stage[4]) begin
      if (space_stage[4] == SPACE_REGISTERS) begin
        mpr_word <= register_word;
      end else begin
        mpr_word <= map_word;
      end
    end
  end

endmodule
