// =============================================================================
// gva_rx_parser.sv: MAC frame checks and GVSP header extraction
// =============================================================================

module gva_rx_parser
  import gva_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      core_ready,
  input  logic                      port_enable,
  input  logic [7:0]                rx_tdata,
  input  logic                      rx_tvalid,
  input  logic                      rx_tlast,
  input  logic                      rx_tuser,
  output logic                      rx_tready,
  output logic                      write_start,
  output logic                      write_valid,
  output logic [31:0]               write_data,
  output logic                      write_commit,
  output logic                      write_rollback,
  input  logic [FIFO_ADDR_BITS-1:0] frame_slot,
  input  logic                      frame_overflow,
  output logic                      push,
  output header_t                   push_header,
  input  logic                      queue_full,
  output port_events_t              events,
  input  logic                      scan_en
);

  // ---------------------------------------------------------------------------
  // Frame offsets
  // ---------------------------------------------------------------------------

  localparam int OFFSET_BITS = 11;

  localparam logic [OFFSET_BITS-1:0] OFFSET_MAX          = 11'd2047;
  localparam logic [OFFSET_BITS-1:0] ETHERTYPE_LOW       = 11'd13;
  localparam logic [OFFSET_BITS-1:0] IP_VERSION          = 11'd14;
  localparam logic [OFFSET_BITS-1:0] IP_FIRST_WORD_LOW   = 11'd15;
  localparam logic [OFFSET_BITS-1:0] IP_LENGTH_LOW       = 11'd17;
  localparam logic [OFFSET_BITS-1:0] IP_FRAGMENT_LOW     = 11'd21;
  localparam logic [OFFSET_BITS-1:0] IP_PROTOCOL         = 11'd23;
  localparam logic [OFFSET_BITS-1:0] IP_SOURCE_FIRST     = 11'd26;
  localparam logic [OFFSET_BITS-1:0] IP_SOURCE_LAST      = 11'd29;
  localparam logic [OFFSET_BITS-1:0] IP_LAST_WORD_LOW    = 11'd33;
  localparam logic [OFFSET_BITS-1:0] IP_CHECKSUM_DONE    = 11'd34;
  localparam logic [OFFSET_BITS-1:0] UDP_PORT_FIRST      = 11'd36;
  localparam logic [OFFSET_BITS-1:0] UDP_PORT_LAST       = 11'd37;
  localparam logic [OFFSET_BITS-1:0] UDP_LENGTH_LOW      = 11'd39;
  localparam logic [OFFSET_BITS-1:0] GVSP_FORMAT         = 11'd46;
  localparam logic [OFFSET_BITS-1:0] GVSP_BLOCK_FIRST    = 11'd50;
  localparam logic [OFFSET_BITS-1:0] GVSP_PACKET_LAST    = 11'd61;
  localparam logic [OFFSET_BITS-1:0] PAYLOAD_FIRST       = 11'd62;
  localparam logic [OFFSET_BITS-1:0] PAYLOAD_LAST_MAX    = 11'd1513;

  localparam logic [15:0] ETHERTYPE_IPV4     = 16'h0800;
  localparam logic [7:0]  IP_VERSION_LENGTH  = 8'h45;
  localparam logic [7:0]  PROTOCOL_UDP       = 8'd17;
  localparam logic [15:0] IP_LENGTH_MIN      = 16'd48;
  localparam logic [15:0] IP_LENGTH_MAX      = 16'd1500;
  localparam logic [15:0] UDP_HEADERS        = 16'd28;

  localparam int HEADER_BITS = 144;

  // ---------------------------------------------------------------------------
  // Input registers at the port
  // ---------------------------------------------------------------------------

  logic       accepting;
  logic       input_valid;
  logic [7:0] byte_data;
  logic       byte_last;
  logic       byte_error;
  logic       byte_valid;
  logic       input_load;
  logic       input_clk;

  // The byte registers load only around transfers, because every reader
  // qualifies them with input_valid
  assign input_load = rx_tvalid | input_valid;

  gva_clock_gate u_input_gate (
    .clk          (clk),
    .enable       (input_load),
    .test_enable  (scan_en),
    .gated_clk    (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      byte_data   <= '0;
      byte_last   <= 1'b0;
      byte_error  <= 1'b0;
    end else begin
      input_valid <= rx_tvalid;
      byte_data   <= rx_tdata;
      byte_last   <= rx_tlast;
      byte_error  <= rx_tuser;
    end
  end

  // A byte counts only if rx_tready was high when the MAC offered it
  assign byte_valid = input_valid & accepting;

  // ---------------------------------------------------------------------------
  // Byte clock
  // ---------------------------------------------------------------------------

  // Frame state, offset and word spacing stay put between bytes once the
  // port is ready, the frame start is settled and the last word has gone.
  // write_valid needs no term, since it always falls while quiet_cycles counts.
  logic       byte_step;
  logic       byte_clk;
  logic       port_ready;
  logic       start_pending;
  logic       write_pending;
  logic [1:0] quiet_cycles;

  assign port_ready = core_ready & rx_tready & accepting;
  assign byte_step  = input_valid | ~port_ready
                    | start_pending | write_start
                    | write_pending | (quiet_cycles != 2'd3);

  gva_clock_gate u_byte_gate (
    .clk          (clk),
    .enable       (byte_step),
    .test_enable  (scan_en),
    .gated_clk    (byte_clk)
  );

  always_ff @(posedge byte_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_tready <= 1'b0;
      accepting <= 1'b0;
    end else begin
      rx_tready <= core_ready;
      accepting <= rx_tready;
    end
  end

  // ---------------------------------------------------------------------------
  // Byte offset
  // ---------------------------------------------------------------------------

  logic [OFFSET_BITS-1:0] offset;
  logic                   first_byte;
  logic                   frame_end;

  assign first_byte = byte_valid & (offset == '0);
  assign frame_end  = byte_valid & byte_last;

  // The offset restarts while the port is not ready, so the first byte after
  // core_ready rises starts a frame
  always_ff @(posedge byte_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
    end else if (!accepting) begin
      offset <= '0;
    end else if (frame_end) begin
      offset <= '0;
    end else if (byte_valid && offset != OFFSET_MAX) begin
      offset <= offset + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Previous byte, for 16-bit fields
  // ---------------------------------------------------------------------------

  logic [7:0]  previous_byte;
  logic [15:0] field_word;

  always_ff @(posedge byte_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_byte <= '0;
    end else if (byte_valid) begin
      previous_byte <= byte_data;
    end
  end

  assign field_word = {previous_byte, byte_data};

  // ---------------------------------------------------------------------------
  // IPv4 length
  // ---------------------------------------------------------------------------

  logic                   length_known;
  logic [LENGTH_BITS-1:0] payload_length;
  logic [OFFSET_BITS-1:0] ip_last;
  logic                   at_ip_last;
  logic                   ip_done;
  logic                   field_load;
  logic                   field_clk;
  logic [3:0]             format;

  assign field_load = byte_valid & ((offset == IP_LENGTH_LOW) | (offset == GVSP_FORMAT));

  gva_clock_gate u_field_gate (
    .clk          (clk),
    .enable       (field_load),
    .test_enable  (scan_en),
    .gated_clk    (field_clk)
  );

  // Only lengths of 48 to 1500 pass, so 11 bits of the total length suffice
  always_ff @(posedge field_clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_length <= '0;
      ip_last        <= '0;
    end else if (byte_valid && offset == IP_LENGTH_LOW) begin
      payload_length <= field_word[LENGTH_BITS-1:0] - LENGTH_BITS'(48);
      ip_last        <= field_word[OFFSET_BITS-1:0] + OFFSET_BITS'(13);
    end
  end

  assign at_ip_last = length_known & (offset == ip_last);

  always_ff @(posedge field_clk or negedge rst_n) begin
    if (!rst_n) begin
      format <= '0;
    end else if (byte_valid && offset == GVSP_FORMAT) begin
      format <= byte_data[3:0];
    end
  end

  always_ff @(posedge byte_clk or negedge rst_n) begin
    if (!rst_n) begin
      length_known <= 1'b0;
      ip_done      <= 1'b0;
    end else if (!accepting || frame_end) begin
      length_known <= 1'b0;
      ip_done      <= 1'b0;
    end else if (byte_valid) begin
      if (offset == IP_LENGTH_LOW) begin
        length_known <= 1'b1;
      end
      if (at_ip_last) begin
        ip_done <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // IPv4 header checksum
  // ---------------------------------------------------------------------------

  // The end-around carry of each word is added with the next word, so the
  // final carry is folded in at the check
  logic        checksum_enable;
  logic        checksum_clk;
  logic [15:0] checksum;
  logic        checksum_carry;
  logic [16:0] checksum_sum;
  logic        checksum_first;
  logic        checksum_ok;

  assign checksum_enable = byte_valid & offset[0]
                         & (offset >= IP_FIRST_WORD_LOW) & (offset <= IP_LAST_WORD_LOW);
  assign checksum_first  = (offset == IP_FIRST_WORD_LOW);
  assign checksum_sum    = checksum_first ? {1'b0, field_word}
                                          : {1'b0, checksum} + {1'b0, field_word} + {16'd0, checksum_carry};

  gva_clock_gate u_checksum_gate (
    .clk          (clk),
    .enable       (checksum_enable),
    .test_enable  (scan_en),
    .gated_clk    (checksum_clk)
  );

  always_ff @(posedge checksum_clk or negedge rst_n) begin
    if (!rst_n) begin
      checksum       <= '0;
      checksum_carry <= 1'b0;
    end else begin
      checksum       <= checksum_sum[15:0];
      checksum_carry <= checksum_sum[16];
    end
  end

  assign checksum_ok = checksum_carry ? (checksum == 16'hFFFE) : (checksum == 16'hFFFF);

  // ---------------------------------------------------------------------------
  // Header checks
  // ---------------------------------------------------------------------------

  logic check_failed;
  logic malformed;
  logic frame_complete;
  logic malformed_at_end;

  always_comb begin
    check_failed = 1'b0;
    case (offset)
      ETHERTYPE_LOW:    check_failed = (field_word != ETHERTYPE_IPV4);
      IP_VERSION:       check_failed = (byte_data != IP_VERSION_LENGTH);
      IP_LENGTH_LOW:    check_failed = (field_word < IP_LENGTH_MIN) | (field_word > IP_LENGTH_MAX);
      IP_FRAGMENT_LOW:  check_failed = (previous_byte[5:0] != 6'd0) | (byte_data != 8'd0);
      IP_PROTOCOL:      check_failed = (byte_data != PROTOCOL_UDP);
      IP_CHECKSUM_DONE: check_failed = ~checksum_ok;
      UDP_LENGTH_LOW:   check_failed = (field_word != ({5'd0, payload_length} + UDP_HEADERS));
      GVSP_FORMAT:      check_failed = ~byte_data[7]
                                     | ((byte_data[3:0] != FORMAT_LEADER)
                                      & (byte_data[3:0] != FORMAT_TRAILER)
                                      & (byte_data[3:0] != FORMAT_PAYLOAD));
      default:          check_failed = 1'b0;
    endcase
  end

  always_ff @(posedge byte_clk or negedge rst_n) begin
    if (!rst_n) begin
      malformed <= 1'b0;
    end else if (!accepting || frame_end) begin
      malformed <= 1'b0;
    end else if (byte_valid && check_failed) begin
      malformed <= 1'b1;
    end
  end

  // A frame shorter than 14 + total length never reaches its last IPv4 byte
  assign frame_complete   = ip_done | at_ip_last;
  assign malformed_at_end = malformed | check_failed | ~frame_complete;

  // ---------------------------------------------------------------------------
  // Port enable at the first byte
  // ---------------------------------------------------------------------------

  logic frame_enabled;
  logic enabled_now;

  always_ff @(posedge byte_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_enabled <= 1'b0;
    end else if (first_byte) begin
      frame_enabled <= port_enable;
    end
  end

  assign enabled_now = first_byte ? port_enable : frame_enabled;

  // ---------------------------------------------------------------------------
  // Parsed header fields
  // ---------------------------------------------------------------------------

  // Source address, UDP port, block ID and packet ID pass through one shift
  // register, so the last byte of each field lands at its low end
  logic                   header_shift;
  logic                   header_clk;
  logic [HEADER_BITS-1:0] header_bytes;
  logic [7:0]             hash;

  assign header_shift = byte_valid
                      & (((offset >= IP_SOURCE_FIRST) & (offset <= IP_SOURCE_LAST))
                       | ((offset >= UDP_PORT_FIRST) & (offset <= UDP_PORT_LAST))
                       | ((offset >= GVSP_BLOCK_FIRST) & (offset <= GVSP_PACKET_LAST)));

  gva_clock_gate u_header_gate (
    .clk          (clk),
    .enable       (header_shift),
    .test_enable  (scan_en),
    .gated_clk    (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_bytes <= '0;
    end else begin
      header_bytes <= {header_bytes[HEADER_BITS-9:0], byte_data};
    end
  end

  // Every hash byte is also a shifted byte
  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      hash <= '0;
    end else if (byte_valid && offset == IP_SOURCE_FIRST) begin
      hash <= byte_data;
    end else if (header_shift && offset < GVSP_BLOCK_FIRST) begin
      hash <= hash ^ byte_data;
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO frame start
  // ---------------------------------------------------------------------------

  // write_start waits while an earlier frame's commit or rollback is still in
  // the end pipeline. Such a wait lasts at most six cycles, long before the
  // first word at offset 46, and a frame that ends while it waits never
  // touches the FIFO.
  logic end_busy;
  logic start_request;
  logic start_issue;
  logic frame_started;

  assign start_request = (first_byte & port_enable) | start_pending;
  assign start_issue   = start_request & ~end_busy & ~frame_end;

  always_ff @(posedge byte_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      frame_started <= 1'b0;
      write_start   <= 1'b0;
    end else if (!accepting) begin
      start_pending <= 1'b0;
      frame_started <= 1'b0;
      write_start   <= 1'b0;
    end else begin
      start_pending <= start_request & ~start_issue & ~frame_end;
      frame_started <= ~frame_end & (frame_started | start_issue);
      write_start   <= start_issue;
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO words
  // ---------------------------------------------------------------------------

  logic       writing;
  logic       slot_byte;
  logic       payload_byte;
  logic [1:0] lane;
  logic       word_load;
  logic       word_clk;
  logic [31:0] word_next;
  logic       word_ready;

  // Writes stop once a check has failed, since the frame will be rolled back
  assign writing      = byte_valid & frame_started & ~malformed;
  assign slot_byte    = (offset >= GVSP_BLOCK_FIRST) & (offset <= GVSP_PACKET_LAST);
  assign payload_byte = (offset >= PAYLOAD_FIRST) & (offset <= PAYLOAD_LAST_MAX) & ~ip_done;
  assign lane         = offset[1:0] + 2'd2;

  always_comb begin
    word_load  = 1'b0;
    word_ready = 1'b0;
    word_next  = write_data;
    if (writing && offset == GVSP_FORMAT) begin
      word_load  = 1'b1;
      word_ready = 1'b1;
      word_next  = {byte_data[3:0], 17'd0, payload_length};
    end else if (writing && slot_byte) begin
      word_load  = 1'b1;
      word_ready = (offset[1:0] == 2'b01);
      word_next  = {write_data[23:0], byte_data};
    end else if (writing && payload_byte) begin
      word_load  = 1'b1;
      word_ready = (lane == 2'd3) | at_ip_last;
      case (lane)
        2'd0:    word_next = {24'd0, byte_data};
        2'd1:    word_next = {write_data[31:16], byte_data, write_data[7:0]};
        2'd2:    word_next = {write_data[31:24], byte_data, write_data[15:0]};
        default: word_next = {byte_data, write_data[23:0]};
      endcase
    end
  end

  gva_clock_gate u_word_gate (
    .clk          (clk),
    .enable       (word_load),
    .test_enable  (scan_en),
    .gated_clk    (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= word_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Word spacing
  // ---------------------------------------------------------------------------

  // Full words are at least four bytes apart, but a short last payload word
  // can follow the one before it closely, so it waits for the four-cycle gap
  logic       write_allowed;
  logic       write_issue;

  assign write_allowed = (quiet_cycles == 2'd3);
  assign write_issue   = (word_ready | write_pending) & write_allowed;

  always_ff @(posedge byte_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid   <= 1'b0;
      write_pending <= 1'b0;
      quiet_cycles  <= 2'd3;
    end else begin
      write_valid   <= write_issue;
      write_pending <= (word_ready | write_pending) & ~write_allowed;
      if (write_issue) begin
        quiet_cycles <= 2'd0;
      end else if (!write_allowed) begin
        quiet_cycles <= quiet_cycles + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // End pipeline
  // ---------------------------------------------------------------------------

  // The decision waits five cycles after the last byte: the last word may be
  // issued up to four cycles late, and frame_overflow shows it one cycle later
  localparam int END_STAGES = 5;

  typedef enum logic [1:0] {
    END_OK        = 2'd0,
    END_FCS       = 2'd1,
    END_MALFORMED = 2'd2,
    END_DROPPED   = 2'd3
  } end_kind_e;

  end_kind_e                kind_now;
  logic      [END_STAGES-1:0] end_valid;
  logic      [END_STAGES-1:0] end_started;
  end_kind_e [END_STAGES-1:0] end_kind;
  logic                       end_step;
  logic                       end_clk;

  always_comb begin
    if (!enabled_now) begin
      kind_now = END_DROPPED;
    end else if (byte_error) begin
      kind_now = END_FCS;
    end else if (malformed_at_end) begin
      kind_now = END_MALFORMED;
    end else if (queue_full) begin
      kind_now = END_DROPPED;
    end else begin
      kind_now = END_OK;
    end
  end

  // The pipeline and the event pulses move only while a frame end is in
  // flight or an event is still asserted. A stage's kind is read only with
  // its valid bit, so idle stages keep stale kinds. The gate also opens in
  // reset, because a simulation from a random start state in which rst_n
  // never falls applies the reset only on a clock edge.
  assign end_step = ~rst_n | frame_end | (|end_valid) | (|events);

  gva_clock_gate u_end_gate (
    .clk          (clk),
    .enable       (end_step),
    .test_enable  (scan_en),
    .gated_clk    (end_clk)
  );

  always_ff @(posedge end_clk or negedge rst_n) begin
    if (!rst_n) begin
      end_valid   <= '0;
      end_started <= '0;
      end_kind    <= {END_STAGES{END_OK}};
    end else begin
      end_valid   <= {end_valid[END_STAGES-2:0], frame_end};
      end_started <= {end_started[END_STAGES-2:0], frame_started & frame_end};
      end_kind    <= {end_kind[END_STAGES-2:0], kind_now};
    end
  end

  assign end_busy = |(end_valid & end_started);

  // ---------------------------------------------------------------------------
  // Commit or rollback, header push and port events
  // ---------------------------------------------------------------------------

  logic      decide;
  logic      decide_started;
  end_kind_e decide_kind;
  logic      admit;

  assign decide         = end_valid[END_STAGES-1];
  assign decide_started = end_started[END_STAGES-1];
  assign decide_kind    = end_kind[END_STAGES-1];
  assign admit          = decide & decide_started & (decide_kind == END_OK) & ~frame_overflow;

  always_ff @(posedge end_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_commit           <= 1'b0;
      write_rollback         <= 1'b0;
      push                   <= 1'b0;
      events                 <= '0;
    end else begin
      write_commit           <= admit;
      write_rollback         <= decide & decide_started & ~admit;
      push                   <= admit;
      events.frame_ok        <= admit;
      events.frame_fcs       <= decide & (decide_kind == END_FCS);
      events.frame_malformed <= decide & (decide_kind == END_MALFORMED);
      events.frame_dropped   <= decide & ~admit & ((decide_kind == END_DROPPED) | (decide_kind == END_OK));
    end
  end

  // The fields hold until the next frame reaches offset 17, long after the push
  assign push_header.hash      = hash;
  assign push_header.source_ip = header_bytes[143:112];
  assign push_header.udp_port  = header_bytes[111:96];
  assign push_header.block_id  = header_bytes[95:32];
  assign push_header.packet_id = header_bytes[31:0];
  assign push_header.format    = format;
  assign push_header.length    = payload_length;
  assign push_header.slot      = frame_slot;

endmodule
