package dtg_pkg;

  // sizing
  localparam int ROWS = 64;
  localparam int COLS = 512;
  localparam int SLICES = 4;
  localparam int SLICE_COLS = COLS / SLICES;
  localparam int BEATS_PER_COLUMN = ROWS / 8;
  localparam int COUNT_MACROS = ROWS / 16;

  // partition timing
  localparam int PRE_LEAD = 2;
  localparam int RDO_LAT = 6;
  localparam int INIT_CYCLES = 160;

  // register ring
  localparam int RING_BITS = 128;
  localparam int FIFO_DEPTH = 32;

  // command opcodes
  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_WRITE_REG = 4'd1;
  localparam logic [3:0] OP_MASK_WRITE = 4'd2;
  localparam logic [3:0] OP_LOG_READ = 4'd3;
  localparam logic [3:0] OP_CLEAR = 4'd4;

  // register numbers
  localparam logic [11:0] REG_REFERENCE = 12'd0;
  localparam logic [11:0] REG_SCALE = 12'd1;
  localparam logic [11:0] REG_THRESHOLD = 12'd2;
  localparam logic [11:0] REG_DEPTH = 12'd3;
  localparam logic [11:0] REG_DURATION = 12'd4;
  localparam logic [11:0] REG_DENSITY_SHIFT = 12'd5;

  // reset values
  localparam logic [15:0] RESET_REFERENCE = 16'h0000;
  localparam logic [15:0] RESET_SCALE = 16'h0100;
  localparam logic [7:0] RESET_THRESHOLD = 8'd255;
  localparam logic [4:0] RESET_DEPTH = 5'd4;
  localparam logic [7:0] RESET_DURATION = 8'd0;
  localparam logic [2:0] RESET_DENSITY_SHIFT = 3'd0;

endpackage
