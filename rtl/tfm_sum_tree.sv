// ==============================================================================
// tfm_sum_tree.sv              Lane transport and per-cycle sum
// ==============================================================================

module tfm_sum_tree #(
  parameter int LANES = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            datapath_open,

  input  logic                            pixel_start,
  input  logic                            pixel_end,
  input  logic                            frame_first,
  input  logic                            frame_last,

  input  logic [LANES-1:0][11:0]          lane_value,
  input  logic [LANES-1:0]                lane_positive,
  input  logic [LANES-1:0]                lane_negative,

  output logic                            sum_start,
  output logic                            sum_end,
  output logic                            sum_first,
  output logic                            sum_last,
  output logic signed [13:0]              sum,
  output logic [3:0]                      positive_count,
  output logic [3:0]                      negative_count
);

  // ===========================================================================
  // Pixel markers, cycles 0 to 7
  // ===========================================================================

  // The markers leave the sequencer together with the pair addresses and
  // ride alongside the lane pipeline, so each marker reaches cycle 7 with
  // the sum of its own pairs.
  localparam int MARKER_STAGES = 8;

  // Every group of the tree is open while the core is busy. It is clear
  // before imaging ends, and an MBIST start keeps it open while it drains.
  logic [MARKER_STAGES-1:0][3:0] markers;
  logic                          marker_clk;

  tfm_clock_gate u_marker_gate (
    .clk     (clk),
    .enable  (datapath_open),
    .scan_en (scan_en),
    .gclk    (marker_clk)
  );

  always_ff @(posedge marker_clk or negedge rst_n) begin
    if (!rst_n) begin
      markers <= '0;
    end else begin
      markers[0] <= {pixel_start, pixel_end, frame_first, frame_last};
      for (int s = 1; s < MARKER_STAGES; s++) begin
        markers[s] <= markers[s - 1];
      end
    end
  end

  assign {sum_start, sum_end, sum_first, sum_last} = markers[MARKER_STAGES-1];

  // ===========================================================================
  // Transport, cycles 5 and 6
  // ===========================================================================

  logic [LANES-1:0][11:0] value_5;
  logic [LANES-1:0]        positive_5;
  logic [LANES-1:0]        negative_5;
  logic [LANES-1:0][11:0] value_6;
  logic [LANES-1:0]        positive_6;
  logic [LANES-1:0]        negative_6;

  logic                    near_clk;
  logic                    far_clk;

  // One gate for each transport stage
  tfm_clock_gate u_near_gate (
    .clk     (clk),
    .enable  (datapath_open),
    .scan_en (scan_en),
    .gclk    (near_clk)
  );

  tfm_clock_gate u_far_gate (
    .clk     (clk),
    .enable  (datapath_open),
    .scan_en (scan_en),
    .gclk    (far_clk)
  );

  always_ff @(posedge near_clk or negedge rst_n) begin
    if (!rst_n) begin
      value_5    <= '0;
      positive_5 <= '0;
      negative_5 <= '0;
    end else begin
      value_5    <= lane_value;
      positive_5 <= lane_positive;
      negative_5 <= lane_negative;
    end
  end

  always_ff @(posedge far_clk or negedge rst_n) begin
    if (!rst_n) begin
      value_6    <= '0;
      positive_6 <= '0;
      negative_6 <= '0;
    end else begin
      value_6    <= value_5;
      positive_6 <= positive_5;
      negative_6 <= negative_5;
    end
  end

  // ===========================================================================
  // Sum and sign counts, cycle 7
  // ===========================================================================

  logic signed [13:0] value_total;
  logic [3:0]         positive_total;
  logic [3:0]         negative_total;

  always_comb begin
    value_total    = '0;
    positive_total = '0;
    negative_total = '0;
    for (int l = 0; l < LANES; l++) begin
      value_total    = value_total + 14'(signed'(value_6[l]));
      positive_total = positive_total + 4'(positive_6[l]);
      negative_total = negative_total + 4'(negative_6[l]);
    end
  end

  logic sum_clk;

  tfm_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (datapath_open),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum            <= '0;
      positive_count <= '0;
      negative_count <= '0;
    end else begin
      sum            <= value_total;
      positive_count <= positive_total;
      negative_count <= negative_total;
    end
  end

endmodule
