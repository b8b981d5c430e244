// ==============================================================================
// tfm_reset_sync.sv            Reset synchronizer with port reset
// ==============================================================================

module tfm_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_in_n,
  input  logic              test_mode,
  output logic              port_rst_n,
  output logic [COPIES-1:0] rst_n
);

  logic              stage1;
  logic              stage2;
  logic [COPIES-1:0] stage3;

  // The pin is sampled as data, so the reset is asserted and released at
  // clock edges only. These flops have no reset of their own and settle
  // while the pin is held low for its minimum length.
  always_ff @(posedge clk) begin
    stage1 <= reset_in_n;
    stage2 <= stage1;
    stage3 <= {COPIES{stage2}};
  end

  // Scan bypass. The selects are kit cells, so that synthesis cannot merge
  // the pin into the logic behind them, where the test-mode case would no
  // longer cut its path and the pin would clear the domain asynchronously.
  sg13g2_mux2_1 u_port_bypass (
    .A0 (stage2),
    .A1 (reset_in_n),
    .S  (test_mode),
    .X  (port_rst_n)
  );

  for (genvar i = 0; i < COPIES; i++) begin : g_bypass
    sg13g2_mux2_1 u_bypass (
      .A0 (stage3[i]),
      .A1 (reset_in_n),
      .S  (test_mode),
      .X  (rst_n[i])
    );
  end

endmodule
