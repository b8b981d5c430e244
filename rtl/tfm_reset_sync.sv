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

  // Scan bypass
  assign port_rst_n = test_mode ? reset_in_n : stage2;
  assign rst_n      = test_mode ? {COPIES{reset_in_n}} : stage3;

endmodule
