// ==============================================================================
// tfm_tap_data.sv              TAP data registers
// ==============================================================================

module tfm_tap_data #(
  parameter logic [31:0] IDCODE = 32'h40F31001
) (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tdi,
  input  logic        select_idcode,
  input  logic        select_status,
  input  logic        capture_dr,
  input  logic        shift_dr,
  output logic        dr_tdo,
  input  logic        mbist_done,
  input  logic [15:0] mbist_fail_mask,
  input  logic [3:0]  mbist_lowest
);

  // ---------------------------------------------------------------------------
  // MBIST result
  // ---------------------------------------------------------------------------

  logic        done_seen;
  logic [21:0] status;

  // Done level via tfm_sync2, which qualifies the held results
  tfm_sync2 u_done_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (mbist_done),
    .q     (done_seen)
  );

  assign status = {mbist_lowest    & {4{done_seen}},
                   mbist_fail_mask & {16{done_seen}},
                   done_seen & ~|mbist_fail_mask,
                   done_seen};

  // ---------------------------------------------------------------------------
  // Shared shift register
  // ---------------------------------------------------------------------------

  // IDCODE uses all 32 bits, MBIST_STATUS the low 22 and every bypass
  // instruction bit 0 alone. tdi enters at the top bit of the selected
  // register, and every register shifts out from bit 0.
  logic        dr_clk;
  logic [31:0] dr;
  logic        wide;

  assign wide = select_idcode | select_status;

  tfm_clock_gate u_dr_gate (
    .clk     (tck),
    .enable  (capture_dr | shift_dr),
    .scan_en (scan_en),
    .gclk    (dr_clk)
  );

  always_ff @(posedge dr_clk or negedge rst_n) begin
    if (!rst_n)
      dr <= 32'h0000_0000;
    else if (capture_dr) begin
      if (select_idcode)
        dr <= IDCODE;
      else if (select_status)
        dr <= {10'h000, status};
      else
        dr <= 32'h0000_0000;
    end else begin
      dr[31]    <= tdi;
      dr[30:22] <= dr[31:23];
      dr[21]    <= select_status ? tdi : dr[22];
      dr[20:1]  <= dr[21:2];
      dr[0]     <= wide ? dr[1] : tdi;
    end
  end

  assign dr_tdo = dr[0];

endmodule
