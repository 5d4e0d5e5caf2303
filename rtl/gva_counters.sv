// =============================================================================
// gva_counters.sv: port and engine event counters
// =============================================================================

module gva_counters
  import gva_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clear,
  input  port_events_t [PORTS-1:0] port_events,
  input  engine_events_t           engine_events,
  input  logic                     placement_sent,
  input  logic [7:0]               index,
  output logic [31:0]              value
);

endmodule
