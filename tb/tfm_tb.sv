// ==============================================================================
// tfm_tb.sv                    Self-checking top-level testbench
// ==============================================================================

`timescale 1ns/1ps

module tfm_tb;

  import tfm_tb_pkg::*;

  // ============================================================================
  // Constants
  // ============================================================================

  localparam int  LANES          = 8;
  localparam int  SLOT           = 256 / LANES;
  localparam int  OFFSET         = (LANES == 8) ? 80 : 144;
  localparam int  READY_RISE     = 16;
  localparam int  DIVIDER_CYCLES = 40;
  localparam int  MBIST_CYCLES   = 10 * WORDS + 10;
  localparam int  MARCH_CYCLES   = 10 * WORDS;
  localparam real RING_PERIOD    = 25.0;
  localparam real TCK_PERIOD     = 50.0;

  // Edges from a reset pin first sampled low to an idle port, and from
  // release to the last edge still in reset. The pin passes two
  // synchronizer stages, then clears the port register, then the rest of
  // the domain.
  localparam int  PORT_DELAY     = 3;
  localparam int  RELEASE_DELAY  = 2;

  // One ring register from ring_in to ring_out
  localparam int  RING_LATENCY   = 1;

  // MBIST_RUN becomes current at the falling edge in Update-IR. Its two
  // synchronizer stages, the start, the engine's active flag and the port
  // register put s_ready low from the fifth clk edge after that fall. A frame
  // in imaging may put out pixels up to MBIST_START edges after it.
  localparam int  MBIST_STOP     = 5;
  localparam int  MBIST_START    = 12;

  // Random sets imaged at the wear face, and beyond 32.767 mm, in the
  // random run
  localparam int  SURFACE_SETS   = 4;
  localparam int  FAR_SETS       = 3;

  localparam int  RESET_CORE     = 12;
  localparam int  RESET_RING     = 4;
  localparam int  RESET_TAP      = 2;

  // ============================================================================
  // Pins and design
  // ============================================================================

  logic         clk           = 1'b0;
  logic         rst_n         = 1'b0;
  logic         ring_clk      = 1'b0;
  logic         ring_rst_n    = 1'b0;
  logic         tck           = 1'b0;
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

  wire          s_ready;
  wire          p_valid;
  wire          p_first;
  wire [23:0]   p_data;
  wire          ring_out_valid;
  wire [31:0]   ring_out_data;
  wire          tdo;
  wire [15:0]   scan_out;

  // Each derivative's top instantiates tfm_top with its depth and marks
`ifdef TFM_DEEP
  `define TFM_TB_DUT tfm_deep_top
`elsif TFM_SQUARE
  `define TFM_TB_DUT tfm_square_top
`else
  `define TFM_TB_DUT tfm_top
`endif

  `TFM_TB_DUT dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_valid        (s_valid),
    .s_ready        (s_ready),
    .s_first        (s_first),
    .s_data         (s_data),
    .p_valid        (p_valid),
    .p_first        (p_first),
    .p_data         (p_data),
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

  real clk_period = 8.696;

  // Start phases differ so that the three clocks never share an edge
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    #0.9;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // tck stops low while tck_hold is set, and resumes on its own grid
  bit  tck_hold   = 0;

  initial begin
    #11.3;
    forever begin
      #(TCK_PERIOD / 2.0);
      if (tck || !tck_hold) tck = ~tck;
    end
  end

  // ============================================================================
  // Random numbers and verdict
  // ============================================================================

  int unsigned random_state = 32'h2545F491;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic [127:0] random_beat();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  int    error_count = 0;
  string first_error = "";
  string test_name   = "";

  longint clk_edge   = 0;
  longint ring_edge  = 0;
  longint tck_edge   = 0;
  int     generation = 0;

  int    error_limit = 40;

  function automatic void fail(string text);
    error_count = error_count + 1;
    if (error_count == 1) first_error = text;
    if (error_count <= error_limit)
      $display("ERROR %0.3f ns, clk edge %0d, ring edge %0d: %s", $realtime, clk_edge, ring_edge, text);
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns, clk edge %0d: %s", $realtime, clk_edge, text);
  endfunction

  // The verdict is printed first, since $error can end the run
  task automatic finish_run();
    scan_verdict();
    count_verdict();
    $display("FIGURE cycles %0d", clk_edge);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed in test %s", error_count, test_name);
      $display("BENCH FAIL %s", first_error);
      $error("testbench found %0d faults", error_count);
    end
    $finish;
  endtask

  // ============================================================================
  // Case data
  // ============================================================================

  // One bit wider than the file so that a short or missing file shows
  logic [131:0] case_capture_raw [BEATS];
  logic [19:0]  case_words_raw   [9];
  logic [31:0]  case_pixels      [65536];
  logic [127:0] case_capture     [BEATS];
  config_set    case_config;
  int           case_count = 0;
  string        case_name  = "";

  // Runs start from the project root
  string cases_folder = CASE_FOLDER;

  task automatic load_case(string name);
    string folder;
    folder = cases_folder;
    foreach (case_capture_raw[b]) case_capture_raw[b] = '1;
    foreach (case_words_raw[i])   case_words_raw[i]   = '1;
    foreach (case_pixels[n])      case_pixels[n]      = '1;
    $readmemh({folder, name, "_capture.hex"}, case_capture_raw);
    $readmemh({folder, name, "_config.hex"},  case_words_raw);
    foreach (case_capture_raw[b]) begin
      if (case_capture_raw[b][131:128] != 4'h0) begin
        fail($sformatf("%s_capture.hex has no beat %0d", name, b));
        break;
      end
      case_capture[b] = case_capture_raw[b][127:0];
    end
    foreach (case_words_raw[i]) begin
      if (case_words_raw[i][19:16] != 4'h0) fail($sformatf("%s_config.hex has no word %0d", name, i));
      case_config[i] = case_words_raw[i][15:0];
    end
    case_count = pixel_count(case_config);
    $readmemh({folder, name, "_pixels.hex"}, case_pixels);
    for (int n = 0; n < case_count; n++) begin
      if (case_pixels[n][31:24] != 8'h00) begin
        fail($sformatf("%s_pixels.hex has no pixel %0d of %0d", name, n, case_count));
        break;
      end
    end
    if (case_pixels[case_count][31:24] != 8'hFF)
      fail($sformatf("%s_pixels.hex has more than %0d pixels", name, case_count));
    case_name = name;
    note($sformatf("case %s: %s, %0d pixels, K %0d", name, config_text(case_config),
                   case_count, samples_per_length(case_config)));
  endtask

  // K of each case from its case list, against the bench's own divider
  task automatic check_case_list(string name, string list = "cases.txt");
    int    handle;
    string line;
    string word;
    int    nx;
    int    nz;
    int    scale;
    bit    found;
    found  = 0;
    handle = $fopen({cases_folder, list}, "r");
    if (handle == 0) begin
      fail({cases_folder, list, " cannot be read"});
      return;
    end
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if ($sscanf(line, "%s %d %d %d", word, nx, nz, scale) == 4 && word == name) begin
        found = 1;
        if (nx != int'(case_config[CFG_NX][7:0]) || nz != int'(case_config[CFG_NZ][7:0]))
          fail($sformatf("cases.txt gives NX %0d NZ %0d for %s", nx, nz, name));
        if (scale != samples_per_length(case_config))
          fail($sformatf("cases.txt gives K %0d for %s, the bench computes %0d", scale, name,
                         samples_per_length(case_config)));
      end
    end
    $fclose(handle);
    if (!found) fail($sformatf("%s does not list %s", list, name));
  endtask

  // ============================================================================
  // Core domain monitor
  // ============================================================================

  typedef enum int {WP_RESET, WP_DISCARD, WP_CAPTURE, WP_IMAGING, WP_MBIST} path_state;

  image_reference reference;

  // Pins sampled at the falling edge, equal to their value at the next rising edge
  logic        at_s_ready = 1'b0;
  logic        at_p_valid = 1'b0;
  logic        at_p_first = 1'b0;
  logic [23:0] at_p_data  = '0;

  always @(negedge clk) begin
    at_s_ready = s_ready;
    at_p_valid = p_valid;
    at_p_first = p_first;
    at_p_data  = p_data;
  end

  event    clk_tick;
  realtime clk_edge_time = 0.0;
  bit      beat_taken    = 0;

  // Core reset
  logic    core_pin_last      = 1'b1;
  longint  core_assert_edge   = -100;
  longint  core_release_edge  = -99;
  int      core_port_delay    = PORT_DELAY;
  int      core_release_delay = RELEASE_DELAY;
  bit      core_defined       = 0;

  function automatic bit core_in_reset(longint k);
    return k >= core_assert_edge + core_port_delay &&
           (core_release_edge < 0 || k <= core_release_edge + core_release_delay);
  endfunction

  // Write path
  path_state wp_state        = WP_RESET;
  int        wp_count        = 0;
  bit        ready_seen      = 0;
  longint    imaging_edge    = -1;
  longint    ready_due       = -1;
  longint    beats_accepted  = 0;
  longint    beat_edge [BEATS];

  // MBIST
  bit        mbist_request   = 0;
  longint    mbist_limit     = 0;
  bit        mbist_low_seen  = 0;
  longint    mbist_low_edge  = 0;
  bit        mbist_from_idle = 0;
  int        mbist_cycles    = -1;
  int        mbist_runs      = 0;
  longint    mbist_edge_seen = -1;
  longint    abandoned_due   = -1;

  // What the next frame must show, set by the tests
  config_set core_config;
  config_set core_config_alt;
  bit        core_alt_valid  = 0;
  bit        core_window     = 0;
  bit        frame_from_case = 0;

  // Frame under imaging
  bit        frame_active    = 0;
  longint    frame_e         = 0;
  int        frame_total     = 0;
  int        frame_next      = 0;
  longint    frame_due       = 0;
  bit        frame_window    = 0;
  longint    frame_window_end = 0;
  longint    frame_stop_edge = 0;
  longint    frame_soft_from = 0;
  config_set frame_config_a;
  config_set frame_config_b;
  bit        frame_has_b     = 0;
  bit        frame_match_a   = 0;
  bit        frame_match_b   = 0;
  bit        frame_file      = 0;
  bit        frame_reported  = 0;
  string     frame_label     = "";
  string     next_label      = "";
  logic [23:0] frame_file_pixels [65536];
  longint    frame_first_edge = 0;
  longint    frame_last_edge = 0;
  int        frame_choice    = -1;
  int        frames_started  = 0;
  int        frames_finished = 0;
  int        frames_abandoned = 0;
  int        frames_since_reset = 0;
  longint    spacing_sum     = 0;
  longint    spacing_count   = 0;

  function automatic void frame_start(longint k);
    frame_active     = 1;
    frame_e          = k;
    frame_next       = 0;
    frame_due        = k + OFFSET;
    frame_window     = core_window;
    frame_window_end = k + OFFSET + DIVIDER_CYCLES;
    frame_stop_edge  = 64'h7FFF_FFFF_FFFF_FFFF;
    frame_soft_from  = 64'h7FFF_FFFF_FFFF_FFFF;
    frame_config_a   = core_config;
    frame_config_b   = core_config_alt;
    frame_has_b      = core_alt_valid;
    frame_match_a    = 1;
    frame_match_b    = core_alt_valid;
    frame_total      = pixel_count(core_config);
    frame_reported   = 0;
    frame_choice     = -1;
    frame_file       = 0;
    frame_label      = frame_from_case ? {"case ", case_name} : next_label;
    frames_started   = frames_started + 1;
    if (core_alt_valid && pixel_count(core_config_alt) != frame_total)
      fail("bench: the two candidate sets differ in pixel count");
    if (frame_from_case) begin
      if (core_config != case_config)
        fail($sformatf("bench: frame %0d is tagged with case %s but uses another set", frames_started, case_name));
      for (int b = 0; b < BEATS; b++) begin
        if (reference.store[b] != case_capture[b]) begin
          fail($sformatf("stored beat %0d (accepted at edge %0d) is not beat %0d of case %s",
                         b, beat_edge[b], b, case_name));
          break;
        end
      end
      for (int n = 0; n < frame_total; n++) frame_file_pixels[n] = case_pixels[n][23:0];
      frame_file = 1;
    end
    wp_state     = WP_IMAGING;
    imaging_edge = -1;
    ready_due    = -1;
  endfunction

  function automatic void frame_finish(longint k);
    frame_active       = 0;
    imaging_edge       = k;
    ready_due          = k + READY_RISE;
    frames_finished    = frames_finished + 1;
    frames_since_reset = frames_since_reset + 1;
    if (frame_match_a && frame_match_b) frame_choice = 2;
    else if (frame_match_a)             frame_choice = 0;
    else if (frame_match_b)             frame_choice = 1;
    else                                frame_choice = -1;
  endfunction

  function automatic string label_text();
    return (frame_label == "") ? "" : {" (", frame_label, ")"};
  endfunction

  function automatic void pixel_seen(longint k);
    int          n;
    logic [23:0] value_a;
    logic [23:0] value_b;
    logic [23:0] expected;
    n = frame_next;

    // Edge
    if (n == 0 && frame_window) begin
      if (k < frame_e + OFFSET || k > frame_window_end)
        fail($sformatf("pixel 0 at E+%0d, allowed E+%0d to E+%0d", k - frame_e, OFFSET, OFFSET + DIVIDER_CYCLES));
      if (k != frame_e + OFFSET) frame_match_a = 0;
    end else if (k != frame_due) begin
      fail($sformatf("pixel %0d at E+%0d, expected at E+%0d", n, k - frame_e, frame_due - frame_e));
    end
    if (n == 0) frame_first_edge = k;

    // Marker
    if (at_p_first !== (n == 0))
      fail($sformatf("p_first is %b with pixel %0d", at_p_first, n));

    // Value
    value_a  = reference.pixel(frame_config_a, n);
    expected = value_a;
    if (frame_file) begin
      expected = frame_file_pixels[n];
      if (value_a != expected)
        fail($sformatf("case %s pixel %0d: the case file gives %06h, the bench reference %06h",
                       case_name, n, expected, value_a));
    end
    if (at_p_data !== expected) frame_match_a = 0;
    if (frame_has_b) begin
      value_b = reference.pixel(frame_config_b, n);
      if (at_p_data !== value_b) frame_match_b = 0;
    end
    if (!frame_match_a && !frame_match_b && !frame_reported) begin
      frame_reported = 1;
      if (frame_has_b)
        fail($sformatf("frame %0d%s pixel %0d: p_data %06h, expected %06h (%s) or %06h (%s)",
                       frames_started, label_text(), n, at_p_data, expected, config_text(frame_config_a),
                       value_b, config_text(frame_config_b)));
      else
        fail($sformatf("frame %0d%s pixel %0d at edge %0d: p_data %06h, expected %06h",
                       frames_started, label_text(), n, k, at_p_data, expected));
    end

    // Spacing
    if (n > 0) begin
      spacing_sum   = spacing_sum + (k - frame_last_edge);
      spacing_count = spacing_count + 1;
    end
    frame_last_edge = k;
    frame_next      = n + 1;
    frame_due       = k + SLOT;
    if (frame_next == frame_total) frame_finish(k);
  endfunction

  function automatic void pixel_edge(longint k);
    if (frame_active && k > frame_stop_edge) begin
      frame_active     = 0;
      frames_abandoned = frames_abandoned + 1;
      abandoned_due    = frame_due;
    end
    if (at_p_valid === 1'b1) begin
      if (!frame_active) fail("p_valid high with no frame in imaging");
      else pixel_seen(k);
    end else begin
      if (core_defined && at_p_first !== 1'b0) fail("p_first high while p_valid is low");
      if (core_defined && at_p_data !== 24'h0) fail($sformatf("p_data %06h while p_valid is low", at_p_data));
      if (frame_active) begin
        if (frame_window && frame_next == 0) begin
          if (k > frame_window_end) begin
            if (k < frame_soft_from) fail("no pixel 0 within the divider window");
            frame_active = 0;
          end
        end else if (k >= frame_due) begin
          if (k < frame_soft_from)
            fail($sformatf("pixel %0d missing at E+%0d", frame_next, frame_due - frame_e));
          frame_active = 0;
          if (k >= frame_soft_from) frames_abandoned = frames_abandoned + 1;
        end
      end
    end
  endfunction

  // Power window inside the first run's all-write element, which the
  // specification puts in the WORDS cycles after the first guard cycle.
  // Later runs may be aborted inside the window, so only the first prints.
  bit write_window_printed = 0;

  function automatic void print_write_window();
    if (write_window_printed) return;
    write_window_printed = 1;
    $display("FIGURE mbist_write_from_ns %0.1f", $realtime + 8.0 * clk_period);
    $display("FIGURE mbist_write_to_ns %0.1f", $realtime + real'(WORDS - 8) * clk_period);
  endfunction

  // Edges are counted from the first clk edge later than the Update-IR
  // falling edge, so an edge at the same instant waits for the next one
  function automatic void mbist_edge(longint k);
    if (mbist_request && clk_edge_time > tap_update_time) begin
      mbist_request = 0;
      if (wp_state != WP_MBIST && !core_in_reset(k)) begin
        wp_state        = WP_MBIST;
        mbist_edge_seen = k;
        mbist_limit     = k + MBIST_START;
        mbist_low_seen  = 0;
        mbist_from_idle = at_s_ready;
        mbist_cycles    = -1;
        if (frame_active) begin
          frame_stop_edge = mbist_limit;
          frame_soft_from = k;
        end
      end
    end
    if (wp_state == WP_MBIST) begin
      if (!mbist_low_seen) begin
        if (at_s_ready === 1'b0) begin
          mbist_low_seen = 1;
          mbist_low_edge = k;
          if (mbist_from_idle && k - mbist_edge_seen + 1 != MBIST_STOP)
            fail($sformatf("s_ready low from clk edge %0d after the Update-IR falling edge of MBIST_RUN, expected from edge %0d",
                           k - mbist_edge_seen + 1, MBIST_STOP));
          print_write_window();
        end else if (mbist_from_idle && k - mbist_edge_seen + 1 == MBIST_STOP) begin
          fail($sformatf("s_ready still high at clk edge %0d after the Update-IR falling edge of MBIST_RUN", MBIST_STOP));
          mbist_from_idle = 0;
        end else if (k >= mbist_limit) begin
          fail($sformatf("s_ready still high %0d edges after MBIST_RUN became current", MBIST_START));
          mbist_low_seen = 1;
          mbist_low_edge = k;
        end
      end else if (at_s_ready === 1'b1) begin
        mbist_cycles = int'(k - mbist_low_edge);
        mbist_runs   = mbist_runs + 1;
        wp_state     = WP_DISCARD;
        ready_seen   = 1;
      end
    end
  endfunction

  function automatic void path_edge(longint k, bit taken);
    // State changes that take effect at this edge
    if (wp_state == WP_RESET && core_release_edge >= 0 && k > core_release_edge + core_release_delay) begin
      wp_state   = WP_DISCARD;
      ready_seen = 0;
    end
    if (wp_state == WP_IMAGING) begin
      if (imaging_edge < 0) begin
        if (at_s_ready !== 1'b0 && k > frame_e && (frame_active || frame_next > 0 || k > frame_e + 1))
          fail($sformatf("s_ready high in imaging at E+%0d", k - frame_e));
      end else if (at_s_ready === 1'b1) begin
        if (k > ready_due)
          fail($sformatf("s_ready rose %0d edges after the last pixel, limit %0d", k - imaging_edge, READY_RISE));
        wp_state   = WP_CAPTURE;
        wp_count   = 0;
        ready_seen = 1;
      end else if (k == ready_due + 1) begin
        fail($sformatf("s_ready still low %0d edges after the last pixel", READY_RISE));
      end
    end
    if (wp_state == WP_DISCARD || wp_state == WP_CAPTURE) begin
      if (at_s_ready === 1'b1) ready_seen = 1;
      else if (ready_seen && wp_state == WP_DISCARD) begin
        fail("s_ready fell while discarding");
        ready_seen = 0;
      end
    end

    // Beat
    if (!taken) return;
    beats_accepted = beats_accepted + 1;
    case (wp_state)
      WP_RESET:   if (core_in_reset(k)) fail("beat accepted while the core is in reset");
      WP_MBIST:   if (mbist_low_seen) fail("beat accepted during an MBIST run");
      WP_IMAGING: fail($sformatf("beat accepted in imaging at E+%0d", k - frame_e));
      default: begin
        if (s_first) begin
          wp_count = 0;
          wp_state = WP_CAPTURE;
        end
        if (wp_state == WP_CAPTURE) begin
          reference.store[wp_count] = s_data;
          beat_edge[wp_count]       = k;
          wp_count                  = wp_count + 1;
          if (wp_count == BEATS) frame_start(k);
        end
      end
    endcase
  endfunction

  function automatic void core_reset_edge(longint k);
    if (rst_n !== 1'b1 && core_pin_last === 1'b1) begin
      core_assert_edge  = k;
      core_release_edge = -1;
      wp_state          = WP_RESET;
      mbist_request     = 0;
      mbist_runs        = 0;
      frames_since_reset = 0;
      if (frame_active) begin
        frame_stop_edge = k + core_port_delay - 1;
        frame_soft_from = k + core_port_delay;
      end
    end
    if (rst_n === 1'b1 && core_pin_last !== 1'b1) core_release_edge = k;
    core_pin_last = rst_n;
  endfunction

  always @(posedge clk) begin
    longint k;
    bit     taken;
    clk_edge      = clk_edge + 1;
    clk_edge_time = $realtime;
    k             = clk_edge;
    taken         = (s_valid === 1'b1) && (at_s_ready === 1'b1);
    beat_taken    = taken;

    core_reset_edge(k);
    count_edge(k);
    if (core_in_reset(k)) core_defined = 1;
    if (core_defined && $isunknown({at_s_ready, at_p_valid, at_p_first, at_p_data}))
      fail($sformatf("unknown value on s_ready %b, p_valid %b, p_first %b or p_data %h",
                     at_s_ready, at_p_valid, at_p_first, at_p_data));
    if (core_in_reset(k)) begin
      if (at_s_ready !== 1'b0) fail($sformatf("s_ready high %0d edges into a core reset", k - core_assert_edge));
      if (at_p_valid !== 1'b0) fail($sformatf("p_valid high %0d edges into a core reset", k - core_assert_edge));
    end

    if (core_defined) pixel_edge(k);
    mbist_edge(k);
    path_edge(k, taken);
    -> clk_tick;
  end

  // Ports of a domain change only at its own clock edge
  realtime clk_rise_time = -1.0;
  always @(posedge clk) clk_rise_time = $realtime;
  always @(s_ready or p_valid or p_first or p_data)
    if (core_defined && $realtime != clk_rise_time)
      fail("a clk-domain output changed between clock edges");

  // ============================================================================
  // Scan outputs
  // ============================================================================

  // The RTL drives scan_out low from time zero. A netlist with stitched
  // chains drives it from flops, which start at random and then follow the
  // function, so a scan_out that is not low at the first edge must change
  // during the run, and the rule is then dropped. A value held from the
  // first edge to the end of the run fails. With test_mode high a netlist's
  // scan_out carries the chain ends, which the RTL does not model, so the
  // rule rests while test_mode is high.
  logic [15:0] scan_first   = '0;
  bit          scan_decided = 0;
  bit          scan_low     = 0;
  bit          scan_chains  = 0;

  always @(posedge clk) begin
    if (!scan_decided) begin
      scan_decided = 1;
      scan_first   = scan_out;
      scan_low     = (scan_out === 16'h0000);
    end else if (scan_low && !test_mode && scan_out !== 16'h0000) begin
      fail($sformatf("scan_out %h, expected low in RTL", scan_out));
    end else if (!scan_low && !scan_chains && scan_out !== scan_first) begin
      scan_chains = 1;
      note($sformatf("scan_out %h at the first edge and %h now, taken as chain ends", scan_first, scan_out));
    end
  end

  always @(scan_out)
    if (scan_low && !test_mode && scan_out !== 16'h0000)
      fail($sformatf("scan_out changed to %h between clock edges", scan_out));

  function automatic void scan_verdict();
    if (scan_decided && !scan_low && !scan_chains)
      fail($sformatf("scan_out held at %h through the run, expected low in RTL", scan_first));
  endfunction

  // ============================================================================
  // Status count check
  // ============================================================================

  // The check of the counts' crossing sits inside the core, so only a build
  // that binds it runs it. +count_check asks for it, and then the runs that
  // reset the core during counting must have cleared a count held in more
  // than one bit. It is armed once the first core reset has cleared the
  // counts, since they start at random.
  function automatic void count_edge(longint k);
    if (!count_armed && core_release_edge >= 0 && k > core_release_edge + core_release_delay + 4)
      count_armed = 1;
    while (count_faults.size() > 0) fail(count_faults.pop_front());
  endfunction

  function automatic void count_verdict();
    while (count_faults.size() > 0) fail(count_faults.pop_front());
    if (count_checks > 0)
      note($sformatf("count check: %0d changes of the status counts, %0d of them in more than one bit of a count",
                     count_changes, count_clears));
    if (!$test$plusargs("count_check")) return;
    if (count_checks != 1)
      fail($sformatf("bench: +count_check needs one count check bound into tfm_config_core, found %0d", count_checks));
    else if (count_clears == 0 && test_name inside {"commit", "resets", "powerup", "mbist"})
      fail("bench: no core reset cleared a status count held in more than one bit");
  endfunction

  // ============================================================================
  // Stream driver
  // ============================================================================

  logic [127:0] source [BEATS];
  bit     stream_active   = 0;
  int     stream_position = 0;
  int     stream_last     = 0;
  int     stream_repeats  = 0;
  int     stream_offered  = -1;
  int     stream_stall    = 0;
  bit     stream_junk     = 0;
  longint stream_gate     = 0;

  initial begin
    forever begin
      @(clk_tick);
      if (stream_offered >= 0 && s_valid && beat_taken) begin
        stream_position = stream_offered + 1;
        stream_offered  = -1;
        if (stream_position > stream_last && stream_repeats > 0) begin
          stream_position = 0;
          stream_repeats  = stream_repeats - 1;
        end
        if (stream_position > stream_last) stream_active = 0;
      end
      if (stream_offered < 0) begin
        if (stream_active && clk_edge >= stream_gate && random_below(100) >= stream_stall) begin
          s_valid        <= 1'b1;
          s_first        <= (stream_position == 0);
          s_data         <= source[stream_position];
          stream_offered  = stream_position;
        end else begin
          s_valid <= 1'b0;
          s_first <= stream_junk ? random_word() % 2 : 1'b0;
          s_data  <= stream_junk ? random_beat() : '0;
        end
      end
    end
  end

  // A new sequence replaces any beat still offered
  task automatic stream_start(int first, int last, int repeats = 0, longint gate = 0);
    stream_position = first;
    stream_last     = last;
    stream_repeats  = repeats;
    stream_gate     = gate;
    stream_offered  = -1;
    stream_active   = 1;
  endtask

  task automatic stream_wait(longint limit = 200000);
    longint start;
    start = clk_edge;
    while (stream_active) begin
      @(clk_tick);
      if (clk_edge - start > limit) begin
        fail("stream stalled: beats not accepted");
        stream_active = 0;
      end
    end
  endtask

  task automatic wait_frames(int count, longint limit = 400000);
    longint start;
    start = clk_edge;
    while (frames_finished < count) begin
      @(clk_tick);
      if (clk_edge - start > limit) begin
        fail($sformatf("frame %0d not finished after %0d edges", count, limit));
        return;
      end
    end
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(clk_tick);
  endtask

  // The case's capture and set, streamed as one frame and checked
  task automatic run_case_frame(int stall = 0);
    int target;
    target = frames_finished + 1;
    foreach (source[b]) source[b] = case_capture[b];
    core_config     = case_config;
    frame_from_case = 1;
    stream_stall    = stall;
    stream_start(0, BEATS - 1);
    wait_frames(target);
    frame_from_case = 0;
  endtask

  // Any capture in source, checked by the bench reference
  task automatic run_frame(int stall = 0);
    int target;
    target = frames_finished + 1;
    frame_from_case = 0;
    stream_stall    = stall;
    stream_start(0, BEATS - 1);
    wait_frames(target);
  endtask

  // ============================================================================
  // Ring monitor and register model
  // ============================================================================

  typedef struct {
    longint      due;
    logic [31:0] flit;
    logic [31:0] mask;
    int          ticket;
  } ring_expect_t;

  typedef struct {
    logic [31:0] flit;
    int          ticket;
    longint      at_edge;
  } ring_send_t;

  logic         at_ring_valid = 1'b0;
  logic [31:0]  at_ring_data  = '0;

  always @(negedge ring_clk) begin
    at_ring_valid = ring_out_valid;
    at_ring_data  = ring_out_data;
  end

  event         ring_tick;
  realtime      ring_edge_time = 0.0;
  logic         ring_pin_last  = 1'b1;
  longint       ring_assert_edge  = -100;
  longint       ring_release_edge = -99;
  bit           ring_defined   = 0;

  logic [15:0]  staging [9];
  ring_expect_t ring_expect [$];
  ring_send_t   ring_queue  [$];
  int           ring_pin_ticket = 0;
  int           ring_ticket_next = 1;
  logic [31:0]  ring_reply [int];
  int           ring_reply_state [int];
  longint       commit_edge     = -1;
  realtime      commit_time     = 0.0;
  config_set    commit_snapshot;
  int           ring_flits_out  = 0;

  // The ring node's input has no register, so with the synchronizer
  // bypassed a flit is taken at the edge that first samples the pin high.
  // Test mode therefore puts the last edge in reset one before release.
  int           ring_port_delay    = PORT_DELAY;
  int           ring_release_delay = RELEASE_DELAY;

  function automatic bit ring_in_reset(longint j);
    return j >= ring_assert_edge + ring_port_delay &&
           (ring_release_edge < 0 || j <= ring_release_edge + ring_release_delay);
  endfunction

  // A flit is passed whole if it leaves before the port is cleared, and is
  // dropped from then until the node leaves reset.
  function automatic bit ring_drops(longint j);
    return j > ring_assert_edge + ring_port_delay - 1 - RING_LATENCY &&
           (ring_release_edge < 0 || j <= ring_release_edge + ring_release_delay);
  endfunction

  function automatic void staging_defaults();
    config_set values;
    values = default_config();
    for (int i = 0; i < 9; i++) staging[i] = values[i];
  endfunction

  function automatic logic [31:0] flit_of(bit response, bit write, int hops, logic [9:0] address, logic [15:0] value);
    return {response, write, 4'(hops), address, value};
  endfunction

  // Request executed on the model, giving the expected flit and its mask
  function automatic void ring_execute(logic [31:0] flit, longint j, output logic [31:0] expected,
                                       output logic [31:0] mask);
    logic [9:0]  address;
    logic [15:0] value;
    int          index;
    mask     = '1;
    expected = flit;
    if (flit[31]) return;
    if (flit[29:26] != 4'd0) begin
      expected[29:26] = flit[29:26] - 4'd1;
      return;
    end
    address = flit[25:16];
    value   = 16'h0000;
    index   = int'(address) - int'(ADDR_CONFIG);
    if (address == ADDR_IDENT) begin
      value = IDENT_VALUE;
    end else if (address == ADDR_STATUS) begin
      mask[15:0] = 16'h0000;
    end else if (address == ADDR_COMMIT) begin
      if (flit[30]) begin
        commit_edge = j;
        commit_time = ring_edge_time;
        for (int i = 0; i < 9; i++) commit_snapshot[i] = staging[i];
      end
    end else if (index >= 0 && index < 9) begin
      if (flit[30]) staging[index] = flit[15:0] & config_mask(index);
      value = staging[index];
    end
    expected = {1'b1, flit[30], 4'd0, address, value};
  endfunction

  always @(posedge ring_clk) begin
    longint       j;
    ring_expect_t entry;
    logic [31:0]  expected;
    logic [31:0]  mask;
    ring_edge      = ring_edge + 1;
    ring_edge_time = $realtime;
    j              = ring_edge;

    // Reset pin, first so that a bypassed reset is known at its own edge
    if (ring_rst_n !== 1'b1 && ring_pin_last === 1'b1) begin
      ring_assert_edge  = j;
      ring_release_edge = -1;
    end
    if (ring_rst_n === 1'b1 && ring_pin_last !== 1'b1) ring_release_edge = j;
    ring_pin_last = ring_rst_n;

    // Port
    if (ring_in_reset(j)) ring_defined = 1;
    if (ring_defined && $isunknown({at_ring_valid, at_ring_data}))
      fail($sformatf("unknown value on ring_out_valid %b or ring_out_data %h", at_ring_valid, at_ring_data));
    if (ring_defined && at_ring_valid !== 1'b1 && at_ring_data !== 32'h0)
      fail($sformatf("ring_out_data %h while ring_out_valid is low", at_ring_data));
    if (ring_in_reset(j) && at_ring_valid !== 1'b0)
      fail($sformatf("ring_out_valid high %0d edges into a ring reset", j - ring_assert_edge));

    // Output flits
    while (ring_expect.size() > 0 && ring_expect[0].due < j) begin
      entry = ring_expect.pop_front();
      fail($sformatf("no flit for ticket %0d at ring edge %0d", entry.ticket, entry.due));
      ring_reply_state[entry.ticket] = 2;
    end
    if (ring_expect.size() > 0 && ring_expect[0].due == j) begin
      entry = ring_expect.pop_front();
      if (at_ring_valid !== 1'b1) begin
        fail($sformatf("ring_out_valid low where flit %h (ticket %0d) was due", entry.flit, entry.ticket));
        ring_reply_state[entry.ticket] = 2;
      end else begin
        if (((at_ring_data ^ entry.flit) & entry.mask) != 32'h0)
          fail($sformatf("ring_out_data %h, expected %h under mask %h (ticket %0d)",
                         at_ring_data, entry.flit, entry.mask, entry.ticket));
        ring_reply[entry.ticket]       = at_ring_data;
        ring_reply_state[entry.ticket] = 1;
        ring_flits_out                 = ring_flits_out + 1;
      end
    end else if (ring_defined && at_ring_valid === 1'b1) begin
      fail($sformatf("ring_out flit %h with none expected", at_ring_data));
    end

    // Input flit, with the registers cleared after the last whole one
    if (j == ring_assert_edge + ring_port_delay - RING_LATENCY) staging_defaults();
    if (ring_in_valid === 1'b1) begin
      if (ring_drops(j)) begin
        ring_reply_state[ring_pin_ticket] = 3;
      end else begin
        ring_execute(ring_in_data, j, expected, mask);
        entry.due    = j + RING_LATENCY;
        entry.flit   = expected;
        entry.mask   = mask;
        entry.ticket = ring_pin_ticket;
        ring_expect.push_back(entry);
      end
    end

    -> ring_tick;
  end

  realtime ring_rise_time = -1.0;
  always @(posedge ring_clk) ring_rise_time = $realtime;
  always @(ring_out_valid or ring_out_data)
    if (ring_defined && $realtime != ring_rise_time)
      fail("a ring output changed between ring_clk edges");

  // ============================================================================
  // Ring driver
  // ============================================================================

  // A flit booked for an edge goes ahead of the others
  initial begin
    ring_send_t entry;
    int         chosen;
    forever begin
      @(ring_tick);
      foreach (ring_queue[i]) begin
        if (ring_queue[i].at_edge > 0 && ring_queue[i].at_edge <= ring_edge) begin
          fail($sformatf("bench: flit for ring edge %0d could not be sent in time", ring_queue[i].at_edge));
          ring_queue[i].at_edge = 0;
        end
      end
      chosen = -1;
      foreach (ring_queue[i]) if (chosen < 0 && ring_queue[i].at_edge == ring_edge + 1) chosen = i;
      foreach (ring_queue[i]) if (chosen < 0 && ring_queue[i].at_edge == 0) chosen = i;
      if (chosen >= 0) begin
        entry = ring_queue[chosen];
        ring_queue.delete(chosen);
        ring_in_valid   <= 1'b1;
        ring_in_data    <= entry.flit;
        ring_pin_ticket <= entry.ticket;
      end else begin
        ring_in_valid   <= 1'b0;
        ring_in_data    <= '0;
        ring_pin_ticket <= 0;
      end
    end
  end

  function automatic int ring_post(logic [31:0] flit, longint at_edge = 0);
    ring_send_t entry;
    entry.flit    = flit;
    entry.ticket  = ring_ticket_next;
    entry.at_edge = at_edge;
    ring_ticket_next = ring_ticket_next + 1;
    ring_reply_state[entry.ticket] = 0;
    ring_queue.push_back(entry);
    return entry.ticket;
  endfunction

  // state 1 answered, 2 lost, 3 dropped by a ring reset
  task automatic ring_wait(int ticket, output logic [31:0] reply, output int state);
    longint start;
    start = ring_edge;
    while (ring_reply_state[ticket] == 0) begin
      @(ring_tick);
      if (ring_edge - start > 2000) begin
        fail($sformatf("no answer to ring ticket %0d", ticket));
        break;
      end
    end
    state = ring_reply_state[ticket];
    reply = ring_reply.exists(ticket) ? ring_reply[ticket] : 32'h0;
    ring_reply_state.delete(ticket);
    ring_reply.delete(ticket);
  endtask

  task automatic ring_read(logic [9:0] address, output logic [15:0] value);
    int          ticket;
    int          state;
    logic [31:0] reply;
    ticket = ring_post(flit_of(0, 0, 0, address, 16'h0));
    ring_wait(ticket, reply, state);
    if (state != 1) fail($sformatf("read of %03h not answered", address));
    value = reply[15:0];
  endtask

  task automatic ring_write(logic [9:0] address, logic [15:0] value);
    int          ticket;
    int          state;
    logic [31:0] reply;
    ticket = ring_post(flit_of(0, 1, 0, address, value));
    ring_wait(ticket, reply, state);
    if (state != 1) fail($sformatf("write of %03h not answered", address));
  endtask

  task automatic ring_settle();
    while (ring_queue.size() > 0 || ring_expect.size() > 0) @(ring_tick);
    @(ring_tick);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(ring_tick);
  endtask

  // STATUS read, with its unused bits checked
  task automatic read_status(output logic [15:0] value);
    ring_read(ADDR_STATUS, value);
    if (value[13:12] != 2'b00) fail($sformatf("STATUS %04h has bits 13:12 set", value));
  endtask

  task automatic write_config(config_set values, bit shuffle = 0);
    int order [9];
    int swap;
    int other;
    for (int i = 0; i < 9; i++) order[i] = i;
    if (shuffle) begin
      for (int i = 8; i > 0; i--) begin
        other        = random_below(i + 1);
        swap         = order[i];
        order[i]     = order[other];
        order[other] = swap;
      end
    end
    for (int i = 0; i < 9; i++)
      void'(ring_post(flit_of(0, 1, 0, ADDR_CONFIG + 10'(order[i]), values[order[i]])));
    ring_settle();
  endtask

  task automatic read_config_back();
    for (int i = 0; i < 9; i++) void'(ring_post(flit_of(0, 0, 0, ADDR_CONFIG + 10'(i), 16'h0)));
    ring_settle();
  endtask

  // Polls STATUS until no transfer is pending and the generation is reached
  task automatic wait_adopted(int generation, int limit = 400);
    logic [15:0] value;
    longint      start;
    start = ring_edge;
    forever begin
      read_status(value);
      if (!value[14] && int'(value[11:8]) == generation % 16) break;
      if (ring_edge - start > limit) begin
        fail($sformatf("STATUS %04h: generation %0d with nothing pending not reached", value, generation % 16));
        break;
      end
    end
  endtask

  // The counts reach STATUS within three ring cycles
  task automatic expect_status(bit refused, bit pending, int generation, int frames);
    logic [15:0] value;
    wait_ring(4);
    read_status(value);
    if (value[15] != refused || value[14] != pending || int'(value[11:8]) != generation % 16 ||
        int'(value[7:0]) != frames % 256)
      fail($sformatf("STATUS %04h, expected refused %0d pending %0d generation %0d frames %0d",
                     value, refused, pending, generation % 16, frames % 256));
  endtask

  // Resend after a core reset, with any transfer that was pending
  task automatic wait_resend(int highest = 2);
    logic [15:0] value;
    longint      start;
    start = ring_edge;
    forever begin
      read_status(value);
      if (!value[14] && value[11:8] != 4'd0) begin
        wait_ring(40);
        read_status(value);
        if (!value[14]) break;
      end
      if (ring_edge - start > 600) begin
        fail($sformatf("STATUS %04h: no adoption after a core reset", value));
        break;
      end
    end
    generation = int'(value[11:8]);
    if (generation < 1 || generation > highest)
      fail($sformatf("STATUS %04h: generation %0d after a core reset, expected 1 to %0d", value, generation, highest));
  endtask

  // Back-to-back reads, and writes of PITCH when asked, while set
  bit ring_load        = 0;
  bit ring_load_writes = 0;

  initial begin
    int choice;
    forever begin
      @(ring_tick);
      if (ring_load && ring_queue.size() < 2) begin
        choice = random_below(8);
        if (choice < 3)
          void'(ring_post(flit_of(0, 0, 0, ADDR_STATUS, 16'h0)));
        else if (choice < 5)
          void'(ring_post(flit_of(0, 0, 0, ADDR_CONFIG + 10'(random_below(9)), 16'h0)));
        else if (choice < 6 && ring_load_writes)
          void'(ring_post(flit_of(0, 1, 0, ADDR_CONFIG, 16'(random_word()))));
        else if (choice < 7)
          void'(ring_post(flit_of(0, random_word() % 2, 1 + random_below(15), 10'(random_word()), 16'(random_word()))));
        else
          void'(ring_post(flit_of(1, random_word() % 2, random_below(16), 10'(random_word()), 16'(random_word()))));
      end
    end
  end

  // ============================================================================
  // TAP monitor and driver
  // ============================================================================

  typedef enum int {
    TLR, RTI, SEL_DR, CAP_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPD_DR,
    SEL_IR, CAP_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPD_IR
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_SCAN         = 4'b0010;
  localparam logic [3:0] IR_MBIST_RUN    = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;
  localparam logic [31:0] IDCODE         = IDCODE_VALUE;

  function automatic tap_state_t tap_next(tap_state_t state, logic select);
    case (state)
      TLR:      return select ? TLR      : RTI;
      RTI:      return select ? SEL_DR   : RTI;
      SEL_DR:   return select ? SEL_IR   : CAP_DR;
      CAP_DR:   return select ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return select ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return select ? UPD_DR   : PAUSE_DR;
      PAUSE_DR: return select ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return select ? UPD_DR   : SHIFT_DR;
      UPD_DR:   return select ? SEL_DR   : RTI;
      SEL_IR:   return select ? TLR      : CAP_IR;
      CAP_IR:   return select ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return select ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return select ? UPD_IR   : PAUSE_IR;
      PAUSE_IR: return select ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return select ? UPD_IR   : SHIFT_IR;
      UPD_IR:   return select ? SEL_DR   : RTI;
      default:  return TLR;
    endcase
  endfunction

  event       tck_rise;
  tap_state_t tap_state      = TLR;
  logic [3:0] tap_ir         = IR_IDCODE;
  bit         tap_defined    = 0;
  bit         tap_grace      = 0;
  realtime    tck_fall_time  = -1.0;
  realtime    trst_fall_time = -1.0;
  realtime    tap_update_time = 0.0;

  always @(negedge tck) tck_fall_time = $realtime;

  always @(negedge trst_n) begin
    trst_fall_time = $realtime;
    tap_state      = TLR;
    tap_ir         = IR_IDCODE;
    tap_grace      = 1;
  end

  // Edges that have sampled trst_n low, for the idle tdo from A + 3
  int trst_edges = 0;

  always @(posedge tck) begin
    tck_edge = tck_edge + 1;
    if (trst_n !== 1'b1) begin
      trst_edges = trst_edges + 1;
      if (tap_defined && trst_edges > PORT_DELAY && tdo !== 1'b0)
        fail($sformatf("tdo %b %0d tck edges into a TAP reset", tdo, trst_edges - 1));
      tap_state   = TLR;
      tap_defined = 1;
    end else begin
      trst_edges = 0;
      if (tap_defined && !tap_grace && tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0)
        fail($sformatf("tdo %b in TAP state %s", tdo, tap_state.name()));
      if (tap_defined && $isunknown(tdo)) fail("tdo unknown");
      tap_grace = 0;
      tap_state = tap_next(tap_state, tms);
    end
    -> tck_rise;
  end

  always @(tdo)
    if (tap_defined && $realtime != tck_fall_time && $realtime != trst_fall_time)
      fail("tdo changed away from a falling edge of tck");

  task automatic tap_clock(input logic select, input logic data, output logic out);
    @(negedge tck);
    tms <= select;
    tdi <= data;
    @(tck_rise);
    out = tdo;
  endtask

  task automatic tap_move(input logic select);
    logic unused;
    tap_clock(select, 1'b0, unused);
  endtask

  // trst_n low for exactly its minimum, released with tms high
  task automatic tap_reset();
    @(negedge tck);
    tms    <= 1'b1;
    trst_n <= 1'b0;
    repeat (RESET_TAP) @(negedge tck);
    trst_n <= 1'b1;
    @(tck_rise);
  endtask

  // Shifts bits first to last, with the last one leaving the shift state.
  // With pause at 0 or more, the shift leaves after split bits, rests pause
  // more cycles in the pause state and resumes through Exit2, or goes from
  // Exit2 to Update when no bit is left.
  task automatic tap_shift(int length, logic [63:0] data_in, int split, int pause,
                           output logic [63:0] data_out);
    data_out = '0;
    if (pause < 0) split = length;
    for (int i = 0; i < split; i++) tap_clock(i == split - 1, data_in[i], data_out[i]);
    if (pause < 0) return;
    tap_move(1'b0);
    repeat (pause) tap_move(1'b0);
    tap_move(1'b1);
    if (split == length) return;
    tap_move(1'b0);
    for (int i = split; i < length; i++) tap_clock(i == length - 1, data_in[i], data_out[i]);
  endtask

  // Loads an instruction from Run-Test/Idle and returns there
  task automatic tap_instruction(logic [3:0] code, int split = 4, int pause = -1);
    logic [63:0] captured;
    if (tap_state == TLR) tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift(4, 64'(code), split, pause, captured);
    if (captured[3:0] !== 4'b0001) fail($sformatf("IR captured %b, expected 0001", captured[3:0]));
    tap_move(1'b1);
    if (tap_state != UPD_IR) fail($sformatf("bench: TAP in %s, not Update-IR", tap_state.name()));
    tap_update(code);
  endtask

  // The instruction becomes current at the falling edge in Update-IR. With
  // stop set, tck stays low after that edge until tck_hold is cleared.
  task automatic tap_update(logic [3:0] code, bit stop = 0);
    logic previous_run;
    @(negedge tck);
    tap_update_time = $realtime;
    tck_hold        = stop;
    tms <= 1'b0;
    tdi <= 1'b0;
    previous_run = (tap_ir == IR_MBIST_RUN);
    tap_ir       = code;
    if (code == IR_MBIST_RUN && !previous_run) mbist_request = 1;
    if (!stop) @(tck_rise);
  endtask

  // Capture-IR to Exit1-IR, Pause-IR, Exit2-IR and Update-IR with no shift,
  // which makes the captured 0001 current. A wrong turn into Shift-IR shows
  // as tdo high.
  task automatic tap_capture_instruction();
    if (tap_state == TLR) tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    if (tap_state != UPD_IR) fail($sformatf("bench: TAP in %s, not Update-IR", tap_state.name()));
    tap_update(IR_IDCODE);
  endtask

  task automatic tap_data(int length, logic [63:0] data_in, output logic [63:0] data_out,
                          input int split = 0, input int pause = -1);
    if (tap_state == TLR) tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    if (length == 0) begin
      data_out = '0;
      tap_move(1'b1);
      tap_move(1'b0);
      tap_move(1'b1);
    end else begin
      tap_move(1'b0);
      tap_shift(length, data_in, split, pause, data_out);
    end
    tap_move(1'b1);
    if (tap_state != UPD_DR) fail($sformatf("bench: TAP in %s, not Update-DR", tap_state.name()));
    tap_move(1'b0);
  endtask

  // trst_n held for five cycles from Shift-DR with tdo high
  task automatic tap_reset_in_shift();
    tap_instruction(IR_IDCODE);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    if (tap_state != SHIFT_DR) fail("bench: TAP not in Shift-DR of IDCODE");
    @(negedge tck);
    #1;
    if (tdo !== IDCODE[0]) fail($sformatf("tdo %b for IDCODE bit 0 in Shift-DR", tdo));
    tms    <= 1'b1;
    trst_n <= 1'b0;
    repeat (5) @(negedge tck);
    trst_n <= 1'b1;
    @(tck_rise);
  endtask

  task automatic read_idcode_after_reset();
    logic [63:0] value;
    logic        unused;

    // TMS 0, 1, 0, 0 from the first rising edge after release
    @(negedge tck);
    tms    <= 1'b1;
    trst_n <= 1'b0;
    repeat (RESET_TAP) @(negedge tck);
    trst_n <= 1'b1;
    #(TCK_PERIOD / 10.0);
    tms <= 1'b0;
    @(tck_rise);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    if (tap_state != SHIFT_DR) fail("bench: TAP not in Shift-DR after 0, 1, 0, 0");
    value = '0;
    for (int i = 0; i < 32; i++) tap_clock(i == 31, 1'b0, value[i]);
    tap_move(1'b1);
    tap_move(1'b0);
    if (value[31:0] !== IDCODE) fail($sformatf("IDCODE %08h after trst_n, expected %08h", value[31:0], IDCODE));
  endtask

  task automatic read_mbist_status(output logic [21:0] value);
    logic [63:0] out;
    if (tap_ir != IR_MBIST_STATUS) tap_instruction(IR_MBIST_STATUS);
    tap_data(22, 64'h0, out);
    value = out[21:0];
  endtask

  function automatic string mbist_text(logic [21:0] value);
    return $sformatf("done %0d pass %0d mask %04h lowest %0d", value[0], value[1], value[17:2], value[21:18]);
  endfunction

  // ============================================================================
  // Common sequences
  // ============================================================================

  // Both functional resets asserted together, as at power-up
  task automatic power_up(int ring_delay = 0);
    rst_n      <= 1'b0;
    ring_rst_n <= 1'b0;
    trst_n     <= 1'b0;
    tms        <= 1'b1;
    repeat (6) @(ring_tick);
    @(clk_tick);
    rst_n <= 1'b1;
    repeat (ring_delay + 1) @(ring_tick);
    ring_rst_n <= 1'b1;
    @(negedge tck);
    trst_n <= 1'b1;
    @(tck_rise);
    core_config = default_config();
    generation  = 1;
  endtask

  // rst_n low at exactly the given number of edges, from edge at
  task automatic core_reset_pulse(longint at, int cycles = RESET_CORE);
    while (clk_edge < at - 1) @(clk_tick);
    rst_n <= 1'b0;
    while (clk_edge < at + cycles - 1) @(clk_tick);
    rst_n <= 1'b1;
    @(clk_tick);
  endtask

  // Returns when a flit posted next is the first after the node leaves reset
  task automatic ring_reset_pulse(longint at, int cycles = RESET_RING);
    while (ring_edge < at - 1) @(ring_tick);
    ring_rst_n <= 1'b0;
    while (ring_edge < at + cycles - 1) @(ring_tick);
    ring_rst_n <= 1'b1;
    repeat (RELEASE_DELAY + 1) @(ring_tick);
  endtask

  task automatic commit_and_adopt(config_set values);
    write_config(values);
    ring_write(ADDR_COMMIT, 16'h0);
    generation = generation + 1;
    wait_adopted(generation);
  endtask

  // The first clk edge at or after a ring edge yet to come
  function automatic longint clk_edge_at(longint ring_at);
    realtime when;
    when = ring_edge_time + real'(ring_at - ring_edge) * RING_PERIOD;
    return clk_edge + longint'($ceil((when - clk_edge_time) / clk_period));
  endfunction

  function automatic config_set with_word(config_set values, int index, int value);
    values[index] = 16'(value) & config_mask(index);
    return values;
  endfunction

  // ============================================================================
  // Run 1, sustained workload
  // ============================================================================

  task automatic test_workload();
    int   frames;
    int   status_reads;
    logic [15:0] value;
    frames = 3;

    power_up();
    load_case("default");
    check_case_list("default");
    if (case_config != default_config()) fail("the default case does not use the register defaults");
    wait_adopted(1);

    // Frames back to back, STATUS polled as a host would
    foreach (source[b]) source[b] = case_capture[b];
    core_config     = case_config;
    frame_from_case = 1;
    stream_start(0, BEATS - 1, frames - 1);
    status_reads = 0;
    while (frames_finished < frames) begin
      wait_ring(200);
      read_status(value);
      status_reads = status_reads + 1;
      if (value[15] || int'(value[11:8]) != 1 || int'(value[7:0]) > frames)
        fail($sformatf("STATUS %04h during the workload", value));
      if (clk_edge > 60000 * (DEPTH / 256) * frames) begin
        fail("workload frames not finished");
        break;
      end
    end
    frame_from_case = 0;
    expect_status(0, 0, 1, frames);

    if (spacing_count == 0) fail("no pixel spacing measured");
    else if (spacing_sum % spacing_count == 0)
      $display("FIGURE cycles_per_pixel %0d", spacing_sum / spacing_count);
    else
      $display("FIGURE cycles_per_pixel %0.3f", real'(spacing_sum) / real'(spacing_count));
    note($sformatf("%0d frames, %0d pixels, %0d STATUS reads", frames_finished, frames * case_count, status_reads));
  endtask

  // ============================================================================
  // Run 2, random sets against the reference
  // ============================================================================

  task automatic test_random();
    string       names [3];
    config_set   sets [3];
    config_set   values;
    logic [15:0] value;
    int          target;
    int          split;
    names = '{"rand_a", "rand_b", "rand_c"};

    power_up();
    stream_junk = 1;
    wait_adopted(1);

    // Sets of the three cases
    foreach (names[i]) begin
      load_case(names[i]);
      check_case_list(names[i]);
      sets[i] = case_config;
      reach_note({"case ", names[i]}, sets[i]);
    end

    // rand_a committed while idle
    load_case(names[0]);
    write_config(sets[0], 1);
    read_config_back();
    ring_write(ADDR_COMMIT, 16'h0);
    generation = generation + 1;
    wait_adopted(generation);

    // rand_b committed during the imaging of rand_a, adopted at its end
    target = frames_finished + 1;
    foreach (source[b]) source[b] = case_capture[b];
    core_config     = case_config;
    frame_from_case = 1;
    stream_stall    = 20 + random_below(30);
    stream_start(0, BEATS - 1);
    write_config(sets[1], 1);
    while (wp_state != WP_IMAGING) @(clk_tick);
    ring_write(ADDR_COMMIT, 16'h0);
    read_status(value);
    if (frames_finished >= target)
      fail("bench: the rand_a frame ended before its commit was checked");
    else if (!value[14] || int'(value[11:8]) != generation % 16)
      fail($sformatf("STATUS %04h in imaging: the commit is not held until the frame ends", value));
    wait_frames(target);
    frame_from_case = 0;
    generation = generation + 1;
    wait_adopted(generation);
    // A partial capture of other beats, then s_first on a later beat restarts it
    load_case(names[1]);
    foreach (source[b]) source[b] = random_beat();
    stream_stall = 0;
    stream_start(0, 100 + random_below(3000));
    stream_wait();
    run_case_frame(10 + random_below(40));

    // rand_c committed during its own capture, adopted for that frame
    load_case(names[2]);
    target = frames_finished + 1;
    foreach (source[b]) source[b] = case_capture[b];
    core_config     = case_config;
    frame_from_case = 1;
    stream_stall    = 30 + random_below(30);
    write_config(sets[2], 1);
    split = 500 + random_below(2000);
    stream_start(0, BEATS - 1);
    while (wp_count < split && wp_state != WP_IMAGING) @(clk_tick);
    ring_write(ADDR_COMMIT, 16'h0);
    generation = generation + 1;
    wait_adopted(generation);
    if (wp_state == WP_IMAGING) fail("bench: the rand_c capture ended before its commit");
    wait_frames(target);
    frame_from_case = 0;
    expect_status(0, 0, generation, 3);

    // Further random sets on random captures, against the bench reference
    for (int i = 0; i < 10; i++) begin
      values = random_config();
      note($sformatf("random set %0d: %s, K %0d", i, config_text(values), samples_per_length(values)));
      reach_note($sformatf("random set %0d", i), values);
      foreach (source[b]) source[b] = random_beat();
      commit_and_adopt(values);
      core_config = values;
      run_frame(random_below(60));
    end

    // Grids at the wear face across the whole aperture
    reference.clear_tally();
    reference.tally = 1;
    for (int i = 0; i < SURFACE_SETS; i++) begin
      values = surface_config();
      note($sformatf("surface set %0d: %s, K %0d", i, config_text(values), samples_per_length(values)));
      reach_note($sformatf("surface set %0d", i), values);
      foreach (source[b]) source[b] = random_beat();
      commit_and_adopt(values);
      core_config = values;
      next_label  = $sformatf("surface set %0d", i);
      run_frame(random_below(60));
    end
    reference.tally = 0;
    next_label      = "";
    for (int l = 0; l < LANES; l++) begin
      note($sformatf("surface sets, lane %0d: %0d pairs below sample %0d, %0d inside the window",
                     l, reference.lane_dead[l], WINDOW_FIRST, reference.lane_inside[l]));
      if (reference.lane_dead[l] == 0 || reference.lane_inside[l] == 0)
        fail($sformatf("bench: lane %0d has no pair on one side of sample %0d in the surface sets", l, WINDOW_FIRST));
    end

    // Grids past 32.767 mm at a low K
    for (int i = 0; i < FAR_SETS; i++) begin
      values = far_config(i);
      note($sformatf("far set %0d: %s, K %0d", i, config_text(values), samples_per_length(values)));
      reach_note($sformatf("far set %0d", i), values);
      foreach (source[b]) source[b] = random_beat();
      commit_and_adopt(values);
      core_config = values;
      next_label  = $sformatf("far set %0d", i);
      run_frame(random_below(60));
    end
    next_label  = "";
    stream_junk = 0;
    expect_status(0, 0, generation, 13 + SURFACE_SETS + FAR_SETS);

    // Without such a set the run would not tell the two clamps apart
    note($sformatf("random run: %0d sets with a pair inside the window past %0d half-um:%s",
                   far_reaching, RELEASE_AXIS, far_list));
    if (far_reaching == 0)
      fail($sformatf("bench: no set of the random run has a pair inside the window with an axis above %0d",
                     RELEASE_AXIS));
  endtask

  function automatic void clamp_note(string label, clamp_counts counts);
    note($sformatf("%s: %0d pairs in %0d pixels changed by the 17-bit clamp", label,
                   counts.changed_pairs, counts.changed_pixels));
  endfunction

  // Widest axis of a pair inside the window
  function automatic longint widest_axis_inside(config_set values);
    leg_info info [16];
    longint  x;
    longint  z;
    longint  axis;
    longint  widest;
    int      scale;
    widest = 0;
    scale  = samples_per_length(values);
    for (int n = 0; n < pixel_count(values); n++) begin
      pixel_place(values, n, x, z);
      for (int e = 0; e < 16; e++) info[e] = leg_detail(x, z, e, int'(values[CFG_PITCH]), scale);
      for (int t = 0; t < 16; t++) begin
        for (int r = 0; r < 16; r++) begin
          axis = (info[t].axis > info[r].axis) ? info[t].axis : info[r].axis;
          if (in_window(info[t].leg + info[r].leg) && axis > widest) widest = axis;
        end
      end
    end
    return widest;
  endfunction

  // Sets of the random run with a pair inside the window past the 16-bit
  // clamp
  int    far_reaching = 0;
  string far_list     = "";

  function automatic void reach_note(string label, config_set values);
    clamp_counts counts;
    longint      widest;
    counts = frame_counts(values);
    clamp_note(label, counts);
    if (counts.wide_axis_inside == 0) return;
    widest = widest_axis_inside(values);
    note($sformatf("%s: %0d pairs inside the window with an axis above %0d, %0d of them early with the 16-bit clamp, widest axis %0d (%0.3f mm)",
                   label, counts.wide_axis_inside, RELEASE_AXIS, counts.wide_axis_early, widest, real'(widest) / 2000.0));
    far_reaching = far_reaching + 1;
    far_list     = {far_list, " ", label};
  endfunction

  // A probe and grid on which most pairs fall inside the window
  function automatic config_set random_config();
    config_set values;
    int        scale;
    int        reach;
    int        depth;
    values             = default_config();
    values[CFG_PITCH]  = 16'(300 + random_below(901));
    values[CFG_SPEED]  = 16'(1480 + random_below(4921));
    values[CFG_RATE]   = 16'(5120 + random_below(20481));
    scale              = samples_per_length(values);
    reach              = (4 * WINDOW_LAST + 4) * 131072 / scale;
    values[CFG_NX]     = 16'(random_below(8));
    values[CFG_NZ]     = 16'(random_below(8));
    values[CFG_DX]     = 16'((random_below(2) ? -1 : 1) * (50 + random_below(reach / 8 > 1 ? reach / 8 : 1)));
    values[CFG_DZ]     = 16'(50 + random_below(reach / 10 > 1 ? reach / 10 : 1));
    values[CFG_X0]     = 16'(random_below(2 * (reach / 3) + 1) - reach / 3);
    depth              = reach / 10 + random_below(reach / 2 - reach / 10 + 1);
    values[CFG_Z0]     = 16'((depth > 32767) ? 32767 : depth);
    return values;
  endfunction

  // A probe and grid at the wear face. RATE is capped so that a leg of 30
  // reaches at least a sixth of the pitch. Columns are at most that reach
  // apart and span the aperture, and the first row lies within half of it
  // from the surface, so the own pair of every element falls in the dead
  // zone at some pixel.
  function automatic config_set surface_config();
    config_set values;
    int        pitch;
    int        limit;
    int        scale;
    int        near;
    int        step;
    int        columns;
    values             = default_config();
    pitch              = 300 + random_below(901);
    values[CFG_PITCH]  = 16'(pitch);
    values[CFG_SPEED]  = 16'(1480 + random_below(4921));
    limit              = (6 * 30 * 131072 / pitch) * int'(values[CFG_SPEED]) / 4096;
    if (limit > 25600) limit = 25600;
    values[CFG_RATE]   = 16'(5120 + random_below(limit - 5120 + 1));
    scale              = samples_per_length(values);
    near               = 30 * 131072 / scale;
    step               = near / 2 + random_below(near / 2 + 1);
    columns            = 16 * pitch / step + 2;
    if (columns > 256) columns = 256;
    values[CFG_DX]     = 16'(step);
    values[CFG_NX]     = 16'(columns - 1);
    values[CFG_NZ]     = 16'((columns <= 128) ? random_below(2) : 0);
    values[CFG_X0]     = 16'(-(columns - 1) * step / 2 + random_below(step + 1) - step / 2);
    values[CFG_Z0]     = 16'(random_below(near + 1) - near / 2);
    values[CFG_DZ]     = 16'(10 + random_below(near / 2 + 1));
    return values;
  endfunction

  // A probe and grid with one pixel past 32.767 mm, in depth in even sets
  // and across in odd ones, at a K whose window reaches 38.5 to 72 mm. That
  // pixel lies more than 33.768 mm from its nearest element along the axis
  // and within 95% of the reach of it, so the element's own pair falls
  // inside the window, and the 16-bit clamp shortens its axis by at least
  // 2,000 half-um, which moves its leg.
  function automatic config_set far_config(int index);
    config_set values;
    int        pitch;
    int        speed;
    int        reach;
    int        x;
    int        z;
    int        distance;
    int        columns;
    int        rows;
    int        column;
    int        row;
    int        low;
    int        high;
    int        step_x;
    int        step_z;
    values             = default_config();
    pitch              = 300 + random_below(901);
    speed              = 1480 + random_below(4921);
    reach              = 38500 + random_below(33501);
    values[CFG_PITCH]  = 16'(pitch);
    values[CFG_SPEED]  = 16'(speed);
    values[CFG_RATE]   = 16'((4 * (WINDOW_LAST + 1) * 131072 / reach * speed + 2048) / 4096);
    reach              = 4 * (WINDOW_LAST + 1) * 131072 / samples_per_length(values);

    if (index % 2 == 0) begin
      // Depth. Z0 holds at most 32,767, so the pixel lies in row 1 or below.
      z       = 33768 + random_below(9 * reach / 10 - 33768 + 1);
      x       = random_below(6 * reach / 10 + 1) - 3 * reach / 10;
      rows    = 2 + random_below(7);
      row     = 1 + random_below(rows - 1);
      low     = (z - 32767 + row - 1) / row;
      if (low < 50) low = 50;
      high    = z / row;
      if (high > 32767) high = 32767;
      if (high > low + reach / 8) high = low + reach / 8;
      step_z  = low + random_below(high - low + 1);
      columns = 1 + random_below(8);
      column  = random_below(columns);
      high    = (32767 - (x < 0 ? -x : x)) / (column > 0 ? column : 1);
      if (high > reach / 8) high = reach / 8;
      step_x  = (random_below(2) ? -1 : 1) * (50 + random_below(high - 50 + 1));
    end else begin
      // Across, beyond the outer element on either side. X0 holds at most
      // 32,767 in size, so the pixel lies in column 1 or further.
      distance = 33768 + random_below(9 * reach / 10 - 33768 + 1);
      x        = (15 * pitch + 1) / 2 + distance;
      z        = random_below(3 * reach / 10 + 1);
      columns  = 3 + random_below(6);
      column   = (x - 32767 + 32766) / 32767;
      column   = column + random_below(columns - column);
      low      = (x - 32767 + column - 1) / column;
      if (low < 50) low = 50;
      high     = (x + 32767) / column;
      if (high > 32767) high = 32767;
      if (high > low + reach / 8) high = low + reach / 8;
      step_x   = low + random_below(high - low + 1);
      if (random_below(2)) begin
        x      = -x;
        step_x = -step_x;
      end
      rows     = 1 + random_below(8);
      row      = random_below(rows);
      if (row > 0 && z / row < 50) row = 0;
      high     = 50 + reach / 10;
      if (row > 0 && high > z / row) high = z / row;
      step_z   = 50 + random_below(high - 50 + 1);
    end

    values[CFG_NX] = 16'(columns - 1);
    values[CFG_NZ] = 16'(rows - 1);
    values[CFG_DX] = 16'(step_x);
    values[CFG_DZ] = 16'(step_z);
    values[CFG_X0] = 16'(x - column * step_x);
    values[CFG_Z0] = 16'(z - row * step_z);
    return values;
  endfunction

  // ============================================================================
  // Run 3, limits of the grid, legs and arithmetic
  // ============================================================================

  task automatic test_edges();
    string       names [$];
    string       lists [$];
    config_set   values;
    clamp_counts counts;
    names = '{"grid_1x1", "grid_256x1", "grid_1x256", "edge_legs", "speed_a", "speed_b", "extreme", "saturate"};
    foreach (names[i]) lists.push_back("cases.txt");
`ifdef TFM_DEEP
    foreach (DEEP_CASES[i]) begin
      names.push_back(DEEP_CASES[i]);
      lists.push_back("cases.txt");
    end
