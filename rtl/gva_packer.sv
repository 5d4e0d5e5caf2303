// =============================================================================
// gva_packer.sv: segment scheduler, read-ahead and 64-bit packing
// =============================================================================

module gva_packer
  import gva_pkg::*;
#(
  parameter int RING_WORDS  = 32,
  parameter int START_WORDS = 16,
  parameter int QUEUE_DEPTH = 4
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  command_valid,
  input  command_t                              command,
  input  logic       [PORTS-1:0]                command_stored,
  // Each port's slice is written on that port's own gated clock
  /* verilator lint_off MULTIDRIVEN */
  output fifo_read_t [PORTS-1:0]                fifo_read,
  /* verilator lint_on MULTIDRIVEN */
  input  fifo_data_t [PORTS-1:0]                fifo_data,
  /* verilator lint_off MULTIDRIVEN */
  output logic       [PORTS-1:0]                free_valid,
  output logic       [PORTS-1:0][FIFO_ADDR_BITS-1:0] free_address,
  /* verilator lint_on MULTIDRIVEN */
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

  localparam int RING_BITS          = $clog2(RING_WORDS);
  localparam int QUEUE_BITS         = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS         = 7;
  localparam int SEGMENT_INDEX_BITS = LENGTH_BITS - $clog2(SEGMENT_BYTES);
  localparam int OLDER              = 0;
  localparam int NEWER              = 1;

  typedef logic [FIFO_ADDR_BITS-1:0] address_t;
  typedef logic [RING_BITS:0]        ring_pointer_t;
  typedef logic [COUNT_BITS-1:0]     count_t;
  typedef logic [SEGMENT_INDEX_BITS-1:0] segment_index_t;

  typedef struct packed {
    logic [STREAM_BITS-1:0]    stream;
    logic [PACKET_ID_BITS-1:0] packet_id;
    logic [63:0]               block_id;
    logic [LENGTH_BITS-1:0]    length;
    logic                      complete;
    logic [PACKET_ID_BITS-1:0] received;
    address_t                  payload_address;
  } packet_t;

  typedef struct packed {
    logic [6:0] words;
    logic [5:0] beats;
    logic [7:0] keep;
  } segment_t;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0]      stored_pulse;
  logic [PORTS-1:0][1:0] arrived;
  logic [PORTS-1:0]      arriving;
  logic                  input_load;
  logic                  input_clk;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      arriving[port] = (fifo_data[port].count != 2'd0);
    end
  end

  assign input_load = (command_stored != '0) || (stored_pulse != '0) || (arriving != '0) || (arrived != '0);

  gva_clock_gate u_input_gate (
    .clk          (clk),
    .enable       (input_load),
    .test_enable  (scan_en),
    .gated_clk    (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_pulse <= '0;
      arrived      <= '0;
    end else begin
      stored_pulse <= command_stored;
      for (int port = 0; port < PORTS; port++) begin
        arrived[port] <= fifo_data[port].count;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      placement_sent <= 1'b0;
    end else begin
      placement_sent <= placement_done;
    end
  end

  // ---------------------------------------------------------------------------
  // Declarations shared by the stages
  // ---------------------------------------------------------------------------

  // Each port's slice is written on that port's own gated clock
  /* verilator lint_off MULTIDRIVEN */
  logic [PORTS-1:0][COUNT_BITS-1:0] stored_count;
  logic [PORTS-1:0]                 skip_stored;
  address_t [PORTS-1:0]             head_address;
  count_t [PORTS-1:0]               outstanding;
  logic [PORTS-1:0]                 active;
  logic [PORTS-1:0]                 needs_load;
  segment_index_t [PORTS-1:0]       segment_index;
  /* verilator lint_on MULTIDRIVEN */
  count_t [PORTS-1:0]               outstanding_next;
  packet_t [PORTS-1:0]              packet;
  logic [PORTS-1:0]                 port_busy;
  fifo_read_t [PORTS-1:0]           request;

  logic                             stage_free;
  logic                             stage_load;
  logic [3:0][64:0]                 stage_new;
  logic [2:0]                       stage_new_count;

  logic                             out_active;
  logic                             segment_clk;
  logic                             ring_clk;

  // ---------------------------------------------------------------------------
  // Slot fetch for stored commands
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    SLOT_IDLE,
    SLOT_FETCH,
    SLOT_READY
  } slot_state_e;

  slot_state_e          slot_state;
  logic [PORT_BITS-1:0] slot_port;
  logic [2:0]           slot_grants;
  logic [3:0]           slot_arrived;
  logic [PORT_BITS-1:0] slot_start;
  logic [7:0][31:0]     slot_buffer;
  logic [63:0]          slot_lane;
  logic [PORTS-1:0]     slot_candidate;
  logic                 slot_found;
  logic [PORT_BITS-1:0] slot_choice;
  logic [1:0]           slot_count;
  logic                 slot_decoded;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      slot_candidate[port] = (stored_count[port] != '0) && !port_busy[port] && (outstanding[port] == '0);
    end
  end

  always_comb begin
    slot_found  = 1'b0;
    slot_choice = slot_start;
    for (int step = PORTS - 1; step >= 0; step--) begin
      if (slot_candidate[PORT_BITS'(slot_start + PORT_BITS'(step))]) begin
        slot_found  = 1'b1;
        slot_choice = PORT_BITS'(slot_start + PORT_BITS'(step));
      end
    end
  end

  assign slot_count = (slot_state == SLOT_FETCH) ? arrived[slot_port] : 2'd0;

  // Slot logic
  //
  // The slot, segment, ring, send, stage and port gates also open while rst_n is
  // low. A register with an asynchronous reset takes it in RTL simulation only
  // on an edge, and rst_n may already be low when simulation starts.
  logic slot_load;
  logic slot_clk;

  assign slot_load = !rst_n || (slot_state != SLOT_IDLE) || (stored_count != '0);

  gva_clock_gate u_slot_gate (
    .clk          (clk),
    .enable       (slot_load),
    .test_enable  (scan_en),
    .gated_clk    (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_lane <= '0;
    end else begin
      slot_lane <= {fifo_data[slot_port].second, fifo_data[slot_port].first};
    end
  end

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state   <= SLOT_IDLE;
      slot_port    <= '0;
      slot_grants  <= '0;
      slot_arrived <= '0;
      slot_start   <= '0;
    end else begin
      case (slot_state)
        SLOT_IDLE: begin
          if (slot_found) begin
            slot_state   <= SLOT_FETCH;
            slot_port    <= slot_choice;
            slot_start   <= slot_choice + 1'b1;
            slot_grants  <= '0;
            slot_arrived <= '0;
          end
        end
        SLOT_FETCH: begin
          if (slot_grants != 3'd4) begin
            slot_grants <= slot_grants + 1'b1;
          end
          slot_arrived <= slot_arrived + 4'(slot_count);
          if (slot_arrived + 4'(slot_count) == 4'd8) begin
            slot_state <= SLOT_READY;
          end
        end
        default: begin
          if (slot_decoded) begin
            slot_state <= SLOT_IDLE;
          end
        end
      endcase
    end
  end

  for (genvar word = 0; word < SLOT_WORDS; word++) begin : g_slot_word
    logic write_first;
    logic write_second;
    logic word_clk;

    assign write_first  = (slot_count != 2'd0) && (slot_arrived[2:0] == 3'(word));
    assign write_second = (slot_count == 2'd2) && (3'(slot_arrived[2:0] + 3'd1) == 3'(word));

    gva_clock_gate u_gate (
      .clk          (clk),
      .enable       (write_first || write_second),
      .test_enable  (scan_en),
      .gated_clk    (word_clk)
    );

    logic [31:0] word_data;

    always_ff @(posedge word_clk) begin
      word_data <= write_first ? slot_lane[31:0] : slot_lane[63:32];
    end

    assign slot_buffer[word] = word_data;
  end

  // ---------------------------------------------------------------------------
  // Command decode: bypass or stored slot
  // ---------------------------------------------------------------------------

  logic                      bypass_ok;
  logic                      decode_valid;
  logic                      decode_go;
  logic                      decode_bypass;
  logic [PORT_BITS-1:0]      decode_port;
  result_t                   decode_result;
  logic [LENGTH_BITS-1:0]    decode_length;
  logic [63:0]               decode_block;
  logic [31:0]               decode_packet;
  address_t                  decode_slot;
  logic [8:0]                decode_words;
  address_t                  decode_payload;
  address_t                  decode_end;
  logic                      decode_has_payload;
  logic                      decode_close;
  logic                      decode_complete;
  logic [PORT_BITS-1:0]      command_port;

  assign command_port = command.port;
  assign bypass_ok    = command_valid && (slot_state != SLOT_READY) && (stored_count[command_port] == '0)
                      && !stored_pulse[command_port] && !skip_stored[command_port] && !port_busy[command_port];

  assign decode_bypass = (slot_state != SLOT_READY);
  assign decode_valid  = (slot_state == SLOT_READY) || bypass_ok;

  always_comb begin
    if (decode_bypass) begin
      decode_port   = command_port;
      decode_result = command.result;
      decode_length = command.header.length;
      decode_block  = command.header.block_id;
      decode_packet = command.header.packet_id;
      decode_slot   = command.header.slot;
    end else begin
      decode_port                 = slot_port;
      decode_result.accept        = slot_buffer[0][31];
      decode_result.complete      = slot_buffer[0][30];
      decode_result.close         = slot_buffer[0][29];
      decode_result.received      = slot_buffer[0][27:8];
      decode_result.stream        = slot_buffer[0][7:0];
      decode_result.missing       = slot_buffer[1];
      decode_result.closed_block  = {slot_buffer[2], slot_buffer[3]};
      decode_length               = slot_buffer[4][LENGTH_BITS-1:0];
      decode_block                = {slot_buffer[5], slot_buffer[6]};
      decode_packet               = slot_buffer[7];
      decode_slot                 = head_address[slot_port];
    end
  end

  assign decode_words       = 9'((12'(decode_length) + 12'd3) >> 2);
  assign decode_payload     = decode_slot + address_t'(SLOT_WORDS);
  assign decode_end         = decode_payload + decode_words;
  assign decode_has_payload = decode_result.accept && (decode_length != '0);
  assign decode_close       = decode_result.close;
  assign decode_complete    = decode_result.complete && !decode_has_payload;
  assign decode_go          = decode_valid && (stage_free || !(decode_close || decode_complete));
  assign slot_decoded       = (slot_state == SLOT_READY) && (stage_free || !(decode_close || decode_complete));

  // ---------------------------------------------------------------------------
  // Segment pick
  // ---------------------------------------------------------------------------

  logic                      select;
  logic                      select_found;
  logic [PORT_BITS-1:0]      select_port;
  logic [PORT_BITS-1:0]      pick_start;
  logic                      choice_valid;
  logic                      pick_open;
  logic [PORT_BITS-1:0]      pick_port;
  logic                      pick;
  packet_t                   pick_packet;
  segment_index_t            pick_index;
  segment_index_t            pick_index_next;
  segment_index_t            pick_left;
  logic [LENGTH_BITS-1:0]    pick_offset;
  logic [8:0]                pick_length;
  logic [6:0]                pick_words;
  logic                      pick_last;
  address_t                  pick_end;
  segment_t                  pick_segment;

  logic                      next_valid;
  logic [PORT_BITS-1:0]      next_port;
  logic [6:0]                next_words;
  logic                      next_load;
  address_t                  next_address;
  address_t                  next_end;
  logic                      transfer;

  logic [QUEUE_BITS:0]       queue_count;

  // Round robin over the ports with a packet in progress. The choice is
  // registered and its segment is built in a later cycle, which keeps the
  // priority search apart from the packet field mux and the segment sums.
  always_comb begin
    select_found = 1'b0;
    select_port  = pick_start;
    for (int step = PORTS - 1; step >= 0; step--) begin
      if (active[PORT_BITS'(pick_start + PORT_BITS'(step))]) begin
        select_found = 1'b1;
        select_port  = PORT_BITS'(pick_start + PORT_BITS'(step));
      end
    end
  end

  assign select = !choice_valid && select_found;

  // Segment scheduling clock
  logic segment_load;

  assign segment_load = !rst_n || choice_valid || (active != '0) || (queue_count != '0);

  gva_clock_gate u_segment_gate (
    .clk          (clk),
    .enable       (segment_load),
    .test_enable  (scan_en),
    .gated_clk    (segment_clk)
  );

  always_ff @(posedge segment_clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_start   <= '0;
      pick_port    <= '0;
      choice_valid <= 1'b0;
    end else begin
      if (select) begin
        pick_start   <= select_port + 1'b1;
        pick_port    <= select_port;
        choice_valid <= 1'b1;
      end else if (pick) begin
        choice_valid <= 1'b0;
      end
    end
  end

  // Segment of the chosen port
  assign pick_open = !next_valid && stage_free && !(decode_go && (decode_close || decode_complete))
                   && (queue_count != (QUEUE_BITS + 1)'(QUEUE_DEPTH));
  assign pick      = pick_open && choice_valid;

  // Segments before the last are whole, so the offset is a segment count and
  // only the upper length bits take part in the sums.
  assign pick_packet     = packet[pick_port];
  assign pick_index      = segment_index[pick_port];
  assign pick_index_next = pick_index + 1'b1;
  assign pick_left       = pick_packet.length[LENGTH_BITS-1:8] - pick_index;
  assign pick_last       = (pick_left == '0) || ((pick_left == segment_index_t'(1)) && (pick_packet.length[7:0] == '0));
  assign pick_length     = (pick_left == '0) ? {1'b0, pick_packet.length[7:0]} : 9'(SEGMENT_BYTES);
  assign pick_offset     = {pick_index, 8'd0};
  assign pick_words      = 7'((10'(pick_length) + 10'd3) >> 2);
  assign pick_end        = pick_last ? head_address[pick_port]
                                     : {pick_packet.payload_address[8:6] + pick_index_next, pick_packet.payload_address[5:0]};

  assign pick_segment.words = pick_words;
  assign pick_segment.beats = 6'((10'(pick_length) + 10'd7) >> 3);
  assign pick_segment.keep  = (pick_length[2:0] == 3'd0) ? 8'hFF : 8'((9'd1 << pick_length[2:0]) - 9'd1);

  logic next_clk;

  gva_clock_gate u_next_gate (
    .clk          (clk),
    .enable       (pick),
    .test_enable  (scan_en),
    .gated_clk    (next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_port    <= '0;
      next_words   <= '0;
      next_load    <= 1'b0;
      next_address <= '0;
      next_end     <= '0;
    end else begin
      next_port    <= pick_port;
      next_words   <= pick_words;
      next_load    <= needs_load[pick_port];
      next_address <= pick_packet.payload_address;
      next_end     <= pick_end;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else begin
      if (pick) begin
        next_valid <= 1'b1;
      end else if (transfer) begin
        next_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor stage: up to two descriptors waiting for the output FIFO
  // ---------------------------------------------------------------------------

  logic [3:0][64:0] stage;
  logic [2:0]       stage_count;
  logic             stage_push;
  logic             stage_clk;

  assign desc_valid = (stage_count != '0);
  assign desc_data  = stage[0][63:0];
  assign desc_last  = stage[0][64];
  assign stage_push = desc_valid && desc_ready;
  assign stage_free = (stage_count == '0) || ((stage_count == 3'd1) && desc_ready);

  always_comb begin
    stage_load      = 1'b0;
    stage_new       = '0;
    stage_new_count = '0;
    if (decode_go && (decode_close || decode_complete)) begin
      stage_load = 1'b1;
      if (decode_close) begin
        stage_new[0]    = {1'b0, DESC_CLOSE, decode_result.stream, 20'd0, decode_result.missing};
        stage_new[1]    = {1'b1, decode_result.closed_block};
        stage_new[2]    = {1'b0, DESC_COMPLETE, decode_result.stream, 20'd0, 32'(decode_result.received)};
        stage_new[3]    = {1'b1, decode_block};
        stage_new_count = decode_complete ? 3'd4 : 3'd2;
      end else begin
        stage_new[0]    = {1'b0, DESC_COMPLETE, decode_result.stream, 20'd0, 32'(decode_result.received)};
        stage_new[1]    = {1'b1, decode_block};
        stage_new_count = 3'd2;
      end
    end else if (pick) begin
      stage_load      = 1'b1;
      stage_new[0]    = {1'b0, DESC_PLACEMENT, pick_packet.stream, pick_length, pick_offset,
                         32'(pick_packet.packet_id)};
      stage_new[1]    = {1'b1, pick_packet.block_id};
      stage_new[2]    = {1'b0, DESC_COMPLETE, pick_packet.stream, 20'd0, 32'(pick_packet.received)};
      stage_new[3]    = {1'b1, pick_packet.block_id};
      stage_new_count = (pick_last && pick_packet.complete) ? 3'd4 : 3'd2;
    end
  end

  gva_clock_gate u_stage_gate (
    .clk          (clk),
    .enable       (!rst_n || stage_load || stage_push),
    .test_enable  (scan_en),
    .gated_clk    (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else if (stage_load) begin
      stage <= stage_new;
    end else begin
      stage <= {65'd0, stage[3:1]};
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_count <= '0;
    end else if (stage_load) begin
      stage_count <= stage_new_count;
    end else begin
      // The gate opens only for a load or a push
      stage_count <= stage_count - 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read grants and lanes
  // ---------------------------------------------------------------------------

  logic                 issue_active;
  logic [PORT_BITS-1:0] issue_port;
  logic [6:0]           issue_left;
  logic                 issue_load;
  address_t             issue_address;
  logic [1:0]           issue_credit;
  logic                 issue_done;

  ring_pointer_t        alloc_pointer;
  ring_pointer_t        alloc_next;
  ring_pointer_t        read_pointer;
  ring_pointer_t        ring_free;
  logic [1:0]           ring_emitted;

  logic [1:0][PORT_BITS-1:0] lane_port;
  logic [1:0][RING_BITS-1:0] lane_pointer;
  // Each lane is written on its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][63:0]          lane_words;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0][1:0]           lane_count;
  logic                      last_lane;
  logic                      other_lane;
  logic                      lane_ok;
  logic                      lane_choice;
  logic                      lane_reset;
  logic                      load_ok;

  // Read-ahead clock
  logic ring_load;

  assign ring_load = !rst_n || next_valid || issue_active || out_active || (arrived != '0);

  gva_clock_gate u_ring_gate (
    .clk          (clk),
    .enable       (ring_load),
    .test_enable  (scan_en),
    .gated_clk    (ring_clk)
  );

  // Free ring words are counted in a register of their own, which keeps the
  // pointer difference out of the credit path.
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_free <= ring_pointer_t'(RING_WORDS);
    end else begin
      ring_free <= ring_free - ring_pointer_t'(issue_credit) + ring_pointer_t'(ring_emitted);
    end
  end

  always_comb begin
    issue_credit = 2'd0;
    if (issue_active) begin
      if ((issue_left >= 7'd2) && (ring_free >= ring_pointer_t'(2))) begin
        issue_credit = 2'd2;
      end else if ((issue_left != '0) && (ring_free != '0)) begin
        issue_credit = 2'd1;
      end
    end
  end

  assign issue_done = !issue_active || (issue_left == 7'(issue_credit));
  assign alloc_next = alloc_pointer + ring_pointer_t'(issue_credit);

  // A segment continues the lane of the segment before it only when both come
  // from one port, because only then are its ring words contiguous with the
  // words still arriving on that lane.
  assign other_lane = !last_lane;
  assign load_ok    = !next_load || ((outstanding[next_port] == '0) && !(issue_active && (issue_port == next_port)));

  always_comb begin
    lane_ok     = 1'b0;
    lane_choice = last_lane;
    lane_reset  = 1'b0;
    if (lane_port[last_lane] == next_port) begin
      lane_ok     = load_ok;
      lane_choice = last_lane;
      lane_reset  = !issue_active && (outstanding[next_port] == '0);
    end else if ((outstanding[lane_port[other_lane]] == '0) && (outstanding[next_port] == '0)) begin
      lane_ok     = load_ok;
      lane_choice = other_lane;
      lane_reset  = 1'b1;
    end else if (!issue_active && (outstanding[lane_port[last_lane]] == '0) && (outstanding[next_port] == '0)) begin
      lane_ok     = load_ok;
      lane_choice = last_lane;
      lane_reset  = 1'b1;
    end
  end

  assign transfer = next_valid && issue_done && lane_ok;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active  <= 1'b0;
      issue_port    <= '0;
      issue_left    <= '0;
      issue_load    <= 1'b0;
      issue_address <= '0;
      alloc_pointer <= '0;
      last_lane     <= 1'b0;
      lane_port     <= '0;
    end else begin
      alloc_pointer <= alloc_next;
      if (transfer) begin
        issue_active  <= 1'b1;
        issue_port    <= next_port;
        issue_left    <= next_words;
        issue_load    <= next_load;
        issue_address <= next_address;
        last_lane     <= lane_choice;
        lane_port[lane_choice] <= next_port;
      end else begin
        issue_left <= issue_left - 7'(issue_credit);
        if (issue_credit != 2'd0) begin
          issue_load <= 1'b0;
        end
        if (issue_done) begin
          issue_active <= 1'b0;
        end
      end
    end
  end

  // Requests to the FIFOs
  always_comb begin
    request = '0;
    if (issue_credit != 2'd0) begin
      request[issue_port].load    = issue_load;
      request[issue_port].address = issue_address;
      request[issue_port].credit  = issue_credit;
    end
    if ((slot_state == SLOT_FETCH) && (slot_grants != 3'd4)) begin
      request[slot_port].load    = (slot_grants == '0);
      request[slot_port].address = head_address[slot_port];
      request[slot_port].credit  = 2'd2;
    end
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      outstanding_next[port] = outstanding[port] + count_t'(request[port].credit) - count_t'(arrived[port]);
    end
  end

  // Lane data
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic words_clk;

    gva_clock_gate u_gate (
      .clk          (clk),
      .enable       (arriving[lane_port[lane]]),
      .test_enable  (scan_en),
      .gated_clk    (words_clk)
    );

    always_ff @(posedge words_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_words[lane] <= '0;
      end else begin
        lane_words[lane] <= {fifo_data[lane_port[lane]].second, fifo_data[lane_port[lane]].first};
      end
    end

    assign lane_count[lane] = ((slot_state != SLOT_IDLE) && (slot_port == lane_port[lane])) ? 2'd0
                            : arrived[lane_port[lane]];

    always_ff @(posedge ring_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_pointer[lane] <= '0;
      end else if (transfer && lane_reset && (lane_choice == lane[0])) begin
        lane_pointer[lane] <= alloc_next[RING_BITS-1:0];
      end else begin
        lane_pointer[lane] <= lane_pointer[lane] + RING_BITS'(lane_count[lane]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read-ahead ring
  // ---------------------------------------------------------------------------

  localparam int BANK_BITS = RING_BITS - 1;

  logic [RING_WORDS-1:0][31:0] ring;
  logic [RING_WORDS-1:0]       ring_valid;
  logic [RING_WORDS-1:0]       ring_set;
  logic [RING_WORDS-1:0]       ring_clear;

  // The ring is kept as an even and an odd bank. A lane writes two adjacent
  // words, which always fall into different banks, so each entry chooses
  // between the two lanes only.
  logic [1:0][1:0][31:0]          lane_bank_word;
  logic [1:0][1:0][BANK_BITS-1:0] lane_bank_index;
  logic [1:0][1:0]                lane_bank_write;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_bank
    logic [BANK_BITS-1:0] next_index;
    logic                 odd_start;

    assign next_index = lane_pointer[lane][RING_BITS-1:1] + 1'b1;
    assign odd_start  = lane_pointer[lane][0];

    assign lane_bank_word[lane][0]  = odd_start ? lane_words[lane][63:32] : lane_words[lane][31:0];
    assign lane_bank_word[lane][1]  = odd_start ? lane_words[lane][31:0] : lane_words[lane][63:32];
    assign lane_bank_index[lane][0] = odd_start ? next_index : lane_pointer[lane][RING_BITS-1:1];
    assign lane_bank_index[lane][1] = lane_pointer[lane][RING_BITS-1:1];
    assign lane_bank_write[lane][0] = odd_start ? (lane_count[lane] == 2'd2) : (lane_count[lane] != 2'd0);
    assign lane_bank_write[lane][1] = odd_start ? (lane_count[lane] != 2'd0) : (lane_count[lane] == 2'd2);
  end

  for (genvar entry = 0; entry < RING_WORDS; entry++) begin : g_ring
    localparam int BANK  = entry % 2;
    localparam int INDEX = entry / 2;

    logic lane0_write;
    logic lane1_write;
    logic entry_clk;

    assign lane0_write = lane_bank_write[0][BANK] && (lane_bank_index[0][BANK] == BANK_BITS'(INDEX));
    assign lane1_write = lane_bank_write[1][BANK] && (lane_bank_index[1][BANK] == BANK_BITS'(INDEX));
    assign ring_set[entry] = lane0_write || lane1_write;

    gva_clock_gate u_gate (
      .clk          (clk),
      .enable       (ring_set[entry]),
      .test_enable  (scan_en),
      .gated_clk    (entry_clk)
    );

    logic [31:0] entry_word;

    always_ff @(posedge entry_clk) begin
      entry_word <= lane0_write ? lane_bank_word[0][BANK] : lane_bank_word[1][BANK];
    end

    assign ring[entry] = entry_word;
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_valid <= '0;
    end else begin
      ring_valid <= (ring_valid & ~ring_clear) | ring_set;
    end
  end

  // ---------------------------------------------------------------------------
  // Segment queue
  // ---------------------------------------------------------------------------

  segment_t [QUEUE_DEPTH-1:0] queue;
  logic [QUEUE_BITS-1:0]      queue_head;
  logic [QUEUE_BITS-1:0]      queue_tail;
  logic                       queue_pop;
  segment_t                   head_segment;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic entry_clk;

    gva_clock_gate u_gate (
      .clk          (clk),
      .enable       (pick && (queue_tail == QUEUE_BITS'(entry))),
      .test_enable  (scan_en),
      .gated_clk    (entry_clk)
    );

    segment_t entry_segment;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_segment <= '0;
      end else begin
        entry_segment <= pick_segment;
      end
    end

    assign queue[entry] = entry_segment;
  end

  always_ff @(posedge segment_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (pick) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_BITS + 1)'(pick) - (QUEUE_BITS + 1)'(queue_pop);
    end
  end

  assign head_segment = queue[queue_head];

  // ---------------------------------------------------------------------------
  // Payload output
  // ---------------------------------------------------------------------------

  ring_pointer_t          segment_pointer;
  logic [2*RING_WORDS-1:0] valid_twice;
  logic [RING_WORDS-1:0]  valid_rotated;
  logic [6:0]             start_need;
  logic [RING_WORDS-1:0]  start_mask;
  logic                   start_filled;
  logic                   start_ok;
  logic [3:0]             placements_ready;

  logic [5:0]             out_beats;
  logic [7:0]             out_keep;
  logic                   out_odd;
  logic                   out_single;
  logic                   out_have;
  logic                   out_emit;
  logic                   out_end;
  logic                   out_load;
  logic [RING_BITS-1:0]   read_index;
  logic [RING_BITS-1:0]   read_index_next;

  logic                   pay_open;
  logic                   beat_valid;
  logic [63:0]            beat_data;
  logic [7:0]             beat_keep;
  logic                   beat_last;

  // A segment starts once its placement has left the block and the first
  // START_WORDS of its words (or all of them) stand in the ring, which covers
  // the port A cycles that its FIFO may still lose to writes.
  assign valid_twice   = {ring_valid, ring_valid};
  assign valid_rotated = valid_twice[{1'b0, segment_pointer[RING_BITS-1:0]} +: RING_WORDS];
  assign start_need    = (head_segment.words > 7'(START_WORDS)) ? 7'(START_WORDS) : head_segment.words;

  always_comb begin
    for (int bit_index = 0; bit_index < RING_WORDS; bit_index++) begin
      start_mask[bit_index] = (7'(bit_index) < start_need);
    end
  end

  assign start_filled = ((valid_rotated & start_mask) == start_mask);
  assign start_ok     = (queue_count != '0) && (placements_ready != '0) && start_filled;

  assign read_index      = read_pointer[RING_BITS-1:0];
  assign ring_emitted    = !out_emit ? 2'd0 : (out_single ? 2'd1 : 2'd2);
  assign read_index_next = read_index + 1'b1;
  assign out_single      = out_odd && (out_beats == 6'd1);
  assign out_have        = ring_valid[read_index] && (out_single || ring_valid[read_index_next]);
  assign out_emit        = out_active && out_have && pay_open;
  assign out_end         = out_emit && (out_beats == 6'd1);
  assign out_load        = (!out_active || out_end) && start_ok;
  assign queue_pop       = out_load;

  // Output stage clock
  logic send_load;
  logic send_clk;

  assign send_load = !rst_n || out_active || placement_done || ((queue_count != '0) && (placements_ready != '0));

  gva_clock_gate u_send_gate (
    .clk          (clk),
    .enable       (send_load),
    .test_enable  (scan_en),
    .gated_clk    (send_clk)
  );

  always_comb begin
    ring_clear = '0;
    if (out_emit) begin
      ring_clear[read_index] = 1'b1;
      if (!out_single) begin
        ring_clear[read_index_next] = 1'b1;
      end
    end
  end

  always_ff @(posedge send_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_active       <= 1'b0;
      out_beats        <= '0;
      out_keep         <= '0;
      out_odd          <= 1'b0;
      read_pointer     <= '0;
      segment_pointer  <= '0;
      placements_ready <= '0;
    end else begin
      if (out_emit) begin
        read_pointer <= read_pointer + (out_single ? ring_pointer_t'(1) : ring_pointer_t'(2));
        out_beats    <= out_beats - 1'b1;
      end
      if (out_load) begin
        out_active      <= 1'b1;
        out_beats       <= head_segment.beats;
        out_keep        <= head_segment.keep;
        out_odd         <= head_segment.words[0];
        segment_pointer <= segment_pointer + ring_pointer_t'(head_segment.words);
      end else if (out_end) begin
        out_active <= 1'b0;
      end
      placements_ready <= placements_ready + 4'(placement_done) - 4'(out_load);
    end
  end

  assign beat_valid = out_emit;
  // Banked read of the two words at read_index
  logic [BANK_BITS-1:0] even_index;
  logic [BANK_BITS-1:0] odd_index;
  logic [31:0]          even_word;
  logic [31:0]          odd_word;
  logic [31:0]          low_word;
  logic [31:0]          high_word;

  assign odd_index  = read_index[RING_BITS-1:1];
  assign even_index = odd_index + BANK_BITS'(read_index[0]);
  assign even_word  = ring[{even_index, 1'b0}];
  assign odd_word   = ring[{odd_index, 1'b1}];
  assign low_word   = read_index[0] ? odd_word : even_word;
  assign high_word  = read_index[0] ? even_word : odd_word;

  assign beat_data  = {out_single ? 32'd0 : high_word, low_word};
  assign beat_keep  = (out_beats == 6'd1) ? out_keep : 8'hFF;
  assign beat_last  = (out_beats == 6'd1);

  // Payload skid buffer
  logic        skid_valid;
  logic [72:0] skid_beat;
  logic        pay_load;
  logic        skid_load;
  logic        pay_clk;
  logic        skid_clk;

  assign pay_open  = !skid_valid;
  assign pay_load  = (pay_tready || !pay_tvalid) && (skid_valid || beat_valid);
  assign skid_load = !(pay_tready || !pay_tvalid) && beat_valid;

  gva_clock_gate u_pay_gate (
    .clk          (clk),
    .enable       (pay_load),
    .test_enable  (scan_en),
    .gated_clk    (pay_clk)
  );

  gva_clock_gate u_skid_gate (
    .clk          (clk),
    .enable       (skid_load),
    .test_enable  (scan_en),
    .gated_clk    (skid_clk)
  );

  always_ff @(posedge pay_clk or negedge rst_n) begin
    if (!rst_n) begin
      pay_tdata <= '0;
      pay_tkeep <= '0;
      pay_tlast <= 1'b0;
    end else begin
      {pay_tlast, pay_tkeep, pay_tdata} <= skid_valid ? skid_beat : {beat_last, beat_keep, beat_data};
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_beat <= {beat_last, beat_keep, beat_data};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pay_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (pay_tready || !pay_tvalid) begin
        pay_tvalid <= skid_valid || beat_valid;
        skid_valid <= 1'b0;
      end else if (beat_valid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Per-port state
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0]                 free_join;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    localparam logic [PORT_BITS-1:0] PORT_ID = PORT_BITS'(port);

    logic           decode_here;
    logic           pick_here;
    logic           transfer_free;
    logic           decode_free;
    logic           command_here;
    logic           port_load;
    logic           port_clk;
    logic           free_load;
    logic           free_clk;
    logic           packet_clk;
    logic     [1:0] free_pending;
    address_t [1:0] free_target;
    count_t   [1:0] free_countdown;
    packet_t        packet_new;

    assign decode_here   = decode_go && (decode_port == PORT_ID);
    assign pick_here     = pick && (pick_port == PORT_ID);
    assign transfer_free = transfer && (next_port == PORT_ID);
    assign decode_free   = decode_here && !decode_has_payload;

    assign port_busy[port] = active[port] || (next_valid && (next_port == PORT_ID))
                           || (issue_active && (issue_port == PORT_ID));

    // Port clocks
    assign command_here = (command_valid && (command_port == PORT_ID))
                        || ((slot_state != SLOT_IDLE) && (slot_port == PORT_ID));
    assign port_load    = !rst_n || stored_pulse[port] || command_here || (choice_valid && (pick_port == PORT_ID));
    assign free_load    = !rst_n
                        || command_here
                        || (issue_active && (issue_port == PORT_ID))
                        || (next_valid && (next_port == PORT_ID))
                        || (fifo_read[port].credit != 2'd0)
                        || (arrived[port] != 2'd0)
                        || free_join[port]
                        || free_valid[port]
                        || (free_pending[OLDER] && (free_countdown[OLDER] == '0))
                        || (free_pending[NEWER] && (free_countdown[NEWER] == '0));

    gva_clock_gate u_port_gate (
      .clk          (clk),
      .enable       (port_load),
      .test_enable  (scan_en),
      .gated_clk    (port_clk)
    );

    gva_clock_gate u_free_gate (
      .clk          (clk),
      .enable       (free_load),
      .test_enable  (scan_en),
      .gated_clk    (free_clk)
    );

    // Stored commands
    always_ff @(posedge port_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_count[port] <= '0;
        skip_stored[port]  <= 1'b0;
      end else begin
        if (decode_here && decode_bypass) begin
          skip_stored[port] <= 1'b1;
        end else if (stored_pulse[port] && skip_stored[port]) begin
          skip_stored[port] <= 1'b0;
        end
        stored_count[port] <= stored_count[port]
                            + count_t'(stored_pulse[port] && !skip_stored[port])
                            - count_t'(slot_decoded && (slot_port == PORT_ID));
      end
    end

    always_ff @(posedge port_clk or negedge rst_n) begin
      if (!rst_n) begin
        head_address[port] <= '0;
      end else if (decode_here) begin
        head_address[port] <= decode_end;
      end
    end

    // Packet in progress
    assign packet_new.stream          = decode_result.stream;
    assign packet_new.packet_id       = decode_packet[PACKET_ID_BITS-1:0];
    assign packet_new.block_id        = decode_block;
    assign packet_new.length          = decode_length;
    assign packet_new.complete        = decode_result.complete;
    assign packet_new.received        = decode_result.received;
    assign packet_new.payload_address = decode_payload;

    gva_clock_gate u_packet_gate (
      .clk          (clk),
      .enable       (decode_here && decode_has_payload),
      .test_enable  (scan_en),
      .gated_clk    (packet_clk)
    );

    packet_t packet_held;

    always_ff @(posedge packet_clk or negedge rst_n) begin
      if (!rst_n) begin
        packet_held <= '0;
      end else begin
        packet_held <= packet_new;
      end
    end

    assign packet[port] = packet_held;

    always_ff @(posedge port_clk or negedge rst_n) begin
      if (!rst_n) begin
        active[port]        <= 1'b0;
        needs_load[port]    <= 1'b0;
        segment_index[port] <= '0;
      end else begin
        if (decode_here && decode_has_payload) begin
          active[port]        <= 1'b1;
          needs_load[port]    <= decode_bypass;
          segment_index[port] <= '0;
        end else if (pick_here) begin
          segment_index[port] <= pick_index_next;
          needs_load[port]    <= 1'b0;
          if (pick_last) begin
            active[port] <= 1'b0;
          end
        end
      end
    end

    // Free each segment once its last word has arrived. A frame drains at
    // about its port's line rate, so holding its space until the frame ends
    // would need room for two full frames. The words still outstanding are
    // added one cycle after the transfer, from the register, to keep the
    // credit logic of that cycle out of the sum.
    //
    // A segment's last words are still on their way when the port's next
    // segment is transferred, so two frees are held, the older and the newer.
    // Words arrive in order and the newer count includes the older's words,
    // so a third free takes the older's place by moving the newer down.
    logic         free_fire_older;
    logic         free_fire_newer;
    logic         free_push;
    count_t [1:0] free_remaining;

    assign free_fire_newer = free_pending[NEWER] && (free_countdown[NEWER] == '0) && !skip_stored[port];
    assign free_fire_older = free_pending[OLDER] && (free_countdown[OLDER] == '0) && !skip_stored[port];
    assign free_push       = transfer_free || decode_free;

    always_comb begin
      for (int slot = 0; slot < 2; slot++) begin
        if (free_join[port] && (slot == NEWER)) begin
          free_remaining[slot] = free_countdown[slot] + outstanding[port] - count_t'(arrived[port]);
        end else if (free_countdown[slot] >= count_t'(arrived[port])) begin
          free_remaining[slot] = free_countdown[slot] - count_t'(arrived[port]);
        end else begin
          free_remaining[slot] = '0;
        end
      end
    end

    always_ff @(posedge free_clk or negedge rst_n) begin
      if (!rst_n) begin
        free_pending       <= '0;
        free_join[port]    <= 1'b0;
        free_target        <= '0;
        free_countdown     <= '0;
        free_valid[port]   <= 1'b0;
        free_address[port] <= '0;
      end else begin
        free_valid[port] <= free_fire_newer || free_fire_older;
        free_join[port]  <= transfer_free;
        free_countdown[OLDER] <= free_remaining[OLDER];
        free_countdown[NEWER] <= free_remaining[NEWER];

        // Release
        if (free_fire_newer) begin
          free_pending       <= '0;
          free_address[port] <= free_target[NEWER];
        end else if (free_fire_older) begin
          free_pending[OLDER] <= 1'b0;
          free_address[port]  <= free_target[OLDER];
        end

        // New free
        if (free_push) begin
          if (free_pending[NEWER] && !free_fire_newer) begin
            free_pending[OLDER]   <= 1'b1;
            free_target[OLDER]    <= free_target[NEWER];
            free_countdown[OLDER] <= free_remaining[NEWER];
          end
          free_pending[NEWER]   <= 1'b1;
          free_target[NEWER]    <= transfer_free ? next_end : decode_end;
          free_countdown[NEWER] <= transfer_free ? count_t'(next_words) : outstanding_next[port];
        end
      end
    end

    // FIFO reads and words in flight
    always_ff @(posedge free_clk or negedge rst_n) begin
      if (!rst_n) begin
        fifo_read[port]   <= '0;
        outstanding[port] <= '0;
      end else begin
        fifo_read[port]   <= request[port];
        outstanding[port] <= outstanding_next[port];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Checks sample a flag rather than rst_n itself, which stays asynchronous
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!checking)
    !((slot_state == SLOT_FETCH) && (slot_grants != 3'd4) && (issue_credit != 2'd0) && (issue_port == slot_port)))
    else $error("packer: slot fetch and segment grant on one port");

  assert property (@(posedge clk) disable iff (!checking)
    !(pick && decode_go && (decode_port == pick_port)))
    else $error("packer: decode and pick on one port");

  assert property (@(posedge clk) disable iff (!checking)
    !(decode_go && decode_bypass && (decode_slot != head_address[decode_port])))
    else $error("packer: bypassed command out of frame order");

  assert property (@(posedge clk) disable iff (!checking)
    !(decode_go && decode_has_payload && (decode_packet[31:PACKET_ID_BITS] != '0)))
    else $error("packer: accepted packet ID out of range");

  // Lane words load only while their port returns words, so a lane must
  // never change to a port whose words are already on their way
  assert property (@(posedge clk) disable iff (!checking)
    !(transfer && (lane_port[lane_choice] != next_port) && arriving[next_port]))
    else $error("packer: lane moved to a port with words arriving");

  assert property (@(posedge clk) disable iff (!checking)
    !(out_emit && (ring_free == ring_pointer_t'(RING_WORDS))))
    else $error("packer: beat from an empty ring");

  assert property (@(posedge clk) disable iff (!checking)
    (ring_free == ring_pointer_t'(RING_WORDS) - (alloc_pointer - read_pointer)))
    else $error("packer: free word count out of step with the ring pointers");

endmodule
