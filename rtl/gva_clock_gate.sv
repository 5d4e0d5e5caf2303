// =============================================================================
// gva_clock_gate.sv: clock gate cell wrapper
// =============================================================================

module gva_clock_gate
  import gva_pkg::*;
(
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

endmodule