`else
    names.push_back("erratum_25");
    lists.push_back("errata.txt");
    names.push_back("low_rate_1200");
    lists.push_back("errata.txt");
`endif

    power_up();
    wait_adopted(1);
    reference.clear_tally();
    reference.tally = 1;
    foreach (names[i]) begin
      load_case(names[i]);
      check_case_list(names[i], lists[i]);
      if (lists[i] == "errata.txt") begin
        counts = frame_counts(case_config);
        clamp_note({"case ", names[i]}, counts);
        if (counts.changed_pairs == 0)
          fail($sformatf("bench: case %s has no pair that the 17-bit clamp changes", names[i]));
      end
      commit_and_adopt(case_config);
      run_case_frame();
    end
    reference.tally = 0;
    expect_status(0, 0, generation, names.size());

    // Legs at and beyond the limit
    note($sformatf("case legs: %0d below %0d, %0d at it, %0d saturated, %0d on a clamped axis", reference.leg_kinds[LEG_BELOW],
                   LEG_LIMIT, reference.leg_kinds[LEG_AT_LIMIT], reference.leg_kinds[LEG_SATURATED],
                   reference.leg_kinds[LEG_CLAMPED]));
    if (reference.leg_kinds[LEG_AT_LIMIT] == 0 || reference.leg_kinds[LEG_SATURATED] == 0)
      fail($sformatf("bench: no case leg at %0d or beyond it", LEG_LIMIT));

    // Word WORDS - 1 of a macro, and the last beat's samples in it
    note($sformatf("case pairs reading word %0d: %0d, of them from beat %0d: %0d", WORDS - 1,
                   reference.last_word_pairs, BEATS - 1, reference.last_beat_pairs));
    if (reference.last_beat_pairs == 0) fail($sformatf("bench: no case pair reads beat %0d", BEATS - 1));

    // Pixels at 32.767 mm at K 2,776, where no axis passes 131,071 and no leg
    // reaches the limit, so every leg is geometric. Rows 1 to 3 lie 65,536
    // to 65,540 half-um deep and columns 11 to 15 hold elements up to 73,000
    // half-um off across, both past the 16-bit clamp, and the roots reach
    // 98,104. The 16-bit clamp would change 32 of the 64 pixels, those of
    // columns 11 to 15 and 12 of rows 2 and 3, where the deeper axis moves
    // one or two legs by one. At depth 256 the 72 pairs of columns 14 and 15
    // above D 2,039 leave the window, which the 16-bit clamp kept inside. At
    // depth 512 every pair stays inside.
    values = default_config();
    values[CFG_RATE] = 16'd4000;
    values[CFG_X0]   = 16'd20000;
    values[CFG_Z0]   = 16'd32767;
    values[CFG_DX]   = 16'd800;
    values[CFG_DZ]   = 16'd1;
    values[CFG_NZ]   = 16'd3;
    counts = frame_counts(values);
    counts_note("clamp frame", counts);
    clamp_note("clamp frame", counts);
    if (counts.geometric_legs != counts.legs) fail("bench: the clamp frame has a leg that is not geometric");
    if (counts.wide_axis_inside == 0 || counts.wide_root_inside == 0)
      fail("bench: the clamp frame has no pair inside the window past the 16-bit clamp");
    if (counts.changed_pairs == 0) fail("bench: the 17-bit clamp changes no pair of the clamp frame");
