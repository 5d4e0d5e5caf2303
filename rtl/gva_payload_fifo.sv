// =============================================================================
// gva_payload_fifo.sv: payload FIFO pointers and port sharing
// =============================================================================

module gva_payload_fifo
  import gva_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      write_start,
  input  logic                      write_valid,
  input  logic [31:0]               write_data,
  input  logic                      write_commit,
  input  logic                      write_rollback,
  output logic [FIFO_ADDR_BITS-1:0] frame_slot,
  output logic                      frame_overflow,
  input  logic                      slot_write_valid,
  input  logic [PORT_BITS-1:0]      slot_write_port,
  input  logic [FIFO_ADDR_BITS-1:0] slot_write_address,
  input  logic [127:0]              slot_write_data,
  output logic                      command_stored,
  input  fifo_read_t                read_request,
  output fifo_data_t                read_data,
  input  logic                      free_valid,
  input  logic [FIFO_ADDR_BITS-1:0] free_address,
  input  bist_command_t             bist_command,
  output logic                      bist_fail
);

endmodule
