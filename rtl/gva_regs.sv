// =============================================================================
// gva_regs.sv: configuration, table operations and counter reads
// =============================================================================

module gva_regs
  import gva_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          axil_reset_seen,
  input  logic          core_ready,
  input  logic          access_request,
  input  logic          access_write,
  input  logic [11:0]   access_address,
  input  logic [31:0]   access_write_data,
  input  logic [3:0]    access_strobe,
  output logic          access_acknowledge,
  output logic [31:0]   access_read_data,
  output logic          access_error,
  output logic          engine_enable,
  output logic [PORTS-1:0] port_enable,
  output logic          counter_clear,
  output logic          host_valid,
  output host_request_t host_request,
  output logic          host_cancel,
  input  logic          host_taken,
  input  logic          host_done,
  input  logic [127:0]  host_data,
  output logic [7:0]    counter_index,
  input  logic [31:0]   counter_value
);

endmodule
