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

  localparam logic [15:0] IDENT_VALUE = 16'h7F31;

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

  function automatic int leg_length(longint x, longint z, int element, int pitch, int scale);
    longint dx;
    longint dz;
    longint ax;
    longint az;
    longint unsigned radius;
    longint unsigned leg;
    dx = 2 * x - longint'(2 * element - 15) * pitch;
    dz = 2 * z;
    ax = (dx < 0) ? -dx : dx;
    az = (dz < 0) ? -dz : dz;
    if (ax > 65535) ax = 65535;
    if (az > 65535) az = 65535;
    radius = square_root(longint'(ax * ax + az * az));
    leg    = (radius * scale + (64'd1 << 17)) >> 18;
    return (leg > 2047) ? 2047 : int'(leg);
  endfunction

  // ----------------------------------------------------------------------------
  // Imaging reference
  // ----------------------------------------------------------------------------

  class image_reference;

    logic [127:0] store [4096];

    function new();
      foreach (store[b]) store[b] = '0;
    endfunction

    function automatic int sample(int transmit, int receive, int index);
      logic [127:0] beat;
      beat = store[256 * transmit + 16 * receive + index / 16];
      return int'($signed(beat[8 * (index % 16) +: 8]));
    endfunction

    // p_data of pixel n: magnitude in [23:8], coherence in [7:0]
    function automatic logic [23:0] pixel(config_set values, int n);
      int     legs [16];
      int     columns;
      longint x;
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

      columns = int'(values[CFG_NX][7:0]) + 1;
      x = longint'($signed(values[CFG_X0])) + longint'(n % columns) * longint'($signed(values[CFG_DX]));
      z = longint'($signed(values[CFG_Z0])) + longint'(n / columns) * longint'($signed(values[CFG_DZ]));
      scale = samples_per_length(values);
      for (int e = 0; e < 16; e++)
        legs[e] = leg_length(x, z, e, int'(values[CFG_PITCH]), scale);

      sum      = 0;
      positive = 0;
      negative = 0;
      for (int t = 0; t < 16; t++) begin
        for (int r = 0; r < 16; r++) begin
          delay    = legs[t] + legs[r];
          index    = delay / 8;
          fraction = delay % 8;
          if (index <= 254) begin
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

endpackage
