// =============================================================================
// gva_table_ram.sv: engine table macro with BIST compare stage
// =============================================================================

module gva_table_ram
  import gva_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      enable,
  input  logic                      write,
  input  logic [7:0]                address,
  input  logic [63:0]               write_data,
  output logic [63:0]               read_data,
  input  bist_command_t             bist_command,
  output logic                      bist_fail
);

endmodule
