// =============================================================================
// gva_packer.sv: segment scheduler, read-ahead and 64-bit packing
// =============================================================================

module gva_packer
  import gva_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  command_valid,
  input  command_t                              command,
  input  logic       [PORTS-1:0]                command_stored,
  output fifo_read_t [PORTS-1:0]                fifo_read,
  input  fifo_data_t [PORTS-1:0]                fifo_data,
  output logic       [PORTS-1:0]                free_valid,
  output logic       [PORTS-1:0][FIFO_ADDR_BITS-1:0] free_address,
  output logic [63:0]                           pay_tdata,
  output logic [7:0]                            pay_tkeep,
  output logic                                  pay_tlast,
  output logic                                  pay_tvalid,
  input  logic                                  pay_tready,
  output logic                                  desc_valid,
  output logic [63:0]                           desc_data,
  output logic                                  desc_last,
  input  logic                                  desc_ready,
  output logic                                  placement_sent
);

endmodule