`ifdef TFM_DEEP
    if (counts.pairs_past_edge != 0) fail("bench: a pair of the clamp frame leaves the window");
`else
    if (counts.pairs_past_edge == 0) fail("bench: no pair of the clamp frame leaves the window");
`endif
    image_set(values, "clamp frame");
    release_note("clamp frame", values);
    expect_status(0, 0, generation, names.size() + 1);
    expect_delay(values, 15, 0, 0, 2078, 259);

    // The clamp cases of the specification, which the cases image: pixel
    // x = 30 mm, z = 2 mm at 25 and 50 MHz, and x = 0, z = 35 mm at 40 MHz
    values = with_word(with_word(with_word(default_config(), CFG_RATE, 6400), CFG_X0, 30000), CFG_DX, 1000);
    values = with_word(with_word(values, CFG_NX, 2), CFG_NZ, 0);
    expect_delay(values, 0, 0, 15, 2038, 254);
`ifdef TFM_DEEP
    values = with_word(with_word(values, CFG_RATE, 12800), CFG_NX, 0);
    expect_delay(values, 0, 0, 15, 4077, 509);
    values = with_word(with_word(with_word(default_config(), CFG_RATE, 10240), CFG_X0, 0), CFG_Z0, 17500);
    values = with_word(with_word(with_word(values, CFG_DZ, 17500), CFG_NX, 0), CFG_NZ, 1);
    expect_delay(values, 1, 7, 8, 3796, 474);

    // Legs forced to the limit where an axis passes 65.535 mm at 20 MHz,
    // where an unforced clamp would land inside the window: elements 0 to
    // 9 of pixel 2 across (x = 67 mm), and every element of row 2 in depth
    values = with_word(with_word(with_word(default_config(), CFG_RATE, 5120), CFG_X0, 1466), CFG_DX, 32767);
    values = with_word(with_word(with_word(values, CFG_Z0, 1000), CFG_DZ, 32767), CFG_NX, 2);
    values = with_word(values, CFG_NZ, 2);
    reference.clear_tally();
    reference.tally = 1;
    image_set(values, "forced legs at 20 MHz");
    reference.tally = 0;
    note($sformatf("forced legs: %0d of %0d legs clamped on an axis", reference.leg_kinds[LEG_CLAMPED],
                   16 * pixel_count(values)));
    if (reference.leg_kinds[LEG_CLAMPED] == 0) fail("bench: no clamped axis in the forced-leg frame");

    // Roots above 131,071 inside the window
    values = with_word(with_word(with_word(default_config(), CFG_RATE, 5120), CFG_X0, 25000), CFG_DX, 25000);
    values = with_word(with_word(with_word(values, CFG_Z0, 25000), CFG_DZ, 25000), CFG_NX, 1);
    values = with_word(values, CFG_NZ, 1);
    image_set(values, "roots above 17 bits at 20 MHz");
    expect_status(0, 0, generation, names.size() + 3);
