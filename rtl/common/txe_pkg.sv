// Dezful-TXE shared constants and flit fields
package txe_pkg;

  // Combine lanes per port, set from the first synthesis count
  localparam int LANES = 1;

  // Bus widths
  localparam int FLIT_W = 128;
  localparam int KEY_W = 7;
  localparam int INDEX_W = 12;
  localparam int SEQ_W = 32;
  localparam int TAG_W = 6;
  localparam int FLAG_W = 64;
  localparam int BANKS = 4;
  localparam int BANK_ADDR_W = 8;
  localparam int WORD_W = 64;

  // Sizes
  localparam int FIFO_DEPTH = 8;
  localparam int STAGE_DEPTH = 8;
  localparam int CREDITS = 4;
  localparam int TAGS = 64;
  localparam int KEYS = 128;
  localparam int ACC_ELEMENTS = 2048;
  localparam int ACC_FLITS = 256;
  localparam int INIT_CYCLES = 128;

  // Dispatch header fields
  localparam int DH_LEN_LO = 0;
  localparam int DH_LEN_HI = 3;
  localparam int DH_KEY_LO = 4;
  localparam int DH_KEY_HI = 10;
  localparam int DH_TOKEN_LO = 16;
  localparam int DH_TOKEN_HI = 31;
  localparam int DH_WEIGHT_LO = 32;
  localparam int DH_WEIGHT_HI = 47;
  localparam int DH_INDEX_LO = 48;
  localparam int DH_INDEX_HI = 59;
  localparam int DH_SEQ_LO = 64;
  localparam int DH_SEQ_HI = 95;
  localparam int DH_TAG_LO = 96;
  localparam int DH_TAG_HI = 101;

  // Return header fields
  localparam int RH_LEN_LO = 0;
  localparam int RH_LEN_HI = 3;
  localparam int RH_PHASE_LO = 4;
  localparam int RH_PHASE_HI = 5;
  localparam int RH_BASE_LO = 8;
  localparam int RH_BASE_HI = 15;
  localparam int RH_KEY_LO = 16;
  localparam int RH_KEY_HI = 22;
  localparam int RH_TOKEN_LO = 32;
  localparam int RH_TOKEN_HI = 47;
  localparam int RH_WEIGHT_LO = 48;
  localparam int RH_WEIGHT_HI = 63;

  // Return phases
  localparam logic [1:0] PHASE_FIRST = 2'd0;
  localparam logic [1:0] PHASE_MIDDLE = 2'd1;
  localparam logic [1:0] PHASE_LAST = 2'd2;
  localparam logic [1:0] PHASE_ONLY = 2'd3;

  // Flag message fields
  localparam int FL_SEQ_LO = 0;
  localparam int FL_SEQ_HI = 31;
  localparam int FL_INDEX_LO = 32;
  localparam int FL_INDEX_HI = 43;
  localparam int FL_KEY_LO = 44;
  localparam int FL_KEY_HI = 50;
  localparam int FL_PORT_LO = 51;
  localparam int FL_PORT_HI = 52;
  localparam int FL_ERROR = 53;

  // FP32 quiet NaN used for every NaN result and for aborted sums
  localparam logic [31:0] FP32_QNAN = 32'h7FC0_0000;

  // Register map, byte addresses
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_RING = 12'h004;
  localparam logic [11:0] REG_INIT = 12'h008;
  localparam logic [11:0] REG_TADDR = 12'h00C;
  localparam logic [11:0] REG_TINDEX = 12'h010;
  localparam logic [11:0] REG_TSEQ = 12'h014;
  localparam logic [11:0] REG_TCMD = 12'h018;
  localparam logic [11:0] REG_STATUS = 12'h020;
  localparam logic [11:0] REG_OUTSTANDING = 12'h024;
  localparam logic [11:0] REG_COUNTER_BASE = 12'h100;

  // Table commands written to TCMD
  localparam logic [1:0] TCMD_READ = 2'd1;
  localparam logic [1:0] TCMD_WRITE = 2'd2;

endpackage
