package dce_pkg;

  // sizing
  localparam int TILE_OUTPUTS = 2;
  localparam int TILES = 4;
  localparam int BANKS = 8;
  localparam int GENERATORS = 4;
  localparam int CHANNELS = 16;

  // memories
  localparam int BANK_WORDS = 256;
  localparam int BANK_ADDR_W = 8;
  localparam int HALF_WORDS = 128;
  localparam int ACT_W = 128;
  localparam int WGT_W = 64;
  localparam int WGT_ADDR_W = 8;
  localparam int PSUM_W = 32;
  localparam int PSUM_ADDR_W = 7;

  // streams
  localparam int RES_W = 64;
  localparam int TILE_RES_W = 8 * TILE_OUTPUTS;

  // layer
  localparam int TAPS = 27;
  localparam int TAP_W = 5;
  localparam int VOXEL_W = 8;
  localparam int EXTENT_W = 5;
  localparam int WORDS_PER_TAP = 4;
  localparam int WORDS_PER_LAYER = TAPS * WORDS_PER_TAP;

  // a sweep shorter than this is padded with idle steps
  localparam int MIN_SWEEP = 8;

  // dilation codes
  localparam logic [1:0] DIL_1 = 2'd0;
  localparam logic [1:0] DIL_2 = 2'd1;
  localparam logic [1:0] DIL_4 = 2'd2;

  // activation half codes
  localparam logic [1:0] HALF_LOW = 2'd0;
  localparam logic [1:0] HALF_HIGH = 2'd1;
  localparam logic [1:0] HALF_BOTH = 2'd2;

  // slot states, Gray coded for the status crossing
  localparam logic [1:0] SLOT_FREE = 2'b00;
  localparam logic [1:0] SLOT_LOADING = 2'b01;
  localparam logic [1:0] SLOT_READY = 2'b11;
  localparam logic [1:0] SLOT_RUNNING = 2'b10;

  // register port
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CMD = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_DONE = 8'h03;
  localparam logic [7:0] REG_SLOT0 = 8'h10;
  localparam logic [7:0] REG_SLOT1 = 8'h18;
  localparam logic [2:0] SLOT_SHAPE = 3'd0;
  localparam logic [2:0] SLOT_MODE = 3'd1;
  localparam logic [2:0] SLOT_QMUL01 = 3'd2;
  localparam logic [2:0] SLOT_QMUL23 = 3'd3;
  localparam logic [2:0] SLOT_QSHIFT = 3'd4;
  localparam logic [31:0] ENGINE_ID = 32'h4843_4501;

  // commands
  localparam logic [1:0] OP_LOAD = 2'd1;
  localparam logic [1:0] OP_START = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  // access responses
  localparam logic [31:0] RESP_OK = 32'd0;
  localparam logic [31:0] RESP_CORE_RESET = 32'd1;
  localparam logic [31:0] RESP_ILLEGAL = 32'd2;
  localparam logic [31:0] RESP_STATE = 32'd3;
  localparam logic [31:0] RESP_ADDRESS = 32'd4;

  // scan chains
  localparam int SCAN_CHAINS = 13;
  localparam int TILE_CHAINS = 2;
  localparam int BANK_CHAINS = 2;

endpackage
