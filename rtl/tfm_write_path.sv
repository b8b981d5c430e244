// ==============================================================================
// tfm_write_path.sv            Capture stream into the sample store
// ==============================================================================

module tfm_write_path #(
  parameter  int DEPTH      = 256,
  localparam int BEAT_BITS  = tfm_pkg::beat_bits(DEPTH),
  localparam int WORD_BITS  = tfm_pkg::word_bits(DEPTH),
  localparam int CHUNK_BITS = tfm_pkg::chunk_bits(DEPTH)
) (
  input  logic                  clk,
  input  logic                  port_rst_n,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  s_valid,
  input  logic                  s_first,
  input  logic [127:0]          s_data,
  output logic                  s_ready,

  input  logic                  imaging,
  input  logic                  mbist_active,
  output logic                  capture_done,

  output logic                  write_strobe,
  output logic [2:0]            write_pair,
  output logic [WORD_BITS-1:0]  write_addr,
  output logic [63:0]           write_even,
  output logic [63:0]           write_odd
);

  // ===========================================================================
  // Beat acceptance
  // ===========================================================================

  logic                 discarding;
  logic [BEAT_BITS-1:0] beat_count;

  logic accept;
  logic keep;
  logic last_beat;

  assign accept    = s_valid && s_ready;
  assign keep      = accept && (s_first || !discarding) && !mbist_active;
  assign last_beat = keep && !s_first && (beat_count == BEAT_BITS'(tfm_pkg::beats(DEPTH) - 1));

  // The last beat has to lower s_ready at the edge that takes it, so the
  // stream pins reach s_ready and the sequencer through a few gates.
  assign capture_done = last_beat;

  always_ff @(posedge clk) begin
    s_ready <= port_rst_n && !imaging && !mbist_active && !last_beat;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarding <= 1'b1;
      beat_count <= '0;
    end else if (mbist_active) begin
      discarding <= 1'b1;
    end else if (keep) begin
      discarding <= 1'b0;
      beat_count <= s_first ? BEAT_BITS'(1) : beat_count + BEAT_BITS'(1);
    end
  end

  // ===========================================================================
  // Input registers
  // ===========================================================================

  logic                 beat_valid;
  logic [BEAT_BITS-1:0] beat_index;
  logic [127:0]         beat_data;
  logic                 beat_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= keep;
    end
  end

  // Index and data load only at the edge that keeps a beat, and are read
  // only behind beat_valid. The enable comes from the stream pins, as
  // capture_done does, within the west input budget.
  tfm_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (keep),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index <= '0;
      beat_data  <= '0;
    end else begin
      beat_index <= s_first ? '0 : beat_count;
      beat_data  <= s_data;
    end
  end

  // ===========================================================================
  // Write bus
  // ===========================================================================

  // Beat b = 2 DEPTH t + (DEPTH / 16) r + c goes to pair r / 2 at word
  // {t, r[0], c}.
  assign write_strobe = beat_valid;
  assign write_pair   = beat_index[CHUNK_BITS+3:CHUNK_BITS+1];
  assign write_addr   = {beat_index[CHUNK_BITS+7:CHUNK_BITS+4], beat_index[CHUNK_BITS:0]};

  // Even samples to the even macro, odd samples to the odd one
  for (genvar j = 0; j < 8; j++) begin : g_split
    assign write_even[8 * j +: 8] = beat_data[16 * j +: 8];
    assign write_odd[8 * j +: 8]  = beat_data[16 * j + 8 +: 8];
  end

endmodule
