// ==============================================================================
// tfm_config_core.sv           Core side of the configuration transfer
// ==============================================================================

module tfm_config_core
  import tfm_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  config_t    held_config,
  input  logic       commit_req,
  output logic       commit_ack,
  output logic       resend_req,
  input  logic       busy,
  output config_t    adopted_config,
  output logic       adopt,
  input  logic       frame_done,
  output logic       counts_zero,
  output logic [3:0] generation_gray,
  output logic [7:0] frames_gray
);

  // ---------------------------------------------------------------------------
  // Request and adoption
  // ---------------------------------------------------------------------------

  logic request_seen;
  logic adopt_now;
  logic adopted_clk;

  // Request level via tfm_sync2, which qualifies the held set
  tfm_sync2 u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_req),
    .q     (request_seen)
  );

  // The adopted set, adopt and the acknowledge all change at the edge that
  // ends the deciding cycle, in which busy was low.
  assign adopt_now = request_seen & ~commit_ack & ~busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_ack <= 1'b0;
      resend_req <= 1'b1;
      adopt      <= 1'b0;
    end else begin
      if (adopt_now)
        commit_ack <= 1'b1;
      else if (!request_seen)
        commit_ack <= 1'b0;

      // Resend request, raised from reset until the next adoption
      if (adopt_now)
        resend_req <= 1'b0;

      adopt <= adopt_now;
    end
  end

  // Adopted set, its gate open in reset for the same clear as the ring's
  // staging registers
  tfm_clock_gate u_adopted_gate (
    .clk     (clk),
    .enable  (adopt_now | ~rst_n),
    .scan_en (scan_en),
    .gclk    (adopted_clk)
  );

  always_ff @(posedge adopted_clk or negedge rst_n) begin
    if (!rst_n)
      adopted_config <= CONFIG_DEFAULT;
    else
      adopted_config <= held_config;
  end

  // ---------------------------------------------------------------------------
  // Generation and frame counts
  // ---------------------------------------------------------------------------

  // Both are kept in Gray code only, since they are read across the ring
  // crossing bit by bit, beside counts_zero, which makes both read zero.
  function automatic logic [3:0] next_gray4(input logic [3:0] gray);
    logic [3:0] binary;
    for (int b = 0; b < 4; b++)
      binary[b] = ^(gray >> b);
    binary = binary + 4'd1;
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [7:0] next_gray8(input logic [7:0] gray);
    logic [7:0] binary;
    for (int b = 0; b < 8; b++)
      binary[b] = ^(gray >> b);
    binary = binary + 8'd1;
    return binary ^ (binary >> 1);
  endfunction

  // A core reset raises counts_zero at once, the counts clear at the second
  // clk edge after the release, and counts_zero falls at the fourth. So a
  // count changes in more than one bit only while counts_zero has been high
  // for a clk cycle and stays high for another, and otherwise one bit at a
  // time, beside the flag where it steps at the edge that the reset begins
  // at. Every mixture of old and new bits that the ring takes then reads a
  // value that the core held. The counts have no reset of their own.
  logic [1:0] clear_count;
  logic       counts_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count <= 2'd0;
      counts_zero <= 1'b1;
    end else begin
      if (clear_count != 2'd3)
        clear_count <= clear_count + 2'd1;
      if (clear_count == 2'd3)
        counts_zero <= 1'b0;
    end
  end

  assign counts_clear = (clear_count == 2'd1);

  // The generation steps with each adoption and the frame count behind
  // frame_done, each on a gate of its own that the clear also opens. Neither
  // steps in the clearing cycle, since the request synchronizer and the
  // sequencer are still in their reset states then.
  logic generation_clk;
  logic frames_clk;

  tfm_clock_gate u_generation_gate (
    .clk     (clk),
    .enable  (adopt_now | counts_clear),
    .scan_en (scan_en),
    .gclk    (generation_clk)
  );

  tfm_clock_gate u_frames_gate (
    .clk     (clk),
    .enable  (frame_done | counts_clear),
    .scan_en (scan_en),
    .gclk    (frames_clk)
  );

  always_ff @(posedge generation_clk) begin
    if (counts_clear)
      generation_gray <= 4'h0;
    else
      generation_gray <= next_gray4(generation_gray);
  end

  always_ff @(posedge frames_clk) begin
    if (counts_clear)
      frames_gray <= 8'h00;
    else
      frames_gray <= next_gray8(frames_gray);
  end

endmodule
