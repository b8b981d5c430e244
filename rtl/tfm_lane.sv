// ==============================================================================
// tfm_lane.sv                  Pair addressing and interpolation
// ==============================================================================

module tfm_lane #(
  parameter  int LANES          = 8,
  parameter  int DEPTH          = 256,
  localparam int PAIRS_PER_LANE = tfm_pkg::PAIRS / LANES,
  localparam int DELAY_BITS     = tfm_pkg::delay_bits(DEPTH),
  localparam int WORD_BITS      = tfm_pkg::word_bits(DEPTH),
  localparam int CHUNK_BITS     = tfm_pkg::chunk_bits(DEPTH),
  localparam int INDEX_BITS     = DELAY_BITS - 3
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            datapath_open,

  input  logic                            pair_valid,
  input  logic [DELAY_BITS-1:0]           pair_delay,
  // verilator lint_off UNUSEDSIGNAL
  // Constant low with eight lanes, where each lane has one pair.
  input  logic                            pair_select,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                            pixel_start,

  output logic [PAIRS_PER_LANE-1:0]       read_en,
  output logic [WORD_BITS-1:0]            read_addr_even,
  output logic [WORD_BITS-1:0]            read_addr_odd,
  output logic [2:0]                      byte_even,
  output logic [2:0]                      byte_odd,
  output logic                            swap,
  input  logic [PAIRS_PER_LANE-1:0][7:0]  sample_low,
  input  logic [PAIRS_PER_LANE-1:0][7:0]  sample_high,

  output logic signed [11:0]              value,
  output logic                            positive,
  output logic                            negative
);

  // ===========================================================================
  // Clock gate
  // ===========================================================================

  // Open while the core is busy. The pipeline is clear and holds when
  // imaging ends, and an MBIST start keeps the gate open for the whole
  // test. Outside that slot_position stops counting, which is harmless
  // because pixel_start clears it with the first pair of every pixel.
  logic lane_clk;

  tfm_clock_gate u_gate (
    .clk     (clk),
    .enable  (datapath_open),
    .scan_en (scan_en),
    .gclk    (lane_clk)
  );

  // ===========================================================================
  // Cycle 0: addresses and selects
  // ===========================================================================

  // Pair k of a slot has transmit k mod 16 and receive bit 0 equal to
  // (k div 16) mod 2, so slot_position counts k modulo 32 and both
  // macros share it. With four lanes the next bit of k is pair_select.
  logic [4:0] slot_position;
  logic [4:0] next_position;

  assign next_position = pixel_start ? '0 : slot_position + 5'd1;

  // Sample i lies in the even macro when i is even and in the odd macro
  // when it is odd, with i + 1 in the other one. The even index is i
  // rounded up to even, and the odd index is i with bit 0 set.
  logic [INDEX_BITS-1:0] index;
  logic                  in_window;
  logic                  pair_hit;
  logic [INDEX_BITS-3:0] even_half;

  // The window holds samples 8 to DEPTH - 2. Samples 0 to 7 hold the
  // transmit ring-down and the wear-face echo (the near-field dead zone),
  // and sample DEPTH - 1 has no successor to interpolate with. A pair
  // outside the window reads neither macro and adds nothing to the pixel.
  assign index     = pair_delay[DELAY_BITS-1:3];
  assign in_window = !index[INDEX_BITS-1] && (index[INDEX_BITS-2:3] != '0) && !(&index[INDEX_BITS-2:0]);
  assign pair_hit  = pair_valid && in_window;
  assign even_half = index[INDEX_BITS-2:1] + (INDEX_BITS-2)'(index[0]);

  logic [PAIRS_PER_LANE-1:0] read_en_next;

  logic [CHUNK_BITS-1:0] chunk_even;
  logic [CHUNK_BITS-1:0] chunk_odd;
  logic       valid_0;
  logic [2:0] byte_even_0;
  logic [2:0] byte_odd_0;
  logic       swap_0;
  logic [2:0] fraction_0;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en       <= '0;
      slot_position <= '0;
      chunk_even    <= '0;
      chunk_odd     <= '0;
      valid_0       <= 1'b0;
      byte_even_0   <= '0;
      byte_odd_0    <= '0;
      swap_0        <= 1'b0;
      fraction_0    <= '0;
    end else begin
      read_en       <= read_en_next;
      slot_position <= next_position;
      chunk_even    <= even_half[INDEX_BITS-3:3];
      chunk_odd     <= index[INDEX_BITS-2:4];
      valid_0       <= pair_hit;
      byte_even_0   <= even_half[2:0];
      byte_odd_0    <= index[3:1];
      swap_0        <= index[0];
      fraction_0    <= pair_delay[2:0];
    end
  end

  assign read_addr_even = {slot_position[3:0], slot_position[4], chunk_even};
  assign read_addr_odd  = {slot_position[3:0], slot_position[4], chunk_odd};

  // ===========================================================================
  // Cycles 1 to 3: selects follow the macro access
  // ===========================================================================

  // The cycle 2 selects drive the byte choice in the pair channel, which
  // returns the two samples registered at cycle 3.
  logic       valid_1;
  logic [2:0] byte_even_1;
  logic [2:0] byte_odd_1;
  logic       swap_1;
  logic [2:0] fraction_1;

  logic       valid_2;
  logic [2:0] fraction_2;

  logic       valid_3;
  logic [2:0] fraction_3;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1     <= 1'b0;
      byte_even_1 <= '0;
      byte_odd_1  <= '0;
      swap_1      <= 1'b0;
      fraction_1  <= '0;
      valid_2     <= 1'b0;
      byte_even   <= '0;
      byte_odd    <= '0;
      swap        <= 1'b0;
      fraction_2  <= '0;
      valid_3     <= 1'b0;
      fraction_3  <= '0;
    end else begin
      valid_1     <= valid_0;
      byte_even_1 <= byte_even_0;
      byte_odd_1  <= byte_odd_0;
      swap_1      <= swap_0;
      fraction_1  <= fraction_0;
      valid_2     <= valid_1;
      byte_even   <= byte_even_1;
      byte_odd    <= byte_odd_1;
      swap        <= swap_1;
      fraction_2  <= fraction_1;
      valid_3     <= valid_2;
      fraction_3  <= fraction_2;
    end
  end

  // ===========================================================================
  // Pair choice
  // ===========================================================================

  logic signed [7:0] low;
  logic signed [7:0] high;

  if (PAIRS_PER_LANE == 1) begin : g_one_pair

    assign read_en_next = pair_hit;
    assign low          = sample_low[0];
    assign high         = sample_high[0];

  end else begin : g_two_pairs

    logic upper_0;
    logic upper_1;
    logic upper_2;
    logic upper_3;

    assign read_en_next = {pair_hit && pair_select, pair_hit && !pair_select};

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        upper_0 <= 1'b0;
        upper_1 <= 1'b0;
        upper_2 <= 1'b0;
        upper_3 <= 1'b0;
      end else begin
        upper_0 <= pair_select;
        upper_1 <= upper_0;
        upper_2 <= upper_1;
        upper_3 <= upper_2;
      end
    end

    assign low  = upper_3 ? sample_low[1] : sample_low[0];
    assign high = upper_3 ? sample_high[1] : sample_high[0];

  end

  // ===========================================================================
  // Cycle 4: interpolated value
  // ===========================================================================

  // The product is written as three partial products so that synthesis
  // adds them and the low sample in one tree. As a multiply followed by an
  // add, the path was five gate levels and a nanosecond longer.
  logic signed [8:0]  slope;
  logic signed [11:0] partial_1;
  logic signed [11:0] partial_2;
  logic signed [11:0] partial_4;

  assign slope     = 9'(high) - 9'(low);
  assign partial_1 = fraction_3[0] ? 12'(slope) : '0;
  assign partial_2 = fraction_3[1] ? 12'(slope) <<< 1 : '0;
  assign partial_4 = fraction_3[2] ? 12'(slope) <<< 2 : '0;

  // The result is a weighted mean of two samples, so it always fits in
  // 12 bits and the sum may wrap on the way.
  logic signed [11:0] interpolated;

  assign interpolated = (12'(low) <<< 3) + partial_1 + partial_2 + partial_4;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      value    <= '0;
      positive <= 1'b0;
      negative <= 1'b0;
    end else begin
      value    <= valid_3 ? interpolated : '0;
      positive <= valid_3 && !interpolated[11] && (interpolated != '0);
      negative <= valid_3 && interpolated[11];
    end
  end

endmodule
