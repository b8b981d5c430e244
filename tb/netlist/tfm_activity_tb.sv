// ==============================================================================
// tfm_activity_tb.sv           Imaging and acquisition windows of the workload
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
  string   window = "imaging";
  real     period;
  int      first;
  int      count;
  int      periods;
  int      pixel  = -1;
  int      pixels = 0;
  int      beat   = -1;
  int      beats  = 0;
  realtime from_ns;
  realtime to_ns;
  string   span;

  // A beat is taken at the rising edge after a falling edge that finds
  // s_valid and s_ready high, so both are read at the falling edge
  function automatic bit offered();
    return bench.s_valid === 1'b1 && bench.s_ready === 1'b1;
  endfunction

  // The dump opens and closes at falling edges of clk, so that it holds
  // whole periods and every rising edge inside it. The bench takes its
  // period from +period_ns and falls back to 115 MHz without it, so the
  // window run insists on the plusarg.
  initial begin
    void'($value$plusargs("window=%s", window));
    if (!$value$plusargs("vcd=%s", dump_file) || !$value$plusargs("period_ns=%f", period) || !(period > 0.0))
      $fatal(1, "+vcd and +period_ns are needed");
    case (window)
      "imaging":
        if (!$value$plusargs("window_pixel=%d", first) || !$value$plusargs("window_slots=%d", count))
          $fatal(1, "+window_pixel and +window_slots are needed");
      "acquisition":
        if (!$value$plusargs("window_beat=%d", first) || !$value$plusargs("window_beats=%d", count))
          $fatal(1, "+window_beat and +window_beats are needed");
      default:
        $fatal(1, "unknown +window=%s", window);
    endcase

    // Start
    if (window == "imaging") begin
      periods = SLOT * count;
      while (pixel != first) begin
        @(posedge bench.clk);
        if (bench.p_valid === 1'b1) begin
          if (bench.p_first === 1'b1) pixel = 0;
          else if (pixel >= 0) pixel = pixel + 1;
        end
      end
      @(negedge bench.clk);
    end else begin
      periods = count;
      do begin
        @(negedge bench.clk);
        if (offered()) begin
          if (bench.s_first === 1'b1) beat = 0;
          else if (beat >= 0) beat = beat + 1;
        end
      end while (beat != first);
    end

    from_ns = $realtime;
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);

    // Periods
    repeat (periods) begin
      if (window == "imaging") begin
        @(posedge bench.clk);
        if (bench.p_valid === 1'b1) pixels = pixels + 1;
      end else if (offered() && bench.s_first !== 1'b1) begin
        beats = beats + 1;
      end
      @(negedge bench.clk);
    end
    to_ns = $realtime;
    $dumpflush;

    // Verdict
    if (window == "imaging")
      span = $sformatf("pixels %0d to %0d of frame %0d", first + 1, first + pixels, bench.frames_started);
    else
      span = $sformatf("beats %0d to %0d of capture %0d", first, first + beats - 1, bench.frames_started + 1);
    $display("WINDOW from %0.3f ns to %0.3f ns, %0d clk periods, %s", from_ns, to_ns, periods, span);
    if (bench.error_count != 0) begin
      $display("FAULT the testbench found %0d faults, first: %s", bench.error_count, bench.first_error);
      $display("ACTIVITY FAIL");
      $error("activity run failed");
    end else if (window == "imaging" && pixels != count) begin
      $display("FAULT %0d pixels left in %0d slots", pixels, count);
      $display("ACTIVITY FAIL");
      $error("activity run failed");
    end else if (window == "acquisition" && beats != count) begin
      $display("FAULT %0d beats taken in %0d periods", beats, count);
      $display("ACTIVITY FAIL");
      $error("activity run failed");
    end else begin
      $display("ACTIVITY PASS");
    end
    $finish;
  end

endmodule
