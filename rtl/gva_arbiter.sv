// =============================================================================
// gva_arbiter.sv: round robin grant of headers and host operations
// =============================================================================

module gva_arbiter
  import gva_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       core_ready,
  input  logic                       engine_enable,
  input  logic          [PORTS-1:0]  head_valid,
  input  header_t       [PORTS-1:0]  head,
  output logic          [PORTS-1:0]  pop,
  input  logic                       host_valid,
  input  host_request_t              host_request,
  input  logic                       host_cancel,
  output logic                       host_taken,
  output logic                       grant_valid,
  output logic                       grant_host,
  output logic [PORT_BITS-1:0]       grant_port,
  output header_t                    grant_header,
  output host_request_t              grant_request,
  input  logic                       scan_en
);

  // ---------------------------------------------------------------------------
  // Queue heads
  // ---------------------------------------------------------------------------

  // Heads and their valid bits are registers in the queues and are used here
  // directly, to keep the header latency. The queue registers pop, so a head
  // settles within three cycles of a grant, well inside the 8-cycle interval.
  logic [PORTS-1:0] head_seen_valid;

  assign head_seen_valid = head_valid;

  // ---------------------------------------------------------------------------
  // Grant interval
  // ---------------------------------------------------------------------------

  logic [2:0] holdoff;
  logic       slot_open;
  logic       grant_now;

  assign slot_open = core_ready & (holdoff == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= '0;
    end else if (grant_now) begin
      holdoff <= 3'(GRANT_INTERVAL - 1);
    end else if (holdoff != 3'd0) begin
      holdoff <= holdoff - 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Round robin over the ports
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0]     header_request;
  logic                 any_header;
  logic [PORT_BITS-1:0] next_port;
  logic [PORT_BITS-1:0] chosen_port;

  assign header_request = head_seen_valid & {PORTS{engine_enable}};
  assign any_header     = |header_request;

  always_comb begin
    logic                 found;
    logic [PORT_BITS-1:0] candidate;
    found       = 1'b0;
    chosen_port = next_port;
    for (int step = 0; step < PORTS; step++) begin
      candidate = next_port + PORT_BITS'(step);
      if (!found && header_request[candidate]) begin
        found       = 1'b1;
        chosen_port = candidate;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Host turn
  // ---------------------------------------------------------------------------

  // The host is served ahead of the ports, but never twice in a row while a
  // header waits, so a host request waits for at most one header grant
  logic host_request_open;
  logic last_was_host;
  logic choose_host;
  logic grant_header_now;
  logic grant_host_now;

  assign host_request_open = host_valid & ~host_cancel;
  assign choose_host       = host_request_open & (~last_was_host | ~any_header);
  assign grant_host_now    = slot_open & choose_host;
  assign grant_header_now  = slot_open & ~choose_host & any_header;
  assign grant_now         = grant_host_now | grant_header_now;

  // The grant pulses clear in the cycle after a grant, while grant_valid is
  // high. The gate also opens while rst_n is low, because a register with an
  // asynchronous reset takes it in RTL simulation only on an edge, and rst_n
  // may already be low when simulation starts.
  logic grant_clk;

  gva_clock_gate u_grant_gate (
    .clk          (clk),
    .enable       (~rst_n | grant_now | grant_valid),
    .test_enable  (scan_en),
    .gated_clk    (grant_clk)
  );

  always_ff @(posedge grant_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_port     <= '0;
      last_was_host <= 1'b0;
    end else begin
      if (grant_header_now) begin
        next_port <= chosen_port + 1'b1;
      end
      if (grant_now) begin
        last_was_host <= grant_host_now;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Grant outputs
  // ---------------------------------------------------------------------------

  always_ff @(posedge grant_clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_host  <= 1'b0;
      host_taken  <= 1'b0;
      pop         <= '0;
      grant_port  <= '0;
    end else begin
      grant_valid <= grant_now;
      grant_host  <= grant_host_now;
      host_taken  <= grant_host_now;
      pop         <= grant_header_now ? (PORTS'(1) << chosen_port) : '0;
      if (grant_header_now) begin
        grant_port <= chosen_port;
      end
    end
  end

  logic header_clk;
  logic request_clk;

  gva_clock_gate u_header_gate (
    .clk          (clk),
    .enable       (grant_header_now),
    .test_enable  (scan_en),
    .gated_clk    (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_header <= '0;
    end else begin
      grant_header <= head[chosen_port];
    end
  end

  gva_clock_gate u_request_gate (
    .clk          (clk),
    .enable       (grant_host_now),
    .test_enable  (scan_en),
    .gated_clk    (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_request <= '0;
    end else begin
      grant_request <= host_request;
    end
  end

endmodule
