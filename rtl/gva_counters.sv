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
  output logic [31:0]              value,
  input  logic                     scan_en
);

  // Index 4*N+k is counter k of port N (FRAMES_OK, FCS, MAL, DROP), and
  // index 32+j is engine counter j in register order (HEADERS to MISSING).
  // value holds the counter read at index two cycles later.
  localparam int PORT_COUNTERS   = 4 * PORTS;
  localparam int ENGINE_COUNTERS = 8;
  localparam int COUNTERS        = PORT_COUNTERS + ENGINE_COUNTERS;
  localparam int GROUP_SIZE      = 8;
  localparam int GROUPS          = COUNTERS / GROUP_SIZE;
  localparam int MISSING_INDEX   = COUNTERS - 1;

  // ---------------------------------------------------------------------------
  // Event registers
  // ---------------------------------------------------------------------------

  // Each group of event bits is written on its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  logic [COUNTERS-1:0] event_seen;
  /* verilator lint_on MULTIDRIVEN */
  logic [31:0]         missing_seen;
  logic                clear_seen;

  // The clear is registered with the events, so that a clear and an event of
  // one cycle land together and the clear wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= clear;
    end
  end

  // Port events
  for (genvar port = 0; port < PORTS; port++) begin : g_port_events
    logic [3:0] port_event;
    logic       event_clk;

    assign port_event = {port_events[port].frame_dropped, port_events[port].frame_malformed,
                         port_events[port].frame_fcs, port_events[port].frame_ok};

    gva_clock_gate u_gate (
      .clk          (clk),
      .enable       ((port_event != '0) || (event_seen[4*port +: 4] != '0)),
      .test_enable  (scan_en),
      .gated_clk    (event_clk)
    );

    always_ff @(posedge event_clk or negedge rst_n) begin
      if (!rst_n) begin
        event_seen[4*port +: 4] <= '0;
      end else begin
        event_seen[4*port +: 4] <= port_event;
      end
    end
  end

  // Engine events
  logic [ENGINE_COUNTERS-1:0] engine_event;
  logic                       engine_clk;
  logic                       missing_clk;

  assign engine_event = {engine_events.missing_valid, engine_events.close, engine_events.complete,
                         placement_sent, engine_events.discard, engine_events.wrong_port,
                         engine_events.unknown_stream, engine_events.header};

  gva_clock_gate u_engine_gate (
    .clk          (clk),
    .enable       ((engine_event != '0) || (event_seen[PORT_COUNTERS +: ENGINE_COUNTERS] != '0)),
    .test_enable  (scan_en),
    .gated_clk    (engine_clk)
  );

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_seen[PORT_COUNTERS +: ENGINE_COUNTERS] <= '0;
    end else begin
      event_seen[PORT_COUNTERS +: ENGINE_COUNTERS] <= engine_event;
    end
  end

  // The sum is used only in the cycle after missing_valid, so it loads only then
  gva_clock_gate u_missing_gate (
    .clk          (clk),
    .enable       (engine_events.missing_valid),
    .test_enable  (scan_en),
    .gated_clk    (missing_clk)
  );

  always_ff @(posedge missing_clk or negedge rst_n) begin
    if (!rst_n) begin
      missing_seen <= '0;
    end else begin
      missing_seen <= engine_events.missing;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  logic [COUNTERS-1:0][31:0] count;

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter

    logic        counter_clk;
    logic [31:0] increment;
    logic [31:0] total;

    gva_clock_gate u_gate (
      .clk          (clk),
      .enable       (event_seen[counter] | clear_seen),
      .test_enable  (scan_en),
      .gated_clk    (counter_clk)
    );

    if (counter == MISSING_INDEX) begin : g_sum
      assign increment = missing_seen;
    end else begin : g_step
      assign increment = 32'd1;
    end

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        total <= '0;
      end else if (clear_seen) begin
        total <= '0;
      end else begin
        total <= total + increment;
      end
    end

    assign count[counter] = total;

  end

  // ---------------------------------------------------------------------------
  // Read mux
  // ---------------------------------------------------------------------------

  // Eight to one per group, then five to one; each stage is registered
  /* verilator lint_off MULTIDRIVEN */
  logic [GROUPS-1:0][31:0] group_value;
  /* verilator lint_on MULTIDRIVEN */
  logic [2:0]              group_select;
  logic                    index_known;

  // The read registers load only when their next value differs, because the
  // counters change too rarely to clock them every cycle. index_known is low
  // only in the first cycle after reset, which loads the registers without
  // reset once before any compare is made.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [31:0] selected;
    logic        group_clk;

    assign selected = count[GROUP_SIZE*group + int'(index[2:0])];

    gva_clock_gate u_gate (
      .clk          (clk),
      .enable       (!index_known || (group_value[group] != selected)),
      .test_enable  (scan_en),
      .gated_clk    (group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_value[group] <= selected;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_select <= '0;
      index_known  <= 1'b0;
    end else begin
      group_select <= index[5:3];
      index_known  <= (index < 8'(COUNTERS));
    end
  end

  logic [31:0] value_next;
  logic        value_clk;

  assign value_next = index_known ? group_value[group_select] : 32'd0;

  gva_clock_gate u_value_gate (
    .clk          (clk),
    .enable       (!index_known || (value != value_next)),
    .test_enable  (scan_en),
    .gated_clk    (value_clk)
  );

  always_ff @(posedge value_clk) begin
    value <= value_next;
  end

endmodule
