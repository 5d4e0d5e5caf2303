// =============================================================================
// gva_axil_slave.sv: AXI4-Lite protocol in the clk_axil domain
// =============================================================================

module gva_axil_slave
  import gva_pkg::*;
(
  input  logic        clk_axil,
  input  logic        rst_axil_n,
  input  logic        core_ready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [11:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic        access_request,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_write_data,
  output logic [3:0]  access_strobe,
  input  logic        access_acknowledge,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

endmodule
