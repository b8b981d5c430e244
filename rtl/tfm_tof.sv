// ==============================================================================
// tfm_tof.sv                   Pipelined time-of-flight leg generator
// ==============================================================================

module tfm_tof #(
  parameter  int DEPTH = 256,
  localparam int LEG_W = (DEPTH == 512) ? 12 : 11
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               datapath_open,

  // Issue, one element per cycle
  input  logic               issue_valid,
  input  logic [3:0]         issue_element,
  input  logic signed [23:0] pixel_x,
  input  logic signed [23:0] pixel_z,
  input  logic signed [20:0] element_offset,
  input  logic [15:0]        k,

  // Leg, 12 cycles after issue
  output logic               leg_valid,
  output logic [3:0]         leg_element,
  output logic [LEG_W-1:0]   leg
);

  // ============================================================================
  // Widths
  // ============================================================================

  // Each axis clamps at 17 bits at either depth, so that a clamped axis
  // gives a leg beyond the window (revision 4.0 of the base part)
  localparam int AXIS_W   = 17;
  localparam int ROOT_W   = AXIS_W + 1;
  localparam int SCALED_W = ROOT_W - 1;
  localparam int LEG_MAX  = (1 << LEG_W) - 1;

  // ============================================================================
  // Pipeline stages
  // ============================================================================

  // Distance, clamp, sum of squares, eight square-root stages and the
  // product, at either depth. The rounded leg leaves without a register of
  // its own because the leg table loads it at the next edge.
  localparam int STAGES = 12;

  // Every stage has a clock gate of its own, open while the core is busy.
  // Outside that the data registers keep their last values instead of
  // following pixel_x, pixel_z and k. They load again from the first edge
  // of START, three edges before the first issue, and valid_pipe is clear
  // until then, so no stale value reaches the leg table.
  logic [STAGES-1:0]      valid_pipe;
  logic [STAGES-1:0][3:0] element_pipe;
  logic                   pipe_clk;

  tfm_clock_gate u_pipe_gate (
    .clk     (clk),
    .enable  (datapath_open),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe   <= '0;
      element_pipe <= '0;
    end else begin
      valid_pipe   <= {valid_pipe[STAGES-2:0], issue_valid};
      element_pipe <= {element_pipe[STAGES-2:0], issue_element};
    end
  end

  assign leg_valid   = valid_pipe[STAGES-1];
  assign leg_element = element_pipe[STAGES-1];

  // ============================================================================
  // Distances
  // ============================================================================

  // Depth term, once per pixel
  // These registers follow pixel_z at every open edge. It holds for a whole
  // slot, so they settle long before the first sum of the slot. Bit 1 of a
  // square is always zero and is not stored.
  logic signed [24:0]         depth;
  logic        [24:0]         depth_magnitude;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        [2*AXIS_W-1:0] depth_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        [AXIS_W-1:0]   depth_clamped;
  logic        [2*AXIS_W-2:0] depth_square;
  logic                       depth_clk;

  assign depth           = {pixel_z, 1'b0};
  assign depth_magnitude = depth[24] ? 25'(-depth) : 25'(depth);
  assign depth_product   = depth_clamped * depth_clamped;

  tfm_clock_gate u_depth_gate (
    .clk     (clk),
    .enable  (datapath_open),
    .scan_en (scan_en),
    .gclk    (depth_clk)
  );

  always_ff @(posedge depth_clk or negedge rst_n) begin
    if (!rst_n) begin
      depth_clamped <= '0;
      depth_square  <= '0;
    end else begin
      depth_clamped <= (|depth_magnitude[24:AXIS_W]) ? '1 : depth_magnitude[AXIS_W-1:0];
      depth_square  <= {depth_product[2*AXIS_W-1:2], depth_product[0]};
    end
  end

  // Lateral distance
  logic signed [25:0] lateral;
  logic               lateral_clk;

  tfm_clock_gate u_lateral_gate (
    .clk     (clk),
    .enable  (datapath_open),
    .scan_en (scan_en),
    .gclk    (lateral_clk)
  );

  always_ff @(posedge lateral_clk or negedge rst_n) begin
    if (!rst_n) begin
      lateral <= '0;
    end else begin
      lateral <= {pixel_x[23], pixel_x, 1'b0} - 26'(element_offset);
    end
  end

  // Lateral clamp
  logic [25:0]       lateral_magnitude;
  logic [AXIS_W-1:0] lateral_clamped;
  logic              clamp_clk;

  assign lateral_magnitude = lateral[25] ? 26'(-lateral) : 26'(lateral);

  tfm_clock_gate u_clamp_gate (
    .clk     (clk),
    .enable  (datapath_open),
    .scan_en (scan_en),
    .gclk    (clamp_clk)
  );

  always_ff @(posedge clamp_clk or negedge rst_n) begin
    if (!rst_n) begin
      lateral_clamped <= '0;
    end else begin
      lateral_clamped <= (|lateral_magnitude[25:AXIS_W]) ? '1 : lateral_magnitude[AXIS_W-1:0];
    end
  end

  // Sum of squares
  logic [2*AXIS_W:0] radicand;
  logic              radicand_clk;

  tfm_clock_gate u_radicand_gate (
    .clk     (clk),
    .enable  (datapath_open),
    .scan_en (scan_en),
    .gclk    (radicand_clk)
  );

  always_ff @(posedge radicand_clk or negedge rst_n) begin
    if (!rst_n) begin
      radicand <= '0;
    end else begin
      radicand <= (2*AXIS_W+1)'(lateral_clamped * lateral_clamped)
                + (2*AXIS_W+1)'({depth_square[2*AXIS_W-2:1], 1'b0, depth_square[0]});
    end
  end

  // ============================================================================
  // Square root
  // ============================================================================

  // Restoring, one root bit per step from bit FIRST_STEP down to bit 0.
  // Before step j the root holds FIRST_STEP - j bits, the remainder
  // FIRST_STEP + 1 - j bits, and 2 j radicand bits are still to come. The
  // radicand is below 2^(2 FIRST_STEP + 1), so the first step sees a single
  // bit. The first stage takes the narrow steps 17 to 14 and every later
  // stage two, so the first still has less logic than the last.
  localparam int FIRST_STEP = AXIS_W;

  function automatic bit registered_after(input int step);
    return (step == 14) || (step < 14 && step % 2 == 0);
  endfunction

  for (genvar j = FIRST_STEP; j >= 1; j--) begin : g_step
    localparam int ROOT_IN = FIRST_STEP - j;

    logic [ROOT_IN:0]   root_out;
    logic [ROOT_IN+1:0] remainder_out;
    logic [2*j-1:0]     rest_out;

    if (j == FIRST_STEP) begin : g_top
      assign root_out      = radicand[2*FIRST_STEP];
      assign remainder_out = '0;
      assign rest_out      = radicand[2*FIRST_STEP-1:0];
    end else begin : g_next
      logic [ROOT_IN-1:0] root_in;
      logic [ROOT_IN:0]   remainder_in;
      logic [2*j+1:0]     rest_in;
      logic [ROOT_IN+2:0] partial;
      logic [ROOT_IN+2:0] difference;
      logic               fits;

      if (registered_after(j + 1)) begin : g_registered
        logic step_clk;

        tfm_clock_gate u_gate (
          .clk     (clk),
          .enable  (datapath_open),
          .scan_en (scan_en),
          .gclk    (step_clk)
        );

        always_ff @(posedge step_clk or negedge rst_n) begin
          if (!rst_n) begin
            root_in      <= '0;
            remainder_in <= '0;
            rest_in      <= '0;
          end else begin
            root_in      <= g_step[j+1].root_out;
            remainder_in <= g_step[j+1].remainder_out;
            rest_in      <= g_step[j+1].rest_out;
          end
        end
      end else begin : g_direct
        assign root_in      = g_step[j+1].root_out;
        assign remainder_in = g_step[j+1].remainder_out;
        assign rest_in      = g_step[j+1].rest_out;
      end

      assign partial       = {remainder_in, rest_in[2*j+1:2*j]};
      assign difference    = partial - {1'b0, root_in, 2'b01};
      assign fits          = !difference[ROOT_IN+2];
      assign root_out      = {root_in, fits};
      assign remainder_out = fits ? difference[ROOT_IN+1:0] : partial[ROOT_IN+1:0];
      assign rest_out      = rest_in[2*j-1:0];
    end
  end

  // Last step, only its result bit is kept
  logic [FIRST_STEP+2:0] last_partial;
  logic [ROOT_W-1:0]     root;
  logic                  root_clk;

  assign last_partial = {g_step[1].remainder_out, g_step[1].rest_out};

  tfm_clock_gate u_root_gate (
    .clk     (clk),
    .enable  (datapath_open),
    .scan_en (scan_en),
    .gclk    (root_clk)
  );

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      root <= '0;
    end else begin
      root <= {g_step[1].root_out, last_partial >= {1'b0, g_step[1].root_out, 2'b01}};
    end
  end

  // ============================================================================
  // Scale and round
  // ============================================================================

  // Product bits below 2^17 never reach the leg and are not kept
  localparam int PRODUCT_W = ROOT_W + 16;

  logic [SCALED_W-1:0] scaled;
  logic [SCALED_W-1:0] rounded;
  logic                scaled_clk;

  tfm_clock_gate u_scaled_gate (
    .clk     (clk),
    .enable  (datapath_open),
    .scan_en (scan_en),
    .gclk    (scaled_clk)
  );

  always_ff @(posedge scaled_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled <= '0;
    end else begin
      scaled <= SCALED_W'((PRODUCT_W'(root) * PRODUCT_W'(k)) >> 17);
    end
  end

  // Adding 2^17 before the shift by 18 is an increment by bit 17
  assign rounded = SCALED_W'(scaled[SCALED_W-1:1]) + SCALED_W'(scaled[0]);

  // Saturate
  // The block keeps the scope name of the derivative's release, so that its
  // netlist and layout stay as released.
  if (1) begin : g_deep
    // An axis that still clamps would put the leg inside the window, so the
    // leg saturates instead. The flag runs beside the valid bits from the
    // clamp stage on. The depth distance is even, so it has clamped exactly
    // when depth_clamped is all ones.
    logic [STAGES-1:1] clamped_pipe;
    logic              axis_clamped;

    assign axis_clamped = (|lateral_magnitude[25:AXIS_W]) || (&depth_clamped);

    always_ff @(posedge pipe_clk or negedge rst_n) begin
      if (!rst_n) begin
        clamped_pipe <= '0;
      end else begin
        clamped_pipe <= {clamped_pipe[STAGES-2:1], axis_clamped};
      end
    end

    assign leg = (clamped_pipe[STAGES-1] || rounded > SCALED_W'(LEG_MAX)) ? LEG_W'(LEG_MAX)
                                                                         : rounded[LEG_W-1:0];
  end

endmodule
