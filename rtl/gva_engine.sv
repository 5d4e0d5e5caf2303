// =============================================================================
// gva_engine.sv: stream match, context and window bitmap pipeline
// =============================================================================

module gva_engine
  import gva_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  output logic                      core_ready,
  input  logic                      grant_valid,
  input  logic                      grant_host,
  input  logic [PORT_BITS-1:0]      grant_port,
  input  header_t                   grant_header,
  input  host_request_t             grant_request,
  output logic                      command_valid,
  output command_t                  command,
  output logic                      slot_write_valid,
  output logic [PORT_BITS-1:0]      slot_write_port,
  output logic [FIFO_ADDR_BITS-1:0] slot_write_address,
  output logic [127:0]              slot_write_data,
  output logic                      host_done,
  output logic [127:0]              host_data,
  output engine_events_t            events,
  input  bist_command_t             bist_command,
  output logic [7:0]                bist_fail
);

endmodule
