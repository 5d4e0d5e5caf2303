// =============================================================================
// gva.sv: GigE Vision stream aggregator, top level
// =============================================================================

module gva
  import gva_pkg::*;
#(
  parameter int HDR_DEPTH = 1
) (
  // Clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_axil,
  input  logic        rst_axil_n,

  // MAC receive ports
  input  logic [7:0]  rx0_tdata,
  input  logic        rx0_tvalid,
  input  logic        rx0_tlast,
  input  logic        rx0_tuser,
  output logic        rx0_tready,
  input  logic [7:0]  rx1_tdata,
  input  logic        rx1_tvalid,
  input  logic        rx1_tlast,
  input  logic        rx1_tuser,
  output logic        rx1_tready,
  input  logic [7:0]  rx2_tdata,
  input  logic        rx2_tvalid,
  input  logic        rx2_tlast,
  input  logic        rx2_tuser,
  output logic        rx2_tready,
  input  logic [7:0]  rx3_tdata,
  input  logic        rx3_tvalid,
  input  logic        rx3_tlast,
  input  logic        rx3_tuser,
  output logic        rx3_tready,
  input  logic [7:0]  rx4_tdata,
  input  logic        rx4_tvalid,
  input  logic        rx4_tlast,
  input  logic        rx4_tuser,
  output logic        rx4_tready,
  input  logic [7:0]  rx5_tdata,
  input  logic        rx5_tvalid,
  input  logic        rx5_tlast,
  input  logic        rx5_tuser,
  output logic        rx5_tready,
  input  logic [7:0]  rx6_tdata,
  input  logic        rx6_tvalid,
  input  logic        rx6_tlast,
  input  logic        rx6_tuser,
  output logic        rx6_tready,
  input  logic [7:0]  rx7_tdata,
  input  logic        rx7_tvalid,
  input  logic        rx7_tlast,
  input  logic        rx7_tuser,
  output logic        rx7_tready,

  // Payload stream
  output logic [63:0] pay_tdata,
  output logic [7:0]  pay_tkeep,
  output logic        pay_tlast,
  output logic        pay_tvalid,
  input  logic        pay_tready,

  // Descriptor stream
  output logic [63:0] desc_tdata,
  output logic        desc_tlast,
  output logic        desc_tvalid,
  input  logic        desc_tready,

  // AXI4-Lite slave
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

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // ---------------------------------------------------------------------------
  // Port bundles
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0][7:0] rx_tdata;
  logic [PORTS-1:0]      rx_tvalid;
  logic [PORTS-1:0]      rx_tlast;
  logic [PORTS-1:0]      rx_tuser;
  logic [PORTS-1:0]      rx_tready;

  assign rx_tdata  = {rx7_tdata, rx6_tdata, rx5_tdata, rx4_tdata, rx3_tdata, rx2_tdata, rx1_tdata, rx0_tdata};
  assign rx_tvalid = {rx7_tvalid, rx6_tvalid, rx5_tvalid, rx4_tvalid, rx3_tvalid, rx2_tvalid, rx1_tvalid, rx0_tvalid};
  assign rx_tlast  = {rx7_tlast, rx6_tlast, rx5_tlast, rx4_tlast, rx3_tlast, rx2_tlast, rx1_tlast, rx0_tlast};
  assign rx_tuser  = {rx7_tuser, rx6_tuser, rx5_tuser, rx4_tuser, rx3_tuser, rx2_tuser, rx1_tuser, rx0_tuser};

  assign rx0_tready = rx_tready[0];
  assign rx1_tready = rx_tready[1];
  assign rx2_tready = rx_tready[2];
  assign rx3_tready = rx_tready[3];
  assign rx4_tready = rx_tready[4];
  assign rx5_tready = rx_tready[5];
  assign rx6_tready = rx_tready[6];
  assign rx7_tready = rx_tready[7];

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic bist_active;
  logic bist_rst_n;
  logic core_rst_n;
  logic axil_rst_n;
  logic axil_reset_seen;

  gva_reset_sync u_bist_reset (
    .clk            (clk),
    .rst_in_n       (rst_n),
    .hold           (1'b0),
    .test_mode      (test_mode),
    .rst_clocked_n  (bist_rst_n)
  );

  gva_reset_sync u_core_reset (
    .clk            (clk),
    .rst_in_n       (rst_n),
    .hold           (bist_active),
    .test_mode      (test_mode),
    .rst_clocked_n  (core_rst_n)
  );

  gva_reset_sync u_axil_reset (
    .clk            (clk_axil),
    .rst_in_n       (rst_axil_n),
    .hold           (1'b0),
    .test_mode      (test_mode),
    .rst_clocked_n  (axil_rst_n)
  );

  // The core learns of rst_axil_n through a synchronizer of its own that
  // takes the pin as data, two or three clk edges after the pin. The slave's
  // clocked copy clears the request only two or three clk_axil edges later,
  // so the core ignores the request before it goes.
  gva_sync_bit u_axil_reset_seen (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .d      (~rst_axil_n),
    .q      (axil_reset_seen)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------

  bist_command_t       bist_command;
  logic                bist_stage_enable;
  logic [PORTS-1:0]    fifo_bist_fail;
  logic [7:0]          table_bist_fail;

  gva_mbist u_mbist (
    .clk                (clk),
    .rst_n              (bist_rst_n),
    .mbist_en           (mbist_en),
    .bist_command       (bist_command),
    .bist_stage_enable  (bist_stage_enable),
    .fail_in            ({table_bist_fail, fifo_bist_fail}),
    .bist_active        (bist_active),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail),
    .scan_en            (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  logic                  core_ready;
  logic                  engine_enable;
  logic [PORTS-1:0]      port_enable;
  logic                  counter_clear;

  // ---------------------------------------------------------------------------
  // Receive ports
  // ---------------------------------------------------------------------------

  port_events_t [PORTS-1:0]  port_events;
  logic         [PORTS-1:0]  head_valid;
  header_t      [PORTS-1:0]  head;
  logic         [PORTS-1:0]  head_pop;

  logic                      slot_write_valid;
  logic [PORT_BITS-1:0]      slot_write_port;
  logic [FIFO_ADDR_BITS-1:0] slot_write_address;
  logic [127:0]              slot_write_data;
  logic [PORTS-1:0]          command_stored;

  fifo_read_t   [PORTS-1:0]  fifo_read;
  fifo_data_t   [PORTS-1:0]  fifo_data;
  logic         [PORTS-1:0]  fifo_free_valid;
  logic [PORTS-1:0][FIFO_ADDR_BITS-1:0] fifo_free_address;

  for (genvar port = 0; port < PORTS; port++) begin : g_port

    logic                      write_start;
    logic                      write_valid;
    logic [31:0]               write_data;
    logic                      write_commit;
    logic                      write_rollback;
    logic [FIFO_ADDR_BITS-1:0] frame_slot;
    logic                      frame_overflow;
    logic                      push;
    header_t                   push_header;
    logic                      queue_full;

    gva_rx_parser u_parser (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .core_ready      (core_ready),
      .port_enable     (port_enable[port]),
      .rx_tdata        (rx_tdata[port]),
      .rx_tvalid       (rx_tvalid[port]),
      .rx_tlast        (rx_tlast[port]),
      .rx_tuser        (rx_tuser[port]),
      .rx_tready       (rx_tready[port]),
      .write_start     (write_start),
      .write_valid     (write_valid),
      .write_data      (write_data),
      .write_commit    (write_commit),
      .write_rollback  (write_rollback),
      .frame_slot      (frame_slot),
      .frame_overflow  (frame_overflow),
      .push            (push),
      .push_header     (push_header),
      .queue_full      (queue_full),
      .events          (port_events[port]),
      .scan_en         (scan_en)
    );

    gva_payload_fifo #(
      .PORT (port)
    ) u_fifo (
      .clk                 (clk),
      .rst_n               (core_rst_n),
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
      .command_stored      (command_stored[port]),
      .read_request        (fifo_read[port]),
      .read_data           (fifo_data[port]),
      .free_valid          (fifo_free_valid[port]),
      .free_address        (fifo_free_address[port]),
      .bist_command        (bist_command),
      .bist_stage_enable   (bist_stage_enable),
      .bist_fail           (fifo_bist_fail[port]),
      .scan_en             (scan_en)
    );

    gva_header_queue #(
      .DEPTH (HDR_DEPTH)
    ) u_queue (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .push         (push),
      .push_header  (push_header),
      .full         (queue_full),
      .pop          (head_pop[port]),
      .head_valid   (head_valid[port]),
      .head         (head[port]),
      .scan_en      (scan_en)
    );

  end

  // ---------------------------------------------------------------------------
  // Arbiter and context engine
  // ---------------------------------------------------------------------------

  logic                 host_valid;
  host_request_t        host_request;
  logic                 host_cancel;
  logic                 host_taken;
  logic                 host_done;
  logic [127:0]         host_data;

  logic                 grant_valid;
  logic                 grant_host;
  logic [PORT_BITS-1:0] grant_port;
  header_t              grant_header;
  host_request_t        grant_request;

  logic                 command_valid;
  command_t             command;
  engine_events_t       engine_events;

  gva_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .core_ready     (core_ready),
    .engine_enable  (engine_enable),
    .head_valid     (head_valid),
    .head           (head),
    .pop            (head_pop),
    .host_valid     (host_valid),
    .host_request   (host_request),
    .host_cancel    (host_cancel),
    .host_taken     (host_taken),
    .grant_valid    (grant_valid),
    .grant_host     (grant_host),
    .grant_port     (grant_port),
    .grant_header   (grant_header),
    .grant_request  (grant_request),
    .scan_en        (scan_en)
  );

  gva_engine u_engine (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .bist_rst_n          (bist_rst_n),
    .core_ready          (core_ready),
    .grant_valid         (grant_valid),
    .grant_host          (grant_host),
    .grant_port          (grant_port),
    .grant_header        (grant_header),
    .grant_request       (grant_request),
    .command_valid       (command_valid),
    .command             (command),
    .slot_write_valid    (slot_write_valid),
    .slot_write_port     (slot_write_port),
    .slot_write_address  (slot_write_address),
    .slot_write_data     (slot_write_data),
    .host_done           (host_done),
    .host_data           (host_data),
    .events              (engine_events),
    .bist_command        (bist_command),
    .bist_stage_enable   (bist_stage_enable),
    .bist_fail           (table_bist_fail),
    .scan_en             (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Packer and descriptor output
  // ---------------------------------------------------------------------------

  logic        desc_valid;
  logic [63:0] desc_data;
  logic        desc_last;
  logic        desc_ready;
  logic        placement_sent;
  logic        placement_done;
  logic        segment_done;

  assign segment_done = pay_tvalid & pay_tready & pay_tlast;

  gva_packer u_packer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .command_valid    (command_valid),
    .command          (command),
    .command_stored   (command_stored),
    .fifo_read        (fifo_read),
    .fifo_data        (fifo_data),
    .free_valid       (fifo_free_valid),
    .free_address     (fifo_free_address),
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

  gva_desc_out u_desc_out (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .in_valid     (desc_valid),
    .in_data      (desc_data),
    .in_last      (desc_last),
    .in_ready     (desc_ready),
    .desc_tdata   (desc_tdata),
    .desc_tlast   (desc_tlast),
    .desc_tvalid  (desc_tvalid),
    .desc_tready  (desc_tready),
    .placement_done (placement_done),
    .segment_done (segment_done),
    .scan_en      (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Registers, counters and AXI4-Lite
  // ---------------------------------------------------------------------------

  logic        access_request;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_write_data;
  logic [3:0]  access_strobe;
  logic        access_acknowledge;
  logic [31:0] access_read_data;
  logic        access_error;
  logic [7:0]  counter_index;
  logic [31:0] counter_value;

  logic axil_response_bvalid;
  logic axil_response_rvalid;

  gva_axil_slave u_axil (
    .clk_axil            (clk_axil),
    .rst_axil_n          (axil_rst_n),
    .core_ready          (core_ready),
    .axil_awaddr         (axil_awaddr),
    .axil_awvalid        (axil_awvalid),
    .axil_awready        (axil_awready),
    .axil_wdata          (axil_wdata),
    .axil_wstrb          (axil_wstrb),
    .axil_wvalid         (axil_wvalid),
    .axil_wready         (axil_wready),
    .axil_bresp          (axil_bresp),
    .axil_bvalid         (axil_response_bvalid),
    .axil_bready         (axil_bready),
    .axil_araddr         (axil_araddr),
    .axil_arvalid        (axil_arvalid),
    .axil_arready        (axil_arready),
    .axil_rdata          (axil_rdata),
    .axil_rresp          (axil_rresp),
    .axil_rvalid         (axil_response_rvalid),
    .axil_rready         (axil_rready),
    .access_request      (access_request),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_write_data   (access_write_data),
    .access_strobe       (access_strobe),
    .access_acknowledge  (access_acknowledge),
    .access_read_data    (access_read_data),
    .access_error        (access_error),
    .scan_en             (scan_en)
  );

  // AXI4-Lite wants BVALID and RVALID low while ARESETn is low, and the slave
  // clears them only two or three clk_axil edges into the reset. The pin
  // gates them, so this path is combinational from rst_axil_n.
  assign axil_bvalid = axil_response_bvalid & rst_axil_n;
  assign axil_rvalid = axil_response_rvalid & rst_axil_n;

  gva_regs u_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .axil_reset_seen     (axil_reset_seen),
    .core_ready          (core_ready),
    .access_request      (access_request),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_write_data   (access_write_data),
    .access_strobe       (access_strobe),
    .access_acknowledge  (access_acknowledge),
    .access_read_data    (access_read_data),
    .access_error        (access_error),
    .engine_enable       (engine_enable),
    .port_enable         (port_enable),
    .counter_clear       (counter_clear),
    .host_valid          (host_valid),
    .host_request        (host_request),
    .host_cancel         (host_cancel),
    .host_taken          (host_taken),
    .host_done           (host_done),
    .host_data           (host_data),
    .counter_index       (counter_index),
    .counter_value       (counter_value),
    .scan_en             (scan_en)
  );

  gva_counters u_counters (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .clear           (counter_clear),
    .port_events     (port_events),
    .engine_events   (engine_events),
    .placement_sent  (placement_sent),
    .index           (counter_index),
    .value           (counter_value),
    .scan_en         (scan_en)
  );

endmodule
