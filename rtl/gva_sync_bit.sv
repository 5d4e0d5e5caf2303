// =============================================================================
// gva_sync_bit.sv: two-stage bit synchronizer
// =============================================================================

module gva_sync_bit
  import gva_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

endmodule
