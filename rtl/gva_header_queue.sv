// =============================================================================
// gva_header_queue.sv: per-port parsed header queue
// =============================================================================

module gva_header_queue
  import gva_pkg::*;
#(
  parameter int DEPTH = 2
) (
  input  logic    clk,
  input  logic    rst_n,
  input  logic    push,
  input  header_t push_header,
  output logic    full,
  input  logic    pop,
  output logic    head_valid,
  output header_t head,
  input  logic    scan_en
);

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------

  // pop crosses the die from the arbiter, so it is registered here before it
  // steers the entries
  logic pop_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_seen <= 1'b0;
    end else begin
      pop_seen <= pop;
    end
  end

  // Entries fill from index 0, which is the head, so occupied is a thermometer
  // code and a pop moves every entry down by one
  logic [DEPTH-1:0] occupied;
  logic             take;
  logic             store;

  assign take  = pop_seen & occupied[0];
  assign store = push & (~occupied[DEPTH-1] | take);

  header_t [DEPTH-1:0] entry;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry

    logic    above;
    logic    below;
    logic    shift_down;
    logic    fill;
    logic    load;
    logic    entry_clk;
    header_t entry_next;

    if (index + 1 < DEPTH) begin : g_above
      assign above      = occupied[index+1];
      assign entry_next = shift_down ? entry[index+1] : push_header;
    end else begin : g_top
      assign above      = 1'b0;
      assign entry_next = push_header;
    end

    if (index > 0) begin : g_below
      assign below = occupied[index-1];
    end else begin : g_bottom
      assign below = 1'b1;
    end

    // New entry goes to the first free place after this cycle's pop
    assign shift_down = take & above;
    assign fill       = store & (take ? (occupied[index] & ~above) : (~occupied[index] & below));
    assign load       = shift_down | fill;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        occupied[index] <= 1'b0;
      end else if (store && !take) begin
        occupied[index] <= below;
      end else if (take && !store) begin
        occupied[index] <= above;
      end
    end

    gva_clock_gate u_entry_gate (
      .clk          (clk),
      .enable       (load),
      .test_enable  (scan_en),
      .gated_clk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry[index] <= '0;
      end else begin
        entry[index] <= entry_next;
      end
    end

  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign full       = occupied[DEPTH-1];
  assign head_valid = occupied[0];
  assign head       = entry[0];

endmodule
