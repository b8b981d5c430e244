// ==============================================================================
// tfm_lane.sv                  Pair addressing and interpolation
// ==============================================================================

module tfm_lane #(
  parameter  int LANES          = 8,
  localparam int PAIRS_PER_LANE = tfm_pkg::PAIRS / LANES
) (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            pair_valid,
  input  logic [11:0]                     pair_delay,
  // verilator lint_off UNUSEDSIGNAL
  // Constant low with eight lanes, where each lane has one pair.
  input  logic                            pair_select,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                            pixel_start,

  output logic [PAIRS_PER_LANE-1:0]       read_en,
  output logic [8:0]                      read_addr_even,
  output logic [8:0]                      read_addr_odd,
  input  logic [PAIRS_PER_LANE-1:0][63:0] read_even,
  input  logic [PAIRS_PER_LANE-1:0][63:0] read_odd,

  output logic signed [11:0]              value,
  output logic                            positive,
  output logic                            negative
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
  logic [8:0] index;
  logic       in_window;
  logic       pair_hit;
  logic [6:0] even_half;

  assign index     = pair_delay[11:3];
  assign in_window = !index[8] && (index[7:0] != 8'd255);
  assign pair_hit  = pair_valid && in_window;
  assign even_half = index[7:1] + 7'(index[0]);

  logic [PAIRS_PER_LANE-1:0] read_en_next;

  logic [3:0] chunk_even;
  logic [3:0] chunk_odd;
  logic       valid_0;
  logic [2:0] byte_even_0;
  logic [2:0] byte_odd_0;
  logic       swap_0;
  logic [2:0] fraction_0;

  always_ff @(posedge clk or negedge rst_n) begin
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
      chunk_even    <= even_half[6:3];
      chunk_odd     <= index[7:4];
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
  // Cycles 1 and 2: selects follow the macro access
  // ===========================================================================

  logic       valid_1;
  logic [2:0] byte_even_1;
  logic [2:0] byte_odd_1;
  logic       swap_1;
  logic [2:0] fraction_1;

  logic       valid_2;
  logic [2:0] byte_even_2;
  logic [2:0] byte_odd_2;
  logic       swap_2;
  logic [2:0] fraction_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1     <= 1'b0;
      byte_even_1 <= '0;
      byte_odd_1  <= '0;
      swap_1      <= 1'b0;
      fraction_1  <= '0;
      valid_2     <= 1'b0;
      byte_even_2 <= '0;
      byte_odd_2  <= '0;
      swap_2      <= 1'b0;
      fraction_2  <= '0;
    end else begin
      valid_1     <= valid_0;
      byte_even_1 <= byte_even_0;
      byte_odd_1  <= byte_odd_0;
      swap_1      <= swap_0;
      fraction_1  <= fraction_0;
      valid_2     <= valid_1;
      byte_even_2 <= byte_even_1;
      byte_odd_2  <= byte_odd_1;
      swap_2      <= swap_1;
      fraction_2  <= fraction_1;
    end
  end

  // ===========================================================================
  // Pair choice
  // ===========================================================================

  logic [63:0] word_even;
  logic [63:0] word_odd;

  if (PAIRS_PER_LANE == 1) begin : g_one_pair

    assign read_en_next = pair_hit;
    assign word_even    = read_even[0];
    assign word_odd     = read_odd[0];

  end else begin : g_two_pairs

    logic upper_0;
    logic upper_1;
    logic upper_2;

    assign read_en_next = {pair_hit && pair_select, pair_hit && !pair_select};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        upper_0 <= 1'b0;
        upper_1 <= 1'b0;
        upper_2 <= 1'b0;
      end else begin
        upper_0 <= pair_select;
        upper_1 <= upper_0;
        upper_2 <= upper_1;
      end
    end

    assign word_even = upper_2 ? read_even[1] : read_even[0];
    assign word_odd  = upper_2 ? read_odd[1] : read_odd[0];

  end

  // ===========================================================================
  // Cycle 3: byte select and difference
  // ===========================================================================

  logic signed [7:0] sample_even;
  logic signed [7:0] sample_odd;
  logic signed [7:0] sample_low;
  logic signed [7:0] sample_high;

  assign sample_even = word_even[8 * byte_even_2 +: 8];
  assign sample_odd  = word_odd[8 * byte_odd_2 +: 8];
  assign sample_low  = swap_2 ? sample_odd : sample_even;
  assign sample_high = swap_2 ? sample_even : sample_odd;

  logic              valid_3;
  logic [2:0]        fraction_3;
  logic signed [7:0] sample_3;
  logic signed [8:0] slope_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3    <= 1'b0;
      fraction_3 <= '0;
      sample_3   <= '0;
      slope_3    <= '0;
    end else begin
      valid_3    <= valid_2;
      fraction_3 <= fraction_2;
      sample_3   <= sample_low;
      slope_3    <= 9'(sample_high) - 9'(sample_low);
    end
  end

  // ===========================================================================
  // Cycle 4: interpolated value
  // ===========================================================================

  // The result is a weighted mean of two samples, so it always fits in
  // 12 bits and the sum may wrap on the way.
  logic signed [11:0] product;
  logic signed [11:0] interpolated;

  assign product      = 12'(slope_3) * signed'({1'b0, fraction_3});
  assign interpolated = (12'(sample_3) <<< 3) + product;

  always_ff @(posedge clk or negedge rst_n) begin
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
