// =============================================================================
// gva_reset_sync.sv: reset synchronizer with test bypass
// =============================================================================

module gva_reset_sync
  import gva_pkg::*;
(
  input  logic clk,
  input  logic rst_in_n,
  input  logic hold,
  input  logic test_mode,
  output logic rst_out_n
);

endmodule
