// =============================================================================
// gva_arbiter.sv: round robin grant of headers and host operations
// =============================================================================

module gva_arbiter
  import gva_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       core_ready,
  input  logic                       engine_enable,
  input  logic          [PORTS-1:0]  head_valid,
  input  header_t       [PORTS-1:0]  head,
  output logic          [PORTS-1:0]  pop,
  input  logic                       host_valid,
  input  host_request_t              host_request,
  input  logic                       host_cancel,
  output logic                       host_taken,
  output logic                       grant_valid,
  output logic                       grant_host,
  output logic [PORT_BITS-1:0]       grant_port,
  output header_t                    grant_header,
  output host_request_t              grant_request
);

endmodule
