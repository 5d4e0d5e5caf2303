// =============================================================================
// gva_rx_parser.sv: MAC frame checks and GVSP header extraction
// =============================================================================

module gva_rx_parser
  import gva_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      core_ready,
  input  logic                      port_enable,
  input  logic [7:0]                rx_tdata,
  input  logic                      rx_tvalid,
  input  logic                      rx_tlast,
  input  logic                      rx_tuser,
  output logic                      rx_tready,
  output logic                      write_start,
  output logic                      write_valid,
  output logic [31:0]               write_data,
  output logic                      write_commit,
  output logic                      write_rollback,
  input  logic [FIFO_ADDR_BITS-1:0] frame_slot,
  input  logic                      frame_overflow,
  output logic                      push,
  output header_t                   push_header,
  input  logic                      queue_full,
  output port_events_t              events
);

endmodule
