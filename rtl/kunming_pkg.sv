package kunming_pkg;

  // redundancy modes
  localparam logic [1:0] MODE_INDEPENDENT = 2'd0;
  localparam logic [1:0] MODE_DUAL = 2'd1;
  localparam logic [1:0] MODE_TRIPLE = 2'd2;

  // retire bundle fields
  localparam int BUNDLE_W = 104;
  localparam int B_VALID = 103;
  localparam int B_UNCACHED = 102;
  localparam int B_PC_HI = 101;
  localparam int B_PC_LO = 72;
  localparam int B_RD_HI = 71;
  localparam int B_RD_LO = 68;
  localparam int B_VALUE_HI = 67;
  localparam int B_VALUE_LO = 36;
  localparam int B_DATA_HI = 35;
  localparam int B_DATA_LO = 4;
  localparam int B_STRB_HI = 3;
  localparam int B_STRB_LO = 0;

  // store-queue entry fields
  localparam int SQ_ENTRY_W = 69;
  localparam int Q_PARITY = 68;
  localparam int Q_STRB_HI = 67;
  localparam int Q_STRB_LO = 64;
  localparam int Q_DATA_HI = 63;
  localparam int Q_DATA_LO = 32;
  localparam int Q_ADDR_HI = 31;
  localparam int Q_ADDR_LO = 0;

  // read request kinds
  localparam logic [1:0] READ_ILINE = 2'd0;
  localparam logic [1:0] READ_DLINE = 2'd1;
  localparam logic [1:0] READ_WORD = 2'd2;

  // shadow state, word 0 is the pc and word n is xn
  localparam int STATE_W = 512;
  localparam int SHADOW_CODE_W = 39;

  // memory map
  localparam logic [31:0] IO_BASE = 32'h8000_0000;
  localparam logic [31:0] GPIO_BASE = 32'hFFFF_F000;

endpackage
