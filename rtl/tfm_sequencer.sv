// ==============================================================================
// tfm_sequencer.sv             Frame control and pixel-grid walk
// ==============================================================================

module tfm_sequencer #(
  parameter  int LANES      = 8,
  parameter  int DEPTH      = 256,
  localparam int SLOT       = tfm_pkg::PIXEL_PAIRS / LANES,
  localparam int CYCLE_BITS = $clog2(SLOT),
  localparam int DELAY_BITS = tfm_pkg::delay_bits(DEPTH)
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // Frame control
  input  logic                               capture_done,
  input  logic                               divider_busy,
  input  logic                               divider_done,
  // Rate and speed are read by the divider, not here
  /* verilator lint_off UNUSEDSIGNAL */
  input  tfm_pkg::config_t                   adopted_config,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                               mbist_active,
  input  logic                               frame_done,
  output logic                               imaging,
  output logic                               busy,
  output logic                               datapath_open,

  // Pair for the lane address registers
  output logic                               pair_valid,
  output logic [LANES-1:0][DELAY_BITS-1:0]   pair_delay,
  output logic                               pair_select,
  output logic                               pixel_start,
  output logic                               pixel_end,
  output logic                               frame_first,
  output logic                               frame_last,

  // Leg generator
  output logic                               issue_valid,
  output logic [3:0]                         issue_element,
  output logic signed [23:0]                 pixel_x,
  output logic signed [23:0]                 pixel_z,
  output logic signed [20:0]                 element_offset,

  // Leg table
  output logic                               table_swap,
  output logic [CYCLE_BITS-1:0]              slot_cycle,
  input  logic [LANES-1:0][DELAY_BITS-1:0]   lane_delay
);

  // ============================================================================
  // Frame timing
  // ============================================================================

  // R is the reference edge: the one that accepts the last beat, or the one
  // that registers K if that comes later. A K registered at R arrives here
  // as divider_done at R + 1. A set adopted at R itself, the last edge that
  // still sees busy low, shows as divider_busy at R + 2, so the frame is
  // committed at R + 3 and no earlier.
  //
  //   R + 3             RUN entered, slot cycle 0 of the fill slot
  //   R + 4             first leg of pixel 0 issued
  //   R + 4 + SLOT      first pair of pixel 0 registered here
  //   R + 3 + 2 SLOT    last pair of pixel 0 registered here
  //   R + 4 + 2 SLOT    lanes register its address (cycle 0)
  //   R + 15 + 2 SLOT   p_valid registered, 11 edges later
  //   R + 16 + 2 SLOT   p_valid sampled high
  //
  // The last line is R + frame_offset(LANES), 80 edges at 8 lanes and 144 at
  // 4, and each later pixel follows one slot after the one before.

  typedef enum logic [2:0] {
    CAPTURE,
    START,
    WAIT_DIVIDER,
    RUN,
    DRAIN
  } state_t;

  // lead counts the edges since R while in START
  state_t     state;
  logic [1:0] lead;
  logic       running;
  logic       slot_end;

  logic       out_active;
  logic       out_first;
  logic       out_last;

  assign running  = (state == RUN) && !mbist_active;
  assign slot_end = running && (slot_cycle == CYCLE_BITS'(SLOT - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CAPTURE;
      lead  <= '0;
    end else if (mbist_active) begin
      state <= CAPTURE;
    end else begin
      case (state)
        CAPTURE: begin
          if (capture_done) begin
            state <= START;
            lead  <= 2'd0;
          end
        end
        START: begin
          if (divider_busy) begin
            state <= WAIT_DIVIDER;
          end else if (divider_done) begin
            lead <= 2'd1;
          end else if (lead == 2'd2) begin
            state <= RUN;
          end else begin
            lead <= lead + 2'd1;
          end
        end
        WAIT_DIVIDER: begin
          if (divider_done) begin
            state <= START;
            lead  <= 2'd1;
          end
        end
        RUN: begin
          if (slot_end && out_last) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (frame_done) begin
            state <= CAPTURE;
          end
        end
        default: begin
          state <= CAPTURE;
        end
      endcase
    end
  end

  assign imaging = (state != CAPTURE);
  assign busy    = imaging || mbist_active;

  // The datapath's gates are open while busy, and also in reset. A
  // simulator that starts with the reset already low never sees it fall,
  // so those registers are cleared only by a clock edge.
  assign datapath_open = busy || !rst_n;

  // ============================================================================
  // Slot counter
  // ============================================================================

  // The slot counter, the output flags and the pair outputs share a gate.
  // They settle by the second edge after running falls, which comes either
  // at a frame's end, well before the last pixel leaves and imaging ends,
  // or at an MBIST start, which keeps busy high through the whole test.
  logic slot_clk;

  tfm_clock_gate u_slot_gate (
    .clk     (clk),
    .enable  (datapath_open),
    .scan_en (scan_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= '0;
    end else if (running) begin
      slot_cycle <= slot_cycle + CYCLE_BITS'(1);
    end else begin
      slot_cycle <= '0;
    end
  end

  assign table_swap = slot_end;

  // ============================================================================
  // Grid walk
  // ============================================================================

  // The issue pixel is the one whose legs are computed in this slot, and the
  // output pixel is the one before it. The walk loads the adopted origin on
  // every edge that running is low, idle included, so it stays ungated.
  logic [7:0] issue_column;
  logic [7:0] issue_row;
  logic       issue_active;
  logic       issue_last;

  assign issue_last = (issue_column == adopted_config.nx) && (issue_row == adopted_config.nz);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_column <= '0;
      issue_row    <= '0;
      issue_active <= 1'b0;
      pixel_x      <= '0;
      pixel_z      <= '0;
    end else if (!running) begin
      issue_column <= '0;
      issue_row    <= '0;
      issue_active <= 1'b1;
      pixel_x      <= 24'(adopted_config.x0);
      pixel_z      <= 24'(adopted_config.z0);
    end else if (slot_end && issue_active) begin
      if (issue_last) begin
        issue_active <= 1'b0;
      end else if (issue_column == adopted_config.nx) begin
        issue_column <= '0;
        issue_row    <= issue_row + 8'd1;
        pixel_x      <= 24'(adopted_config.x0);
        pixel_z      <= pixel_z + 24'(adopted_config.dz);
      end else begin
        issue_column <= issue_column + 8'd1;
        pixel_x      <= pixel_x + 24'(adopted_config.dx);
      end
    end
  end

  // Output pixel flags
  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_active <= 1'b0;
      out_first  <= 1'b0;
      out_last   <= 1'b0;
    end else if (!running) begin
      out_active <= 1'b0;
      out_first  <= 1'b0;
      out_last   <= 1'b0;
    end else if (slot_end) begin
      out_active <= issue_active;
      out_first  <= issue_active && !out_active;
      out_last   <= issue_active && issue_last;
    end
  end

  // ============================================================================
  // Leg issue
  // ============================================================================

  // Element offset (2 e - 15) PITCH, stepped by 2 PITCH from -15 PITCH
  logic               issue_window;
  logic signed [20:0] first_offset;

  assign issue_window = running && (slot_cycle < CYCLE_BITS'(16));
  assign first_offset = 21'(adopted_config.pitch) - 21'({adopted_config.pitch, 4'd0});

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid   <= 1'b0;
      issue_element <= '0;
    end else begin
      issue_valid   <= issue_window && issue_active;
      issue_element <= slot_cycle[3:0];
    end
  end

  // The offset loads only in the issue window, which its gate takes over
  logic offset_clk;

  tfm_clock_gate u_offset_gate (
    .clk     (clk),
    .enable  (issue_window),
    .scan_en (scan_en),
    .gclk    (offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      element_offset <= '0;
    end else if (slot_cycle[3:0] == 4'd0) begin
      element_offset <= first_offset;
    end else begin
      element_offset <= element_offset + 21'({adopted_config.pitch, 1'b0});
    end
  end

  // ============================================================================
  // Pair outputs
  // ============================================================================

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid  <= 1'b0;
      pixel_start <= 1'b0;
      pixel_end   <= 1'b0;
      frame_first <= 1'b0;
      frame_last  <= 1'b0;
    end else begin
      pair_valid  <= running && out_active;
      pixel_start <= running && out_active && (slot_cycle == '0);
      pixel_end   <= slot_end && out_active;
      frame_first <= running && out_first;
      frame_last  <= running && out_last;
    end
  end

  // The pair delays change only at the edge after the slot counter or the
  // leg table's front bank did
  logic delay_clk;

  tfm_clock_gate u_delay_gate (
    .clk     (clk),
    .enable  (datapath_open),
    .scan_en (scan_en),
    .gclk    (delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_delay <= '0;
    end else begin
      pair_delay <= lane_delay;
    end
  end

  // At four lanes each lane serves its second pair in the upper half slot
  if (LANES == 4) begin : g_select
    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_select <= 1'b0;
      end else begin
        pair_select <= slot_cycle[CYCLE_BITS-1];
      end
    end
  end else begin : g_no_select
    assign pair_select = 1'b0;
  end

endmodule
