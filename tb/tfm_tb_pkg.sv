// ==============================================================================
// tfm_tb_pkg.sv                Testbench types and imaging reference
// ==============================================================================

package tfm_tb_pkg;

  // ----------------------------------------------------------------------------
  // Configuration set
  // ----------------------------------------------------------------------------

  // Word i is the register at address 0x010 + i
  typedef logic [8:0][15:0] config_set;

  localparam int CFG_PITCH = 0;
  localparam int CFG_SPEED = 1;
  localparam int CFG_RATE  = 2;
  localparam int CFG_X0    = 3;
  localparam int CFG_Z0    = 4;
  localparam int CFG_DX    = 5;
  localparam int CFG_DZ    = 6;
  localparam int CFG_NX    = 7;
  localparam int CFG_NZ    = 8;

  localparam logic [9:0] ADDR_IDENT  = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_COMMIT = 10'h002;
  localparam logic [9:0] ADDR_CONFIG = 10'h010;

  // ----------------------------------------------------------------------------
  // Part under test
  // ----------------------------------------------------------------------------

`ifdef TFM_DEEP
  localparam int          DEPTH        = 512;
  localparam logic [15:0] IDENT_VALUE  = 16'h7F41;
  localparam logic [31:0] IDCODE_VALUE = 32'h10F32001;
  localparam string       CASE_FOLDER  = "tests/cases/deep/";
  localparam string       DEEP_CASES [3] = '{"deep_25", "deep_40", "deep_50"};
`elsif TFM_SQUARE
  localparam int          DEPTH        = 256;
  localparam logic [15:0] IDENT_VALUE  = 16'h7F51;
  localparam logic [31:0] IDCODE_VALUE = 32'h10F33001;
  localparam string       CASE_FOLDER  = "tests/cases/";