`else
    // Pixel x = 56,536 um, z = 2 mm of the low-rate case, where element 0
    // lies 131,072 half-um off across, so its leg is forced and takes the
    // pairs out of the window whose geometric delays lie inside it
    values = with_word(with_word(with_word(default_config(), CFG_PITCH, 1200), CFG_RATE, 3200), CFG_X0, 28268);
    values = with_word(with_word(with_word(values, CFG_DX, 28268), CFG_NX, 1), CFG_NZ, 0);
    expect_delay(values, 1, 0, 15, 2853, 356);
    expect_forced_out(values, 1, 0, 14);

    // Axes past 32.767 mm inside the window at 10 MHz (K 1,777), with x from
    // 30 to 48 mm and z from 2 to 50 mm. No axis passes 131,071, so every
    // leg is geometric and every pair lies inside, and the 16-bit clamp reads
    // each pair with an axis above 65,535 half-um early.
    values = with_word(with_word(with_word(default_config(), CFG_RATE, 2560), CFG_X0, 30000), CFG_DX, 6000);
    values = with_word(with_word(with_word(values, CFG_Z0, 2000), CFG_DZ, 16000), CFG_NX, 3);
    values = with_word(values, CFG_NZ, 3);
    counts = frame_counts(values);
    counts_note("wide-axis frame", counts);
    clamp_note("wide-axis frame", counts);
    if (counts.wide_axis_inside == 0 || counts.wide_axis_early == 0)
      fail($sformatf("bench: no pair inside the window with an axis above %0d in the wide-axis frame", RELEASE_AXIS));
    if (counts.geometric_legs != counts.legs || counts.pairs_dead + counts.pairs_past_edge != 0)
      fail("bench: the wide-axis frame has a leg that is not geometric or a pair outside the window");
    image_set(values, "wide-axis frame");
    release_note("wide-axis frame", values);
    expect_status(0, 0, generation, names.size() + 2);
`endif
  endtask

  function automatic void counts_note(string label, clamp_counts counts);
    note($sformatf("%s: %0d of %0d legs geometric, widest root %0d, %0d pairs outside the window", label,
                   counts.geometric_legs, counts.legs, counts.widest_radius, counts.pairs_dead + counts.pairs_past_edge));
    note($sformatf("%s: inside the window %0d pairs with an axis above %0d, %0d of them early with the 16-bit clamp",
                   label, counts.wide_axis_inside, RELEASE_AXIS, counts.wide_axis_early));
    note($sformatf("%s: inside the window %0d pairs with a root above %0d, %0d above %0d", label,
                   counts.wide_root_inside, RELEASE_ROOT, counts.root_18_inside, AXIS_LIMIT));
  endfunction

  // Pixels of the last frame's capture that the 16-bit clamp images
  // otherwise, so that the frame can tell the two arithmetics apart
  function automatic void release_note(string label, config_set values);
    logic [23:0] released;
    int          differ;
    differ = 0;
    for (int n = 0; n < pixel_count(values); n++) begin
      reference.release_clamp = 1;
      released = reference.pixel(values, n);
      reference.release_clamp = 0;
      if (reference.pixel(values, n) != released) differ++;
    end
    note($sformatf("%s: %0d of %0d pixels differ with the 16-bit clamp", label, differ, pixel_count(values)));
    if (differ == 0) fail($sformatf("bench: the 16-bit clamp images the %s alike", label));
  endfunction

  // Pair count at pixel n that a forced leg of element takes out of the
  // window, against a figure worked out by hand
  task automatic expect_forced_out(config_set values, int n, int element, int pairs);
    clamp_counts counts;
    leg_info     info;
    longint      x;
    longint      z;
    pixel_place(values, n, x, z);
    info = leg_detail(x, z, element, int'(values[CFG_PITCH]), samples_per_length(values));
    counts = '{default: 0};
    count_pixel(values, n, counts);
    if (info.kind != LEG_CLAMPED || info.leg != LEG_LIMIT)
      fail($sformatf("bench: pixel %0d element %0d has leg %0d, not forced", n, element, info.leg));
    if (counts.forced_out != pairs)
      fail($sformatf("bench: pixel %0d has %0d pairs forced out of the window, expected %0d", n, counts.forced_out, pairs));
    else
      note($sformatf("pixel %0d: leg of element %0d forced (axis %0d), %0d pairs with geometric delays inside the window left out",
                     n, element, info.axis, counts.forced_out));
  endtask

  // A set committed and imaged on a random capture
  task automatic image_set(config_set values, string label);
    note($sformatf("%s: %s, K %0d", label, config_text(values), samples_per_length(values)));
    foreach (source[b]) source[b] = random_beat();
    commit_and_adopt(values);
    core_config = values;
    next_label  = label;
    run_frame();
    next_label  = "";
  endtask

  // The reference's D of one pair against a figure worked out by hand, with
  // -1 for a delay known only by its sample
  task automatic expect_delay(config_set values, int n, int transmit, int receive, int delay, int index);
    int found;
    found = pair_delay(values, n, transmit, receive);
    if ((delay >= 0 && found != delay) || found / 8 != index)
      fail($sformatf("bench: pixel %0d pair (%0d, %0d) has D %0d, expected %0d (sample %0d)",
                     n, transmit, receive, found, delay, index));
    else
      note($sformatf("pixel %0d pair (%0d, %0d): D %0d, sample %0d", n, transmit, receive, found, found / 8));
  endtask

  // ============================================================================
  // Run 4, ring node
  // ============================================================================

  task automatic test_ring();
    logic [15:0] value;
    logic [15:0] written;
    logic [9:0]  address;
    int          ticket;
    int          state;
    logic [31:0] reply;
    int          unmapped [$];

    power_up();
    wait_adopted(1);

    // Identity, status, commit and defaults
    ring_read(ADDR_IDENT, value);
    if (value !== IDENT_VALUE) fail($sformatf("IDENT %04h, expected %04h", value, IDENT_VALUE));
    $display("FIGURE ident %0d", value);
    expect_status(0, 0, 1, 0);
    ring_read(ADDR_COMMIT, value);
    read_config_back();

    // Every register written and read back
    for (int i = 0; i < 9; i++) begin
      written = 16'(random_word());
      ring_write(ADDR_CONFIG + 10'(i), written);
      ring_read(ADDR_CONFIG + 10'(i), value);
      ring_write(ADDR_CONFIG + 10'(i), ~written);
    end
    read_config_back();
    ring_write(ADDR_IDENT, 16'h1234);
    ring_read(ADDR_IDENT, value);
    if (value !== IDENT_VALUE) fail($sformatf("IDENT %04h after a write, expected %04h", value, IDENT_VALUE));
    ring_write(ADDR_STATUS, 16'hFFFF);
    expect_status(0, 0, 1, 0);

    // Unmapped addresses answer zero and change nothing
    for (int a = 3; a < 16; a++) unmapped.push_back(a);
    unmapped.push_back(10'h019);
    unmapped.push_back(10'h01F);
    unmapped.push_back(10'h020);
    unmapped.push_back(10'h0FF);
    unmapped.push_back(10'h100);
    unmapped.push_back(10'h210);
    unmapped.push_back(10'h3FF);
    repeat (24) begin
      address = 10'(random_word());
      if (address > 10'h018) unmapped.push_back(int'(address));
    end
    foreach (unmapped[i]) begin
      void'(ring_post(flit_of(0, 0, 0, 10'(unmapped[i]), 16'(random_word()))));
      void'(ring_post(flit_of(0, 1, 0, 10'(unmapped[i]), 16'(random_word()))));
    end
    ring_settle();
    read_config_back();

    // Requests with hops 1 to 15 pass on and change nothing
    for (int hops = 1; hops < 16; hops++) begin
      void'(ring_post(flit_of(0, 1, hops, ADDR_CONFIG + 10'(random_below(9)), 16'(random_word()))));
      void'(ring_post(flit_of(0, 0, hops, 10'(random_word()), 16'(random_word()))));
      void'(ring_post(flit_of(0, 1, hops, ADDR_COMMIT, 16'h0)));
    end
    ring_settle();
    read_config_back();
    expect_status(0, 0, 1, 0);

    // Responses pass unchanged, hops 0 among them
    repeat (32) void'(ring_post(flit_of(1, random_word() % 2, random_below(16),
                                         10'(random_word() % 32), 16'(random_word()))));
    ring_settle();
    read_config_back();

    // Long burst, one flit per cycle
    repeat (200) begin
      case (random_below(6))
        0: void'(ring_post(flit_of(0, 0, 0, ADDR_CONFIG + 10'(random_below(9)), 16'h0)));
        1: void'(ring_post(flit_of(0, 1, 0, ADDR_CONFIG + 10'(random_below(9)), 16'(random_word()))));
        2: void'(ring_post(flit_of(0, 0, 0, 10'(random_below(3)), 16'(random_word()))));
        3: void'(ring_post(flit_of(0, random_word() % 2, 1 + random_below(15), 10'(random_word()), 16'(random_word()))));
        4: void'(ring_post(flit_of(1, random_word() % 2, random_below(16), 10'(random_word()), 16'(random_word()))));
        default: void'(ring_post(flit_of(0, random_word() % 2, 0, 10'(random_word()), 16'(random_word()))));
      endcase
    end
    ring_settle();
    read_config_back();
    if (ring_flits_out < 400) fail($sformatf("only %0d ring flits seen", ring_flits_out));

    // A commit write answers zero and is adopted
    ticket = ring_post(flit_of(0, 1, 0, ADDR_COMMIT, 16'hBEEF));
    ring_wait(ticket, reply, state);
    generation = generation + 1;
    wait_adopted(generation);
    expect_status(0, 0, generation, 0);

    // A second commit and two frames, so that STATUS reads 0x0302
    load_case("grid_1x1");
    commit_and_adopt(case_config);
    run_case_frame();
    run_case_frame();
    status_through_ring_reset();
    note($sformatf("%0d ring flits checked", ring_flits_out));
  endtask

  // ring_rst_n alone keeps the core's counts, so STATUS keeps its value in
  // every read from the first that the node answers after the release
  localparam int RESET_READS = 12;

  task automatic status_through_ring_reset();
    int          tickets [RESET_READS + 1];
    logic [31:0] reply;
    logic [15:0] expected;
    int          state;
    int          answered;
    longint      at;
    expected = {2'b00, 2'b00, 4'(generation), 8'(frames_since_reset)};
    expect_status(0, 0, generation, frames_since_reset);

    // Reads booked at the release edge and each of the next RESET_READS
    at = ring_edge + 4;
    for (int i = 0; i <= RESET_READS; i++)
      tickets[i] = ring_post(flit_of(0, 0, 0, ADDR_STATUS, 16'h0), at + RESET_RING + i);
    ring_reset_pulse(at);

    answered = 0;
    for (int i = 0; i <= RESET_READS; i++) begin
      ring_wait(tickets[i], reply, state);
      if (state != 1) continue;
      answered = answered + 1;
      if (reply[15:0] !== expected)
        fail($sformatf("STATUS %04h read at release edge + %0d of a ring reset alone, expected %04h",
                       reply[15:0], i, expected));
    end
    if (answered < RESET_READS - RELEASE_DELAY)
      fail($sformatf("only %0d of %0d STATUS reads answered after a ring reset alone", answered, RESET_READS + 1));
    note($sformatf("ring reset alone: STATUS %04h in each of the %0d reads answered from release edge + %0d on",
                   expected, answered, RESET_READS + 1 - answered));
  endtask

  // ============================================================================
  // Run 5, commit handshake
  // ============================================================================

  config_set set_a;
  config_set set_b;
  config_set held_set;

  // Commit placed d clk edges before the last beat of a capture
  task automatic sweep_frame_start(int d, output int choice, output int divider_wait);
    config_set current;
    config_set next;
    longint    commit_at;
    longint    reference_edge;
    int        target;
    current = core_config;
    next    = (current == set_a) ? set_b : set_a;

    // All but the last beat
    stream_start(0, BEATS - 2);
    stream_wait();
    write_config(next);

    // COMMIT sampled at ring edge commit_at, last beat at reference + d
    commit_at      = ring_edge + 10;
    reference_edge = clk_edge_at(commit_at);
    void'(ring_post(flit_of(0, 1, 0, ADDR_COMMIT, 16'h0), commit_at));
    core_config_alt = next;
    core_alt_valid  = 1;
    core_window     = 1;
    target          = frames_finished + 1;
    stream_start(BEATS - 1, BEATS - 1, 0, reference_edge + d - 1);
    wait_frames(target);
    if (frame_e != reference_edge + d)
      fail($sformatf("bench: last beat at edge %0d, planned %0d", frame_e, reference_edge + d));
    choice          = frame_choice;
    divider_wait    = int'(frame_first_edge - frame_e) - OFFSET;
    core_alt_valid  = 0;
    core_window     = 0;
    generation      = generation + 1;
    wait_adopted(generation);
    core_config = next;
  endtask

  // COMMIT while idle, with STATUS read at each of the following ring
  // edges. The clk phase at a ring edge repeats every eight ring edges at
  // both grades, so the commits take each of the eight in turn.
  localparam int COMMIT_READS = 12;

  task automatic time_commit_handshake(int commits);
    int          tickets [COMMIT_READS + 1];
    logic [31:0] reply;
    int          state;
    longint      commit_at;
    realtime     ring_time;
    realtime     phase;
    int          adopted;
    int          pending;
    int          adopted_least;
    int          adopted_most;
    int          pending_least;
    int          pending_most;
    adopted_least = COMMIT_READS;
    adopted_most  = 0;
    pending_least = COMMIT_READS;
    pending_most  = 0;
    for (int i = 0; i < commits; i++) begin
      commit_at = ring_edge + 4;
      while (commit_at % 8 != i % 8) commit_at++;
      tickets[0] = ring_post(flit_of(0, 1, 0, ADDR_COMMIT, 16'h0), commit_at);
      for (int k = 1; k <= COMMIT_READS; k++)
        tickets[k] = ring_post(flit_of(0, 0, 0, ADDR_STATUS, 16'h0), commit_at + k);
      while (ring_edge < commit_at) @(ring_tick);
      ring_time = ring_edge_time;
      @(clk_tick);
      phase = clk_edge_time - ring_time;

      // First read with the new generation, last with the commit pending
      generation = generation + 1;
      adopted    = -1;
      pending    = 0;
      for (int k = 0; k <= COMMIT_READS; k++) begin
        ring_wait(tickets[k], reply, state);
        if (state != 1) fail($sformatf("commit timing: ring ticket %0d not answered", tickets[k]));
        if (k == 0) continue;
        if (adopted < 0 && int'(reply[11:8]) == generation % 16) adopted = k;
        if (reply[14]) pending = k;
      end
      if (adopted < 0 || pending == COMMIT_READS) begin
        fail($sformatf("commit timing: STATUS %04h %0d ring edges after COMMIT", reply[15:0], COMMIT_READS));
        continue;
      end
      note($sformatf("commit timing: clk edge %0.3f ns after the COMMIT ring edge, generation in STATUS from ring edge %0d, pending to edge %0d",
                     phase, adopted, pending));
      if (adopted < adopted_least) adopted_least = adopted;
      if (adopted > adopted_most)  adopted_most  = adopted;
      if (pending < pending_least) pending_least = pending;
      if (pending > pending_most)  pending_most  = pending;
    end
    note($sformatf("commit timing over %0d commits: generation in STATUS from ring edge %0d to %0d (%0.3f to %0.3f us), pending to edge %0d to %0d (%0.3f to %0.3f us)",
                   commits, adopted_least, adopted_most, adopted_least * RING_PERIOD / 1000.0,
                   adopted_most * RING_PERIOD / 1000.0, pending_least, pending_most,
                   pending_least * RING_PERIOD / 1000.0, pending_most * RING_PERIOD / 1000.0));
    $display("FIGURE commit_generation_edges %0d", adopted_most);
    $display("FIGURE commit_pending_edges %0d", pending_most);
  endtask

  task automatic test_commit();
    config_set   set_c;
    config_set   set_d;
    config_set   set_e;
    config_set   previous;
    logic [15:0] value;
    int          choice;
    int          first_new;
    bit          seen_old_after_new;
    int          divider_wait;
    int          divider_edge [2];
    int          which;
    int          prompt_delay [40];
    int          prompt_set [40];
    int          prompt_count;
    int          target;
    int          start_generation;
    longint      commit_at;
    longint      reference_edge;
    string       outcome;

    power_up();
    wait_adopted(1);
    load_case("grid_1x1");
    foreach (source[b]) source[b] = case_capture[b];
    foreach (source[b]) reference.store[b] = source[b];

    // Two single-pixel sets with different results and divider inputs
    set_a = case_config;
    set_b = with_word(with_word(set_a, CFG_X0, int'($signed(set_a[CFG_X0])) + 900), CFG_SPEED, 4100);
    if (reference.pixel(set_a, 0) == reference.pixel(set_b, 0))
      fail("bench: the two sweep sets give the same pixel");
    commit_and_adopt(set_a);
    core_config = set_a;

    // Commit in every cycle around the last beat, until the last beat comes
    // after the divider's result
    first_new          = 99;
    seen_old_after_new = 0;
    divider_edge       = '{-1, -1};
    prompt_count       = 0;
    for (int d = -6; d <= 26; d++) begin
      sweep_frame_start(d, choice, divider_wait);
      which   = (core_config == set_a) ? 0 : 1;
      outcome = (choice == 1) ? "adopted for this frame" : (choice == 0) ? "adopted after it" : "no match";
      if (choice == 1 && divider_wait > 0) outcome = $sformatf("%s, pixel 0 %0d edges after E + %0d", outcome, divider_wait, OFFSET);
      note($sformatf("commit sweep: last beat %0d edges after the commit reached the core's clock, %s", d, outcome));
      if (choice < 0 || choice > 1) fail($sformatf("commit sweep d %0d: frame matches %s", d, choice < 0 ? "neither set" : "both sets"));
      if (choice == 1 && first_new == 99) first_new = d;
      if (choice == 0 && first_new != 99) seen_old_after_new = 1;

      // The edge that registers K, where it comes after the last beat
      if (choice == 1 && divider_wait > 0) begin
        if (divider_edge[which] < 0) divider_edge[which] = d + divider_wait;
        else if (d + divider_wait != divider_edge[which])
          fail($sformatf("commit sweep d %0d: pixel 0 places K %0d edges after the commit, %0d before",
                         d, d + divider_wait, divider_edge[which]));
      end
      if (choice == 1 && divider_wait == 0) begin
        prompt_delay[prompt_count] = d;
        prompt_set[prompt_count]   = which;
        prompt_count               = prompt_count + 1;
      end
    end
    if (first_new == 99 || first_new == -6) fail($sformatf("commit sweep has no boundary in range (first adoption at d %0d)", first_new));
    if (seen_old_after_new) fail("commit sweep: adoption for the frame is not monotonic in the commit time");

    // The synchronizers take a fixed number of edges in simulation, so K of
    // each set is registered a fixed distance after the commit. A frame whose
    // last beat comes before that edge must wait for it.
    if (divider_edge[0] < 0 || divider_edge[1] < 0 || prompt_count == 0)
      fail("commit sweep: the last beat never falls on both sides of the divider's result for both sets");
    note($sformatf("commit sweep: K registered %0d and %0d edges after the commit reached the core's clock",
                   divider_edge[0], divider_edge[1]));
    for (int s = 0; s < 2; s++)
      if (divider_edge[s] > 4 + DIVIDER_CYCLES)
        fail($sformatf("commit sweep: K registered %0d edges after the commit", divider_edge[s]));
    for (int i = 0; i < prompt_count; i++)
      if (prompt_delay[i] < divider_edge[prompt_set[i]])
        fail($sformatf("commit sweep d %0d: pixel 0 at E + %0d, before K at %0d", prompt_delay[i], OFFSET,
                       divider_edge[prompt_set[i]]));
    expect_status(0, 0, generation, frames_since_reset);

    // Two commits in one frame, and writes while one is pending
    set_c = with_word(set_a, CFG_NX, 15);
    set_d = with_word(set_c, CFG_X0, int'($signed(set_c[CFG_X0])) + 300);
    set_e = with_word(set_c, CFG_X0, int'($signed(set_c[CFG_X0])) + 600);
    commit_and_adopt(set_c);
    core_config = set_c;
    target = frames_finished + 1;
    stream_start(0, BEATS - 1);
    while (!(frame_active && frame_next > 0)) @(clk_tick);
    write_config(set_d);
    ring_write(ADDR_COMMIT, 16'h0);
    expect_status(0, 1, generation, frames_since_reset);
    write_config(set_e);
    read_config_back();
    ring_write(ADDR_COMMIT, 16'h0);
    expect_status(1, 1, generation, frames_since_reset);
    if (!frame_active) fail("bench: the frame ended before both commits");
    wait_frames(target);
    generation = generation + 1;
    wait_adopted(generation);
    expect_status(1, 0, generation, frames_since_reset);
    core_config = set_d;
    run_frame();
    ring_write(ADDR_COMMIT, 16'h0);
    generation = generation + 1;
    wait_adopted(generation);
    expect_status(0, 0, generation, frames_since_reset);
    core_config = set_e;
    commit_and_adopt(set_a);
    core_config = set_a;

    // ring_rst_n in each ring cycle of the handshake, at both parities
    for (int pass = 0; pass < 2; pass++) begin
      for (int delay = -2; delay < 10; delay++) begin
        previous         = core_config;
        held_set         = (previous == set_a) ? set_b : set_a;
        start_generation = generation;
        write_config(held_set);
        commit_at = ring_edge + 6;
        void'(ring_post(flit_of(0, 1, 0, ADDR_COMMIT, 16'h0), commit_at));
        ring_reset_pulse(commit_at + delay);
        wait_ring(40);
        read_status(value);
        if (value[15] || value[14])
          fail($sformatf("STATUS %04h after a ring reset %0d cycles into a commit", value, delay));
        if (int'(value[11:8]) == (start_generation + 1) % 16) begin
          generation  = start_generation + 1;
          core_config = held_set;
        end else if (int'(value[11:8]) != start_generation % 16) begin
          fail($sformatf("STATUS %04h after a ring reset %0d cycles into a commit, generation %0d before",
                         value, delay, start_generation % 16));
        end
        outcome = (core_config == held_set) ? "adopted" : "not adopted";
        note($sformatf("ring reset %0d ring edges after COMMIT: %s", delay, outcome));
        read_config_back();
        run_frame();
      end

      // One more transfer changes the parity
      commit_and_adopt(core_config == set_a ? set_b : set_a);
      core_config = (core_config == set_a) ? set_b : set_a;
    end

    // ring_rst_n withdraws a commit that waits for the end of imaging. The
    // held set keeps it, so the resend after a core reset adopts it.
    commit_and_adopt(set_c);
    core_config      = set_c;
    start_generation = generation;
    write_config(set_d);
    target = frames_finished + 1;
    stream_start(0, BEATS - 1);
    while (!(frame_active && frame_next > 0)) @(clk_tick);
    ring_write(ADDR_COMMIT, 16'h0);
    expect_status(0, 1, start_generation, frames_since_reset);
    ring_reset_pulse(ring_edge + 1);
    expect_status(0, 0, start_generation, frames_since_reset);
    if (!frame_active) fail("bench: the frame ended before the ring reset had acted");
    wait_frames(target);
    expect_status(0, 0, start_generation, frames_since_reset);
    read_config_back();
    run_frame();
    expect_status(0, 0, start_generation, frames_since_reset);
    core_reset_pulse(clk_edge + 1);
    wait_resend(1);
    core_config = set_d;
    run_frame();
    expect_status(0, 0, 1, 1);

    // rst_n in each clk cycle of the handshake, at both parities. A commit
    // still unacknowledged at the reset may be adopted once or, with the
    // resend answered after it, twice. From 16 edges on the handshake has
    // ended before the reset, and only the resend is adopted.
    for (int pass = 0; pass < 2; pass++) begin
      for (int delay = -4; delay < 24; delay++) begin
        previous = core_config;
        held_set = (previous == set_a) ? set_b : set_a;
        write_config(held_set);
        commit_at      = ring_edge + 8;
        reference_edge = clk_edge_at(commit_at);
        void'(ring_post(flit_of(0, 1, 0, ADDR_COMMIT, 16'h0), commit_at));
        core_reset_pulse(reference_edge + delay);
        wait_resend(delay >= 16 ? 1 : 2);
        note($sformatf("core reset %0d edges after COMMIT: generation %0d", delay, generation));
        expect_status(0, 0, generation, 0);
        core_config = held_set;
        run_frame();
      end
      commit_and_adopt(core_config == set_a ? set_b : set_a);
      core_config = (core_config == set_a) ? set_b : set_a;
    end

    // trst_n has no part in the handshake
    for (int delay = 0; delay < 6; delay++) begin
      held_set  = (core_config == set_a) ? set_b : set_a;
      write_config(held_set);
      commit_at = ring_edge + 4;
      void'(ring_post(flit_of(0, 1, 0, ADDR_COMMIT, 16'h0), commit_at));
      while (ring_edge < commit_at + delay) @(ring_tick);
      tap_reset();
      generation  = generation + 1;
      wait_adopted(generation);
      core_config = held_set;
    end
    run_frame();
    expect_status(0, 0, generation, frames_since_reset);

    // Handshake times seen at the ring, with the held set unchanged
    time_commit_handshake(24);
    expect_status(0, 0, generation, frames_since_reset);
  endtask

  // ============================================================================
  // Run 6, resets
  // ============================================================================

  task automatic test_resets();
    int          seen;
    logic [15:0] value;
    logic [63:0] out;
    longint      at;
    int          target;
    int          split;
    config_set   held;
    string       outcome;

    power_up();
    wait_adopted(1);
    load_case("default");
    check_case_list("default");
    foreach (source[b]) source[b] = case_capture[b];
    core_config = case_config;
    ring_load   = 1;

    // rst_n alone in mid-capture, then a restart from beat 0
    split = 900 + random_below(300);
    stream_start(0, BEATS - 1);
    while (wp_count < split) @(clk_tick);
    core_reset_pulse(clk_edge + 1);
    stream_active = 0;
    wait_clk(10 + random_below(20));
    ring_load = 0;
    ring_settle();
    wait_adopted(1);
    expect_status(0, 0, 1, 0);
    ring_load = 1;
    run_case_frame();

    // rst_n alone in mid-imaging, and beat 0 in the first cycle after it
    target = frames_finished + 1;
    foreach (source[b]) source[b] = case_capture[b];
    frame_from_case = 1;
    stream_start(0, BEATS - 1);
    while (!(frame_active && frame_next >= 7)) @(clk_tick);
    wait_clk(random_below(SLOT));
    at = clk_edge + 1;
    core_reset_pulse(at);
    if (frames_finished >= target) fail("bench: frame ended before its reset");
    stream_start(0, BEATS - 1, 0, at + RESET_CORE + RELEASE_DELAY);
    wait_frames(target);
    if (beat_edge[0] != at + RESET_CORE + RELEASE_DELAY + 1)
      fail($sformatf("beat 0 offered in the first cycle after reset taken at edge %0d, not %0d",
                     beat_edge[0], at + RESET_CORE + RELEASE_DELAY + 1));
    frame_from_case = 0;

    // ring_rst_n alone during back-to-back flits
    ring_load = 0;
    ring_settle();
    load_case("grid_1x1");
    commit_and_adopt(case_config);
    held = case_config;
    foreach (source[b]) source[b] = case_capture[b];
    core_config      = case_config;
    frame_from_case  = 1;
    target           = frames_finished + 1;
    ring_load        = 1;
    ring_load_writes = 1;
    stream_start(0, BEATS - 1);
    while (wp_count < 1000) @(clk_tick);
    ring_load        = 0;
    ring_load_writes = 0;
    ring_settle();
    write_config(held);
    void'(ring_post(flit_of(0, 1, 0, ADDR_COMMIT, 16'h0)));
    void'(ring_post(flit_of(0, 1, 0, ADDR_COMMIT, 16'h0)));
    ring_settle();
    generation = generation + 1;
    wait_adopted(generation);
    read_status(value);
    if (!value[15]) fail($sformatf("STATUS %04h after a COMMIT while one was pending", value));
    ring_load        = 1;
    ring_load_writes = 1;
    while (wp_count < 1500) @(clk_tick);
    @(ring_tick);
    at = ring_edge + 2;
    void'(ring_post(flit_of(0, 0, 0, ADDR_CONFIG + 10'd8, 16'h0), at + RESET_RING + RELEASE_DELAY + 1));
    ring_reset_pulse(at);
    ring_load        = 0;
    ring_load_writes = 0;
    ring_settle();
    read_config_back();
    expect_status(0, 0, generation, frames_since_reset);
    wait_frames(target);
    frame_from_case = 0;

    // trst_n alone during a BYPASS shift, IDCODE read straight after
    ring_load = 1;
    target    = frames_finished + 1;
    frame_from_case = 1;
    stream_start(0, BEATS - 1);
    tap_instruction(IR_BYPASS);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    repeat (5) tap_move(1'b0);
    read_idcode_after_reset();
    wait_frames(target);
    frame_from_case = 0;

    // rst_n held long while idle, with STATUS read throughout
    ring_load = 0;
    ring_settle();
    status_through_core_reset();
    ring_load = 1;

    // rst_n alone, then the held set adopted again
    split = 100 + random_below(3000);
    stream_start(0, BEATS - 1);
    while (wp_count < split) @(clk_tick);
    core_reset_pulse(clk_edge + 1);
    ring_load = 0;
    ring_settle();
    generation = 1;
    wait_adopted(1);
    core_config = held;
    ring_load   = 1;
    run_case_frame();

    // All three together, each at its minimum; the held set returns to defaults
    ring_load = 0;
    ring_settle();
    load_case("default");
    foreach (source[b]) source[b] = case_capture[b];
    stream_start(0, BEATS - 1);
    while (wp_count < 2000) @(clk_tick);
    fork
      core_reset_pulse(clk_edge + 1);
      ring_reset_pulse(ring_edge + 1);
      tap_reset();
    join
    stream_active = 0;
    generation    = 1;
    wait_adopted(1);
    read_config_back();
    core_config = default_config();
    run_case_frame();

    // Resets part-way through a cycle, while flits and pixels leave
    ring_load = 1;
    target    = frames_finished + 1;
    foreach (source[b]) source[b] = case_capture[b];
    stream_start(0, BEATS - 1);
    while (!(frame_active && frame_next >= 3)) @(clk_tick);
    @(ring_tick);
    #13.0;
    ring_rst_n = 1'b0;
    #(RING_PERIOD * RESET_RING);
    @(ring_tick);
    ring_rst_n <= 1'b1;
    while (!(frame_active && frame_next >= 9)) @(clk_tick);
    #3.1;
    rst_n = 1'b0;
    #(clk_period * RESET_CORE);
    @(clk_tick);
    rst_n <= 1'b1;
    wait_clk(10);
    ring_load = 0;
    ring_settle();
    generation = 1;
    wait_adopted(1);
    run_case_frame();

    // ring_rst_n in each ring cycle of the resend that follows a core reset
    load_case("grid_1x1");
    foreach (source[b]) source[b] = case_capture[b];
    commit_and_adopt(case_config);
    held = case_config;
    for (int delay = 0; delay < 8; delay++) begin
      core_reset_pulse(clk_edge + 2);
      ring_reset_pulse(ring_edge + 1 + delay);
      wait_ring(40);
      read_status(value);
      if (value[15] || value[14]) fail($sformatf("STATUS %04h after a ring reset in the resend", value));
      if (value[11:8] == 4'd0) begin
        core_config = default_config();
        generation  = 0;
      end else if (value[11:8] == 4'd1) begin
        core_config = held;
        generation  = 1;
      end else begin
        fail($sformatf("STATUS %04h: generation after a resend", value));
      end
      outcome = (generation == 0) ? "not adopted" : "adopted";
      note($sformatf("ring reset %0d ring edges into the resend: %s", delay, outcome));
      run_frame();
    end

    // SCAN with test_mode high bypasses the core's and the ring's reset
    // synchronizers. Test-Logic-Reset makes IDCODE current at its first
    // falling edge, so with tck stopped low after that edge a core reset
    // meets them again.
    tap_instruction(IR_SCAN);
    test_mode          = 1'b1;
    core_port_delay    = 1;
    core_release_delay = 0;
    reset_reaction(seen);
    if (seen < 0 || seen > 1) fail($sformatf("SCAN with test_mode: s_ready low %0d edges after rst_n, expected 1", seen));
    ring_reset_bypassed();
    repeat (3) tap_move(1'b1);
    if (tap_state != TLR) fail($sformatf("bench: TAP in %s, not Test-Logic-Reset", tap_state.name()));
    @(negedge tck);
    tck_hold           = 1;
    tap_ir             = IR_IDCODE;
    core_port_delay    = PORT_DELAY;
    core_release_delay = RELEASE_DELAY;
    reset_reaction(seen, "tck stopped in Test-Logic-Reset with test_mode high", PORT_DELAY);
    test_mode = 1'b0;
    tck_hold  = 0;
    @(tck_rise);
  endtask

  // A staging register written, then ring_rst_n at its minimum with SCAN
  // and test_mode high. A read at the edge that first samples the pin high
  // must be answered with the default, which only a node that was cleared
  // and has already left reset can give.
  task automatic ring_reset_bypassed();
    config_set   defaults;
    logic [9:0]  address;
    logic [31:0] reply;
    longint      at;
    int          ticket;
    int          state;
    defaults = default_config();
    address  = ADDR_CONFIG + 10'(CFG_PITCH);
    ring_settle();
    ring_write(address, ~defaults[CFG_PITCH]);

    // Read booked at the release edge
    ring_port_delay    = 1;
    ring_release_delay = -1;
    at     = ring_edge + 4;
    ticket = ring_post(flit_of(0, 0, 0, address, 16'h0), at + RESET_RING);
    ring_reset_pulse(at);
    if (ring_release_edge != at + RESET_RING)
      fail($sformatf("bench: ring_rst_n sampled high at ring edge %0d, not %0d", ring_release_edge, at + RESET_RING));
    ring_wait(ticket, reply, state);
    if (state != 1)
      fail($sformatf("SCAN with test_mode: PITCH read at the release edge of ring_rst_n not answered, expected %04h",
                     defaults[CFG_PITCH]));
    else if (reply[15:0] !== defaults[CFG_PITCH])
      fail($sformatf("SCAN with test_mode: PITCH %04h read at the release edge of ring_rst_n, expected %04h",
                     reply[15:0], defaults[CFG_PITCH]));
    else
      note($sformatf("SCAN with test_mode: PITCH %04h read at the release edge of ring_rst_n", reply[15:0]));
    ring_settle();
    ring_port_delay    = PORT_DELAY;
    ring_release_delay = RELEASE_DELAY;
  endtask

  // A core reset held well past its minimum, with STATUS read at every ring
  // edge from before the fall of rst_n to after its rise. The zero flag
  // reaches the ring within three ring cycles of the core's reset, which
  // follows the pin after PORT_DELAY clk edges. Reads from one ring cycle
  // beyond that until the release must give generation 0 and frames 0,
  // and earlier ones the old counts or zero. After the release the resend
  // may step the generation to 1.
  localparam int LONG_RESET    = 40;
  localparam int RELEASE_READS = 8;

  task automatic status_through_core_reset();
    int          tickets [$];
    logic [31:0] reply;
    logic [15:0] value;
    int          state;
    int          reads;
    int          old_generation;
    int          old_frames;
    int          zero_reads;
    longint      at;
    longint      fall_edge;
    realtime     first_read;
    realtime     fall_time;
    realtime     rise_time;
    realtime     zero_from;
    realtime     offset;
    realtime     first_zero;
    old_generation = generation % 16;
    old_frames     = frames_since_reset % 256;
    if (old_generation < 2 || old_frames < 1)
      fail($sformatf("bench: long core reset from generation %0d and frames %0d, both must be above the power-up values",
                     old_generation, old_frames));
    expect_status(0, 0, old_generation, old_frames);

    // Reads booked from the ring edge before the fall
    at         = ring_edge + 4;
    fall_edge  = clk_edge_at(at) + 1;
    first_read = ring_edge_time + real'(at - ring_edge) * RING_PERIOD;
    reads      = int'($ceil(real'(LONG_RESET + 1) * clk_period / RING_PERIOD)) + RELEASE_READS;
    for (int i = 0; i < reads; i++)
      tickets.push_back(ring_post(flit_of(0, 0, 0, ADDR_STATUS, 16'h0), at + i));

    while (clk_edge < fall_edge - 1) @(clk_tick);
    rst_n     <= 1'b0;
    fall_time  = $realtime;
    while (clk_edge < fall_edge + LONG_RESET - 1) @(clk_tick);
    rst_n     <= 1'b1;
    rise_time  = $realtime;
    zero_from  = fall_time + real'(PORT_DELAY + 1) * clk_period + 4.0 * RING_PERIOD;

    // Each read judged by its ring edge against the pin
    zero_reads = 0;
    first_zero = -1.0;
    foreach (tickets[i]) begin
      ring_wait(tickets[i], reply, state);
      if (state != 1) begin
        fail($sformatf("STATUS read %0d of a long core reset not answered", i));
        continue;
      end
      value  = reply[15:0];
      offset = first_read + real'(i) * RING_PERIOD - fall_time;
      if (value[13:12] != 2'b00) fail($sformatf("STATUS %04h has bits 13:12 set", value));
      if (offset < 0.0) begin
        if (int'(value[11:8]) != old_generation || int'(value[7:0]) != old_frames)
          fail($sformatf("STATUS %04h read before rst_n fell, expected generation %0d and frames %0d",
                         value, old_generation, old_frames));
      end else if (fall_time + offset > rise_time) begin
        if (value[11:8] > 4'd1 || value[7:0] != 8'd0)
          fail($sformatf("STATUS %04h read %0.1f ns after rst_n rose, expected generation 0 or 1 and frames 0",
                         value, fall_time + offset - rise_time));
      end else if (fall_time + offset >= zero_from) begin
        zero_reads = zero_reads + 1;
        if (value[11:0] != 12'h000)
          fail($sformatf("STATUS %04h read %0.1f ns after rst_n fell, expected generation 0 and frames 0",
                         value, offset));
      end else begin
        if ((int'(value[11:8]) != old_generation && value[11:8] != 4'd0) ||
            (int'(value[7:0]) != old_frames && value[7:0] != 8'd0))
          fail($sformatf("STATUS %04h read %0.1f ns after rst_n fell, expected generation %0d or 0 and frames %0d or 0",
                         value, offset, old_generation, old_frames));
      end
      if (first_zero < 0.0 && offset >= 0.0 && fall_time + offset < rise_time && value[11:0] == 12'h000)
        first_zero = offset;
    end
    if (zero_reads < 4)
      fail($sformatf("bench: only %0d STATUS reads of the long core reset fell after the zero flag's crossing", zero_reads));
    if (first_zero >= 0.0)
      note($sformatf("long core reset of %0d clk cycles from generation %0d and frames %0d: STATUS zero from %0.1f ns after rst_n fell, required from %0.1f ns in %0d reads",
                     LONG_RESET, old_generation, old_frames, first_zero, zero_from - fall_time, zero_reads));

    wait_resend(1);
    expect_status(0, 0, generation, 0);
  endtask

  // ============================================================================
  // Run 7, power-up defaults
  // ============================================================================

  task automatic test_powerup();
    config_set   values;
    logic [21:0] status;

    // Ring released well after the core, so the resend waits for it
    power_up(40);
    load_case("default");
    read_idcode_after_reset();
    read_mbist_status(status);
    if (status !== 22'h0) fail($sformatf("MBIST_STATUS %s before any run", mbist_text(status)));
    wait_adopted(1);
    expect_status(0, 0, 1, 0);

    // Staging written but never committed
    for (int i = 0; i < 9; i++) values[i] = 16'(random_word()) & config_mask(i);
    write_config(values);
    read_config_back();
    run_case_frame();
    expect_status(0, 0, 1, 1);

    // A committed set, then both resets as at power-up
    load_case("grid_1x1");
    commit_and_adopt(case_config);
    run_case_frame();
    fork
      core_reset_pulse(clk_edge + 1);
      ring_reset_pulse(ring_edge + 1);
    join
    generation = 1;
    wait_adopted(1);
    read_config_back();
    load_case("default");
    run_case_frame();
    expect_status(0, 0, 1, 1);
  endtask

  // ============================================================================
  // Run 8, MBIST and TAP
  // ============================================================================

  task automatic wait_mbist_end(int runs);
    longint start;
    start = clk_edge;
    while (mbist_runs < runs || wp_state == WP_MBIST) begin
      @(clk_tick);
      if (clk_edge - start > 3 * MBIST_CYCLES) begin
        fail("MBIST run did not end");
        return;
      end
    end
  endtask

  task automatic check_mbist_length();
    $display("FIGURE mbist_cycles %0d", mbist_cycles);
    if (mbist_cycles < MARCH_CYCLES || mbist_cycles > MBIST_CYCLES + 2)
      fail($sformatf("s_ready low for %0d cycles in an MBIST run, expected %0d to %0d",
                     mbist_cycles, MARCH_CYCLES, MBIST_CYCLES + 2));
  endtask

  // MBIST_STATUS captured every fifth tck edge from Run-Test/Idle, with
  // only the done bit shifted out, until it shows done. Edges are counted
  // from the Update-IR falling edge of MBIST_RUN. The first run brackets
  // the edge from which done is captured within five edges, and each later
  // run places one capture in the middle of what is left, so three runs
  // find the edge to within one or two.
  longint  mbist_done_edge  = -1;
  longint  mbist_busy_edge  = -1;
  realtime mbist_done_delay = 0.0;
  int      mbist_timed_runs = 0;

  task automatic time_mbist_done(string label, longint start_edge, realtime start_time);
    logic    done;
    longint  probe;
    longint  capture;
    longint  busy;
    realtime delay;
    probe = (mbist_done_edge < 0) ? 0 : mbist_busy_edge + (mbist_done_edge - mbist_busy_edge + 1) / 2;
    if (tap_ir != IR_MBIST_STATUS) tap_instruction(IR_MBIST_STATUS);
    while ((tck_edge + 3 - start_edge) % 5 != probe % 5) tap_move(1'b0);
    busy = -1;
    tap_move(1'b1);
    forever begin
      tap_move(1'b0);
      tap_move(1'b0);
      capture = tck_edge - start_edge;
      delay   = $realtime - start_time;
      tap_clock(1'b1, 1'b0, done);
      tap_move(1'b1);
      if (done === 1'b1) break;
      busy = capture;
      if (capture > 3 * MBIST_CYCLES * clk_period / TCK_PERIOD) begin
        fail($sformatf("MBIST %s: no done in MBIST_STATUS %0d tck edges after MBIST_RUN", label, capture));
        break;
      end
      tap_move(1'b1);
    end
    tap_move(1'b0);
    note($sformatf("MBIST %s: MBIST_STATUS shows done at tck edge %0d after MBIST_RUN (%0.3f us), not at edge %0d",
                   label, capture, delay / 1000.0, busy));
    mbist_timed_runs = mbist_timed_runs + 1;
    if (mbist_done_edge < 0 || capture < mbist_done_edge) begin
      mbist_done_edge  = capture;
      mbist_done_delay = delay;
    end
    if (busy > mbist_busy_edge) mbist_busy_edge = busy;
  endtask

  // MBIST_RUN shifted in from Run-Test/Idle and made current at the falling
  // edge in Update-IR, with tck stopped low after that edge for longer than
  // a run. The run must start and end while tck is stopped.
  task automatic mbist_tck_stopped();
    logic        unused;
    logic [21:0] status;
    int          runs;
    int          cycles;
    cycles = (MBIST_CYCLES + 100) * DEPTH / 256;
    while (at_s_ready !== 1'b1) @(clk_tick);
    runs = mbist_runs + 1;
    if (tap_state == TLR) tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) tap_clock(i == 3, IR_MBIST_RUN[i], unused);
    tap_move(1'b1);
    if (tap_state != UPD_IR) fail($sformatf("bench: TAP in %s, not Update-IR", tap_state.name()));
    tap_update(IR_MBIST_RUN, 1);

    wait_clk(cycles);
    if (mbist_runs < runs || wp_state == WP_MBIST)
      fail($sformatf("no MBIST run ended within %0d clk cycles of MBIST_RUN with tck stopped in Update-IR", cycles));
    else
      check_mbist_length();
    note($sformatf("MBIST with tck stopped in Update-IR: s_ready low from clk edge %0d after its falling edge, for %0d cycles",
                   mbist_low_edge - mbist_edge_seen + 1, mbist_cycles));
    tck_hold = 0;
    @(tck_rise);
    read_mbist_status(status);
    if (status !== 22'h3)
      fail($sformatf("MBIST_STATUS %s after a run with tck stopped in Update-IR, expected done and pass",
                     mbist_text(status)));
  endtask

  // rst_n pulse with s_ready high, and the edge at which s_ready is first low.
  // With a label the edge is checked before the reset ends, ahead of the
  // monitor's view of the release.
  task automatic reset_reaction(output int seen, input string label = "", input int expected = 0);
    longint at;
    while (at_s_ready !== 1'b1) @(clk_tick);
    wait_clk(4);
    at   = clk_edge + 1;
    seen = -1;
    fork
      core_reset_pulse(at);
      begin
        for (int i = 0; i < 6; i++) begin
          @(clk_tick);
          if (seen < 0 && at_s_ready === 1'b0) seen = int'(clk_edge - at);
        end
        if (label != "" && seen != expected)
          fail($sformatf("%s: s_ready low %0d edges after rst_n, expected %0d", label, seen, expected));
      end
    join
    generation = 1;
    wait_adopted(1);
  endtask

  task automatic test_mbist();
    logic [21:0] status;
    logic [63:0] pattern;
    logic [63:0] out;
    int          seen;
    logic [3:0]  codes [4];
    int          target;
    longint      at;
    longint      start_edge;
    realtime     start_time;

    power_up();
    read_idcode_after_reset();
    tap_move(1'b0);
    wait_adopted(1);
    load_case("default");

    // Instruction capture, BYPASS and unused codes
    codes = '{IR_BYPASS, 4'b0000, 4'b0110, 4'b1010};
    foreach (codes[i]) begin
      tap_instruction(codes[i]);
      pattern = {random_word(), random_word()};
      tap_data(40, pattern, out);
      if (out[0] !== 1'b0 || out[39:1] !== pattern[38:0])
        fail($sformatf("instruction %b: shifted %h for %h, expected one cycle of delay", codes[i], out[39:0], pattern[39:0]));
    end
    tap_instruction(IR_IDCODE);
    tap_data(32, 64'h0, out);
    if (out[31:0] !== IDCODE) fail($sformatf("IDCODE %08h, expected %08h", out[31:0], IDCODE));
    $display("FIGURE idcode %0d", out[31:0]);

    // Pause states, with the shift resumed from Exit2 or ended there. A lost
    // IR bit would turn IDCODE into MBIST_RUN or BYPASS.
    tap_instruction(IR_BYPASS);
    tap_instruction(IR_IDCODE, 2, 3);
    tap_data(32, 64'h0, out, 11, 5);
    if (out[31:0] !== IDCODE) fail($sformatf("IDCODE %08h with pauses after IR bit 1 and DR bit 10", out[31:0]));
    tap_instruction(IR_BYPASS, 3, 1);
    pattern = {random_word(), random_word()};
    tap_data(40, pattern, out, 17, 2);
    if (out[0] !== 1'b0 || out[39:1] !== pattern[38:0])
      fail($sformatf("BYPASS with a pause: shifted %h for %h", out[39:0], pattern[39:0]));
    tap_instruction(IR_IDCODE, 4, 0);
    tap_data(32, 64'h0, out, 32, 1);
    if (out[31:0] !== IDCODE) fail($sformatf("IDCODE %08h with IR and DR ended from Exit2", out[31:0]));

    // Capture-IR to Exit1-IR makes the captured 0001 current
    tap_instruction(IR_BYPASS);
    tap_capture_instruction();
    tap_data(0, 64'h0, out);
    tap_data(32, 64'h0, out);
    if (out[31:0] !== IDCODE) fail($sformatf("IDCODE %08h after an empty IR shift", out[31:0]));
    tap_reset_in_shift();
    read_mbist_status(status);
    if (status !== 22'h0) fail($sformatf("MBIST_STATUS %s before any run", mbist_text(status)));

    // Run from reset, with MBIST_RUN reloaded during it
    while (at_s_ready !== 1'b1) @(clk_tick);
    tap_instruction(IR_MBIST_RUN);
    read_mbist_status(status);
    if (status !== 22'h0) fail($sformatf("MBIST_STATUS %s while running", mbist_text(status)));
    tap_instruction(IR_MBIST_RUN);
    wait_mbist_end(1);
    check_mbist_length();
    wait_clk(400);
    if (wp_state != WP_DISCARD || mbist_runs != 1) fail("a second MBIST run followed the reloaded MBIST_RUN");
    read_mbist_status(status);
    if (status !== 22'h3) fail($sformatf("MBIST_STATUS %s, expected done and pass", mbist_text(status)));
    tap_data(22, 64'h0, out, 7, 4);
    if (out[21:0] !== 22'h3) fail($sformatf("MBIST_STATUS %s with a pause after bit 6", mbist_text(out[21:0])));

    // Run in mid-capture, then a restart from beat 0
    tap_instruction(IR_IDCODE);
    foreach (source[b]) source[b] = case_capture[b];
    stream_start(0, BEATS - 1);
    while (wp_count < 2000) @(clk_tick);
    tap_instruction(IR_MBIST_RUN);
    start_edge = tck_edge - 1;
    start_time = tap_update_time;
    time_mbist_done("in capture", start_edge, start_time);
    wait_mbist_end(1);
    check_mbist_length();
    stream_active = 0;
    wait_clk(20);
    run_case_frame();
    read_mbist_status(status);
    if (status !== 22'h3) fail($sformatf("MBIST_STATUS %s after the second run", mbist_text(status)));

    // Run in mid-imaging
    tap_instruction(IR_IDCODE);
    target = frames_finished + 1;
    foreach (source[b]) source[b] = case_capture[b];
    frame_from_case = 1;
    stream_start(0, BEATS - 1);
    while (!(frame_active && frame_next >= 10)) @(clk_tick);
    tap_instruction(IR_MBIST_RUN);
    start_edge = tck_edge - 1;
    start_time = tap_update_time;
    time_mbist_done("in imaging", start_edge, start_time);
    wait_mbist_end(1);
    if (frames_finished >= target) fail("frame finished although MBIST started in its imaging");
    frame_from_case = 0;
    wait_clk(SLOT * 4);
    run_case_frame();

    // Run from idle, timed at the TAP
    while (at_s_ready !== 1'b1) @(clk_tick);
    tap_instruction(IR_MBIST_RUN);
    start_edge = tck_edge - 1;
    start_time = tap_update_time;
    time_mbist_done("from idle", start_edge, start_time);
    wait_mbist_end(1);
    check_mbist_length();
    note($sformatf("MBIST done: MBIST_STATUS first shows it at tck edge %0d (%0.3f us), and a capture at edge %0d does not, over %0d runs",
                   mbist_done_edge, mbist_done_delay / 1000.0, mbist_busy_edge, mbist_timed_runs));
    $display("FIGURE mbist_done_tck %0d", mbist_done_edge);
    $display("FIGURE mbist_done_us %0.3f", mbist_done_delay / 1000.0);

    // rst_n clears the results, and abandons a run
    read_mbist_status(status);
    if (status !== 22'h3) fail($sformatf("MBIST_STATUS %s before rst_n", mbist_text(status)));
    core_reset_pulse(clk_edge + 1);
    generation = 1;
    wait_adopted(1);
    read_mbist_status(status);
    if (status !== 22'h0) fail($sformatf("MBIST_STATUS %s after rst_n", mbist_text(status)));
    while (at_s_ready !== 1'b1) @(clk_tick);
    tap_instruction(IR_MBIST_RUN);
    wait_clk(2000);
    core_reset_pulse(clk_edge + 1);
    generation = 1;
    wait_adopted(1);
    wait_clk(MBIST_CYCLES);
    read_mbist_status(status);
    if (status !== 22'h0) fail($sformatf("MBIST_STATUS %s after rst_n in a run", mbist_text(status)));
    run_case_frame();

    // MBIST_RUN made current with tck stopped in Update-IR
    mbist_tck_stopped();

    // SCAN arms test mode only with test_mode high
    tap_instruction(IR_SCAN);
    reset_reaction(seen);
    if (seen != PORT_DELAY) fail($sformatf("SCAN without test_mode: s_ready low %0d edges after rst_n, expected %0d", seen, PORT_DELAY));
    tap_instruction(IR_IDCODE);
    test_mode = 1'b1;
    reset_reaction(seen);
    if (seen != PORT_DELAY) fail($sformatf("test_mode without SCAN: s_ready low %0d edges after rst_n, expected %0d", seen, PORT_DELAY));
    tap_instruction(IR_SCAN);
    core_port_delay    = 1;
    core_release_delay = 0;
    reset_reaction(seen);
    if (seen < 0 || seen > 1) fail($sformatf("SCAN with test_mode: s_ready low %0d edges after rst_n, expected 1", seen));

    // A capture offered through a test-mode reset is taken from the first
    // edge after release. Its first beats go to pair 0, whose macros still
    // hold the default capture, and near_edge reads them inside the window,
    // so a pair region that leaves reset late shows in the pixels.
    load_case("near_edge");
    commit_and_adopt(case_config);

    // That reset also aborts an MBIST run, so the pairs' BIST ports must
    // be released within it
    tap_instruction(IR_MBIST_RUN);
    tap_instruction(IR_SCAN);
    if (wp_state != WP_MBIST || !mbist_low_seen) fail("bench: no MBIST run before the test-mode reset");
    foreach (source[b]) source[b] = case_capture[b];
    core_config     = case_config;
    frame_from_case = 1;
    target          = frames_finished + 1;
    at              = clk_edge + 2;
    stream_start(0, BEATS - 1, 0, at + 4);
    core_reset_pulse(at);
    generation = 1;
    wait_adopted(1);
    wait_frames(target);
    frame_from_case = 0;
    if (beat_edge[0] != core_release_edge + 1)
      fail($sformatf("beat 0 taken %0d edges after a test-mode reset, expected 1", beat_edge[0] - core_release_edge));
    load_case("default");
    commit_and_adopt(case_config);
    tap_reset();
    core_port_delay    = PORT_DELAY;
    core_release_delay = RELEASE_DELAY;
    reset_reaction(seen);
    if (seen != PORT_DELAY) fail($sformatf("after trst_n: s_ready low %0d edges after rst_n, expected %0d", seen, PORT_DELAY));
    test_mode = 1'b0;
    tap_move(1'b0);
    read_idcode_after_reset();
    tap_move(1'b0);
    run_case_frame();
  endtask

  // ============================================================================
  // Run 9, MBIST with faulty macros
  // ============================================================================

  task automatic test_mbist_fail();
    logic [15:0] faulty;
    logic [15:0] coupled;
    logic [21:0] status;
    int          lowest;

    // A BIST address bit read as 0 aliases the upper half of every macro
    // onto the lower one, so the march fails in all sixteen
    faulty  = '0;
    coupled = '0;
    void'($value$plusargs("sram_fail=%h", faulty));
    void'($value$plusargs("sram_couple=%h", coupled));
    faulty = faulty | coupled;
    if ($test$plusargs("sram_bist_low=")) faulty = 16'hFFFF;
    if (faulty == 0) fail("mbist_fail needs +sram_fail=MASK, +sram_couple=MASK or +sram_bist_low=BIT");
    lowest = 0;
    for (int m = 15; m >= 0; m--) if (faulty[m]) lowest = m;

    power_up();
    tap_move(1'b0);
    wait_adopted(1);
    while (at_s_ready !== 1'b1) @(clk_tick);
    tap_instruction(IR_MBIST_RUN);

    // trst_n in the run, which goes on
    wait_clk(1500);
    tap_reset();
    tap_move(1'b0);
    wait_mbist_end(1);
    check_mbist_length();
    read_mbist_status(status);
    if (status[0] !== 1'b1 || status[1] !== 1'b0 || status[17:2] !== faulty || int'(status[21:18]) != lowest)
      fail($sformatf("MBIST_STATUS %s, expected done 1 pass 0 mask %04h lowest %0d",
                     mbist_text(status), faulty, lowest));
    else
      note($sformatf("MBIST_STATUS %s", mbist_text(status)));
    status_capture_sweep({4'(lowest), faulty, 1'b0, 1'b1}, faulty == 16'h0200 && DEPTH == 256);
  endtask

  // rst_n falls at the last clk edge at least each of these times before the
  // tck edge that captures MBIST_STATUS. The capture must read the run's
  // result or zero, and the next read zero. Each point needs a run of its
  // own, since the reset withdraws the result.
  localparam int  SWEEP_POINTS = 13;
  localparam real SWEEP_NS [SWEEP_POINTS] = '{8.0, 20.0, 32.0, 44.0, 56.0, 68.0, 80.0, 92.0, 104.0, 116.0,
                                              140.0, 170.0, 200.0};

  // Only the run with macro 9 alone faulty at depth 256 takes the whole
  // sweep, to keep the bench's time down. The other runs take three points,
  // where the capture meets a reset that has reached the result before the
  // cleared done has crossed into tck.
  localparam int  SHORT_POINTS = 3;
  localparam real SHORT_NS [SHORT_POINTS] = '{32.0, 68.0, 104.0};

  task automatic status_capture_sweep(logic [21:0] result, bit whole);
    logic [21:0] status;
    logic [63:0] out;
    logic        bit_out;
    realtime     capture_time;
    realtime     fall_time;
    longint      fall_edge;
    real         points [$];
    int          kept;
    int          cleared;
    if (whole) foreach (SWEEP_NS[d]) points.push_back(SWEEP_NS[d]);
    else foreach (SHORT_NS[d]) points.push_back(SHORT_NS[d]);
    kept    = 0;
    cleared = 0;
    foreach (points[d]) begin
      // A fresh result
      while (at_s_ready !== 1'b1) @(clk_tick);
      tap_instruction(IR_MBIST_RUN);
      wait_clk(5200 * DEPTH / 256);
      read_mbist_status(status);
      if (status !== result)
        fail($sformatf("MBIST_STATUS %06h before the reset of sweep point %0d, expected %06h", status, d, result));
      if (tap_state != RTI) fail($sformatf("bench: TAP in %s, not Run-Test/Idle", tap_state.name()));

      // Two cycles in Run-Test/Idle, then Select-DR, Capture-DR and the
      // capturing edge, five tck edges after this one
      capture_time = $realtime + 5.0 * TCK_PERIOD;
      fall_edge    = clk_edge + longint'($floor((capture_time - points[d] - clk_edge_time) / clk_period));
      fall_time    = clk_edge_time + real'(fall_edge - clk_edge) * clk_period;
      out          = '0;
      fork
        core_reset_pulse(fall_edge + 1);
        begin
          tap_move(1'b0);
          tap_move(1'b0);
          tap_move(1'b1);
          tap_move(1'b0);
          tap_move(1'b0);
          if (tap_state != SHIFT_DR) fail("bench: TAP not in Shift-DR for the sweep's capture");
          for (int i = 0; i < 22; i++) begin
            tap_clock(i == 21, 1'b0, bit_out);
            out[i] = bit_out;
          end
          tap_move(1'b1);
          tap_move(1'b0);
        end
      join
      if (out[21:0] === result) kept = kept + 1;
      else if (out[21:0] === 22'h0) cleared = cleared + 1;
      else
        fail($sformatf("MBIST_STATUS %06h captured %0.1f ns after rst_n fell, expected %06h or 000000",
                       out[21:0], capture_time - fall_time, result));
      note($sformatf("rst_n %0.1f ns before the capture of MBIST_STATUS: %06h", capture_time - fall_time, out[21:0]));

      read_mbist_status(status);
      if (status !== 22'h0)
        fail($sformatf("MBIST_STATUS %06h read after rst_n fell %0.1f ns before the previous capture, expected 000000",
                       status, capture_time - fall_time));
      generation = 1;
      wait_adopted(1);
    end
    note($sformatf("rst_n before the capture of MBIST_STATUS: the result in %0d and zero in %0d of %0d points",
                   kept, cleared, points.size()));
    if (whole && (kept == 0 || cleared == 0))
      fail("bench: the sweep of rst_n before the capture of MBIST_STATUS did not read both the result and zero");
  endtask

  // ============================================================================
  // Run 10, functional address bit of one macro
  // ============================================================================

  // The macro reads A_ADDR's top bit as 0, so transmits 8 to 15 overwrite
  // 0 to 7 in it. MBIST uses the BIST port and passes. The fault must show
  // in imaging as the aliased store gives it, in pixels that differ from the
  // fault-free store's.
  task automatic test_alias();
    logic [15:0] selected;
    logic [21:0] status;
    int          macro;
    int          differ;
    logic [23:0] healthy;
    logic [23:0] aliased;

    selected = '0;
    macro    = -1;
    void'($value$plusargs("sram_addr_low=%h", selected));
    for (int m = 15; m >= 0; m--) if (selected[m]) macro = m;
    if (macro < 0 || selected != 16'(1 << macro)) begin
      fail("alias needs +sram_addr_low=MASK with one macro");
      return;
    end

    power_up();
    tap_move(1'b0);
    wait_adopted(1);

    // MBIST cannot see the functional port
    while (at_s_ready !== 1'b1) @(clk_tick);
    tap_instruction(IR_MBIST_RUN);
    wait_mbist_end(1);
    check_mbist_length();
    read_mbist_status(status);
    if (status !== 22'h3) fail($sformatf("MBIST_STATUS %s with macro %0d's address bit stuck, expected done and pass",
                                         mbist_text(status), macro));
    tap_instruction(IR_IDCODE);

    // Transmits t and t + 8 carry different data. The case's pixels are
    // the fault-free store's.
`ifdef TFM_DEEP
    load_case("addr_bit9");
    check_case_list("addr_bit9");
    commit_and_adopt(case_config);
    foreach (source[b]) source[b] = case_capture[b];
    core_config = case_config;
`else
    foreach (source[b]) source[b] = random_beat();
    for (int b = 0; b < BEATS / 2; b++)
      if (source[b] == source[b + BEATS / 2]) source[b] = ~source[b];
    core_config = default_config();
`endif
    reference.alias_macro = macro;
    next_label  = $sformatf("macro %0d aliased", macro);
    run_frame();
    next_label  = "";

    differ = 0;
    for (int n = 0; n < pixel_count(core_config); n++) begin
      aliased = reference.pixel(core_config, n);
      reference.alias_macro = -1;
      healthy = reference.pixel(core_config, n);
      reference.alias_macro = macro;
      if (healthy != aliased) differ = differ + 1;
`ifdef TFM_DEEP
      if (healthy !== case_pixels[n][23:0])
        fail($sformatf("case addr_bit9 pixel %0d: the case file gives %06h, the bench reference %06h", n,
                       case_pixels[n][23:0], healthy));
`endif
    end
    reference.alias_macro = -1;
    if (differ == 0) fail($sformatf("bench: no pixel tells macro %0d's aliased store from the fault-free one", macro));
    note($sformatf("macro %0d aliased: MBIST_STATUS %s, %0d of %0d pixels differ from the fault-free store's, each as the aliased store gives it",
                   macro, mbist_text(status), differ, pixel_count(core_config)));
  endtask

  // ============================================================================
  // Run 11, window edges
  // ============================================================================

  task automatic test_window();
    string names [2];
    names = '{"near_edge", "far_edge"};

    power_up();
    wait_adopted(1);
    reference.clear_tally();
    reference.tally = 1;
    foreach (names[i]) begin
      load_case(names[i]);
      check_case_list(names[i]);
      commit_and_adopt(case_config);
      run_case_frame();
    end
    reference.tally = 0;
    expect_status(0, 0, generation, 2);

    // Both sides of each edge in every lane
    for (int l = 0; l < LANES; l++) begin
      note($sformatf("lane %0d: %0d, %0d, %0d and %0d pairs at D %0d, %0d, %0d and %0d", l,
                     reference.lane_edge[l][0], reference.lane_edge[l][1], reference.lane_edge[l][2],
                     reference.lane_edge[l][3], EDGE_DELAY[0], EDGE_DELAY[1], EDGE_DELAY[2], EDGE_DELAY[3]));
      for (int e = 0; e < 4; e++)
        if (reference.lane_edge[l][e] == 0)
          fail($sformatf("bench: lane %0d has no pair at D %0d", l, EDGE_DELAY[e]));
    end
    $display("FIGURE dead_zone_pairs %0d", reference.dead_pairs);

    mbist_behind_pixel();
  endtask

  // MBIST_RUN becomes current where the next pixel is due 13 or 14 edges
  // later, just past the start bound. That pixel's pairs are all issued
  // before the run can start, so only the pixel port's hold stops it.
  task automatic mbist_behind_pixel();
    logic        unused;
    realtime     update_time;
    real         edges;
    longint      update_edge;
    longint      due;
    int          target;
    int          runs;
    bit          placed;

    // Frame of the last case
    target = frames_finished + 1;
    runs   = mbist_runs + 1;
    foreach (source[b]) source[b] = case_capture[b];
    core_config     = case_config;
    frame_from_case = 1;
    stream_start(0, BEATS - 1);
    while (!(frame_active && frame_next >= 2)) @(clk_tick);

    // MBIST_RUN shifted, held in Pause-IR
    if (tap_state == TLR) tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) tap_clock(i == 3, IR_MBIST_RUN[i], unused);
    tap_move(1'b0);

    // Update-IR falls two and a half tck cycles after this rising edge.
    // A clk edge within 1 ns of that fall is avoided, as its order is open.
    placed = 0;
    for (int c = 0; c < 200 && !placed; c++) begin
      update_time = $realtime + 2.5 * TCK_PERIOD;
      edges       = (update_time - clk_edge_time) / clk_period;
      update_edge = clk_edge + longint'($ceil(edges));
      due         = frame_due;
      while (due <= update_edge) due = due + SLOT;
      if ((due - update_edge == 13 || due - update_edge == 14) &&
          edges - $floor(edges) > 1.0 / clk_period && $ceil(edges) - edges > 1.0 / clk_period &&
          frame_next + int'((due - frame_due) / SLOT) < frame_total - 1)
        placed = 1;
      else
        tap_move(1'b0);
    end
    if (!placed) begin
      fail("bench: no tck cycle places MBIST_RUN behind a pixel");
      return;
    end
    // The power window's figures come from the MBIST run alone
    write_window_printed = 1;
    abandoned_due        = -1;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_update(IR_MBIST_RUN);

    wait_clk(2 * SLOT);
    if (mbist_edge_seen != update_edge || abandoned_due != due)
      fail($sformatf("bench: MBIST_RUN current at edge %0d with pixel due at %0d, planned %0d and %0d",
                     mbist_edge_seen, abandoned_due, update_edge, due));
    wait_mbist_end(runs);
    if (frames_finished >= target) fail("frame finished although MBIST started behind a pixel");
    frame_from_case = 0;
  endtask

  // ============================================================================
  // Run selection
  // ============================================================================

  initial begin
    int   seed;
    real  limit_us;
    reference = new();
    staging_defaults();
    core_config     = default_config();
    core_config_alt = default_config();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545F491 ^ (32'h9E3779B9 * (seed + 1));
    if (random_state == 0) random_state = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("errors=%d", error_limit));

    case (test_name)
      "workload":   limit_us = 500.0;
      "random":     limit_us = 2500.0;
      "edges":      limit_us = 1200.0;
      "ring":       limit_us = 300.0;
      "commit":     limit_us = 12000.0;
      "resets":     limit_us = 3000.0;
      "powerup":    limit_us = 600.0;
      "mbist":      limit_us = 1200.0;
      "mbist_fail": limit_us = 1200.0;
      "alias":      limit_us = 300.0;
      "window":     limit_us = 400.0;
      default:      limit_us = 10.0;
    endcase
    limit_us = limit_us * real'(DEPTH / 256);

    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
        finish_run();
      end
    join_none

    case (test_name)
      "workload":   test_workload();
      "random":     test_random();
      "edges":      test_edges();
      "ring":       test_ring();
      "commit":     test_commit();
      "resets":     test_resets();
      "powerup":    test_powerup();
      "mbist":      test_mbist();
      "mbist_fail": test_mbist_fail();
      "alias":      test_alias();
      "window":     test_window();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    // Let the monitors see the last flits and pixels
    ring_settle();
    wait_clk(40);
    finish_run();
  end

endmodule
