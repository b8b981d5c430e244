// ==============================================================================
// tfm_top.sv                   Tundra-TFM imaging engine
// ==============================================================================

module tfm_top #(
  parameter int          LANES  = 8,
  parameter int          DEPTH  = 256,
  parameter logic [15:0] IDENT  = 16'h7F34,
  parameter logic [31:0] IDCODE = 32'h40F31001
) (
  // West
  input  logic         s_valid,
  output logic         s_ready,
  input  logic         s_first,
  input  logic [127:0] s_data,

  // East
  output logic         p_valid,
  output logic         p_first,
  output logic [23:0]  p_data,

  // North
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  // South
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  // verilator lint_off SYNCASYNCNET
  // The TAP controller takes trst_n as its own asynchronous reset, and the
  // data registers take it through a reset synchronizer.
  input  logic         trst_n,
  // verilator lint_on SYNCASYNCNET
  output logic         tdo,
  // verilator lint_off UNUSEDSIGNAL
  // The chains are stitched into the netlist after placement.
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  import tfm_pkg::*;

  localparam int PAIRS_PER_LANE = PAIRS / LANES;
  localparam int SLOT_BITS      = $clog2(PIXEL_PAIRS / LANES);
  localparam int WORD_BITS      = word_bits(DEPTH);
  localparam int LEG_BITS       = leg_bits(DEPTH);
  localparam int DELAY_BITS     = delay_bits(DEPTH);

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic             test_mode_active;
  logic             core_port_rst_n;
  logic             core_rst_n;
  logic [PAIRS-1:0] channel_rst_n;
  logic             ring_port_rst_n;
  logic             ring_domain_rst_n;
  logic             tck_domain_rst_n;

  // A last stage per region, so release needs no buffer chain across the die
  tfm_reset_sync #(
    .COPIES (PAIRS + 1)
  ) u_core_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode_active),
    .port_rst_n (core_port_rst_n),
    .rst_n      ({core_rst_n, channel_rst_n})
  );

  tfm_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .reset_in_n (ring_rst_n),
    .test_mode  (test_mode_active),
    .port_rst_n (ring_port_rst_n),
    .rst_n      (ring_domain_rst_n)
  );

  // The TAP data registers drive no port, since tdo leaves from the
  // controller, so the port reset of this domain has no load.
  // verilator lint_off PINCONNECTEMPTY
  tfm_reset_sync u_tck_reset (
    .clk        (tck),
    .reset_in_n (trst_n),
    .test_mode  (test_mode_active),
    .port_rst_n (),
    .rst_n      (tck_domain_rst_n)
  );
  // verilator lint_on PINCONNECTEMPTY

  assign scan_out = '0;

  // ===========================================================================
  // TAP and MBIST
  // ===========================================================================

  logic mbist_run;
  logic select_idcode;
  logic select_status;
  logic capture_dr;
  logic shift_dr;
  logic dr_tdo;

  tfm_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .test_mode        (test_mode),
    .test_mode_active (test_mode_active),
    .mbist_run        (mbist_run),
    .select_idcode    (select_idcode),
    .select_status    (select_status),
    .capture_dr       (capture_dr),
    .shift_dr         (shift_dr),
    .dr_tdo           (dr_tdo)
  );

  logic                 mbist_active;
  logic                 mbist_done;
  logic [15:0]          mbist_fail_mask;
  logic [3:0]           mbist_lowest;
  logic                 bist_en;
  logic                 bist_men;
  logic                 bist_wen;
  logic                 bist_ren;
  logic [WORD_BITS-1:0] bist_addr;
  logic                 bist_data;
  logic                 compare_en;
  logic                 compare_data;
  logic [15:0]          mismatch;

  tfm_tap_data #(
    .IDCODE (IDCODE)
  ) u_tap_data (
    .tck             (tck),
    .rst_n           (tck_domain_rst_n),
    .scan_en         (scan_en),
    .tdi             (tdi),
    .select_idcode   (select_idcode),
    .select_status   (select_status),
    .capture_dr      (capture_dr),
    .shift_dr        (shift_dr),
    .dr_tdo          (dr_tdo),
    .mbist_done      (mbist_done),
    .mbist_fail_mask (mbist_fail_mask),
    .mbist_lowest    (mbist_lowest)
  );

  tfm_mbist #(
    .DEPTH (DEPTH)
  ) u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .run_request  (mbist_run),
    .active       (mbist_active),
    .done         (mbist_done),
    .fail_mask    (mbist_fail_mask),
    .lowest_fail  (mbist_lowest),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .compare_en   (compare_en),
    .compare_data (compare_data),
    .mismatch     (mismatch)
  );

  // ===========================================================================
  // Configuration
  // ===========================================================================

  config_t    held_config;
  config_t    adopted_config;
  logic       commit_req;
  logic       commit_ack;
  logic       resend_req;
  logic       adopt;
  logic       frame_done;
  logic       sequencer_busy;
  logic       counts_zero;
  logic [3:0] generation_gray;
  logic [7:0] frames_gray;

  // The held set is cleared only while both resets are asserted, so the
  // ring node sees the core reset pin through a synchronizer of its own.
  tfm_ring_node #(
    .IDENT (IDENT)
  ) u_ring (
    .ring_clk             (ring_clk),
    .port_rst_n           (ring_port_rst_n),
    .rst_n                (ring_domain_rst_n),
    .scan_en              (scan_en),
    .core_in_reset        (!rst_n),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .held_config          (held_config),
    .commit_req           (commit_req),
    .commit_ack           (commit_ack),
    .resend_req           (resend_req),
    .core_counts_zero     (counts_zero),
    .core_generation_gray (generation_gray),
    .core_frames_gray     (frames_gray)
  );

  tfm_config_core u_config (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .held_config     (held_config),
    .commit_req      (commit_req),
    .commit_ack      (commit_ack),
    .resend_req      (resend_req),
    .busy            (sequencer_busy),
    .adopted_config  (adopted_config),
    .adopt           (adopt),
    .frame_done      (frame_done),
    .counts_zero     (counts_zero),
    .generation_gray (generation_gray),
    .frames_gray     (frames_gray)
  );

  // ===========================================================================
  // Schedule
  // ===========================================================================

  logic        divider_busy;
  logic        divider_done;
  logic [15:0] k;

  tfm_divider u_divider (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .start   (adopt),
    .rate    (adopted_config.rate),
    .speed   (adopted_config.speed),
    .busy    (divider_busy),
    .k       (k),
    .done    (divider_done)
  );

  logic                             capture_done;
  logic                             imaging;
  logic                             datapath_open;
  logic                             pair_valid;
  logic [LANES-1:0][DELAY_BITS-1:0] pair_delay;
  logic                             pair_select;
  logic                             pixel_start;
  logic                             pixel_end;
  logic                             frame_first;
  logic                             frame_last;

  logic                             issue_valid;
  logic [3:0]                       issue_element;
  logic signed [23:0]               pixel_x;
  logic signed [23:0]               pixel_z;
  logic signed [20:0]               element_offset;
  logic                             table_swap;
  logic [SLOT_BITS-1:0]             slot_cycle;
  logic [LANES-1:0][DELAY_BITS-1:0] lane_delay;

  tfm_sequencer #(
    .LANES (LANES),
    .DEPTH (DEPTH)
  ) u_sequencer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .capture_done   (capture_done),
    .divider_busy   (divider_busy),
    .divider_done   (divider_done),
    .adopted_config (adopted_config),
    .mbist_active   (mbist_active),
    .frame_done     (frame_done),
    .imaging        (imaging),
    .busy           (sequencer_busy),
    .datapath_open  (datapath_open),
    .pair_valid     (pair_valid),
    .pair_delay     (pair_delay),
    .pair_select    (pair_select),
    .pixel_start    (pixel_start),
    .pixel_end      (pixel_end),
    .frame_first    (frame_first),
    .frame_last     (frame_last),
    .issue_valid    (issue_valid),
    .issue_element  (issue_element),
    .pixel_x        (pixel_x),
    .pixel_z        (pixel_z),
    .element_offset (element_offset),
    .table_swap     (table_swap),
    .slot_cycle     (slot_cycle),
    .lane_delay     (lane_delay)
  );

  logic                leg_valid;
  logic [3:0]          leg_element;
  logic [LEG_BITS-1:0] leg;

  tfm_tof #(
    .DEPTH (DEPTH)
  ) u_tof (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .datapath_open  (datapath_open),
    .issue_valid    (issue_valid),
    .issue_element  (issue_element),
    .pixel_x        (pixel_x),
    .pixel_z        (pixel_z),
    .element_offset (element_offset),
    .k              (k),
    .leg_valid      (leg_valid),
    .leg_element    (leg_element),
    .leg            (leg)
  );

  tfm_legs #(
    .LANES (LANES),
    .DEPTH (DEPTH)
  ) u_legs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .write_valid   (leg_valid),
    .write_element (leg_element),
    .write_leg     (leg),
    .swap          (table_swap),
    .slot_cycle    (slot_cycle),
    .lane_delay    (lane_delay)
  );

  // ===========================================================================
  // Capture
  // ===========================================================================

  logic                 write_strobe;
  logic [2:0]           write_pair;
  logic [WORD_BITS-1:0] write_addr;
  logic [63:0]          write_even;
  logic [63:0]          write_odd;

  tfm_write_path #(
    .DEPTH (DEPTH)
  ) u_write (
    .clk          (clk),
    .port_rst_n   (core_port_rst_n),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .s_valid      (s_valid),
    .s_first      (s_first),
    .s_data       (s_data),
    .s_ready      (s_ready),
    .imaging      (imaging),
    .mbist_active (mbist_active),
    .capture_done (capture_done),
    .write_strobe (write_strobe),
    .write_pair   (write_pair),
    .write_addr   (write_addr),
    .write_even   (write_even),
    .write_odd    (write_odd)
  );

  // ===========================================================================
  // Datapath
  // ===========================================================================

  // Lane address register (cycle 0) to p_valid (cycle 11) is 11 edges at
  // either lane count: lanes and pair channels 0 to 4, transport 5 and 6,
  // sum 7, accumulator 8, coherence and magnitude 9 and 10, pixel port 11.

  logic [LANES-1:0][PAIRS_PER_LANE-1:0] lane_read_en;
  logic [LANES-1:0][WORD_BITS-1:0]      lane_addr_even;
  logic [LANES-1:0][WORD_BITS-1:0]      lane_addr_odd;
  logic [LANES-1:0][2:0]                lane_byte_even;
  logic [LANES-1:0][2:0]                lane_byte_odd;
  logic [LANES-1:0]                     lane_swap;
  logic [PAIRS-1:0][7:0]                pair_sample_low;
  logic [PAIRS-1:0][7:0]                pair_sample_high;

  // Pair p is served by lane p mod LANES
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    tfm_pair #(
      .PAIR  (p),
      .DEPTH (DEPTH)
    ) u_pair (
      .clk              (clk),
      .rst_n            (channel_rst_n[p]),
      .test_mode_active (test_mode_active),
      .scan_en          (scan_en),
      .datapath_open    (datapath_open),
      .mbist_active     (mbist_active),
      .write_strobe     (write_strobe),
      .write_pair       (write_pair),
      .write_addr       (write_addr),
      .write_even       (write_even),
      .write_odd        (write_odd),
      .read_en          (lane_read_en[p % LANES][p / LANES]),
      .read_addr_even   (lane_addr_even[p % LANES]),
      .read_addr_odd    (lane_addr_odd[p % LANES]),
      .byte_even        (lane_byte_even[p % LANES]),
      .byte_odd         (lane_byte_odd[p % LANES]),
      .swap             (lane_swap[p % LANES]),
      .sample_low       (pair_sample_low[p]),
      .sample_high      (pair_sample_high[p]),
      .bist_en          (bist_en),
      .bist_men         (bist_men),
      .bist_wen         (bist_wen),
      .bist_ren         (bist_ren),
      .bist_addr        (bist_addr),
      .bist_data        (bist_data),
      .compare_en       (compare_en),
      .compare_data     (compare_data),
      .mismatch         (mismatch[2 * p +: 2])
    );
  end

  logic [LANES-1:0][11:0] lane_value;
  logic [LANES-1:0]       lane_positive;
  logic [LANES-1:0]       lane_negative;

  // Lane l shares the reset of pair l, which it reads at either lane count
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [PAIRS_PER_LANE-1:0][7:0] sample_low;
    logic [PAIRS_PER_LANE-1:0][7:0] sample_high;

    for (genvar s = 0; s < PAIRS_PER_LANE; s++) begin : g_source
      assign sample_low[s]  = pair_sample_low[l + s * LANES];
      assign sample_high[s] = pair_sample_high[l + s * LANES];
    end

    tfm_lane #(
      .LANES (LANES),
      .DEPTH (DEPTH)
    ) u_lane (
      .clk            (clk),
      .rst_n          (channel_rst_n[l]),
      .scan_en        (scan_en),
      .datapath_open  (datapath_open),
      .pair_valid     (pair_valid),
      .pair_delay     (pair_delay[l]),
      .pair_select    (pair_select),
      .pixel_start    (pixel_start),
      .read_en        (lane_read_en[l]),
      .read_addr_even (lane_addr_even[l]),
      .read_addr_odd  (lane_addr_odd[l]),
      .byte_even      (lane_byte_even[l]),
      .byte_odd       (lane_byte_odd[l]),
      .swap           (lane_swap[l]),
      .sample_low     (sample_low),
      .sample_high    (sample_high),
      .value          (lane_value[l]),
      .positive       (lane_positive[l]),
      .negative       (lane_negative[l])
    );
  end

  logic               sum_start;
  logic               sum_end;
  logic               sum_first;
  logic               sum_last;
  logic signed [13:0] sum;
  logic [3:0]         positive_count;
  logic [3:0]         negative_count;

  tfm_sum_tree #(
    .LANES (LANES)
  ) u_tree (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .datapath_open  (datapath_open),
    .pixel_start    (pixel_start),
    .pixel_end      (pixel_end),
    .frame_first    (frame_first),
    .frame_last     (frame_last),
    .lane_value     (lane_value),
    .lane_positive  (lane_positive),
    .lane_negative  (lane_negative),
    .sum_start      (sum_start),
    .sum_end        (sum_end),
    .sum_first      (sum_first),
    .sum_last       (sum_last),
    .sum            (sum),
    .positive_count (positive_count),
    .negative_count (negative_count)
  );

  logic        pixel_valid;
  logic        pixel_first;
  logic        pixel_last;
  logic [15:0] magnitude;
  logic [7:0]  coherence;

  tfm_accumulator u_accumulator (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .datapath_open  (datapath_open),
    .sum_start      (sum_start),
    .sum_end        (sum_end),
    .sum_first      (sum_first),
    .sum_last       (sum_last),
    .sum            (sum),
    .positive_count (positive_count),
    .negative_count (negative_count),
    .pixel_valid    (pixel_valid),
    .pixel_first    (pixel_first),
    .pixel_last     (pixel_last),
    .magnitude      (magnitude),
    .coherence      (coherence)
  );

  tfm_pixel_out u_pixel_out (
    .clk          (clk),
    .port_rst_n   (core_port_rst_n),
    .rst_n        (core_rst_n),
    .pixel_valid  (pixel_valid),
    .pixel_first  (pixel_first),
    .pixel_last   (pixel_last),
    .magnitude    (magnitude),
    .coherence    (coherence),
    .mbist_active (mbist_active),
    .p_valid      (p_valid),
    .p_first      (p_first),
    .p_data       (p_data),
    .frame_done   (frame_done)
  );

endmodule
