package vpu_pkg;

  // register file depth, shared by the lane slices and the exponent file:
  // the sixteen entries of the lane's register-file slice
  parameter int VRF_ENTRIES = 16;

  parameter int LANES = 16;
  parameter int REG_INDEX_WIDTH = 5;
  parameter int ACC_WIDTH = 40;
  parameter int PRODUCT_WIDTH = 33;
  parameter int EXP_WIDTH = 8;
  parameter int SPINE_EXP_WIDTH = 12;
  parameter int SHIFT_LIMIT = 40;

  // operation word fields
  parameter int OPCODE_LSB = 0;
  parameter int VD_LSB = 4;
  parameter int VA_LSB = 9;
  parameter int VB_LSB = 14;
  parameter int CONJ_BIT = 19;
  parameter int NEG_BIT = 20;
  parameter int RESTART_BIT = 21;
  parameter int THRESHOLD_LSB = 24;
  parameter int SYMMETRIC_BIT = 30;
  parameter int LD_EN_BIT = 32;
  parameter int VL_LSB = 33;
  parameter int ST_EN_BIT = 40;
  parameter int VS_LSB = 41;

  // opcodes
  parameter logic [3:0] OP_NOP = 4'd0;
  parameter logic [3:0] OP_CMUL = 4'd1;
  parameter logic [3:0] OP_CMAC = 4'd2;
  parameter logic [3:0] OP_ACCLD = 4'd3;
  parameter logic [3:0] OP_ACCRD = 4'd4;
  parameter logic [3:0] OP_ACCCLR = 4'd5;
  parameter logic [3:0] OP_CFG = 4'd6;

  // configuration defaults and limits
  parameter int THRESHOLD_DEFAULT = 32;
  parameter int THRESHOLD_MIN = 16;
  parameter int THRESHOLD_MAX = 32;

  // status bits
  parameter int STATUS_SAT_BIT = 8;
  parameter int STATUS_OVERFLOW_BIT = 9;
  parameter int STATUS_UNDERFLOW_BIT = 10;
  parameter int STATUS_ERROR_BIT = 11;
  parameter logic [15:0] STATUS_RESET = 16'h0080;

endpackage
