// ==============================================================================
// tfm_pair.sv                  Even and odd macros of one pair
// ==============================================================================

module tfm_pair #(
  parameter  int PAIR      = 0,
  parameter  int DEPTH     = 256,
  localparam int WORD_BITS = tfm_pkg::word_bits(DEPTH)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode_active,
  input  logic                 scan_en,
  input  logic                 datapath_open,
  input  logic                 mbist_active,

  input  logic                 write_strobe,
  input  logic [2:0]           write_pair,
  input  logic [WORD_BITS-1:0] write_addr,
  input  logic [63:0]          write_even,
  input  logic [63:0]          write_odd,

  input  logic                 read_en,
  input  logic [WORD_BITS-1:0] read_addr_even,
  input  logic [WORD_BITS-1:0] read_addr_odd,
  input  logic [2:0]           byte_even,
  input  logic [2:0]           byte_odd,
  input  logic                 swap,
  output logic [7:0]           sample_low,
  output logic [7:0]           sample_high,

  input  logic                 bist_en,
  input  logic                 bist_men,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  input  logic [WORD_BITS-1:0] bist_addr,
  input  logic                 bist_data,
  input  logic                 compare_en,
  input  logic                 compare_data,
  output logic [1:0]           mismatch
);

  // ===========================================================================
  // Write registers
  // ===========================================================================

  logic                 write_select;
  logic                 write_clk;
  logic                 write_enable_q;
  logic [WORD_BITS-1:0] write_addr_q;
  logic [63:0]          write_even_q;
  logic [63:0]          write_odd_q;

  assign write_select = write_strobe && (write_pair == 3'(PAIR));

  tfm_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write_select),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr_q <= '0;
      write_even_q <= '0;
      write_odd_q  <= '0;
    end else begin
      write_addr_q <= write_addr;
      write_even_q <= write_even;
      write_odd_q  <= write_odd;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
    end else begin
      write_enable_q <= write_select;
    end
  end

  // ===========================================================================
  // BIST registers
  // ===========================================================================

  // The BIST registers and the comparators are open while the test runs,
  // and in reset like the datapath. The engine's controls are low from the
  // edge that ends the run, and only its address steps once more, which
  // bist_addr_q misses while the BIST port is off.
  logic                 bist_clk;
  logic                 bist_en_q;
  logic                 bist_men_q;
  logic                 bist_wen_q;
  logic                 bist_ren_q;
  logic [WORD_BITS-1:0] bist_addr_q;
  logic                 bist_data_q;

  tfm_clock_gate u_bist_gate (
    .clk     (clk),
    .enable  (mbist_active | !rst_n),
    .scan_en (scan_en),
    .gclk    (bist_clk)
  );

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q   <= 1'b0;
      bist_men_q  <= 1'b0;
      bist_wen_q  <= 1'b0;
      bist_ren_q  <= 1'b0;
      bist_addr_q <= '0;
      bist_data_q <= 1'b0;
    end else begin
      bist_en_q   <= bist_en;
      bist_men_q  <= bist_men;
      bist_wen_q  <= bist_wen;
      bist_ren_q  <= bist_ren;
      bist_addr_q <= bist_addr;
      bist_data_q <= bist_data;
    end
  end

  // ===========================================================================
  // Macro pins
  // ===========================================================================

  // Test mode keeps the BIST port off, and shifting keeps the macros
  // disabled, so that scan data never reaches the store.
  logic                 macro_men;
  logic                 macro_bist_en;
  logic [WORD_BITS-1:0] addr_even;
  logic [WORD_BITS-1:0] addr_odd;

  assign macro_men     = (write_enable_q || read_en) && !(test_mode_active && scan_en);
  assign macro_bist_en = bist_en_q && !test_mode_active;
  assign addr_even     = write_enable_q ? write_addr_q : read_addr_even;
  assign addr_odd      = write_enable_q ? write_addr_q : read_addr_odd;

  logic [63:0] dout_even;
  logic [63:0] dout_odd;

  // The macro is picked by depth in a generate block that carries the
  // half's name, so its path stays u_even.u_macro and u_odd.u_macro at
  // both depths. Both clock pins take the core clock because only A_CLK
  // times A_DOUT, and every write covers the whole word, so both bit masks
  // are tied high.
  if (DEPTH == 512) begin : u_even
    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (write_enable_q),
      .A_REN       (read_en),
      .A_ADDR      (addr_even),
      .A_DIN       (write_even_q),
      .A_DLY       (1'b1),
      .A_DOUT      (dout_even),
      .A_BM        ({64{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (macro_bist_en),
      .A_BIST_MEN  (bist_men_q),
      .A_BIST_WEN  (bist_wen_q),
      .A_BIST_REN  (bist_ren_q),
      .A_BIST_ADDR (bist_addr_q),
      .A_BIST_DIN  ({64{bist_data_q}}),
      .A_BIST_BM   ({64{1'b1}})
    );
  end else begin : u_even
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (write_enable_q),
      .A_REN       (read_en),
      .A_ADDR      (addr_even),
      .A_DIN       (write_even_q),
      .A_DLY       (1'b1),
      .A_DOUT      (dout_even),
      .A_BM        ({64{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (macro_bist_en),
      .A_BIST_MEN  (bist_men_q),
      .A_BIST_WEN  (bist_wen_q),
      .A_BIST_REN  (bist_ren_q),
      .A_BIST_ADDR (bist_addr_q),
      .A_BIST_DIN  ({64{bist_data_q}}),
      .A_BIST_BM   ({64{1'b1}})
    );
  end

  if (DEPTH == 512) begin : u_odd
    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (write_enable_q),
      .A_REN       (read_en),
      .A_ADDR      (addr_odd),
      .A_DIN       (write_odd_q),
      .A_DLY       (1'b1),
      .A_DOUT      (dout_odd),
      .A_BM        ({64{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (macro_bist_en),
      .A_BIST_MEN  (bist_men_q),
      .A_BIST_WEN  (bist_wen_q),
      .A_BIST_REN  (bist_ren_q),
      .A_BIST_ADDR (bist_addr_q),
      .A_BIST_DIN  ({64{bist_data_q}}),
      .A_BIST_BM   ({64{1'b1}})
    );
  end else begin : u_odd
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (write_enable_q),
      .A_REN       (read_en),
      .A_ADDR      (addr_odd),
      .A_DIN       (write_odd_q),
      .A_DLY       (1'b1),
      .A_DOUT      (dout_odd),
      .A_BM        ({64{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (macro_bist_en),
      .A_BIST_MEN  (bist_men_q),
      .A_BIST_WEN  (bist_wen_q),
      .A_BIST_REN  (bist_ren_q),
      .A_BIST_ADDR (bist_addr_q),
      .A_BIST_DIN  ({64{bist_data_q}}),
      .A_BIST_BM   ({64{1'b1}})
    );
  end

  // ===========================================================================
  // Read registers
  // ===========================================================================

  // A_DOUT arrives late in the cycle, so it goes straight into these
  // registers with no enable or mux in front. The macro holds its output
  // between reads, which makes a load in every open cycle harmless. Each
  // macro's row has its own gate, open while the lane or the test can read.
  logic [63:0] read_even;
  logic [63:0] read_odd;
  logic        read_even_clk;
  logic        read_odd_clk;

  tfm_clock_gate u_read_even_gate (
    .clk     (clk),
    .enable  (datapath_open),
    .scan_en (scan_en),
    .gclk    (read_even_clk)
  );

  tfm_clock_gate u_read_odd_gate (
    .clk     (clk),
    .enable  (datapath_open),
    .scan_en (scan_en),
    .gclk    (read_odd_clk)
  );

  always_ff @(posedge read_even_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_even <= '0;
    end else begin
      read_even <= dout_even;
    end
  end

  always_ff @(posedge read_odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_odd <= '0;
    end else begin
      read_odd <= dout_odd;
    end
  end

  // ===========================================================================
  // Sample registers
  // ===========================================================================

  // Only the two samples of the interpolation leave the channel
  logic [7:0] sample_even;
  logic [7:0] sample_odd;
  logic       sample_clk;

  assign sample_even = read_even[8 * byte_even +: 8];
  assign sample_odd  = read_odd[8 * byte_odd +: 8];

  tfm_clock_gate u_sample_gate (
    .clk     (clk),
    .enable  (datapath_open),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_low  <= '0;
      sample_high <= '0;
    end else begin
      sample_low  <= swap ? sample_odd : sample_even;
      sample_high <= swap ? sample_even : sample_odd;
    end
  end

  // ===========================================================================
  // BIST comparators
  // ===========================================================================

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= '0;
    end else begin
      mismatch[0] <= compare_en && (read_even != {64{compare_data}});
      mismatch[1] <= compare_en && (read_odd != {64{compare_data}});
    end
  end

endmodule
