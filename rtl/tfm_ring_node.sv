// ==============================================================================
// tfm_ring_node.sv             Register ring node and configuration sets
// ==============================================================================

module tfm_ring_node
  import tfm_pkg::*;
#(
  parameter logic [15:0] IDENT = 16'h7F34
) (
  input  logic        ring_clk,
  input  logic        port_rst_n,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_in_reset,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output config_t     held_config,
  output logic        commit_req,
  input  logic        commit_ack,
  input  logic        resend_req,
  input  logic        core_counts_zero,
  input  logic [3:0]  core_generation_gray,
  input  logic [7:0]  core_frames_gray
);

  // ---------------------------------------------------------------------------
  // Crossings from the core
  // ---------------------------------------------------------------------------

  logic       core_reset_seen;
  logic       ack_seen;
  logic       resend_seen;
  logic       counts_zero;
  logic [3:0] generation_gray;
  logic [7:0] frames_gray;

  // Core reset level via tfm_sync2, unreset so it works during ring reset
  tfm_sync2 u_core_reset_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (core_in_reset),
    .q     (core_reset_seen)
  );

  // Acknowledge and resend levels via tfm_sync2
  tfm_sync2 #(.WIDTH(2)) u_handshake_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     ({commit_ack, resend_req}),
    .q     ({ack_seen, resend_seen})
  );

  // Generation and frame counts via tfm_sync2, Gray coded bit by bit, with
  // the core's zero flag. They are core values, which a ring reset keeps, so
  // this synchronizer is unreset like the core reset's.
  tfm_sync2 #(.WIDTH(13)) u_count_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     ({core_counts_zero, core_generation_gray, core_frames_gray}),
    .q     ({counts_zero, generation_gray, frames_gray})
  );

  // ---------------------------------------------------------------------------
  // Flit decode
  // ---------------------------------------------------------------------------

  logic        in_resp;
  logic        in_write;
  logic [3:0]  in_hops;
  logic [9:0]  in_addr;
  logic [15:0] in_value;
  logic        accept;
  logic        execute;
  logic        write_hit;
  logic        commit_hit;

  assign in_resp  = ring_in_data[31];
  assign in_write = ring_in_data[30];
  assign in_hops  = ring_in_data[29:26];
  assign in_addr  = ring_in_data[25:16];
  assign in_value = ring_in_data[15:0];

  // A flit is taken only while both resets are released. The port reset
  // closes the input one cycle before the domain is cleared, and the domain
  // reset keeps it closed for the cycle after the port reset has released.
  assign accept     = ring_in_valid & port_rst_n & rst_n;
  assign execute    = accept & ~in_resp & (in_hops == 4'd0);
  assign write_hit  = execute & in_write;
  assign commit_hit = write_hit & (in_addr == ADDR_COMMIT);

  // ---------------------------------------------------------------------------
  // Staging registers
  // ---------------------------------------------------------------------------

  localparam int STAGED = 9;

  logic [STAGED-1:0] staging_load;
  logic [STAGED-1:0] staging_clk;

  // The gates stay open in reset, so the clear to the defaults also meets
  // a clock edge when the reset is low from power-up without a falling edge.
  for (genvar i = 0; i < STAGED; i++) begin : g_staging_gate
    assign staging_load[i] = write_hit & (in_addr == ADDR_PITCH + 10'(i));

    tfm_clock_gate u_gate (
      .clk     (ring_clk),
      .enable  (staging_load[i] | ~rst_n),
      .scan_en (scan_en),
      .gclk    (staging_clk[i])
    );
  end

  logic        [15:0] staging_pitch;
  logic        [15:0] staging_speed;
  logic        [15:0] staging_rate;
  logic signed [15:0] staging_x0;
  logic signed [15:0] staging_z0;
  logic signed [15:0] staging_dx;
  logic signed [15:0] staging_dz;
  logic        [7:0]  staging_nx;
  logic        [7:0]  staging_nz;
  config_t            staging;

  always_ff @(posedge staging_clk[0] or negedge rst_n) begin
    if (!rst_n)
      staging_pitch <= CONFIG_DEFAULT.pitch;
    else
      staging_pitch <= in_value;
  end

  always_ff @(posedge staging_clk[1] or negedge rst_n) begin
    if (!rst_n)
      staging_speed <= CONFIG_DEFAULT.speed;
    else
      staging_speed <= in_value;
  end

  always_ff @(posedge staging_clk[2] or negedge rst_n) begin
    if (!rst_n)
      staging_rate <= CONFIG_DEFAULT.rate;
    else
      staging_rate <= in_value;
  end

  always_ff @(posedge staging_clk[3] or negedge rst_n) begin
    if (!rst_n)
      staging_x0 <= CONFIG_DEFAULT.x0;
    else
      staging_x0 <= in_value;
  end

  always_ff @(posedge staging_clk[4] or negedge rst_n) begin
    if (!rst_n)
      staging_z0 <= CONFIG_DEFAULT.z0;
    else
      staging_z0 <= in_value;
  end

  always_ff @(posedge staging_clk[5] or negedge rst_n) begin
    if (!rst_n)
      staging_dx <= CONFIG_DEFAULT.dx;
    else
      staging_dx <= in_value;
  end

  always_ff @(posedge staging_clk[6] or negedge rst_n) begin
    if (!rst_n)
      staging_dz <= CONFIG_DEFAULT.dz;
    else
      staging_dz <= in_value;
  end

  always_ff @(posedge staging_clk[7] or negedge rst_n) begin
    if (!rst_n)
      staging_nx <= CONFIG_DEFAULT.nx;
    else
      staging_nx <= in_value[7:0];
  end

  always_ff @(posedge staging_clk[8] or negedge rst_n) begin
    if (!rst_n)
      staging_nz <= CONFIG_DEFAULT.nz;
    else
      staging_nz <= in_value[7:0];
  end

  assign staging = '{
    pitch : staging_pitch,
    speed : staging_speed,
    rate  : staging_rate,
    x0    : staging_x0,
    z0    : staging_z0,
    dx    : staging_dx,
    dz    : staging_dz,
    nx    : staging_nx,
    nz    : staging_nz
  };

  // ---------------------------------------------------------------------------
  // Commit and request side of the handshake
  // ---------------------------------------------------------------------------

  logic pending;
  logic commit_accept;
  logic transfer_start;
  logic refused;

  assign pending        = commit_req | ack_seen;
  assign commit_accept  = commit_hit & ~pending;
  assign transfer_start = commit_accept | (resend_seen & ~pending);

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_req <= 1'b0;
      refused    <= 1'b0;
    end else begin
      if (transfer_start)
        commit_req <= 1'b1;
      else if (ack_seen)
        commit_req <= 1'b0;

      if (commit_hit)
        refused <= pending;
    end
  end

  // ---------------------------------------------------------------------------
  // Held set
  // ---------------------------------------------------------------------------

  logic held_defaults;
  logic held_load;
  logic held_clk;

  // Defaults are loaded only while both resets are asserted. The domain
  // reset is used here as a synchronous level, which it is in this domain.
  assign held_defaults = ~rst_n & core_reset_seen;
  assign held_load     = held_defaults | commit_accept;

  tfm_clock_gate u_held_gate (
    .clk     (ring_clk),
    .enable  (held_load),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  // The held set has no asynchronous reset, because a ring reset alone or a
  // core reset alone must keep it.
  always_ff @(posedge held_clk) begin
    if (held_defaults)
      held_config <= CONFIG_DEFAULT;
    else
      held_config <= staging;
  end

  // ---------------------------------------------------------------------------
  // Register read
  // ---------------------------------------------------------------------------

  logic [3:0]  generation;
  logic [7:0]  frames;
  logic [15:0] status;
  logic [15:0] read_value;
  logic        rw_addr;
  logic [15:0] written_value;
  logic [15:0] reply_value;

  // Gray to binary, both counts zero while the core's zero flag is high
  always_comb begin
    for (int b = 0; b < 4; b++)
      generation[b] = ~counts_zero & ^(generation_gray >> b);
    for (int b = 0; b < 8; b++)
      frames[b] = ~counts_zero & ^(frames_gray >> b);
  end

  assign status = {refused, pending, 2'b00, generation, frames};

  always_comb begin
    case (in_addr)
      ADDR_IDENT:  read_value = IDENT;
      ADDR_STATUS: read_value = status;
      ADDR_PITCH:  read_value = staging_pitch;
      ADDR_SPEED:  read_value = staging_speed;
      ADDR_RATE:   read_value = staging_rate;
      ADDR_X0:     read_value = staging_x0;
      ADDR_Z0:     read_value = staging_z0;
      ADDR_DX:     read_value = staging_dx;
      ADDR_DZ:     read_value = staging_dz;
      ADDR_NX:     read_value = {8'h00, staging_nx};
      ADDR_NZ:     read_value = {8'h00, staging_nz};
      default:     read_value = 16'h0000;
    endcase
  end

  // A write answers with the value it leaves in the register
  assign rw_addr       = |staging_load;
  assign written_value = (staging_load[7] | staging_load[8]) ? {8'h00, in_value[7:0]} : in_value;
  assign reply_value   = rw_addr ? written_value : read_value;

  // ---------------------------------------------------------------------------
  // Output port register
  // ---------------------------------------------------------------------------

  logic        out_valid_next;
  logic [31:0] out_data_next;

  always_comb begin
    out_valid_next = accept;
    if (!accept)
      out_data_next = 32'h0000_0000;
    else if (in_resp)
      out_data_next = ring_in_data;
    else if (in_hops != 4'd0)
      out_data_next = {ring_in_data[31:30], in_hops - 4'd1, ring_in_data[25:0]};
    else
      out_data_next = {1'b1, in_write, 4'd0, in_addr, reply_value};
  end

  // Port register, cleared through its data input by the port reset
  always_ff @(posedge ring_clk) begin
    ring_out_valid <= out_valid_next;
    ring_out_data  <= out_data_next;
  end

endmodule
