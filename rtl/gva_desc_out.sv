// =============================================================================
// gva_desc_out.sv: descriptor FIFO and output skid buffer
// =============================================================================

module gva_desc_out
  import gva_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_last,
  output logic        in_ready,
  output logic [63:0] desc_tdata,
  output logic        desc_tlast,
  output logic        desc_tvalid,
  input  logic        desc_tready,
  output logic        placement_done,
  input  logic        segment_done,
  input  logic        scan_en
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  // ---------------------------------------------------------------------------
  // Beat store
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0][64:0] store;
  logic [INDEX_BITS-1:0]  write_index;
  logic [INDEX_BITS-1:0]  read_index;
  logic [INDEX_BITS:0]    count;
  logic                   empty;
  logic                   store_push;
  logic                   store_pop;

  logic                   stage_ready;
  logic                   stage_valid;
  logic [64:0]            stage_beat;

  assign empty    = (count == '0);
  assign in_ready = (count != (INDEX_BITS + 1)'(DEPTH));

  // An empty store passes the beat straight to the skid buffer
  assign stage_valid = !empty || in_valid;
  assign stage_beat  = empty ? {in_last, in_data} : store[read_index];
  assign store_pop   = !empty && stage_ready;
  assign store_push  = in_valid && in_ready && !(empty && stage_ready);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_store
    logic entry_clk;

    gva_clock_gate u_gate (
      .clk          (clk),
      .enable       (store_push && (write_index == INDEX_BITS'(entry))),
      .test_enable  (scan_en),
      .gated_clk    (entry_clk)
    );

    logic [64:0] entry_beat;

    always_ff @(posedge entry_clk) begin
      entry_beat <= {in_last, in_data};
    end

    assign store[entry] = entry_beat;
  end

  // The gate also opens while rst_n is low, because a register with an
  // asynchronous reset takes it in RTL simulation only on an edge, and rst_n
  // may already be low when simulation starts
  logic index_clk;

  gva_clock_gate u_index_gate (
    .clk          (clk),
    .enable       (!rst_n || store_push || store_pop),
    .test_enable  (scan_en),
    .gated_clk    (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (store_push) begin
        write_index <= write_index + 1'b1;
      end
      if (store_pop) begin
        read_index <= read_index + 1'b1;
      end
      count <= count + (INDEX_BITS + 1)'(store_push) - (INDEX_BITS + 1)'(store_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Placements leaving the block
  // ---------------------------------------------------------------------------

  logic first_beat;
  logic placement_open;
  logic beat_taken;
  logic beat_placement;
  logic placement_left;

  assign beat_taken     = desc_tvalid && desc_tready;
  assign beat_placement = first_beat ? (desc_tdata[63:60] == DESC_PLACEMENT) : placement_open;
  assign placement_left = beat_taken && desc_tlast && beat_placement;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_beat     <= 1'b1;
      placement_open <= 1'b0;
      placement_done <= 1'b0;
    end else begin
      placement_done <= placement_left;
      if (beat_taken) begin
        first_beat     <= desc_tlast;
        placement_open <= beat_placement;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Event release
  // ---------------------------------------------------------------------------

  // A placement is counted once its first beat leaves the store for the
  // output stage, and uncounted when its pay_tlast is accepted. An event waits
  // at the head of the output stage until the count is zero. The count is
  // registered to keep pay_tready out of the output enables, which costs one
  // cycle per release. It cannot miss a placement ahead of the event, because
  // that placement's second beat leaves the store at least one cycle after
  // its first.
  localparam int PLACEMENTS_MAX = 7;

  logic        skid_valid;
  logic [64:0] skid_beat;
  logic        output_open;
  logic [64:0] next_beat;
  logic        next_first;
  logic        next_event;
  logic        stage_taken;
  logic        stage_first;
  logic        placement_staged;
  logic [3:0]  placements_open;
  logic        release_held;

  assign stage_taken      = stage_valid && stage_ready;
  assign placement_staged = stage_taken && stage_first && (stage_beat[63:60] == DESC_PLACEMENT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first     <= 1'b1;
      placements_open <= '0;
    end else begin
      if (stage_taken) begin
        stage_first <= stage_beat[64];
      end
      placements_open <= placements_open + 4'(placement_staged) - 4'(segment_done);
    end
  end

  assign next_beat    = skid_valid ? skid_beat : stage_beat;
  assign next_event   = next_first && (skid_valid || stage_valid) && (next_beat[63:60] != DESC_PLACEMENT);
  assign release_held = next_event && (placements_open != '0);

  // ---------------------------------------------------------------------------
  // Output skid buffer
  // ---------------------------------------------------------------------------

  logic        output_clk;
  logic        skid_clk;
  logic        output_load;
  logic        skid_load;

  assign stage_ready = !skid_valid;
  assign output_open = desc_tready || !desc_tvalid;
  assign output_load = output_open && !release_held && (skid_valid || stage_valid);
  assign skid_load   = (!output_open || release_held) && stage_valid && !skid_valid;

  gva_clock_gate u_output_gate (
    .clk          (clk),
    .enable       (output_load),
    .test_enable  (scan_en),
    .gated_clk    (output_clk)
  );

  gva_clock_gate u_skid_gate (
    .clk          (clk),
    .enable       (skid_load),
    .test_enable  (scan_en),
    .gated_clk    (skid_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_tlast <= 1'b0;
      desc_tdata <= '0;
    end else begin
      {desc_tlast, desc_tdata} <= next_beat;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_beat <= stage_beat;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_tvalid <= 1'b0;
      skid_valid  <= 1'b0;
      next_first  <= 1'b1;
    end else begin
      if (output_load) begin
        next_first <= next_beat[64];
      end
      if (output_open) begin
        desc_tvalid <= output_load;
        skid_valid  <= skid_load || (skid_valid && !output_load);
      end else if (stage_valid && !skid_valid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Picked placements are bounded by the packer's segment queue (4), its
  // active segment and the two payload output registers
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!checking)
    !(segment_done && (placements_open == '0)))
    else $error("desc_out: pay_tlast accepted with no placement counted");

  assert property (@(posedge clk) disable iff (!checking)
    (placements_open <= 4'(PLACEMENTS_MAX)))
    else $error("desc_out: placement count above its bound");

endmodule
