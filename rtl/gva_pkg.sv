// =============================================================================
// gva_pkg.sv: shared sizes, codes and record types
// =============================================================================

package gva_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int PORTS          = 8;
  localparam int PORT_BITS      = 3;
  localparam int STREAMS        = 256;
  localparam int STREAM_BITS    = 8;
  localparam int FIFO_WORDS     = 512;
  localparam int FIFO_ADDR_BITS = 9;
  localparam int TABLE_WORDS    = 256;
  localparam int SLOT_WORDS     = 8;
  localparam int SEGMENT_BYTES  = 256;
  localparam int MAX_PAYLOAD    = 1452;
  localparam int LENGTH_BITS    = 11;
  localparam int STALE_DISTANCE = 16;
  localparam int PACKET_ID_BITS = 20;
  localparam int BASE_BITS      = 14;
  localparam int SCAN_CHAINS    = 16;
  localparam int SWEEP_CYCLES   = 256;
  localparam int GRANT_INTERVAL = 8;

  // ---------------------------------------------------------------------------
  // GVSP packet formats
  // ---------------------------------------------------------------------------

  localparam logic [3:0] FORMAT_LEADER  = 4'd1;
  localparam logic [3:0] FORMAT_TRAILER = 4'd2;
  localparam logic [3:0] FORMAT_PAYLOAD = 4'd3;

  // ---------------------------------------------------------------------------
  // Descriptor types (desc_tdata[63:60] of the first beat)
  // ---------------------------------------------------------------------------

  localparam logic [3:0] DESC_PLACEMENT = 4'h1;
  localparam logic [3:0] DESC_COMPLETE  = 4'h2;
  localparam logic [3:0] DESC_CLOSE     = 4'h3;

  // ---------------------------------------------------------------------------
  // Host table operations
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    OP_NONE         = 3'd0,
    OP_MATCH_READ   = 3'd1,
    OP_MATCH_WRITE  = 3'd2,
    OP_CONTEXT_READ = 3'd3,
    OP_BITMAP_READ  = 3'd4,
    OP_STREAM_CLEAR = 3'd5
  } host_op_e;

  typedef struct packed {
    host_op_e    op;
    logic        way;
    logic [1:0]  bank;
    logic [7:0]  index;
    logic [63:0] data;
  } host_request_t;

  // ---------------------------------------------------------------------------
  // Parsed header, one queue entry
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [7:0]                hash;
    logic [31:0]               source_ip;
    logic [15:0]               udp_port;
    logic [63:0]               block_id;
    logic [31:0]               packet_id;
    logic [3:0]                format;
    logic [LENGTH_BITS-1:0]    length;
    logic [FIFO_ADDR_BITS-1:0] slot;
  } header_t;

  // ---------------------------------------------------------------------------
  // Engine decision for one header
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic                      accept;
    logic                      complete;
    logic                      close;
    logic [PACKET_ID_BITS-1:0] received;
    logic [STREAM_BITS-1:0]    stream;
    logic [31:0]               missing;
    logic [63:0]               closed_block;
  } result_t;

  typedef struct packed {
    logic [PORT_BITS-1:0] port;
    header_t              header;
    result_t              result;
  } command_t;

  // Slot words 0 to 3 as written by the engine
  function automatic logic [127:0] result_words(result_t result);
    logic [31:0] word0;
    word0 = {result.accept, result.complete, result.close, 1'b0, result.received, result.stream};
    return {result.closed_block[31:0], result.closed_block[63:32], result.missing, word0};
  endfunction

  // Match table entry
  typedef struct packed {
    logic                   valid;
    logic [3:0]             reserved;
    logic [PORT_BITS-1:0]   port;
    logic [STREAM_BITS-1:0] stream;
    logic [15:0]            udp_port;
    logic [31:0]            source_ip;
  } match_entry_t;

  // Stream context, 128 bits over two table macros
  typedef struct packed {
    logic [63:0]               block_id;
    logic                      active;
    logic                      trailer_seen;
    logic                      done;
    logic [6:0]                reserved;
    logic [BASE_BITS-1:0]      base;
    logic [PACKET_ID_BITS-1:0] last;
    logic [PACKET_ID_BITS-1:0] received;
  } context_t;

  // ---------------------------------------------------------------------------
  // Counter events, one pulse per cycle each
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic frame_ok;
    logic frame_fcs;
    logic frame_malformed;
    logic frame_dropped;
  } port_events_t;

  typedef struct packed {
    logic        header;
    logic        unknown_stream;
    logic        wrong_port;
    logic        discard;
    logic        complete;
    logic        close;
    logic        missing_valid;
    logic [31:0] missing;
  } engine_events_t;

  // ---------------------------------------------------------------------------
  // Memory BIST command, broadcast to every compare stage
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic                      enable;
    logic                      access;
    logic                      write;
    logic                      compare;
    logic                      port_b;
    logic                      polarity;
    logic [FIFO_ADDR_BITS-1:0] address;
  } bist_command_t;

  // ---------------------------------------------------------------------------
  // Packer read grant to one payload FIFO and the words it returns
  // ---------------------------------------------------------------------------

  // load restarts the FIFO's read address (only when no credit is left there);
  // credit grants 0 to 2 more words, read in address order through port B and,
  // when no write holds it, port A.
  typedef struct packed {
    logic                      load;
    logic [FIFO_ADDR_BITS-1:0] address;
    logic [1:0]                credit;
  } fifo_read_t;

  // count words valid this cycle, first the lower address
  typedef struct packed {
    logic [1:0]  count;
    logic [31:0] first;
    logic [31:0] second;
  } fifo_data_t;

endpackage
