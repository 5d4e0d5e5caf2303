// =============================================================================
// gva_engine.sv: stream match, context and window bitmap pipeline
// =============================================================================

module gva_engine
  import gva_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      bist_rst_n,
  output logic                      core_ready,
  input  logic                      grant_valid,
  input  logic                      grant_host,
  input  logic [PORT_BITS-1:0]      grant_port,
  input  header_t                   grant_header,
  input  host_request_t             grant_request,
  output logic                      command_valid,
  output command_t                  command,
  output logic                      slot_write_valid,
  output logic [PORT_BITS-1:0]      slot_write_port,
  output logic [FIFO_ADDR_BITS-1:0] slot_write_address,
  output logic [127:0]              slot_write_data,
  output logic                      host_done,
  output logic [127:0]              host_data,
  output engine_events_t            events,
  input  bist_command_t             bist_command,
  input  logic                      bist_stage_enable,
  output logic [7:0]                bist_fail,
  input  logic                      scan_en
);

  // ===========================================================================
  // Slot sequence
  // ===========================================================================

  // One grant is in flight at a time. step[c] is high in cycle c after the
  // grant, and the next grant may arrive in cycle 8.
  logic       take;
  logic [7:1] step;

  assign take = grant_valid & core_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[6:1], take};
    end
  end

  grant_spacing : assert property (@(posedge clk) !(grant_valid && (|step[7:1])));

  // ===========================================================================
  // Initialization sweep
  // ===========================================================================

  logic       sweep_active;
  logic [7:0] sweep_address;
  logic       sweep_clk;

  // This gate and the lookup and pulse gates also open while rst_n is low. A
  // register with an asynchronous reset takes it in RTL simulation only on an
  // edge, and rst_n may already be low when simulation starts.
  gva_clock_gate u_sweep_gate (
    .clk          (clk),
    .enable       (~rst_n | sweep_active | ~core_ready),
    .test_enable  (scan_en),
    .gated_clk    (sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active  <= 1'b0;
      sweep_address <= '0;
      core_ready    <= 1'b0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 8'd1;
      if (&sweep_address) begin
        sweep_active <= 1'b0;
        core_ready   <= 1'b1;
      end
    end else begin
      // The gate stays closed once the core is ready
      sweep_active <= 1'b1;
    end
  end

  // ===========================================================================
  // Grant registers
  // ===========================================================================

  logic                 job_clk;
  logic                 job_host;
  logic [PORT_BITS-1:0] job_port;
  header_t              job_header;
  host_request_t        job_request;

  gva_clock_gate u_job_gate (
    .clk          (clk),
    .enable       (take),
    .test_enable  (scan_en),
    .gated_clk    (job_clk)
  );

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_host    <= 1'b0;
      job_port    <= '0;
      job_header  <= '0;
      job_request <= '0;
    end else begin
      job_host    <= grant_host;
      job_port    <= grant_port;
      job_header  <= grant_header;
      job_request <= grant_request;
    end
  end

  // Operation decode
  logic        is_header;
  logic        op_match_read;
  logic        op_match_write;
  logic        op_context_read;
  logic        op_bitmap_read;
  logic        op_stream_clear;
  logic        is_trailer;
  logic [19:0] packet_id;

  assign is_header       = ~job_host;
  assign op_match_read   = job_host & (job_request.op == OP_MATCH_READ);
  assign op_match_write  = job_host & (job_request.op == OP_MATCH_WRITE);
  assign op_context_read = job_host & (job_request.op == OP_CONTEXT_READ);
  assign op_bitmap_read  = job_host & (job_request.op == OP_BITMAP_READ);
  assign op_stream_clear = job_host & (job_request.op == OP_STREAM_CLEAR);
  assign is_trailer      = (job_header.format == FORMAT_TRAILER);
  assign packet_id       = job_header.packet_id[PACKET_ID_BITS-1:0];

  // ===========================================================================
  // Header sums taken early (cycle 1)
  // ===========================================================================

  logic        early_clk;
  logic [59:0] block_high_next;
  logic [13:0] base_forced;

  gva_clock_gate u_early_gate (
    .clk          (clk),
    .enable       (step[1]),
    .test_enable  (scan_en),
    .gated_clk    (early_clk)
  );

  always_ff @(posedge early_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_high_next <= '0;
      base_forced     <= '0;
    end else begin
      block_high_next <= job_header.block_id[63:4] + 60'd1;
      base_forced     <= packet_id[19:6] - 14'd3;
    end
  end

  // ===========================================================================
  // Table macros
  // ===========================================================================

  logic [1:0]       match_enable;
  logic [1:0]       match_write;
  logic [7:0]       match_address;
  logic [1:0][63:0] match_data;

  logic             context_lo_enable;
  logic             context_lo_write;
  logic             context_hi_enable;
  logic             context_hi_write;
  logic [7:0]       context_address;
  logic [63:0]      context_lo_write_data;
  logic [63:0]      context_hi_write_data;
  logic [63:0]      context_lo_data;
  logic [63:0]      context_hi_data;

  logic [3:0]       bitmap_enable;
  logic [3:0]       bitmap_write;
  logic [7:0]       bitmap_address;
  logic [3:0][63:0] bitmap_write_data;
  logic [3:0][63:0] bitmap_data;

  gva_table_ram u_match_ram0 (
    .clk           (clk),
    .rst_n         (bist_rst_n),
    .enable        (match_enable[0]),
    .write         (match_write[0]),
    .address       (match_address),
    .write_data    (job_request.data),
    .read_data     (match_data[0]),
    .bist_command  (bist_command),
    .stage_enable  (bist_stage_enable),
    .bist_fail     (bist_fail[0]),
    .scan_en       (scan_en)
  );

  gva_table_ram u_match_ram1 (
    .clk           (clk),
    .rst_n         (bist_rst_n),
    .enable        (match_enable[1]),
    .write         (match_write[1]),
    .address       (match_address),
    .write_data    (job_request.data),
    .read_data     (match_data[1]),
    .bist_command  (bist_command),
    .stage_enable  (bist_stage_enable),
    .bist_fail     (bist_fail[1]),
    .scan_en       (scan_en)
  );

  gva_table_ram u_ctx_ram_lo (
    .clk           (clk),
    .rst_n         (bist_rst_n),
    .enable        (context_lo_enable),
    .write         (context_lo_write),
    .address       (context_address),
    .write_data    (context_lo_write_data),
    .read_data     (context_lo_data),
    .bist_command  (bist_command),
    .stage_enable  (bist_stage_enable),
    .bist_fail     (bist_fail[2]),
    .scan_en       (scan_en)
  );

  gva_table_ram u_ctx_ram_hi (
    .clk           (clk),
    .rst_n         (bist_rst_n),
    .enable        (context_hi_enable),
    .write         (context_hi_write),
    .address       (context_address),
    .write_data    (context_hi_write_data),
    .read_data     (context_hi_data),
    .bist_command  (bist_command),
    .stage_enable  (bist_stage_enable),
    .bist_fail     (bist_fail[3]),
    .scan_en       (scan_en)
  );

  gva_table_ram u_bitmap_ram0 (
    .clk           (clk),
    .rst_n         (bist_rst_n),
    .enable        (bitmap_enable[0]),
    .write         (bitmap_write[0]),
    .address       (bitmap_address),
    .write_data    (bitmap_write_data[0]),
    .read_data     (bitmap_data[0]),
    .bist_command  (bist_command),
    .stage_enable  (bist_stage_enable),
    .bist_fail     (bist_fail[4]),
    .scan_en       (scan_en)
  );

  gva_table_ram u_bitmap_ram1 (
    .clk           (clk),
    .rst_n         (bist_rst_n),
    .enable        (bitmap_enable[1]),
    .write         (bitmap_write[1]),
    .address       (bitmap_address),
    .write_data    (bitmap_write_data[1]),
    .read_data     (bitmap_data[1]),
    .bist_command  (bist_command),
    .stage_enable  (bist_stage_enable),
    .bist_fail     (bist_fail[5]),
    .scan_en       (scan_en)
  );

  gva_table_ram u_bitmap_ram2 (
    .clk           (clk),
    .rst_n         (bist_rst_n),
    .enable        (bitmap_enable[2]),
    .write         (bitmap_write[2]),
    .address       (bitmap_address),
    .write_data    (bitmap_write_data[2]),
    .read_data     (bitmap_data[2]),
    .bist_command  (bist_command),
    .stage_enable  (bist_stage_enable),
    .bist_fail     (bist_fail[6]),
    .scan_en       (scan_en)
  );

  gva_table_ram u_bitmap_ram3 (
    .clk           (clk),
    .rst_n         (bist_rst_n),
    .enable        (bitmap_enable[3]),
    .write         (bitmap_write[3]),
    .address       (bitmap_address),
    .write_data    (bitmap_write_data[3]),
    .read_data     (bitmap_data[3]),
    .bist_command  (bist_command),
    .stage_enable  (bist_stage_enable),
    .bist_fail     (bist_fail[7]),
    .scan_en       (scan_en)
  );

  // ===========================================================================
  // Cycle 1: match read, or host match access
  // ===========================================================================

  // The sweep writes job_request.data, which is still at its reset value of
  // zero because no grant is taken before the sweep ends.
  for (genvar way = 0; way < 2; way++) begin : g_match_access
    logic way_selected;

    assign way_selected       = (job_request.way == 1'(way));
    assign match_enable[way]  = sweep_active | (step[1] & (is_header | op_match_read | (op_match_write & way_selected)));
    assign match_write[way]   = sweep_active | (step[1] & op_match_write & way_selected);
  end

  assign match_address = sweep_active ? sweep_address : (job_host ? job_request.index : job_header.hash);

  // ===========================================================================
  // Cycle 3: tag compare and context read
  // ===========================================================================

  match_entry_t         entry0;
  match_entry_t         entry1;
  logic                 hit0;
  logic                 hit1;
  logic [7:0]           entry_stream;
  logic [PORT_BITS-1:0] entry_port;
  logic [7:0]           lookup_stream;
  logic                 unused_reserved;

  assign entry0 = match_data[0];
  assign entry1 = match_data[1];

  assign hit0 = entry0.valid & (entry0.source_ip == job_header.source_ip) & (entry0.udp_port == job_header.udp_port);
  assign hit1 = entry1.valid & (entry1.source_ip == job_header.source_ip) & (entry1.udp_port == job_header.udp_port);

  assign entry_stream  = hit0 ? entry0.stream : entry1.stream;
  assign entry_port    = hit0 ? entry0.port : entry1.port;
  assign lookup_stream = job_host ? job_request.index : entry_stream;

  // Reserved entry bits are not checked
  assign unused_reserved = ^{entry0.reserved, entry1.reserved};

  logic [7:0] stream;
  logic       stream_known;
  logic       wrong_port;
  logic       match_ok;
  logic       lookup_clk;

  // Match and block check results
  gva_clock_gate u_lookup_gate (
    .clk          (clk),
    .enable       (~rst_n | step[3] | step[5]),
    .test_enable  (scan_en),
    .gated_clk    (lookup_clk)
  );

  always_ff @(posedge lookup_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream       <= '0;
      stream_known <= 1'b0;
      wrong_port   <= 1'b0;
    end else if (step[3]) begin
      stream       <= (job_host | hit0 | hit1) ? lookup_stream : 8'd0;
      stream_known <= is_header & (hit0 | hit1);
      wrong_port   <= is_header & (hit0 | hit1) & (entry_port != job_port);
    end
  end

  assign match_ok = stream_known & ~wrong_port;

  // Context access: read in cycle 3, written back in cycle 8
  logic context_read;
  logic context_lo_update;
  logic context_hi_update;

  assign context_read      = step[3] & (is_header | op_context_read);
  assign context_lo_enable = sweep_active | context_read | context_lo_update;
  assign context_lo_write  = sweep_active | context_lo_update;
  assign context_hi_enable = sweep_active | context_read | context_hi_update;
  assign context_hi_write  = sweep_active | context_hi_update;
  assign context_address   = sweep_active ? sweep_address : (step[3] ? lookup_stream : stream);

  // ===========================================================================
  // Cycle 5: block check and bitmap read
  // ===========================================================================

  context_t    context_word;
  logic        block_equal_now;
  logic        block_stale_now;
  logic [14:0] word_offset;
  logic [2:0]  shift_now;

  assign context_word = {context_hi_data, context_lo_data};

  assign block_equal_now = (context_word.block_id == job_header.block_id);

  // (C - B) mod 2^64 in 1..16 splits at bit 4: the low digits borrow or not,
  // and the high part must then equal B's or B's plus one.
  assign block_stale_now = (context_word.block_id[3:0] > job_header.block_id[3:0])
                         ? (context_word.block_id[63:4] == job_header.block_id[63:4])
                         : (context_word.block_id[63:4] == block_high_next);

  assign word_offset = {1'b0, packet_id[19:6]} - {1'b0, context_word.base};

  // Words that a forced advance moves the window by, at most 4
  assign shift_now = ((|word_offset[13:3]) | (&word_offset[2:0])) ? 3'd4 : (word_offset[2:0] - 3'd3);

  logic       block_equal;
  logic       block_stale;
  logic       id_above_last;
  logic       id_below_last;
  logic       behind_window;
  logic       beyond_window;
  logic [2:0] forced_shift;

  always_ff @(posedge lookup_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_equal   <= 1'b0;
      block_stale   <= 1'b0;
      id_above_last <= 1'b0;
      id_below_last <= 1'b0;
      behind_window <= 1'b0;
      beyond_window <= 1'b0;
      forced_shift  <= '0;
    end else if (step[5]) begin
      block_equal   <= block_equal_now;
      block_stale   <= block_stale_now;
      id_above_last <= (packet_id > context_word.last);
      id_below_last <= (packet_id < context_word.last);
      behind_window <= word_offset[14];
      beyond_window <= ~word_offset[14] & (|word_offset[13:2]);
      forced_shift  <= shift_now;
    end
  end

  // All four banks are read at the stream address
  logic       bitmap_read;
  logic [3:0] bitmap_update;

  assign bitmap_read    = step[5] & ((is_header & match_ok) | op_bitmap_read);
  assign bitmap_enable  = {4{sweep_active | bitmap_read}} | bitmap_update;
  assign bitmap_write   = {4{sweep_active}} | bitmap_update;
  assign bitmap_address = sweep_active ? sweep_address : stream;

  // ===========================================================================
  // Cycle 6: packet check and forced advance
  // ===========================================================================

  logic        open_block_now;
  logic        current_block;
  logic        close_now;
  logic        drop_now;
  logic        candidate_now;
  logic        forced_now;
  logic [13:0] base_now;
  logic [3:0]  keep_now;
  logic [19:0] last_now;
  logic        trailer_now;
  logic [19:0] received_base;
  logic        count_full_now;
  logic [20:0] missing_now;

  assign open_block_now = ~context_word.active | (~block_equal & ~block_stale);
  assign current_block  = ~open_block_now;
  assign close_now      = context_word.active & ~block_equal & ~block_stale & ~context_word.done;

  // Stale block and packet discards; all but the range check need the current block
  assign drop_now = (context_word.active & block_stale)
                  | (|job_header.packet_id[31:20])
                  | (&job_header.packet_id[19:0])
                  | (current_block & context_word.done)
                  | (current_block & context_word.trailer_seen & id_above_last)
                  | (current_block & is_trailer & id_below_last)
                  | (current_block & behind_window);

  assign candidate_now = is_header & match_ok & ~drop_now;

  assign forced_now = open_block_now ? (|packet_id[19:8]) : beyond_window;
  assign base_now   = forced_now ? base_forced : (open_block_now ? 14'd0 : context_word.base);

  // Words kept in the window: none for a new block, the overlap after a forced advance
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      keep_now[bank] = is_header & current_block
                     & (~beyond_window | ({1'b0, 2'(bank - context_word.base[1:0])} >= forced_shift));
    end
  end

  assign last_now      = (is_trailer | open_block_now | id_above_last) ? packet_id : context_word.last;
  assign trailer_now   = (current_block & context_word.trailer_seen) | is_trailer;
  assign received_base = open_block_now ? 20'd0 : context_word.received;

  // Packets are counted once each and none above LAST is kept once the
  // trailer is in, so the block is whole when the count reaches LAST + 1. A
  // forced advance leaves its holes in the count, and such a block is closed.
  assign count_full_now = (received_base == last_now);

  assign missing_now = ((context_word.received == 20'd0) & ~context_word.trailer_seen)
                     ? 21'd0
                     : ({1'b0, context_word.last} + 21'd1 - {1'b0, context_word.received});

  logic        check_clk;
  logic        open_block;
  logic        close_block;
  logic        candidate;
  logic [3:0]  keep;
  logic [13:0] base;
  logic [11:0] base_high_next;
  logic [19:0] last_next;
  logic        trailer_next;
  logic [19:0] received_next;
  logic        count_full;
  logic [20:0] missing;
  logic [63:0] bit_mask;
  logic [3:0]  bit_bank;

  gva_clock_gate u_check_gate (
    .clk          (clk),
    .enable       (step[6]),
    .test_enable  (scan_en),
    .gated_clk    (check_clk)
  );

  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_block     <= 1'b0;
      close_block    <= 1'b0;
      candidate      <= 1'b0;
      keep           <= '0;
      base           <= '0;
      base_high_next <= '0;
      last_next      <= '0;
      trailer_next   <= 1'b0;
      received_next  <= '0;
      count_full     <= 1'b0;
      missing        <= '0;
      bit_mask       <= '0;
      bit_bank       <= '0;
    end else begin
      open_block     <= is_header & match_ok & open_block_now;
      close_block    <= is_header & match_ok & close_now;
      candidate      <= candidate_now;
      keep           <= keep_now;
      base           <= base_now;
      base_high_next <= base_now[13:2] + 12'd1;
      last_next      <= last_now;
      trailer_next   <= trailer_now;
      received_next  <= received_base + 20'd1;
      count_full     <= count_full_now;
      missing        <= missing_now;
      bit_mask       <= 64'd1 << packet_id[5:0];
      bit_bank       <= candidate_now ? (4'd1 << packet_id[7:6]) : 4'd0;
    end
  end

  // ===========================================================================
  // Cycle 7: bitmap update, window advance and completion
  // ===========================================================================

  logic       duplicate;
  logic [3:0] leave;
  logic [2:0] advance;

  gva_engine_window u_window (
    .stored_words    (bitmap_data),
    .keep            (keep),
    .bit_mask        (bit_mask),
    .bit_bank        (bit_bank),
    .base_bank       (base[1:0]),
    .duplicate       (duplicate),
    .leave           (leave),
    .advance         (advance)
  );

  logic        accept;
  logic        complete;
  logic [2:0]  base_low_sum;
  logic [13:0] base_advanced;
  logic [3:0]  leaving;
  logic [63:0] context_next;

  assign accept   = candidate & ~duplicate;
  assign complete = accept & trailer_next & count_full;
  assign leaving  = leave & {4{accept}};

  assign base_low_sum  = {1'b0, base[1:0]} + advance;
  assign base_advanced = {(base_low_sum[2] ? base_high_next : base[13:2]), base_low_sum[1:0]};

  // Low half of the written context (ACTIVE, TRAILER, DONE, BASE, LAST,
  // RECEIVED); a discarded header writes only the block that it opened
  assign context_next = {~job_host,
                         accept & trailer_next,
                         complete,
                         7'd0,
                         (accept ? base_advanced : 14'd0),
                         (accept ? last_next : 20'd0),
                         (accept ? received_next : 20'd0)};

  // Result, written context and write-back masks
  logic        result_clk;
  result_t     result;
  logic [63:0] context_lo_next;
  logic        block_from_header;
  logic [3:0]  keep_final;
  logic [3:0]  set_final;

  gva_clock_gate u_result_gate (
    .clk          (clk),
    .enable       (step[7]),
    .test_enable  (scan_en),
    .gated_clk    (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result            <= '0;
      context_lo_next   <= '0;
      block_from_header <= 1'b0;
      keep_final        <= '0;
      set_final         <= '0;
    end else begin
      result.accept       <= accept;
      result.complete     <= complete;
      result.close        <= close_block;
      result.received     <= accept ? received_next : (match_ok ? received_base : 20'd0);
      result.stream       <= stream;
      result.missing      <= close_block ? {11'd0, missing} : 32'd0;
      result.closed_block <= close_block ? context_word.block_id : 64'd0;
      context_lo_next     <= context_next;
      block_from_header   <= open_block;
      keep_final          <= keep & ~leaving;
      set_final           <= bit_bank & ~leaving & {4{accept}};
    end
  end

  // Host read data
  logic         host_clk;
  logic [127:0] host_read_data;

  always_comb begin
    host_read_data = '0;
    if (op_match_read) begin
      host_read_data[63:0] = match_data[job_request.way];
    end
    if (op_context_read) begin
      host_read_data = context_word;
    end
    if (op_bitmap_read) begin
      host_read_data[63:0] = bitmap_data[job_request.bank];
    end
  end

  gva_clock_gate u_host_gate (
    .clk          (clk),
    .enable       (step[7] & job_host),
    .test_enable  (scan_en),
    .gated_clk    (host_clk)
  );

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_data <= '0;
    end else begin
      host_data <= host_read_data;
    end
  end

  // Pulses and write enables of cycle 8
  logic event_header;
  logic event_unknown;
  logic event_wrong_port;
  logic event_discard;
  logic event_complete;
  logic event_close;
  logic pulse_clk;

  // Every pulse is a term of step[7], and a header or host job raises
  // command_valid or host_done, so the gate stays open one cycle more to
  // clear them
  gva_clock_gate u_pulse_gate (
    .clk          (clk),
    .enable       (~rst_n | step[7] | command_valid | host_done),
    .test_enable  (scan_en),
    .gated_clk    (pulse_clk)
  );

  always_ff @(posedge pulse_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid         <= 1'b0;
      host_done             <= 1'b0;
      event_header          <= 1'b0;
      event_unknown         <= 1'b0;
      event_wrong_port      <= 1'b0;
      event_discard         <= 1'b0;
      event_complete        <= 1'b0;
      event_close           <= 1'b0;
      context_lo_update     <= 1'b0;
      context_hi_update     <= 1'b0;
      bitmap_update         <= '0;
    end else begin
      command_valid         <= step[7] & is_header;
      host_done             <= step[7] & job_host;
      event_header          <= step[7] & is_header;
      event_unknown         <= step[7] & is_header & ~stream_known;
      event_wrong_port      <= step[7] & wrong_port;
      event_discard         <= step[7] & is_header & ~accept;
      event_complete        <= step[7] & complete;
      event_close           <= step[7] & close_block;
      context_lo_update     <= step[7] & (open_block | accept | op_stream_clear);
      context_hi_update     <= step[7] & (open_block | op_stream_clear);
      for (int bank = 0; bank < 4; bank++) begin
        bitmap_update[bank] <= step[7] & (open_block | op_stream_clear
                                          | (accept & (bit_bank[bank] | leave[bank] | ~keep[bank])));
      end
    end
  end

  assign events.header         = event_header;
  assign events.unknown_stream = event_unknown;
  assign events.wrong_port     = event_wrong_port;
  assign events.discard        = event_discard;
  assign events.complete       = event_complete;
  assign events.close          = event_close;
  assign events.missing_valid  = event_close;
  assign events.missing        = result.missing;

  // ===========================================================================
  // Cycle 8: write-back and result
  // ===========================================================================

  // The read registers of the context and bitmap macros still hold the words
  // read in cycles 3 and 5, since no other access reaches these macros before
  // the write-back. The write data is therefore built from them here instead
  // of from a second copy.
  assign context_lo_write_data = context_lo_next;
  assign context_hi_write_data = job_header.block_id & {64{block_from_header}};

  for (genvar bank = 0; bank < 4; bank++) begin : g_bitmap_write
    assign bitmap_write_data[bank] = (bitmap_data[bank] & {64{keep_final[bank]}})
                                   | (bit_mask & {64{set_final[bank]}});
  end

  assign command.port   = job_port;
  assign command.header = job_header;
  assign command.result = result;

  assign slot_write_valid   = command_valid;
  assign slot_write_port    = job_port;
  assign slot_write_address = job_header.slot;
  assign slot_write_data    = result_words(result);

endmodule
