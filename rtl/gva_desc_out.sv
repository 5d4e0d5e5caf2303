// =============================================================================
// gva_desc_out.sv: descriptor FIFO and output skid buffer
// =============================================================================

module gva_desc_out
  import gva_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_last,
  output logic        in_ready,
  output logic [63:0] desc_tdata,
  output logic        desc_tlast,
  output logic        desc_tvalid,
  input  logic        desc_tready
);

endmodule
