// ==============================================================================
// tfm_count_check.sv           Status count crossing check in the core
// ==============================================================================

`timescale 1ns/1ps

module tfm_count_check
  import tfm_tb_pkg::*;
(
  input logic       clk,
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

  // Settled values at the falling edge. The bench arms the check once the
  // first core reset has cleared the counts.
  always @(negedge clk) begin
    bundle_t now;
    now = {counts_zero, generation_gray, frames_gray};
    if ($isunknown(now) || !count_armed) begin
      sampled = 0;
    end else begin
      if (sampled && now != last) judge(last, now);
      last    = now;
      sampled = 1;
    end
  end

endmodule

bind tfm_config_core tfm_count_check u_count_check (
  .clk             (clk),
  .counts_zero     (counts_zero),
  .generation_gray (generation_gray),
  .frames_gray     (frames_gray)
);
