// ==============================================================================
// tfm_square_top.sv            Tundra-TFM-S square-outline imaging engine
// ==============================================================================

module tfm_square_top (
  // South
  input  logic         s_valid,
  output logic         s_ready,
  input  logic         s_first,
  input  logic [127:0] s_data,

  // North
  output logic         p_valid,
  output logic         p_first,
  output logic [23:0]  p_data,

  input  logic         clk,
  input  logic         rst_n,

  // West
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  // East
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  input  logic         trst_n,
  output logic         tdo,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  tfm_top #(
    .DEPTH  (256),
    .IDENT  (16'h7F51),
    .IDCODE (32'h10F33001)
  ) u_tfm (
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

endmodule