`else
  localparam int          DEPTH        = 256;
  localparam logic [15:0] IDENT_VALUE  = 16'h7F34;
  localparam logic [31:0] IDCODE_VALUE = 32'h40F31001;
  localparam string       CASE_FOLDER  = "tests/cases/";
`endif

  // Capture, macro words and arithmetic limits of the depth
  localparam int     BEATS      = 16 * DEPTH;
  localparam int     CHUNKS     = DEPTH / 16;
  localparam int     WORDS      = 2 * DEPTH;
  localparam int     LEG_LIMIT  = 8 * DEPTH - 1;

  // Axis clamp of revision 4.0 and of the derivative, and the 16-bit clamp
  // and largest root of releases 1.0 to 3.0 at depth 256
  localparam longint AXIS_LIMIT   = 131071;
  localparam longint RELEASE_AXIS = 65535;
  localparam longint RELEASE_ROOT = 92680;

  // Sample indices inside the window, and the pair delays either side of
  // its two edges
  localparam int WINDOW_FIRST  = 8;
  localparam int WINDOW_LAST   = DEPTH - 2;
  localparam int EDGE_DELAY [4] = '{63, 64, 8 * WINDOW_LAST + 7, 8 * WINDOW_LAST + 8};

  function automatic config_set default_config();
    config_set values;
    values[CFG_PITCH] = 16'd600;
    values[CFG_SPEED] = 16'd5900;
    values[CFG_RATE]  = 16'd12800;
    values[CFG_X0]    = 16'hF6A0;
    values[CFG_Z0]    = 16'd2000;
    values[CFG_DX]    = 16'd300;
    values[CFG_DZ]    = 16'd300;
    values[CFG_NX]    = 16'd15;
    values[CFG_NZ]    = 16'd15;
    return values;
  endfunction

  // Bits that each register keeps
  function automatic logic [15:0] config_mask(int index);
    return (index == CFG_NX || index == CFG_NZ) ? 16'h00FF : 16'hFFFF;
  endfunction

  function automatic int pixel_count(config_set values);
    return (int'(values[CFG_NX][7:0]) + 1) * (int'(values[CFG_NZ][7:0]) + 1);
  endfunction

  function automatic string config_text(config_set values);
    return $sformatf("PITCH %0d SPEED %0d RATE %0d X0 %0d Z0 %0d DX %0d DZ %0d NX %0d NZ %0d",
                     values[CFG_PITCH], values[CFG_SPEED], values[CFG_RATE],
                     $signed(values[CFG_X0]), $signed(values[CFG_Z0]),
                     $signed(values[CFG_DX]), $signed(values[CFG_DZ]),
                     values[CFG_NX][7:0], values[CFG_NZ][7:0]);
  endfunction

  // ----------------------------------------------------------------------------
  // Arithmetic
  // ----------------------------------------------------------------------------

  function automatic int samples_per_length(config_set values);
    longint unsigned quotient;
    if (values[CFG_SPEED] == 16'd0) return 65535;
    quotient = (64'd4096 * values[CFG_RATE]) / values[CFG_SPEED];
    return (quotient > 65535) ? 65535 : int'(quotient);
  endfunction

  function automatic longint unsigned square_root(longint unsigned value);
    longint unsigned root;
    longint unsigned place;
    root  = 0;
    place = 64'd1 << 62;
    while (place > value) place = place >> 2;
    while (place != 0) begin
      if (value >= root + place) begin
        value = value - (root + place);
        root  = (root >> 1) + place;
      end else begin
        root = root >> 1;
      end
      place = place >> 2;
    end
    return root;
  endfunction

  // Leg kinds: below the limit, exactly at it, saturated, and forced to the
  // limit by a clamped axis
  localparam int LEG_BELOW     = 0;
  localparam int LEG_AT_LIMIT  = 1;
  localparam int LEG_SATURATED = 2;
  localparam int LEG_CLAMPED   = 3;

  typedef struct {
    int     leg;
    int     kind;
    longint axis;
    longint radius;
  } leg_info;

  // Leg of element e with the 17-bit clamp and forced leg, or with the
  // 16-bit clamp of releases 1.0 to 3.0, which leaves a clamped leg
  // unforced. The axis is the larger distance before the clamp.
  function automatic leg_info leg_detail(longint x, longint z, int element, int pitch, int scale,
                                         bit release_clamp = 0);
    leg_info info;
    longint  dx;
    longint  dz;
    longint  ax;
    longint  az;
    longint  limit;
    bit      clamped;
    longint unsigned leg;
    limit = release_clamp ? RELEASE_AXIS : AXIS_LIMIT;
    dx = 2 * x - longint'(2 * element - 15) * pitch;
    dz = 2 * z;
    ax = (dx < 0) ? -dx : dx;
    az = (dz < 0) ? -dz : dz;
    info.axis = (ax > az) ? ax : az;
    clamped = (ax > limit) || (az > limit);
    if (ax > limit) ax = limit;
    if (az > limit) az = limit;
    info.radius = longint'(square_root(longint'(ax * ax + az * az)));
    leg         = (longint'(info.radius) * scale + (64'd1 << 17)) >> 18;
    info.kind   = clamped ? LEG_CLAMPED : (leg > LEG_LIMIT) ? LEG_SATURATED :
                  (leg == LEG_LIMIT) ? LEG_AT_LIMIT : LEG_BELOW;
    if (clamped && !release_clamp) leg = LEG_LIMIT;
    info.leg = (leg > LEG_LIMIT) ? LEG_LIMIT : int'(leg);
    return info;
  endfunction

  function automatic int leg_length(longint x, longint z, int element, int pitch, int scale,
                                    output int kind);
    leg_info info;
    info = leg_detail(x, z, element, pitch, scale);
    kind = info.kind;
    return info.leg;
  endfunction

  // Leg of the distances as they are, neither clamped nor saturated
  function automatic int geometric_leg(longint x, longint z, int element, int pitch, int scale);
    longint dx;
    longint dz;
    dx = 2 * x - longint'(2 * element - 15) * pitch;
    dz = 2 * z;
    return int'((square_root(longint'(dx * dx + dz * dz)) * scale + (64'd1 << 17)) >> 18);
  endfunction

  // Position of pixel n of a set
  function automatic void pixel_place(config_set values, int n, output longint x, output longint z);
    int columns;
    columns = int'(values[CFG_NX][7:0]) + 1;
    x = longint'($signed(values[CFG_X0])) + longint'(n % columns) * longint'($signed(values[CFG_DX]));
    z = longint'($signed(values[CFG_Z0])) + longint'(n / columns) * longint'($signed(values[CFG_DZ]));
  endfunction

  // D of pair (t, r) at pixel n
  function automatic int pair_delay(config_set values, int n, int transmit, int receive);
    longint x;
    longint z;
    int     scale;
    int     kind;
    pixel_place(values, n, x, z);
    scale = samples_per_length(values);
    return leg_length(x, z, transmit, int'(values[CFG_PITCH]), scale, kind) +
           leg_length(x, z, receive, int'(values[CFG_PITCH]), scale, kind);
  endfunction

  // ----------------------------------------------------------------------------
  // Pairs at the axis clamp
  // ----------------------------------------------------------------------------

  // Counts of a set against the 16-bit clamp. A changed pair has a D other
  // than the 16-bit clamp's and lies inside the window with one of the two,
  // so a pair outside under both is not counted. A forced-out pair is
  // outside the window with a forced leg, but inside it with the geometric
  // legs.
  typedef struct {
    int     legs;
    int     geometric_legs;
    int     pairs_dead;
    int     pairs_past_edge;
    int     wide_axis_inside;
    int     wide_axis_early;
    int     wide_root_inside;
    int     root_18_inside;
    int     forced_out;
    int     changed_pairs;
    int     changed_pixels;
    longint widest_radius;
  } clamp_counts;

  function automatic bit in_window(int delay);
    return delay / 8 >= WINDOW_FIRST && delay / 8 <= WINDOW_LAST;
  endfunction

  function automatic void count_pixel(config_set values, int n, inout clamp_counts counts);
    leg_info info     [16];
    leg_info released [16];
    int      geometry [16];
    longint  x;
    longint  z;
    int      scale;
    int      pitch;
    int      delay;
    int      narrow_delay;
    longint  axis;
    longint  radius;
    bit      changed;
    pixel_place(values, n, x, z);
    scale = samples_per_length(values);
    pitch = int'(values[CFG_PITCH]);
    for (int e = 0; e < 16; e++) begin
      info[e]     = leg_detail(x, z, e, pitch, scale);
      released[e] = leg_detail(x, z, e, pitch, scale, 1);
      geometry[e] = geometric_leg(x, z, e, pitch, scale);
      counts.legs = counts.legs + 1;
      if (info[e].kind == LEG_BELOW || info[e].kind == LEG_AT_LIMIT)
        counts.geometric_legs = counts.geometric_legs + 1;
      if (info[e].radius > counts.widest_radius) counts.widest_radius = info[e].radius;
    end

    changed = 0;
    for (int t = 0; t < 16; t++) begin
      for (int r = 0; r < 16; r++) begin
        delay        = info[t].leg + info[r].leg;
        narrow_delay = released[t].leg + released[r].leg;
        axis         = (info[t].axis > info[r].axis) ? info[t].axis : info[r].axis;
        radius       = (info[t].radius > info[r].radius) ? info[t].radius : info[r].radius;
        if (delay / 8 < WINDOW_FIRST) counts.pairs_dead = counts.pairs_dead + 1;
        if (delay / 8 > WINDOW_LAST)  counts.pairs_past_edge = counts.pairs_past_edge + 1;
        if (in_window(delay) && axis > RELEASE_AXIS) begin
          counts.wide_axis_inside = counts.wide_axis_inside + 1;
          if (narrow_delay < delay) counts.wide_axis_early = counts.wide_axis_early + 1;
        end
        if (in_window(delay) && radius > RELEASE_ROOT) counts.wide_root_inside = counts.wide_root_inside + 1;
        if (in_window(delay) && radius > AXIS_LIMIT)   counts.root_18_inside   = counts.root_18_inside + 1;
        if (!in_window(delay) && (info[t].kind == LEG_CLAMPED || info[r].kind == LEG_CLAMPED) &&
            in_window(geometry[t] + geometry[r]))
          counts.forced_out = counts.forced_out + 1;
        if (delay != narrow_delay && (in_window(delay) || in_window(narrow_delay))) begin
          counts.changed_pairs = counts.changed_pairs + 1;
          changed = 1;
        end
      end
    end
    if (changed) counts.changed_pixels = counts.changed_pixels + 1;
  endfunction

  function automatic clamp_counts frame_counts(config_set values);
    clamp_counts counts;
    counts = '{default: 0};
    for (int n = 0; n < pixel_count(values); n++) count_pixel(values, n, counts);
    return counts;
  endfunction

  // ----------------------------------------------------------------------------
  // Imaging reference
  // ----------------------------------------------------------------------------

  class image_reference;

    logic [127:0] store [BEATS];

    // Macro whose functional address reads its top bit as 0, so that the
    // words of transmit t + 8 overwrite those of t; -1 for none
    int alias_macro;

    // Legs of the 16-bit clamp instead of the 17-bit one
    bit release_clamp;

    // Pairs and legs of the pixels computed while tally is set. Lane L of
    // eight handles receive elements 2 L and 2 L + 1.
    bit tally;
    int dead_pairs;
    int lane_dead   [8];
    int lane_inside [8];
    int lane_edge   [8][4];
    int leg_kinds   [4];
    int last_word_pairs;
    int last_beat_pairs;

    function new();
      foreach (store[b]) store[b] = '0;
      alias_macro   = -1;
      release_clamp = 0;
      tally         = 0;
      clear_tally();
    endfunction

    function automatic void clear_tally();
      dead_pairs      = 0;
      last_word_pairs = 0;
      last_beat_pairs = 0;
      for (int k = 0; k < 4; k++) leg_kinds[k] = 0;
      for (int l = 0; l < 8; l++) begin
        lane_dead[l]   = 0;
        lane_inside[l] = 0;
        for (int e = 0; e < 4; e++) lane_edge[l][e] = 0;
      end
    endfunction

    // Pairs that read the last word of a macro (transmit 15, odd receive
    // element, last chunk), and the last beat's samples among them
    function automatic void count_pair(int transmit, int receive, int delay);
      int lane;
      int index;
      lane  = receive / 2;
      index = delay / 8;
      if (index < WINDOW_FIRST) begin
        dead_pairs      = dead_pairs + 1;
        lane_dead[lane] = lane_dead[lane] + 1;
      end else if (index <= WINDOW_LAST) begin
        lane_inside[lane] = lane_inside[lane] + 1;
        if (transmit == 15 && receive % 2 == 1 && (index + 1) / 16 == CHUNKS - 1) begin
          last_word_pairs = last_word_pairs + 1;
          if (receive == 15) last_beat_pairs = last_beat_pairs + 1;
        end
      end
      for (int e = 0; e < 4; e++)
        if (delay == EDGE_DELAY[e]) lane_edge[lane][e] = lane_edge[lane][e] + 1;
    endfunction

    function automatic int sample(int transmit, int receive, int index);
      logic [127:0] beat;
      if (alias_macro >= 0 && receive / 2 == alias_macro / 2 && index % 2 == alias_macro % 2)
        transmit = transmit | 8;
      beat = store[DEPTH * transmit + CHUNKS * receive + index / 16];
      return int'($signed(beat[8 * (index % 16) +: 8]));
    endfunction

    // p_data of pixel n: magnitude in [23:8], coherence in [7:0]
    function automatic logic [23:0] pixel(config_set values, int n);
      int      legs [16];
      leg_info info;
      longint  x;
      longint z;
      int     scale;
      int     delay;
      int     index;
      int     fraction;
      int     low;
      int     high;
      int     value;
      longint sum;
      int     positive;
      int     negative;
      int     coherence;
      longint magnitude;

      pixel_place(values, n, x, z);
      scale = samples_per_length(values);
      for (int e = 0; e < 16; e++) begin
        info    = leg_detail(x, z, e, int'(values[CFG_PITCH]), scale, release_clamp);
        legs[e] = info.leg;
        if (tally) leg_kinds[info.kind] = leg_kinds[info.kind] + 1;
      end

      sum      = 0;
      positive = 0;
      negative = 0;
      for (int t = 0; t < 16; t++) begin
        for (int r = 0; r < 16; r++) begin
          delay    = legs[t] + legs[r];
          index    = delay / 8;
          fraction = delay % 8;
          if (tally) count_pair(t, r, delay);
          if (index >= WINDOW_FIRST && index <= WINDOW_LAST) begin
            low   = sample(t, r, index);
            high  = sample(t, r, index + 1);
            value = 8 * low + fraction * (high - low);
            sum   = sum + value;
            if (value > 0) positive++;
            if (value < 0) negative++;
          end
        end
      end

      coherence = (positive > negative) ? positive - negative : negative - positive;
      if (coherence > 255) coherence = 255;
      if (sum < 0) sum = -sum;
      magnitude = (sum * coherence) >> 10;
      return {magnitude[15:0], coherence[7:0]};
    endfunction

  endclass

  // ----------------------------------------------------------------------------
  // Count check
  // ----------------------------------------------------------------------------

  // Shared with the check of the status counts, which a build may bind into
  // the core's configuration block. The bench reports its faults as its own.
  bit     count_armed   = 0;
  int     count_checks  = 0;
  longint count_changes = 0;
  longint count_clears  = 0;
  string  count_faults [$];

endpackage
