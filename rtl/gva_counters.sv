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

  // The clear is registered with the events, so that a clear and an event of
  // one cycle land together and the clear wins
  logic [COUNTERS-1:0] event_seen;
  logic [31:0]         missing_seen;
  logic                clear_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_seen   <= '0;
      missing_seen <= '0;
      clear_seen   <= 1'b0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        event_seen[4*port]     <= port_events[port].frame_ok;
        event_seen[4*port + 1] <= port_events[port].frame_fcs;
        event_seen[4*port + 2] <= port_events[port].frame_malformed;
        event_seen[4*port + 3] <= port_events[port].frame_dropped;
      end
      event_seen[PORT_COUNTERS]     <= engine_events.header;
      event_seen[PORT_COUNTERS + 1] <= engine_events.unknown_stream;
      event_seen[PORT_COUNTERS + 2] <= engine_events.wrong_port;
      event_seen[PORT_COUNTERS + 3] <= engine_events.discard;
      event_seen[PORT_COUNTERS + 4] <= placement_sent;
      event_seen[PORT_COUNTERS + 5] <= engine_events.complete;
      event_seen[PORT_COUNTERS + 6] <= engine_events.close;
      event_seen[PORT_COUNTERS + 7] <= engine_events.missing_valid;
      missing_seen                  <= engine_events.missing;
      clear_seen                    <= clear;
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
  logic [GROUPS-1:0][31:0] group_value;
  logic [2:0]              group_select;
  logic                    index_known;

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_value[group] <= count[GROUP_SIZE*group + int'(index[2:0])];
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

  always_ff @(posedge clk) begin
    if (index_known) begin
      value <= group_value[group_select];
    end else begin
      value <= '0;
    end
  end

endmodule
