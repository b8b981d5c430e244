// ==============================================================================
// tfm_divider.sv               Serial samples-per-length divider
// ==============================================================================

module tfm_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [15:0] rate,
  input  logic [15:0] speed,
  output logic        busy,
  output logic [15:0] k,
  output logic        done
);

  import tfm_pkg::*;

  // K of the reset configuration, so that no division is needed after reset
  localparam logic [15:0] K_DEFAULT = 16'((32'(CONFIG_DEFAULT.rate) * 32'd4096) / 32'(CONFIG_DEFAULT.speed));

  logic [15:0] remainder;
  logic [15:0] quotient;
  logic [3:0]  count;
  logic        overflow;

  // Restoring step
  logic [16:0] trial;
  logic [16:0] difference;
  logic        quotient_bit;

  assign trial        = {remainder, quotient[15]};
  assign difference   = trial - {1'b0, speed};
  assign quotient_bit = !difference[16];

  // The dividend is RATE * 4096. Its top twelve bits seed the remainder and
  // the quotient register shifts in the other sixteen. A quotient of 2^16 or
  // more, SPEED = 0 included, shows at the start as RATE div 16 >= SPEED.
  // The gate is open at the start and while busy, the registers' own load
  // enable, so each open edge either starts or takes one step. It is open
  // in reset too, so that K is cleared to its default by a clock edge in a
  // simulator that never sees the reset fall.
  logic divider_clk;
  logic last_step;

  assign last_step = (count == 4'd15);

  tfm_clock_gate u_gate (
    .clk     (clk),
    .enable  (start | busy | !rst_n),
    .scan_en (scan_en),
    .gclk    (divider_clk)
  );

  always_ff @(posedge divider_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      quotient  <= K_DEFAULT;
      count     <= '0;
      overflow  <= 1'b0;
      busy      <= 1'b0;
    end else if (start) begin
      remainder <= {4'd0, rate[15:4]};
      quotient  <= {rate[3:0], 12'd0};
      count     <= '0;
      overflow  <= ({4'd0, rate[15:4]} >= speed);
      busy      <= 1'b1;
    end else begin
      remainder <= quotient_bit ? difference[15:0] : trial[15:0];
      quotient  <= {quotient[14:0], quotient_bit};
      count     <= count + 4'd1;
      busy      <= !last_step;
    end
  end

  // The done pulse clears on the next edge, so it stays on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= busy && !start && last_step;
    end
  end

  assign k = overflow ? 16'hFFFF : quotient;

endmodule
