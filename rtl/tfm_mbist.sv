// ==============================================================================
// tfm_mbist.sv                 March C- engine for the sixteen macros
// ==============================================================================

module tfm_mbist #(
  parameter  int DEPTH     = 256,
  localparam int ADDR_BITS = tfm_pkg::word_bits(DEPTH)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 run_request,
  output logic                 active,
  output logic                 done,
  output logic [15:0]          fail_mask,
  output logic [3:0]           lowest_fail,
  output logic                 bist_en,
  output logic                 bist_men,
  output logic                 bist_wen,
  output logic                 bist_ren,
  output logic [ADDR_BITS-1:0] bist_addr,
  output logic                 bist_data,
  output logic                 compare_en,
  output logic                 compare_data,
  input  logic [15:0]          mismatch
);

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------

  logic run_seen;
  logic run_before;
  logic start;

  // MBIST_RUN level via tfm_sync2
  // Both stages reset high, so an instruction that is still current after a
  // core reset starts nothing until it is reloaded.
  tfm_sync2 #(.RESET_VALUE(1'b1)) u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (run_request),
    .q     (run_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      run_before <= 1'b1;
    else
      run_before <= run_seen;
  end

  assign start = run_seen & ~run_before & ~active;

  // The engine and its results load only at the start and while active, so
  // a gate with that enable replaces their hold. It is also open in reset,
  // as the datapath's gates are. The start detection above stays on the
  // free clock.
  logic engine_clk;

  tfm_clock_gate u_gate (
    .clk     (clk),
    .enable  (start | active | !rst_n),
    .scan_en (scan_en),
    .gclk    (engine_clk)
  );

  // ---------------------------------------------------------------------------
  // March sequence
  // ---------------------------------------------------------------------------

  // Elements 0 to 5: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  typedef enum logic [1:0] {
    LEAD  = 2'd0,
    MARCH = 2'd1,
    DRAIN = 2'd2
  } step_t;

  localparam logic [ADDR_BITS-1:0] LAST_WORD = ADDR_BITS'(tfm_pkg::words(DEPTH) - 1);

  step_t      step;
  logic [2:0] element;
  logic       second;
  logic       single;
  logic       down;
  logic       step_address;
  logic       element_end;
  logic       turn;
  logic       finish;

  assign single       = (element == 3'd0) | (element == 3'd5);
  assign down         = (element == 3'd3) | (element == 3'd4);
  assign step_address = single | second;
  assign element_end  = step_address & (bist_addr == (down ? '0 : LAST_WORD));

  // The address holds where the direction turns, after elements 2 and 4
  assign turn = (element == 3'd2) | (element == 3'd4);

  // The drain counts on the address from 0 to 3, which covers the trailing
  // guard cycle and the compare latency of the last read.
  assign finish = (step == DRAIN) & (bist_addr == ADDR_BITS'(3));

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      active    <= 1'b0;
      step      <= LEAD;
      element   <= 3'd0;
      second    <= 1'b0;
      bist_addr <= '0;
    end else if (start) begin
      active    <= 1'b1;
      step      <= LEAD;
      element   <= 3'd0;
      second    <= 1'b0;
      bist_addr <= '0;
    end else begin
      case (step)
        LEAD:
          step <= MARCH;
        MARCH: begin
          second <= ~single & ~second;
          if (element_end) begin
            element <= element + 3'd1;
            if (element == 3'd5) begin
              step      <= DRAIN;
              bist_addr <= '0;
            end else if (!turn) begin
              bist_addr <= down ? bist_addr - ADDR_BITS'(1) : bist_addr + ADDR_BITS'(1);
            end
          end else if (step_address) begin
            bist_addr <= down ? bist_addr - ADDR_BITS'(1) : bist_addr + ADDR_BITS'(1);
          end
        end
        default: begin
          bist_addr <= bist_addr + ADDR_BITS'(1);
          if (finish)
            active <= 1'b0;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Macro BIST controls
  // ---------------------------------------------------------------------------

  logic marching;
  logic expected;

  // BIST_EN covers one guard cycle on each side of the march, with MEN low
  assign marching  = active & (step == MARCH);
  assign bist_en   = active & ((step != DRAIN) | (bist_addr == '0));
  assign bist_men  = marching;
  assign bist_ren  = marching & (element != 3'd0) & ~second;
  assign bist_wen  = marching & (element != 3'd5) & (single | second);
  assign bist_data = (element == 3'd1) | (element == 3'd3);
  assign expected  = (element == 3'd2) | (element == 3'd4);

  // ---------------------------------------------------------------------------
  // Compare alignment
  // ---------------------------------------------------------------------------

  // A read driven here in cycle n is registered by the pair in n+1, sampled
  // by the macro at the end of n+1, held in the pair's read register from
  // n+3, and compared there against compare_en and compare_data of cycle
  // n+3. The comparator register gives mismatch in n+4, which is folded
  // into the sticky mask at the end of that cycle.
  localparam int LATENCY = 3;

  logic [LATENCY-1:0] compare_enable_pipe;
  logic [LATENCY-1:0] compare_data_pipe;

  // Both pipes are clear again before the edge that ends the run
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_enable_pipe <= '0;
      compare_data_pipe   <= '0;
    end else begin
      compare_enable_pipe <= {compare_enable_pipe[LATENCY-2:0], bist_ren};
      compare_data_pipe   <= {compare_data_pipe[LATENCY-2:0], expected};
    end
  end

  assign compare_en   = compare_enable_pipe[LATENCY-1];
  assign compare_data = compare_data_pipe[LATENCY-1];

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  // A core reset clears done alone. The fail mask changes only at a start,
  // which clears done at the same edge, and while the run is active, so it
  // is stable whenever done is high and the done bit alone withdraws it.
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n)
      done <= 1'b0;
    else if (start)
      done <= 1'b0;
    else if (finish)
      done <= 1'b1;
  end

  always_ff @(posedge engine_clk) begin
    if (start)
      fail_mask <= 16'h0000;
    else if (active)
      fail_mask <= fail_mask | mismatch;
  end

  // Results held from done to the next run, read behind done
  always_comb begin
    lowest_fail = 4'd0;
    for (int m = 15; m >= 0; m--)
      if (fail_mask[m])
        lowest_fail = 4'(m);
  end

endmodule
