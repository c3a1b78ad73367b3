package mvs_pkg;

  // engine size
  localparam int LANES = 2;
  localparam int VIEWS = 3;
  localparam int CANDIDATES = 7;
  localparam int WINDOW_SAMPLES = 25;
  localparam int VIEW_CYCLES = (WINDOW_SAMPLES + LANES - 1) / LANES;
  localparam int NOMINAL_PIXEL_CYCLES = CANDIDATES * VIEWS * VIEW_CYCLES;
  localparam int PIPE_LIMIT = 22;
  localparam int SCAN_CHAINS = 8;

  // tile geometry
  localparam int REF_SIZE = 34;
  localparam int MAP_SIZE = 32;
  localparam int INTERIOR = 30;
  localparam int SRC_ROWS = 64;
  localparam int SRC_COLS = 128;
  localparam int PASS_PIXELS = 450;

  // hypothesis fields
  localparam int HYP_BITS = 64;
  localparam int PLANE_BITS = 52;
  localparam int COST_BITS = 12;
  localparam int VIEW_COST_BITS = 11;

  // tile stream segments
  localparam logic [2:0] SEG_REF = 3'd0;
  localparam logic [2:0] SEG_VIEW0 = 3'd1;
  localparam logic [2:0] SEG_VIEW1 = 3'd2;
  localparam logic [2:0] SEG_VIEW2 = 3'd3;
  localparam logic [2:0] SEG_HYP = 3'd4;
  localparam int REF_BEATS = 85;
  localparam int VIEW_BEATS = 512;
  localparam int HYP_BEATS = 512;

  // register map
  localparam logic [15:0] REG_CTRL = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_ITER_HALVES = 16'h0008;
  localparam logic [15:0] REG_SEED = 16'h000C;
  localparam logic [15:0] REG_PERTURB = 16'h0010;
  localparam logic [15:0] REG_PERF_START = 16'h0014;
  localparam logic [15:0] REG_PERF_CYCLES = 16'h0018;
  localparam logic [15:0] REG_RUN_CYCLES = 16'h001C;
  localparam logic [15:0] REG_ID = 16'h0020;
  localparam logic [15:0] REG_VIEW_BASE = 16'h0100;
  localparam logic [15:0] REG_VIEW_STRIDE = 16'h0040;
  localparam logic [31:0] ENGINE_ID = 32'h4D56_5301;

  // register defaults
  localparam logic [7:0] DEFAULT_ITER_HALVES = 8'd2;
  localparam logic [31:0] DEFAULT_SEED = 32'h0000_0001;
  localparam logic [15:0] DEFAULT_PERTURB = 16'h6082;
  localparam logic [8:0] DEFAULT_PERF_START = 9'd100;
  localparam logic [23:0] UNIT_Q16 = 24'h01_0000;

endpackage
