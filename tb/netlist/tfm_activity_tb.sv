// ==============================================================================
// tfm_activity_tb.sv           Imaging activity window of the workload
// ==============================================================================

`timescale 1ns/1ps

module tfm_activity_tb;

  localparam int SLOT = 32;

  // The top-level testbench runs the workload and checks every pixel
  tfm_tb bench ();

  // ============================================================================
  // Window
  // ============================================================================

  string   dump_file;
  real     period;
  int      first;
  int      slots;
  int      pixel  = -1;
  int      pixels = 0;
  realtime from_ns;
  realtime to_ns;

  // The dump opens and closes at falling edges of clk, so that it holds
  // whole periods and every rising edge inside it. The bench takes its
  // period from +period_ns and falls back to 115 MHz without it, so the
  // window run insists on the plusarg.
  initial begin
    if (!$value$plusargs("vcd=%s", dump_file) || !$value$plusargs("window_pixel=%d", first) ||
        !$value$plusargs("window_slots=%d", slots) || !$value$plusargs("period_ns=%f", period) ||
        !(period > 0.0))
      $fatal(1, "+vcd, +window_pixel, +window_slots and +period_ns are needed");

    while (pixel != first) begin
      @(posedge bench.clk);
      if (bench.p_valid === 1'b1) begin
        if (bench.p_first === 1'b1) pixel = 0;
        else if (pixel >= 0) pixel = pixel + 1;
      end
    end

    @(negedge bench.clk);
    from_ns = $realtime;
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);

    repeat (SLOT * slots) begin
      @(posedge bench.clk);
      if (bench.p_valid === 1'b1) pixels = pixels + 1;
      @(negedge bench.clk);
    end
    to_ns = $realtime;
    $dumpflush;

    // Verdict
    $display("WINDOW from %0.3f ns to %0.3f ns, %0d clk periods, pixels %0d to %0d of frame %0d",
             from_ns, to_ns, SLOT * slots, first + 1, first + pixels, bench.frames_started);
    if (bench.error_count != 0) begin
      $display("FAULT the testbench found %0d faults, first: %s", bench.error_count, bench.first_error);
      $display("ACTIVITY FAIL");
      $error("activity run failed");
    end else if (pixels != slots) begin
      $display("FAULT %0d pixels left in %0d slots", pixels, slots);
      $display("ACTIVITY FAIL");
      $error("activity run failed");
    end else begin
      $display("ACTIVITY PASS");
    end
    $finish;
  end

endmodule
