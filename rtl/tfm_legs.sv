// ==============================================================================
// tfm_legs.sv                  Double-buffered leg table and pair delays
// ==============================================================================

module tfm_legs #(
  parameter  int LANES      = 8,
  parameter  int DEPTH      = 256,
  localparam int SLOT       = 256 / LANES,
  localparam int CYCLE_BITS = $clog2(SLOT),
  localparam int LEG_W      = (DEPTH == 512) ? 12 : 11
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Generator side, into the back bank
  input  logic                        write_valid,
  input  logic [3:0]                  write_element,
  input  logic [LEG_W-1:0]            write_leg,

  // Schedule side, from the front bank
  input  logic                        swap,
  input  logic [CYCLE_BITS-1:0]       slot_cycle,
  output logic [LANES-1:0][LEG_W:0]   lane_delay
);

  // ============================================================================
  // Back bank
  // ============================================================================

  // Each entry has its own clock gate, so a write needs no hold multiplexer
  logic [15:0][LEG_W-1:0] back;

  for (genvar e = 0; e < 16; e++) begin : g_back
    logic             gated_clk;
    logic [LEG_W-1:0] entry;

    tfm_clock_gate u_gate (
      .clk     (clk),
      .enable  (write_valid && write_element == 4'(e)),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= write_leg;
      end
    end

    assign back[e] = entry;
  end

  // ============================================================================
  // Front bank
  // ============================================================================

  // The whole back bank moves to the front at the last cycle of a slot
  logic [15:0][LEG_W-1:0] front;
  logic                   front_clk;

  tfm_clock_gate u_front_gate (
    .clk     (clk),
    .enable  (swap),
    .scan_en (scan_en),
    .gclk    (front_clk)
  );

  always_ff @(posedge front_clk or negedge rst_n) begin
    if (!rst_n) begin
      front <= '0;
    end else begin
      front <= back;
    end
  end

  // ============================================================================
  // Pair delays
  // ============================================================================

  // Transmit leg, shared by every lane
  logic [LEG_W-1:0] transmit_leg;

  assign transmit_leg = front[slot_cycle[3:0]];

  // Receive leg per lane
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [3:0] receive;

    if (LANES == 8) begin : g_eight
      assign receive = {3'(l), slot_cycle[4]};
    end else begin : g_four
      assign receive = {slot_cycle[5], 2'(l), slot_cycle[4]};
    end

    assign lane_delay[l] = (LEG_W+1)'(transmit_leg) + (LEG_W+1)'(front[receive]);
  end

endmodule
