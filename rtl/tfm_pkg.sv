// ==============================================================================
// tfm_pkg.sv                   Shared types and constants
// ==============================================================================

package tfm_pkg;

  // Configuration set
  typedef struct packed {
    logic        [15:0] pitch;
    logic        [15:0] speed;
    logic        [15:0] rate;
    logic signed [15:0] x0;
    logic signed [15:0] z0;
    logic signed [15:0] dx;
    logic signed [15:0] dz;
    logic        [7:0]  nx;
    logic        [7:0]  nz;
  } config_t;

  localparam config_t CONFIG_DEFAULT = '{
    pitch : 16'd600,
    speed : 16'd5900,
    rate  : 16'd12800,
    x0    : -16'sd2400,
    z0    : 16'sd2000,
    dx    : 16'sd300,
    dz    : 16'sd300,
    nx    : 8'd15,
    nz    : 8'd15
  };

  // Register map
  localparam logic [9:0] ADDR_IDENT  = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_COMMIT = 10'h002;
  localparam logic [9:0] ADDR_PITCH  = 10'h010;
  localparam logic [9:0] ADDR_SPEED  = 10'h011;
  localparam logic [9:0] ADDR_RATE   = 10'h012;
  localparam logic [9:0] ADDR_X0     = 10'h013;
  localparam logic [9:0] ADDR_Z0     = 10'h014;
  localparam logic [9:0] ADDR_DX     = 10'h015;
  localparam logic [9:0] ADDR_DZ     = 10'h016;
  localparam logic [9:0] ADDR_NX     = 10'h017;
  localparam logic [9:0] ADDR_NZ     = 10'h018;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_SCAN         = 4'b0010;
  localparam logic [3:0] IR_MBIST_RUN    = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;

  // Frame geometry
  localparam int ELEMENTS    = 16;
  localparam int PAIRS       = 8;
  localparam int PIXEL_PAIRS = ELEMENTS * ELEMENTS;

  // Sizes by depth, the samples of one A-scan (256 or 512)
  function automatic int beats(input int depth);
    return ELEMENTS * depth;
  endfunction

  function automatic int beat_bits(input int depth);
    return $clog2(beats(depth));
  endfunction

  function automatic int chunk_bits(input int depth);
    return $clog2(depth / 16);
  endfunction

  function automatic int words(input int depth);
    return 2 * depth;
  endfunction

  function automatic int word_bits(input int depth);
    return $clog2(words(depth));
  endfunction

  // A leg in 1/8 samples saturates one below 8 DEPTH, and a pair delay is
  // the sum of two legs
  function automatic int leg_bits(input int depth);
    return $clog2(8 * depth);
  endfunction

  function automatic int delay_bits(input int depth);
    return leg_bits(depth) + 1;
  endfunction

  // Cycles from the frame start edge to pixel 0, two slots of the
  // PIXEL_PAIRS pairs of a pixel plus the datapath
  function automatic int frame_offset(input int lanes);
    return 2 * (PIXEL_PAIRS / lanes) + 16;
  endfunction

endpackage
