// =============================================================================
// gva_header_queue.sv: per-port parsed header queue
// =============================================================================

module gva_header_queue
  import gva_pkg::*;
#(
  parameter int DEPTH = 2
) (
  input  logic    clk,
  input  logic    rst_n,
  input  logic    push,
  input  header_t push_header,
  output logic    full,
  input  logic    pop,
  output logic    head_valid,
  output header_t head
);

endmodule
