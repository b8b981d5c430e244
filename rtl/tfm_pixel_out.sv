// ==============================================================================
// tfm_pixel_out.sv             Pixel port registers
// ==============================================================================

module tfm_pixel_out (
  input  logic        clk,
  input  logic        port_rst_n,
  input  logic        rst_n,

  input  logic        pixel_valid,
  input  logic        pixel_first,
  input  logic        pixel_last,
  input  logic [15:0] magnitude,
  input  logic [7:0]  coherence,
  input  logic        mbist_active,

  output logic        p_valid,
  output logic        p_first,
  output logic [23:0] p_data,
  output logic        frame_done
);

  // An MBIST run outlasts the pipeline, so holding back every pixel while
  // it is active drops all that was in flight when the frame was abandoned.
  logic leaving;

  assign leaving = port_rst_n && pixel_valid && !mbist_active;

  always_ff @(posedge clk) begin
    p_valid <= leaving;
    p_first <= leaving && pixel_first;
    p_data  <= leaving ? {magnitude, coherence} : '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= leaving && pixel_last;
    end
  end

endmodule
