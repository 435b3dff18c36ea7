package ldb_pkg;

  // partition size
  parameter int EYE_LANES = 4;

  // row geometry
  parameter int NIBBLES = 6;
  parameter int DQS_PER_NIBBLE = 4;
  parameter int PHASE_STEPS = 64;
  parameter int VREF_STEPS = 64;
  parameter int MAP_WIDTH = DQS_PER_NIBBLE * PHASE_STEPS;

  // BCOM opcodes
  parameter logic [2:0] OP_WR = 3'd1;
  parameter logic [2:0] OP_RD = 3'd2;
  parameter logic [2:0] OP_MPR_RD = 3'd3;
  parameter logic [2:0] OP_CW_WR = 3'd4;

  // training modes
  parameter logic [2:0] MODE_NONE = 3'd0;
  parameter logic [2:0] MODE_MREP = 3'd1;
  parameter logic [2:0] MODE_MRD = 3'd2;
  parameter logic [2:0] MODE_MWD = 3'd3;
  parameter logic [2:0] MODE_DWL = 3'd4;
  parameter logic [2:0] MODE_HWL = 3'd5;

  // global control words
  parameter logic [7:0] CW_WL = 8'h00;
  parameter logic [7:0] CW_RL = 8'h01;
  parameter logic [7:0] CW_TRAIN = 8'h02;
  parameter logic [7:0] CW_SEED0 = 8'h04;
  parameter logic [7:0] CW_RANK_DELAY0 = 8'h08;
  parameter logic [7:0] CW_BROADCAST = 8'hE0;
  parameter logic [4:0] REG_STROBE_RESET = 5'd7;

  // control-word reset values
  parameter logic [4:0] WL_RESET = 5'd12;
  parameter logic [4:0] RL_RESET = 5'd14;
  parameter logic [31:0] SEED_RESET = 32'h0000_0001;

  // partition code index within a rank
  parameter int CODE_MDQS = 0;
  parameter int CODE_MDQ = 1;
  parameter int CODE_DRAM_DESKEW = 2;
  parameter int CODE_DRAM_VREF = 3;
  parameter int CODE_HOST_DQ = 4;
  parameter int CODE_HOST_DESKEW = 5;
  parameter int CODE_HOST_VREF = 6;

  // pipeline offsets from the window's first cycle
  parameter int CTL_LEAD = 3;
  parameter int FIFO_READ_OFFSET = 4;
  parameter int OUT_OFFSET = 7;

endpackage
