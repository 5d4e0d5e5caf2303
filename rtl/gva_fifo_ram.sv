// =============================================================================
// gva_fifo_ram.sv: payload FIFO macro with BIST compare stage
// =============================================================================

module gva_fifo_ram
  import gva_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      a_enable,
  input  logic                      a_write,
  input  logic [FIFO_ADDR_BITS-1:0] a_address,
  input  logic [31:0]               a_write_data,
  output logic [31:0]               a_read_data,
  input  logic                      b_enable,
  input  logic [FIFO_ADDR_BITS-1:0] b_address,
  output logic [31:0]               b_read_data,
  input  bist_command_t             bist_command,
  output logic                      bist_fail
);

endmodule
