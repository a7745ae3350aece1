package bfe_pkg;

  // sizing
  localparam int LANES = 8;
  localparam int STEPS = 64 / LANES;
  localparam int STEP_BITS = $clog2(STEPS);
  localparam int MACROS_PER_BANK = 8 / LANES;
  localparam int BANK_WORDS = 2048 / LANES;
  localparam int BANK_ADDR_BITS = $clog2(BANK_WORDS);
  localparam int ACC_BANKS = 8;

  // edges from a grant to its accumulator bank, one more than the registers from the completion register to
  // the slice's read address register, so that the last write lands one edge ahead of the first read
  localparam int WRITE_DELAY = 6;

  // packet fields
  localparam int BITSTRING_BITS = 256;
  localparam int QUARTER_BITS = 64;
  localparam int SET_BITS = 5;
  localparam int ENTROPY_BITS = 20;
  localparam int HANDLE_BITS = 16;
  localparam int NEIGHBOR_BITS = 8;
  localparam int NEIGHBORS = 256;
  localparam int RECORD_BITS = 64;
  localparam int SELECT_BITS = 6;

  // bit-index table entry: four candidates and a count
  localparam int ENTRY_BITS = 34;

  // configuration ring frame, header word
  localparam int RING_BITS = 32;
  localparam int HDR_RESPONSE = 31;
  localparam int HDR_WRITE = 30;
  localparam int HDR_NODE_LSB = 27;
  localparam int HDR_TABLE = 26;
  localparam int HDR_ADDR_LSB = 15;
  localparam int HDR_CHUNK_LSB = 12;
  localparam int HDR_STATUS_LSB = 2;
  localparam int HDR_HIGH_LSB = 0;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_CORE_RESET = 2'd1;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;

  localparam logic [2:0] NODE_TOP = 3'd0;

endpackage
