// ==============================================================================
// tfm_accumulator.sv           Pixel sums, coherence and magnitude
// ==============================================================================

module tfm_accumulator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               datapath_open,

  input  logic               sum_start,
  input  logic               sum_end,
  input  logic               sum_first,
  input  logic               sum_last,
  input  logic signed [13:0] sum,
  input  logic [3:0]         positive_count,
  input  logic [3:0]         negative_count,

  output logic               pixel_valid,
  output logic               pixel_first,
  output logic               pixel_last,
  output logic [15:0]        magnitude,
  output logic [7:0]         coherence
);

  // ===========================================================================
  // Cycle 8: accumulator
  // ===========================================================================

  // 256 values of -1,024 to 1,016 need 19 bits, and 256 signs need 9.
  logic signed [18:0] total;
  logic [8:0]         positive_total;
  logic [8:0]         negative_total;
  logic               closed_8;
  logic               first_8;
  logic               last_8;
  logic               total_clk;

  // Each stage has a gate, open while the core is busy. After the last
  // pixel only zero sums arrive, so every stage holds when imaging ends.
  tfm_clock_gate u_total_gate (
    .clk     (clk),
    .enable  (datapath_open),
    .scan_en (scan_en),
    .gclk    (total_clk)
  );

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      total          <= '0;
      positive_total <= '0;
      negative_total <= '0;
      closed_8       <= 1'b0;
      first_8        <= 1'b0;
      last_8         <= 1'b0;
    end else begin
      if (sum_start) begin
        total          <= 19'(sum);
        positive_total <= 9'(positive_count);
        negative_total <= 9'(negative_count);
      end else begin
        total          <= total + 19'(sum);
        positive_total <= positive_total + 9'(positive_count);
        negative_total <= negative_total + 9'(negative_count);
      end
      closed_8 <= sum_end;
      first_8  <= sum_first;
      last_8   <= sum_last;
    end
  end

  // ===========================================================================
  // Cycle 9: absolute sum and coherence
  // ===========================================================================

  logic signed [9:0] balance;
  logic [8:0]        balance_size;

  assign balance      = 10'(positive_total) - 10'(negative_total);
  assign balance_size = 9'(balance[9] ? -balance : balance);

  logic [18:0] total_size;
  logic        valid_9;
  logic        first_9;
  logic        last_9;
  logic [7:0]  coherence_9;
  logic        size_clk;

  tfm_clock_gate u_size_gate (
    .clk     (clk),
    .enable  (datapath_open),
    .scan_en (scan_en),
    .gclk    (size_clk)
  );

  always_ff @(posedge size_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_size  <= '0;
      coherence_9 <= '0;
      valid_9     <= 1'b0;
      first_9     <= 1'b0;
      last_9      <= 1'b0;
    end else begin
      total_size  <= total[18] ? 19'(-total) : 19'(total);
      coherence_9 <= balance_size[8] ? 8'd255 : balance_size[7:0];
      valid_9     <= closed_8;
      first_9     <= first_8;
      last_9      <= last_8;
    end
  end

  // ===========================================================================
  // Cycle 10: magnitude
  // ===========================================================================

  // |S| is at most 262,144, so the product stays below 2^26 and the
  // magnitude below 65,281 without a clamp.
  logic [25:0] weighted;

  logic        magnitude_clk;

  assign weighted = total_size * coherence_9;

  tfm_clock_gate u_magnitude_gate (
    .clk     (clk),
    .enable  (datapath_open),
    .scan_en (scan_en),
    .gclk    (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude   <= '0;
      coherence   <= '0;
      pixel_valid <= 1'b0;
      pixel_first <= 1'b0;
      pixel_last  <= 1'b0;
    end else begin
      magnitude   <= 16'(weighted >> 10);
      coherence   <= coherence_9;
      pixel_valid <= valid_9;
      pixel_first <= first_9;
      pixel_last  <= last_9;
    end
  end

endmodule
