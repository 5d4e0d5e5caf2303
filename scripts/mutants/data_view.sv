// =============================================================================
// data_view.sv: FIFO read data seen only while a count is given
// =============================================================================

module gva_data_mask
  import gva_pkg::*;
#(
  parameter bit MASK = 1'b1
) (
  input  fifo_data_t data_in,
  output fifo_data_t data_out
);

  always_comb begin
    data_out = data_in;
    if (MASK && (data_in.count == 2'd0)) begin
      data_out.first  = '0;
      data_out.second = '0;
    end
  end

endmodule

// -----------------------------------------------------------------------------
// Payload FIFO with masked read data
// -----------------------------------------------------------------------------

module gva_fifo_view
  import gva_pkg::*;
#(
  parameter int PORT = 5
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      bist_rst_n,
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
  input  logic                      bist_stage_enable,
  output logic                      bist_fail,
  input  logic                      scan_en
);

  fifo_data_t fifo_data;

  gva_payload_fifo #(
    .PORT (PORT)
  ) u_fifo (
    .clk                 (clk),
    .rst_n               (rst_n),
    .bist_rst_n          (bist_rst_n),
    .write_start         (write_start),
    .write_valid         (write_valid),
    .write_data          (write_data),
    .write_commit        (write_commit),
    .write_rollback      (write_rollback),
    .frame_slot          (frame_slot),
    .frame_overflow      (frame_overflow),
    .slot_write_valid    (slot_write_valid),
    .slot_write_port     (slot_write_port),
    .slot_write_address  (slot_write_address),
    .slot_write_data     (slot_write_data),
    .command_stored      (command_stored),
    .read_request        (read_request),
    .read_data           (fifo_data),
    .free_valid          (free_valid),
    .free_address        (free_address),
    .bist_command        (bist_command),
    .bist_stage_enable   (bist_stage_enable),
    .bist_fail           (bist_fail),
    .scan_en             (scan_en)
  );

  gva_data_mask u_mask (
    .data_in   (fifo_data),
    .data_out  (read_data)
  );

endmodule

// -----------------------------------------------------------------------------
// Packer with one port's read data masked or not
// -----------------------------------------------------------------------------

module gva_packer_view
  import gva_pkg::*;
#(
  parameter int PORT = 5,
  parameter bit MASK = 1'b1
) (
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
  input  logic                                  placement_done,
  output logic                                  placement_sent,
  input  logic                                  scan_en
);

  fifo_data_t             masked_data;
  fifo_data_t [PORTS-1:0] seen_data;

  gva_data_mask #(
    .MASK (MASK)
  ) u_mask (
    .data_in   (fifo_data[PORT]),
    .data_out  (masked_data)
  );

  always_comb begin
    seen_data       = fifo_data;
    seen_data[PORT] = masked_data;
  end

  gva_packer u_packer (
    .clk              (clk),
    .rst_n            (rst_n),
    .command_valid    (command_valid),
    .command          (command),
    .command_stored   (command_stored),
    .fifo_read        (fifo_read),
    .fifo_data        (seen_data),
    .free_valid       (free_valid),
    .free_address     (free_address),
    .pay_tdata        (pay_tdata),
    .pay_tkeep        (pay_tkeep),
    .pay_tlast        (pay_tlast),
    .pay_tvalid       (pay_tvalid),
    .pay_tready       (pay_tready),
    .desc_valid       (desc_valid),
    .desc_data        (desc_data),
    .desc_last        (desc_last),
    .desc_ready       (desc_ready),
    .placement_done   (placement_done),
    .placement_sent   (placement_sent),
    .scan_en          (scan_en)
  );

endmodule
