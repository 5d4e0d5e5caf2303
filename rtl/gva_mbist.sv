// =============================================================================
// gva_mbist.sv: March C- controller for all macros
// =============================================================================

module gva_mbist
  import gva_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          mbist_en,
  output bist_command_t bist_command,
  input  logic [15:0]   fail_in,
  output logic          bist_active,
  output logic          mbist_done,
  output logic          mbist_fail
);

endmodule
