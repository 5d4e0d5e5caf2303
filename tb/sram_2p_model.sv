// =============================================================================
// sram_2p_model.sv: payload FIFO SRAM model with a stuck-at cell
// =============================================================================

`timescale 1ns/1ps

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [8:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [8:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  localparam int WIDTH = 32;
  localparam int WORDS = 512;

  // ---------------------------------------------------------------------------
  // Stuck-at cell
  // ---------------------------------------------------------------------------

  // +sram_fault=NAME:WORD:BIT:VALUE[,...] holds one bit of one word at VALUE
  // in every macro whose instance path contains NAME. Paths are compared on
  // letters and digits alone, so that g_port3.u_fifo matches the escaped
  // names of a netlist as well as the RTL hierarchy.
  string          instance_path;
  string          fault_list;
  bit             fault_on;
  int             fault_word;
  int             fault_bit;
  bit             fault_value;

  function automatic string plain(string text);
    string result;
    result = "";
    for (int i = 0; i < text.len(); i++) begin
      byte c;
      c = text.getc(i);
      if ((c >= "a" && c <= "z") || (c >= "A" && c <= "Z") || (c >= "0" && c <= "9"))
        result = $sformatf("%s%c", result, c);
    end
    return result;
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  function automatic void take_fault(string entry);
    string field[4];
    int    count;

    count = 0;
    for (int i = 0; i < entry.len(); i++) begin
      if (entry.getc(i) == ":") count++;
      else if (count < 4) field[count] = $sformatf("%s%c", field[count], entry.getc(i));
    end
    if (count != 3 || field[0] == "") $fatal(1, "sram_fault entry '%s' is not NAME:WORD:BIT:VALUE", entry);
    if (!contains(plain(instance_path), plain(field[0]))) return;

    fault_on = 1;
    fault_word = field[1].atoi();
    fault_bit = field[2].atoi();
    fault_value = field[3].atoi() != 0;
    if (fault_word >= WORDS || fault_bit >= WIDTH) $fatal(1, "sram_fault entry '%s' is outside the macro", entry);
    $display("%s: bit %0d of word %0d stuck at %0d", instance_path, fault_bit, fault_word, fault_value);
  endfunction

  function automatic void take_faults(string list);
    string entry;
    entry = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        take_fault(entry);
        entry = "";
      end else begin
        entry = $sformatf("%s%c", entry, list.getc(i));
      end
    end
  endfunction

  initial begin
    instance_path = $sformatf("%m");
    fault_on = 0;
    fault_word = 0;
    fault_bit = 0;
    fault_value = 0;
    if ($value$plusargs("sram_fault=%s", fault_list)) take_faults(fault_list);
  end

  // ---------------------------------------------------------------------------
  // Array
  // ---------------------------------------------------------------------------

  logic [WIDTH-1:0] memory [WORDS];

  function automatic logic [WIDTH-1:0] stored(logic [8:0] address, logic [WIDTH-1:0] word);
    logic [WIDTH-1:0] result;
    result = word;
    if (fault_on && int'(address) == fault_word) result[fault_bit] = fault_value;
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  // BIST_EN hands each port, clock included, to its BIST inputs. A write with
  // REN high returns the written word.
  wire             a_clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire             a_enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire             a_write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire             a_read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]       a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0] a_data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [WIDTH-1:0] a_mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  wire             b_clock   = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire             b_enable  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire             b_write   = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire             b_read    = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [8:0]       b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [WIDTH-1:0] b_data    = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [WIDTH-1:0] b_mask    = B_BIST_EN ? B_BIST_BM   : B_BM;

  logic [WIDTH-1:0] a_out;
  logic [WIDTH-1:0] b_out;

  always @(posedge a_clock) begin
    logic [WIDTH-1:0] merged;
    merged = (memory[a_address] & ~a_mask) | (a_data & a_mask);
    if (a_enable && a_write) begin
      memory[a_address] <= merged;
      if (a_read) a_out <= stored(a_address, merged);
    end else if (a_enable && a_read) begin
      a_out <= stored(a_address, memory[a_address]);
    end
  end

  always @(posedge b_clock) begin
    logic [WIDTH-1:0] merged;
    merged = (memory[b_address] & ~b_mask) | (b_data & b_mask);
    if (b_enable && b_write) begin
      memory[b_address] <= merged;
      if (b_read) b_out <= stored(b_address, merged);
    end else if (b_enable && b_read) begin
      b_out <= stored(b_address, memory[b_address]);
    end
  end

  assign A_DOUT = a_out;
  assign B_DOUT = b_out;

endmodule
