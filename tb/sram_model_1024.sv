// ==============================================================================
// sram_model_1024.sv           1024x64 SRAM macro with settable faults
// ==============================================================================

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  localparam int ADDRESS_BITS = 10;
  localparam int WORDS        = 1 << ADDRESS_BITS;

  logic [63:0] memory [WORDS];
  logic [63:0] read_data;

  // ----------------------------------------------------------------------------
  // Fault selection
  // ----------------------------------------------------------------------------

  // The macro number comes from the instance path (g_pair[P] with u_even or
  // u_odd), so every option works on RTL and on a netlist, with or without
  // a level above tfm_top.
  //
  //   +sram_fail=MASK       one stuck cell in each selected macro
  //   +sram_fail_word=N     that cell in word N instead of the default word
  //   +sram_couple=MASK     in each selected macro, a write that clears one
  //                         bit of a word sets that bit in the next word
  //   +sram_bist_low=BIT    A_BIST_ADDR[BIT] reads 0 in every macro
  //   +sram_addr_low=MASK   A_ADDR[BIT] reads 0 in each selected macro, BIT
  //   +sram_addr_bit=BIT    from this option or the top bit
  bit                      faulty      = 0;
  int                      macro       = -1;
  int                      fault_word  = 0;
  int                      fault_bit   = 0;
  logic                    fault_value = 1'b0;
  bit                      coupled     = 0;
  int                      couple_word = 0;
  int                      couple_bit  = 0;
  logic [ADDRESS_BITS-1:0] bist_keep   = '1;
  logic [ADDRESS_BITS-1:0] addr_keep   = '1;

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

  function automatic bit address_bit(string option, output int value);
    value = ADDRESS_BITS - 1;
    if (!$value$plusargs({option, "=%d"}, value)) return 0;
    if (value < 0 || value >= ADDRESS_BITS) begin
      $error("sram_model: +%s=%0d is not an address bit of %m", option, value);
      value = ADDRESS_BITS - 1;
      return 0;
    end
    return 1;
  endfunction

  initial begin
    logic [15:0] selected;
    int          word;
    int          position;
    macro = macro_number($sformatf("%m"));

    // Stuck cell
    selected = '0;
    if ($value$plusargs("sram_fail=%h", selected) && selected != 0) begin
      if (macro < 0) begin
        $display("sram_model: no macro number in %m, so no fault is set here");
      end else if (selected[macro]) begin
        faulty      = 1;
        fault_word  = (37 * macro + 101) % 512;
        fault_bit   = (11 * macro + 5) % 64;
        fault_value = macro[0];
        if ($value$plusargs("sram_fail_word=%d", word)) begin
          if (word < 0 || word >= WORDS) $error("sram_model: +sram_fail_word=%0d is beyond the %0d words of %m", word, WORDS);
          else fault_word = word;
        end
        $display("sram_model: macro %0d has bit %0d of word %0d stuck at %0d",
                 macro, fault_bit, fault_word, fault_value);
      end
    end

    // Coupling fault that only the march's last element sees: word
    // couple_word + 1 is already cleared when down(r1, w0) clears
    // couple_word, and up(r0) reads it next
    selected = '0;
    if ($value$plusargs("sram_couple=%h", selected) && selected != 0) begin
      if (macro < 0) begin
        $display("sram_model: no macro number in %m, so no coupling fault is set here");
      end else if (selected[macro]) begin
        coupled     = 1;
        couple_word = (53 * macro + 29) % (WORDS - 1);
        couple_bit  = (7 * macro + 3) % 64;
        $display("sram_model: macro %0d sets bit %0d of word %0d when a write clears it in word %0d",
                 macro, couple_bit, couple_word + 1, couple_word);
      end
    end

    // BIST address bit in every macro
    if (address_bit("sram_bist_low", position)) begin
      bist_keep[position] = 1'b0;
      $display("sram_model: macro %0d reads A_BIST_ADDR[%0d] as 0", macro, position);
    end

    // Functional address bit in the selected macros
    selected = '0;
    if ($value$plusargs("sram_addr_low=%h", selected) && selected != 0) begin
      if (macro < 0) begin
        $display("sram_model: no macro number in %m, so no address fault is set here");
      end else if (selected[macro]) begin
        void'(address_bit("sram_addr_bit", position));
        addr_keep[position] = 1'b0;
        $display("sram_model: macro %0d reads A_ADDR[%0d] as 0", macro, position);
      end
    end
  end

  function automatic logic [63:0] stored(logic [63:0] word, logic [ADDRESS_BITS-1:0] location);
    if (faulty && int'(location) == fault_word) word[fault_bit] = fault_value;
    return word;
  endfunction

  // ----------------------------------------------------------------------------
  // BIST port selection
  // ----------------------------------------------------------------------------

  wire                    clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire                    enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire                    write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire                    read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [ADDRESS_BITS-1:0] address = A_BIST_EN ? A_BIST_ADDR & bist_keep : A_ADDR & addr_keep;
  wire [63:0]             data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [63:0]             mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  // ----------------------------------------------------------------------------
  // Array and read register
  // ----------------------------------------------------------------------------

  // A write with A_REN also high returns the new word.
  always @(posedge clock) begin
    logic [63:0] written;
    if (enable === 1'b1 && write === 1'b1) begin
      written = stored((memory[address] & ~mask) | (data & mask), address);
      memory[address] <= written;
      if (read === 1'b1)
        read_data <= written;
      if (coupled && int'(address) == couple_word && memory[address][couple_bit] === 1'b1 &&
          written[couple_bit] === 1'b0)
        memory[couple_word + 1][couple_bit] <= 1'b1;
    end else if (enable === 1'b1 && read === 1'b1) begin
      read_data <= memory[address];
    end
  end

  assign A_DOUT = read_data;

endmodule
