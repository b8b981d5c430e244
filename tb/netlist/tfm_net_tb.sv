// ==============================================================================
// tfm_net_tb.sv                Scan, MBIST, reset and idle runs on the netlist
// ==============================================================================

`timescale 1ns/1ps

module tfm_net_tb;

  localparam int  CHAINS      = 16;
  localparam real RING_PERIOD = 25.0;
  localparam real TCK_PERIOD  = 50.0;
  localparam real TEST_PERIOD = 40.0;

  localparam logic [3:0] IR_SCAN         = 4'b0010;
  localparam logic [3:0] IR_MBIST_RUN    = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;

  // ============================================================================
  // Pins and design
  // ============================================================================

  logic         rst_n         = 1'b0;
  logic         ring_rst_n    = 1'b0;
  logic         trst_n        = 1'b0;
  logic         tms           = 1'b1;
  logic         tdi           = 1'b0;
  logic [15:0]  scan_in       = '0;
  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic         s_valid       = 1'b0;
  logic         s_first       = 1'b0;
  logic [127:0] s_data        = '0;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data  = '0;

  wire          clk;
  wire          ring_clk;
  wire          tck;
  wire          s_ready;
  wire          p_valid;
  wire          p_first;
  wire  [23:0]  p_data;
  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;
  wire          tdo;
  wire  [15:0]  scan_out;

  tfm_top dut (
    .s_valid        (s_valid),
    .s_ready        (s_ready),
    .s_first        (s_first),
    .s_data         (s_data),
    .p_valid        (p_valid),
    .p_first        (p_first),
    .p_data         (p_data),
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .trst_n         (trst_n),
    .tdo            (tdo),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  // ============================================================================
  // Clocks
  // ============================================================================

  // In the test modes one generator drives all three clock pins, so that
  // their edges coincide as on the tester
  logic clk_free   = 1'b0;
  logic ring_free  = 1'b0;
  logic tck_free   = 1'b0;
  logic test_clock = 1'b0;
  bit   joint      = 1'b0;
  real  clk_period = 0.0;

  // The core clock has no default period, so that a run on clk_free at the
  // wrong grade cannot pass. It stays still until +period_ns is read.
  always begin
    wait (clk_period > 0.0);
    #(clk_period / 2) clk_free = ~clk_free;
  end
  always #(RING_PERIOD / 2) ring_free  = ~ring_free;
  always #(TCK_PERIOD / 2)  tck_free   = ~tck_free;
  always #(TEST_PERIOD / 2) test_clock = ~test_clock;

  assign clk      = joint ? test_clock : clk_free;
  assign ring_clk = joint ? test_clock : ring_free;
  assign tck      = joint ? test_clock : tck_free;

  task automatic join_clocks();
    @(negedge test_clock);
    joint = 1'b1;
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  // ============================================================================
  // Result
  // ============================================================================

  int faults = 0;

  function automatic void fail(string text);
    faults++;
    if (faults <= 40) $display("FAULT %0.1f ns: %s", $realtime, text);
  endfunction

  task automatic finish_run(string name);
    if (faults == 0) begin
      $display("%s PASS", name);
    end else begin
      $display("%s FAIL: %0d faults", name, faults);
      $error("%s failed", name);
    end
    $finish;
  endtask

  // ============================================================================
  // TAP
  // ============================================================================

  // tms and tdi change at the falling edge of tck and tdo is taken at the
  // rising one, which returns the bit that the falling edge put out
  task automatic tap_step(input logic select, input logic data, output logic out);
    @(negedge tck);
    tms = select;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_move(input logic select);
    logic unused;
    tap_step(select, 1'b0, unused);
  endtask

  // From Test-Logic-Reset or Run-Test/Idle, back to Run-Test/Idle
  task automatic tap_instruction(logic [3:0] code);
    logic unused;
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) tap_step(i == 3, code[i], unused);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_read(int length, output logic [63:0] value);
    value = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) tap_step(i == length - 1, 1'b0, value[i]);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // ============================================================================
  // Resets
  // ============================================================================

  // Long enough for every minimum at the functional and the test periods
  task automatic reset_all(realtime length = 1000.0);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    trst_n     = 1'b0;
    tms        = 1'b1;
    #(length);
    @(negedge tck);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    trst_n     = 1'b1;
  endtask

  // ============================================================================
  // Scan shift
  // ============================================================================

  int chain_length[CHAINS];
  int longest = 0;

  function automatic logic pattern_bit(int chain, int position);
    logic [15:0] state;
    state = 16'hACE1 ^ 16'(chain * 16'h1F35);
    for (int i = 0; i <= position; i++)
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    return state[0];
  endfunction

  task automatic run_shift();
    int  cycles;
    int  checked[CHAINS];
    int  wrong[CHAINS];
    logic expected;

    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", c), chain_length[c]) || chain_length[c] < 1)
        $fatal(1, "no length for chain %0d", c);
      longest = (chain_length[c] > longest) ? chain_length[c] : longest;
      checked[c] = 0;
      wrong[c]   = 0;
    end

    joint     = 1'b1;
    test_mode = 1'b1;
    reset_all(400.0);
    tap_instruction(IR_SCAN);
    @(negedge test_clock);
    scan_en = 1'b1;

    // Bit k enters at edge k and leaves after exactly the chain's length
    cycles = 2 * longest + 32;
    for (int k = 0; k < cycles; k++) begin
      @(negedge test_clock);
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= chain_length[c]) begin
          expected = pattern_bit(c, k - chain_length[c]);
          checked[c]++;
          if (scan_out[c] !== expected) begin
            wrong[c]++;
            if (wrong[c] == 1)
              fail($sformatf("chain %0d: bit %0d left as %b, expected %b after %0d shifts",
                             c, k - chain_length[c], scan_out[c], expected, chain_length[c]));
          end
        end
        scan_in[c] = pattern_bit(c, k);
      end
    end

    for (int c = 0; c < CHAINS; c++)
      $display("chain %2d  length %4d  bits checked %4d  wrong %4d", c, chain_length[c], checked[c], wrong[c]);
    finish_run("SCAN SHIFT");
  endtask

  // ============================================================================
  // MBIST
  // ============================================================================

  task automatic run_mbist();
    logic [63:0] status;
    logic [15:0] expected_mask;
    int          expected_lowest;
    int          run_cycles;

    expected_mask = '0;
    void'($value$plusargs("expect_fail=%h", expected_mask));
    if (!$value$plusargs("run_cycles=%d", run_cycles)) run_cycles = 5400;
    expected_lowest = 0;
    for (int m = 15; m >= 0; m--)
      if (expected_mask[m]) expected_lowest = m;

    reset_all();
    wait_clk(20);
    tap_instruction(IR_MBIST_RUN);
    wait_clk(run_cycles);
    tap_instruction(IR_MBIST_STATUS);
    tap_read(22, status);

    $display("MBIST_STATUS %06h: done %b pass %b fail mask %04h lowest failing macro %0d",
             status[21:0], status[0], status[1], status[17:2], status[21:18]);
    for (int m = 0; m < 16; m++)
      if (status[2 + m] === 1'b1) $display("macro %0d failed", m);

    if (status[0] !== 1'b1) fail("the run has not finished");
    if (status[1] !== (expected_mask == 0)) fail($sformatf("pass is %b", status[1]));
    if (status[17:2] !== expected_mask)
      fail($sformatf("fail mask %04h, expected %04h", status[17:2], expected_mask));
    if (status[21:18] !== 4'(expected_lowest))
      fail($sformatf("lowest failing macro %0d, expected %0d", status[21:18], expected_lowest));
    finish_run("MBIST");
  endtask

  // ============================================================================
  // Outputs after reset
  // ============================================================================

  // Each monitor starts once its domain's reset has been held for its
  // minimum length, and stays on to the end of the run
  bit watch_core = 0;
  bit watch_ring = 0;
  bit watch_tap  = 0;
  bit watch_scan = 0;

  // Only the first unknown of each output is printed
  bit reported[string];

  function automatic void unknown(string name, logic value);
    if ($isunknown(value)) begin
      if (!reported.exists(name)) fail($sformatf("%s unknown", name));
      else faults++;
      reported[name] = 1;
    end
  endfunction

  always @(posedge clk) begin
    if (watch_core) begin
      unknown("s_ready", s_ready);
      unknown("p_valid", p_valid);
      unknown("p_first", p_first);
    end
    if (watch_scan)
      for (int c = 0; c < CHAINS; c++) unknown($sformatf("scan_out[%0d]", c), scan_out[c]);
  end

  always @(posedge ring_clk)
    if (watch_ring) unknown("ring_out_valid", ring_out_valid);

  always @(posedge tck)
    if (watch_tap) unknown("tdo", tdo);

  task automatic run_reset();
    // Power-up, every reset together from an unknown state
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    trst_n     = 1'b0;
    tms        = 1'b1;
    repeat (2) @(posedge tck);
    watch_tap = 1;
    repeat (4) @(posedge ring_clk);
    watch_ring = 1;
    wait_clk(12);
    watch_core = 1;
    #(200.0);
    @(negedge tck);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    trst_n     = 1'b1;
    wait_clk(100);

    // Core reset alone, in an MBIST run
    tap_instruction(IR_MBIST_RUN);
    wait_clk(500);
    @(negedge clk);
    rst_n = 1'b0;
    wait_clk(12);
    @(negedge clk);
    rst_n = 1'b1;
    wait_clk(100);

    // Ring reset alone
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (20) @(posedge ring_clk);

    // TAP reset alone, while an instruction is loaded
    tap_instruction(IR_MBIST_STATUS);
    @(negedge tck);
    trst_n = 1'b0;
    tms    = 1'b1;
    repeat (2) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    repeat (20) @(posedge tck);

    // Test mode: the functional resets bypass their synchronizers. The
    // chain ends are watched in reset and at the first capture edge after
    // it, since later captures take whatever the datapath holds
    tap_instruction(IR_SCAN);
    test_mode = 1'b1;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    join_clocks();
    repeat (2) @(posedge test_clock);
    watch_scan = 1;
    repeat (4) @(posedge test_clock);
    @(negedge test_clock);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    @(posedge test_clock);
    @(negedge test_clock);
    watch_scan = 0;
    repeat (16) @(posedge test_clock);
    finish_run("RESET");
  endtask

  // ============================================================================
  // Idle with clocks running
  // ============================================================================

  // Every reset together, then no beat, flit or TAP instruction. The core
  // adopts the held set through the resend request after reset, so the idle
  // probe opens its window only once the handshake has closed.
  bit watch_idle = 0;

  always @(posedge clk)
    if (watch_idle && (p_valid !== 1'b0 || ring_out_valid !== 1'b0))
      fail($sformatf("p_valid %b or ring_out_valid %b while idle", p_valid, ring_out_valid));

  task automatic run_idle();
    int cycles;

    if (!$value$plusargs("idle_cycles=%d", cycles) || cycles < 1)
      $fatal(1, "+idle_cycles is needed for the idle run");
    reset_all();
    wait_clk(4);
    watch_idle = 1;
    wait_clk(cycles);
    if (s_ready !== 1'b1) fail($sformatf("s_ready %b after %0d idle cycles", s_ready, cycles));
    finish_run("IDLE");
  endtask

  // ============================================================================
  // Macro access in capture
  // ============================================================================

  // Chains are loaded from +load=FILE, one line of bits a chain with the
  // flop next to scan_in first, clocked +capture=N times with scan_en low,
  // and unloaded into +unload=FILE in the same form
  string load_file;
  string unload_file;
  int    capture_index = 0;
  event  capture_ahead;

  tfm_net_probe u_probe ();

  task automatic run_capture();
    string line;
    string loaded[CHAINS];
    int    file;
    int    captures;

    if (!$value$plusargs("load=%s", load_file) || !$value$plusargs("unload=%s", unload_file))
      $fatal(1, "+load and +unload are needed");
    if (!$value$plusargs("capture=%d", captures)) captures = 3;
    file = $fopen(load_file, "r");
    if (file == 0) $fatal(1, "cannot read %s", load_file);
    for (int c = 0; c < CHAINS; c++) begin
      if ($fgets(line, file) == 0) $fatal(1, "%s has fewer than %0d lines", load_file, CHAINS);
      loaded[c] = line.substr(0, line.len() - 2);
      chain_length[c] = loaded[c].len();
      longest = (chain_length[c] > longest) ? chain_length[c] : longest;
    end
    $fclose(file);

    joint     = 1'b1;
    test_mode = 1'b1;
    reset_all(400.0);
    tap_instruction(IR_SCAN);

    // Shorter chains take their first bits while the longest fills
    @(negedge test_clock);
    scan_en = 1'b1;
    for (int k = 0; k < longest; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        int index;
        index = k - (longest - chain_length[c]);
        scan_in[c] = (index >= 0) ? (loaded[c][chain_length[c] - 1 - index] == "1") : 1'b0;
      end
      @(negedge test_clock);
    end

    // The probe reads the macro pins a quarter period ahead of each edge
    scan_en = 1'b0;
    for (int k = 1; k <= captures; k++) begin
      #(TEST_PERIOD / 4);
      capture_index = k;
      -> capture_ahead;
      @(negedge test_clock);
    end
    scan_en = 1'b1;

    // The last flop shows first, once the scan-out gate has seen scan_en
    #(TEST_PERIOD / 4);
    for (int c = 0; c < CHAINS; c++) loaded[c] = "";
    for (int k = 0; k < longest; k++) begin
      for (int c = 0; c < CHAINS; c++)
        if (k < chain_length[c])
          loaded[c] = {(scan_out[c] === 1'b1) ? "1" : (scan_out[c] === 1'b0) ? "0" : "x", loaded[c]};
      @(negedge test_clock);
    end

    file = $fopen(unload_file, "w");
    for (int c = 0; c < CHAINS; c++) $fdisplay(file, "%s", loaded[c]);
    $fclose(file);
    finish_run("CAPTURE");
  endtask

  // ============================================================================
  // Run
  // ============================================================================

  string test;

  // Shift and capture clock every pin from test_clock and need no period
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "";
    void'($value$plusargs("period_ns=%f", clk_period));
    if ((test == "mbist" || test == "reset" || test == "idle") && !(clk_period > 0.0))
      $fatal(1, "+period_ns is needed for the %s run", test);
    case (test)
      "shift":   run_shift();
      "mbist":   run_mbist();
      "reset":   run_reset();
      "idle":    run_idle();
      "capture": run_capture();
      default:   $fatal(1, "unknown +test=%s", test);
    endcase
  end

  // Watchdog
  initial begin
    #(5ms);
    $fatal(1, "watchdog: the run took too long");
  end

endmodule
