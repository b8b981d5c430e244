// ==============================================================================
// tfm_count_check.sv           Status count crossing check in the core
// ==============================================================================

`timescale 1ns/1ps

module tfm_count_check
  import tfm_tb_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       counts_zero,
  input logic [3:0] generation_gray,
  input logic [7:0] frames_gray
);

  localparam int FAULTS_KEPT = 20;

  // Bundle as the ring's synchronizer takes it
  typedef struct packed {
    logic       zero;
    logic [3:0] generation;
    logic [7:0] frames;
  } bundle_t;

  bundle_t last;
  bit      sampled = 0;

  // Clear sequence after a core reset
  localparam int SETTLED = 5;

  bundle_t held;
  bit      holding          = 0;
  int      release_edges    = SETTLED;
  bit      low_seen         = 0;
  bit      fell             = 0;
  bit      fell_before_edge = 0;

  initial count_checks = count_checks + 1;

  function automatic int gray_value(logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int b = 6; b >= 0; b--) binary[b] = binary[b + 1] ^ gray[b];
    return int'(binary);
  endfunction

  // Each field as the ring shows it, zero while the flag is high
  function automatic int generation_of(bundle_t bundle);
    return bundle.zero ? 0 : gray_value({4'h0, bundle.generation});
  endfunction

  function automatic int frames_of(bundle_t bundle);
    return bundle.zero ? 0 : gray_value(bundle.frames);
  endfunction

  // Each field as its count register holds it, whatever the flag
  function automatic int generation_held(bundle_t bundle);
    return gray_value({4'h0, bundle.generation});
  endfunction

  function automatic int frames_held(bundle_t bundle);
    return gray_value(bundle.frames);
  endfunction

  function automatic string bundle_text(bundle_t bundle);
    return $sformatf("counts_zero %b generation %b frames %b", bundle.zero, bundle.generation, bundle.frames);
  endfunction

  // Every mixture of old and new bits must read, field by field, the old or
  // the new value as the ring shows it, or the value that the count register
  // holds in either sample. The last two cover a count that steps at the
  // edge at which a core reset raises the flag, since the ring may take the
  // new count before the flag.
  function automatic void judge(bundle_t older, bundle_t newer);
    bundle_t changed;
    bundle_t mixture;
    int      bits [$];
    changed = older ^ newer;
    for (int b = 0; b < $bits(bundle_t); b++) if (changed[b]) bits.push_back(b);
    count_changes = count_changes + 1;
    if ($countones(changed.generation) > 1 || $countones(changed.frames) > 1) count_clears = count_clears + 1;

    for (int choice = 0; choice < (1 << bits.size()); choice++) begin
      mixture = older;
      foreach (bits[i]) if (choice[i]) mixture[bits[i]] = newer[bits[i]];
      if (!(generation_of(mixture) inside {generation_of(older), generation_of(newer),
                                          generation_held(older), generation_held(newer)})) begin
        report("generation", older, newer, mixture, generation_of(older), generation_of(newer), generation_of(mixture));
        return;
      end
      if (!(frames_of(mixture) inside {frames_of(older), frames_of(newer), frames_held(older), frames_held(newer)})) begin
        report("frames", older, newer, mixture, frames_of(older), frames_of(newer), frames_of(mixture));
        return;
      end
    end
  endfunction

  function automatic void report(string field, bundle_t older, bundle_t newer, bundle_t mixture,
                                 int old_value, int new_value, int mixed_value);
    if (count_faults.size() >= FAULTS_KEPT) return;
    count_faults.push_back($sformatf("status counts torn: %s %0d to %0d (%s to %s), the mixture %s reads %0d",
                                     field, old_value, new_value, bundle_text(older), bundle_text(newer),
                                     bundle_text(mixture), mixed_value));
  endfunction

  function automatic void fault(string text);
    if (count_faults.size() < FAULTS_KEPT) count_faults.push_back(text);
  endfunction

  function automatic bit same_counts(bundle_t older, bundle_t newer);
    return older.generation == newer.generation && older.frames == newer.frames;
  endfunction

  // Reset seen by the core's flops
  always @(negedge rst_n) begin
    low_seen = 1;
    fell     = 1;
  end

  // Edges after the release. The reset is read here before the edge's own
  // updates, as the core's flops see it, so the edge at which the
  // synchronizer asserts it still counts as one out of reset.
  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      release_edges = 0;
    else if (low_seen)
      release_edges = 1;
    else if (release_edges < SETTLED)
      release_edges = release_edges + 1;
    low_seen         = rst_n !== 1'b1;
    fell_before_edge = fell;
  end

  function automatic void judge_clear(bundle_t now);
    bit in_reset;
    in_reset = rst_n !== 1'b1 || low_seen;

    // Held value of a reset that began before this cycle's edge
    if (fell && fell_before_edge && sampled) begin
      held    = last;
      holding = 1;
    end

    if (holding && release_edges == 0 && !same_counts(held, now))
      fault($sformatf("status counts changed in a core reset: %s, held generation %b frames %b",
                      bundle_text(now), held.generation, held.frames));
    if (holding && release_edges == 1 && !same_counts(held, now))
      fault($sformatf("status counts changed at the first clk edge after the core's release: %s, %s",
                      bundle_text(now), $sformatf("held generation %b frames %b", held.generation, held.frames)));
    if (release_edges == 2 && (now.generation != 4'h0 || now.frames != 8'h00))
      fault($sformatf("status counts not cleared at the second clk edge after the core's release: %s",
                      bundle_text(now)));

    if ((in_reset || release_edges < 4) && !now.zero)
      fault($sformatf("counts_zero low %s", in_reset ? "in a core reset" :
                      $sformatf("after clk edge %0d after the core's release, expected high until edge 4", release_edges)));
    if (!in_reset && release_edges == 4 && now.zero)
      fault("counts_zero still high after clk edge 4 after the core's release");

    // Held value of a reset that began at or after this cycle's edge
    if (fell && !fell_before_edge) begin
      held    = now;
      holding = 1;
    end
    if (release_edges >= 2 && !in_reset) holding = 0;
  endfunction

  // Settled values at the falling edge. The bench arms the check once the
  // first core reset has cleared the counts.
  always @(negedge clk) begin
    bundle_t now;
    now = {counts_zero, generation_gray, frames_gray};
    if ($isunknown(now) || !count_armed) begin
      sampled = 0;
      holding = 0;
    end else begin
      judge_clear(now);
      if (sampled && now != last) judge(last, now);
      last    = now;
      sampled = 1;
    end
    fell = 0;
  end

endmodule

bind tfm_config_core tfm_count_check u_count_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .counts_zero     (counts_zero),
  .generation_gray (generation_gray),
  .frames_gray     (frames_gray)
);
