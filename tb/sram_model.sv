// ==============================================================================
// sram_model.sv                512x64 SRAM macro with a settable cell fault
// ==============================================================================

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] memory [512];
  logic [63:0] read_data;

  // ----------------------------------------------------------------------------
  // BIST port selection
  // ----------------------------------------------------------------------------

  wire        clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [63:0] mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  // ----------------------------------------------------------------------------
  // Fault injection
  // ----------------------------------------------------------------------------

  // +sram_fail=HEX sets one stuck cell in each macro whose bit is set. The
  // macro number comes from the instance path (g_pair[P] with u_even or
  // u_odd), so the same plusarg works on RTL and on a netlist.
  bit          faulty      = 0;
  int          macro       = -1;
  int          fault_word  = 0;
  int          fault_bit   = 0;
  logic        fault_value = 1'b0;

  function automatic int macro_number(string path);
    int pair;
    int side;
    int position;
    pair = -1;
    side = -1;
    for (int i = 0; i + 7 <= path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_pair[") begin
        pair     = 0;
        position = i + 7;
        while (position < path.len() && path[position] >= "0" && path[position] <= "9") begin
          pair     = 10 * pair + (path[position] - "0");
          position = position + 1;
        end
        side = -1;
      end
      if (pair >= 0 && i + 6 <= path.len() && path.substr(i, i + 5) == "u_even") side = 0;
      if (pair >= 0 && i + 5 <= path.len() && path.substr(i, i + 4) == "u_odd") side = 1;
    end
    return (pair < 0 || side < 0) ? -1 : 2 * pair + side;
  endfunction

  initial begin
    logic [15:0] selected;
    selected = '0;
    macro    = macro_number($sformatf("%m"));
    if ($value$plusargs("sram_fail=%h", selected) && selected != 0) begin
      if (macro < 0) begin
        $display("sram_model: no macro number in %m, so no fault is set here");
      end else if (selected[macro]) begin
        faulty      = 1;
        fault_word  = (37 * macro + 101) % 512;
        fault_bit   = (11 * macro + 5) % 64;
        fault_value = macro[0];
        $display("sram_model: macro %0d has bit %0d of word %0d stuck at %0d",
                 macro, fault_bit, fault_word, fault_value);
      end
    end
  end

  function automatic logic [63:0] stored(logic [63:0] word, logic [8:0] location);
    if (faulty && int'(location) == fault_word) word[fault_bit] = fault_value;
    return word;
  endfunction

  // ----------------------------------------------------------------------------
  // Array and read register
  // ----------------------------------------------------------------------------

  // A write with A_REN also high returns the new word.
  always @(posedge clock) begin
    if (enable === 1'b1 && write === 1'b1) begin
      memory[address] <= stored((memory[address] & ~mask) | (data & mask), address);
      if (read === 1'b1)
        read_data <= stored((memory[address] & ~mask) | (data & mask), address);
    end else if (enable === 1'b1 && read === 1'b1) begin
      read_data <= memory[address];
    end
  end

  assign A_DOUT = read_data;

endmodule
