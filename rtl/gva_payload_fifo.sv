// =============================================================================
// gva_payload_fifo.sv: payload FIFO pointers and port sharing
// =============================================================================

module gva_payload_fifo
  import gva_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      bist_rst_n,
  input  logic                      write_start,
  input  logic                      write_valid,
  input  logic [31:0]               write_data,
  input  logic                      write_commit,
  input  logic                      write_rollback,
  output logic [FIFO_ADDR_BITS-1:0] frame_slot,
  output logic                      frame_overflow,
  input  logic                      slot_write_valid,
  input  logic [PORT_BITS-1:0]      slot_write_port,
  input  logic [FIFO_ADDR_BITS-1:0] slot_write_address,
  input  logic [127:0]              slot_write_data,
  output logic                      command_stored,
  input  fifo_read_t                read_request,
  output fifo_data_t                read_data,
  input  logic                      free_valid,
  input  logic [FIFO_ADDR_BITS-1:0] free_address,
  input  bist_command_t             bist_command,
  input  logic                      bist_stage_enable,
  output logic                      bist_fail,
  input  logic                      scan_en
);

  typedef logic [FIFO_ADDR_BITS-1:0] address_t;

  localparam logic [PORT_BITS-1:0] PORT_ID = PORT_BITS'(PORT);

  // ---------------------------------------------------------------------------
  // Write pointers
  // ---------------------------------------------------------------------------

  address_t   write_pointer;
  address_t   frame_start;
  address_t   committed;
  address_t   free_boundary;
  logic       overflow;
  address_t   space;
  logic       word_accepted;
  address_t   pointer_written;
  address_t   pointer_rolled;
  logic [1:0] buffer_count;
  logic       write_step;
  logic       write_clk;
  logic       free_clk;

  // One word stays unused so that equal pointers mean empty
  assign space = free_boundary - write_pointer - 1'b1;

  assign word_accepted   = write_valid && !overflow && (space != '0);
  assign pointer_written = word_accepted ? write_pointer + 1'b1 : write_pointer;
  assign pointer_rolled  = write_rollback ? frame_start : pointer_written;

  // Pointers and the write buffer move only with a parser request or while
  // the buffer still holds a word. This gate and the free and read gates
  // also open in reset, because a simulation from a random start state in
  // which rst_n never falls applies the reset only on a clock edge.
  assign write_step = ~rst_n | write_start | write_valid | write_rollback | (buffer_count != '0);

  gva_clock_gate u_write_gate (
    .clk          (clk),
    .enable       (write_step),
    .test_enable  (scan_en),
    .gated_clk    (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      frame_start   <= '0;
      overflow      <= 1'b0;
    end else begin
      if (write_start) begin
        frame_start <= pointer_rolled;
        if (space < address_t'(SLOT_WORDS / 2)) begin
          write_pointer <= pointer_rolled;
          overflow      <= 1'b1;
        end else begin
          write_pointer <= pointer_rolled + address_t'(SLOT_WORDS / 2);
          overflow      <= 1'b0;
        end
      end else begin
        write_pointer <= pointer_rolled;
        if (write_valid && !word_accepted) begin
          overflow <= 1'b1;
        end
      end
    end
  end

  // The committed pointer feeds only the checks. It stays on the free clock
  // so that write_commit, which synthesis removes, does not join the gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed <= '0;
    end else if (write_commit) begin
      committed <= pointer_written;
    end
  end

  gva_clock_gate u_free_gate (
    .clk          (clk),
    .enable       (~rst_n | free_valid),
    .test_enable  (scan_en),
    .gated_clk    (free_clk)
  );

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      free_boundary <= '0;
    end else begin
      free_boundary <= free_address;
    end
  end

  assign frame_slot     = frame_start;
  assign frame_overflow = overflow;

  // ---------------------------------------------------------------------------
  // Parser write buffer
  // ---------------------------------------------------------------------------

  logic            buffer_head;
  logic            buffer_tail;
  address_t [1:0]  buffer_address;
  logic [1:0][31:0] buffer_data;
  logic            buffer_pop;
  logic [1:0]      buffer_load;

  for (genvar entry = 0; entry < 2; entry++) begin : g_buffer
    logic entry_clk;

    assign buffer_load[entry] = word_accepted && (buffer_tail == entry[0]);

    gva_clock_gate u_gate (
      .clk          (clk),
      .enable       (buffer_load[entry]),
      .test_enable  (scan_en),
      .gated_clk    (entry_clk)
    );

    address_t    entry_address;
    logic [31:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_address <= write_pointer;
      entry_data    <= write_data;
    end

    assign buffer_address[entry] = entry_address;
    assign buffer_data[entry]    = entry_data;
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= '0;
      buffer_head  <= 1'b0;
      buffer_tail  <= 1'b0;
    end else begin
      if (word_accepted) begin
        buffer_tail <= ~buffer_tail;
      end
      if (buffer_pop) begin
        buffer_head <= ~buffer_head;
      end
      buffer_count <= buffer_count + {1'b0, word_accepted} - {1'b0, buffer_pop};
    end
  end

  // ---------------------------------------------------------------------------
  // Engine slot write
  // ---------------------------------------------------------------------------

  logic         slot_hit;
  logic         slot_active;
  logic [1:0]   slot_index;
  address_t     slot_base;
  logic         slot_clk;
  logic         slot_step;
  logic         slot_step_clk;

  assign slot_hit = slot_write_valid && (slot_write_port == PORT_ID);

  gva_clock_gate u_slot_gate (
    .clk          (clk),
    .enable       (slot_hit),
    .test_enable  (scan_en),
    .gated_clk    (slot_clk)
  );

  // Only the address is captured. The engine holds slot_write_data until its
  // next result, at least 8 cycles after the pulse, so the four words are
  // taken from the bus while they are written.
  always_ff @(posedge slot_clk) begin
    slot_base <= slot_write_address;
  end

  assign slot_step = slot_hit || slot_active || command_stored;

  gva_clock_gate u_slot_step_gate (
    .clk          (clk),
    .enable       (slot_step),
    .test_enable  (scan_en),
    .gated_clk    (slot_step_clk)
  );

  always_ff @(posedge slot_step_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_active    <= 1'b0;
      slot_index     <= '0;
      command_stored <= 1'b0;
    end else begin
      command_stored <= slot_active && (slot_index == 2'd3);
      if (slot_hit) begin
        slot_active <= 1'b1;
        slot_index  <= '0;
      end else if (slot_active) begin
        slot_index <= slot_index + 1'b1;
        if (slot_index == 2'd3) begin
          slot_active <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read engine
  // ---------------------------------------------------------------------------

  // The packer grants read credits; the read address advances here, so a read
  // that loses port A to a write simply moves to the next cycle and the words
  // still return in address order.
  fifo_read_t request;
  address_t   read_address;
  logic [6:0] credits;
  address_t   base_address;
  logic [6:0] base_credits;
  logic       a_taken;
  logic [1:0] served;
  logic [1:0] served_issued;
  logic [1:0] served_returned;
  logic [1:0] returned_count;
  logic       request_step;
  logic       request_clk;
  logic       read_step;
  logic       read_clk;

  // The packer zeroes a request that grants nothing, and only a load reads
  // the address, so an idle request need not be copied
  assign request_step = read_request.load | (read_request.credit != '0)
                      | request.load | (request.credit != '0);

  gva_clock_gate u_request_gate (
    .clk          (clk),
    .enable       (request_step),
    .test_enable  (scan_en),
    .gated_clk    (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= '0;
    end else begin
      request <= read_request;
    end
  end

  assign a_taken      = slot_active || (buffer_count != '0);
  assign base_address = request.load ? request.address : read_address;
  assign base_credits = credits + 7'(request.credit);

  always_comb begin
    if (!a_taken && (base_credits >= 7'd2)) begin
      served = 2'd2;
    end else if (base_credits != '0) begin
      served = 2'd1;
    end else begin
      served = 2'd0;
    end
  end

  // Reads rest once the last served count has returned. Credits left over
  // always come with a served count, so they need no term of their own.
  assign read_step = ~rst_n | request.load | (request.credit != '0)
                   | (served_issued != '0) | (served_returned != '0) | (returned_count != '0);

  gva_clock_gate u_read_gate (
    .clk          (clk),
    .enable       (read_step),
    .test_enable  (scan_en),
    .gated_clk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
      credits      <= '0;
    end else begin
      read_address <= base_address + address_t'(served);
      credits      <= base_credits - 7'(served);
    end
  end

  // ---------------------------------------------------------------------------
  // Port A sharing: slot write, parser write, packer read
  // ---------------------------------------------------------------------------

  logic        a_enable;
  logic        a_write;
  address_t    a_address;
  logic [31:0] a_write_data;
  logic [31:0] a_read_data;
  logic [31:0] b_read_data;

  always_comb begin
    buffer_pop   = 1'b0;
    a_enable     = 1'b0;
    a_write      = 1'b0;
    a_address    = base_address + 1'b1;
    a_write_data = buffer_data[buffer_head];
    if (slot_active) begin
      a_enable     = 1'b1;
      a_write      = 1'b1;
      a_address    = slot_base + address_t'(slot_index);
      a_write_data = slot_write_data[32*slot_index +: 32];
    end else if (buffer_count != '0) begin
      buffer_pop = 1'b1;
      a_enable   = 1'b1;
      a_write    = 1'b1;
      a_address  = buffer_address[buffer_head];
    end else if (served == 2'd2) begin
      a_enable = 1'b1;
    end
  end

  gva_fifo_ram u_ram (
    .clk           (clk),
    .rst_n         (bist_rst_n),
    .a_enable      (a_enable),
    .a_write       (a_write),
    .a_address     (a_address),
    .a_write_data  (a_write_data),
    .a_read_data   (a_read_data),
    .b_enable      (served != 2'd0),
    .b_address     (base_address),
    .b_read_data   (b_read_data),
    .bist_command  (bist_command),
    .stage_enable  (bist_stage_enable),
    .bist_fail     (bist_fail),
    .scan_en       (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Read data to the packer
  // ---------------------------------------------------------------------------

  // A grant in cycle t is served from cycle t+1 on; words served in cycle s
  // reach read_data in cycle s+3 (macro, wrapper register, this register).
  logic [31:0] returned_first;
  logic [31:0] returned_second;
  logic        data_clk;

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      served_issued   <= '0;
      served_returned <= '0;
      returned_count  <= '0;
    end else begin
      served_issued   <= served;
      served_returned <= served_issued;
      returned_count  <= served_returned;
    end
  end

  gva_clock_gate u_data_gate (
    .clk          (clk),
    .enable       (served_returned != 2'd0),
    .test_enable  (scan_en),
    .gated_clk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    returned_first  <= b_read_data;
    returned_second <= a_read_data;
  end

  assign read_data.count  = returned_count;
  assign read_data.first  = returned_first;
  assign read_data.second = returned_second;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  address_t freed_words;
  address_t committed_words;

  assign freed_words     = free_address - free_boundary;
  assign committed_words = committed - free_boundary;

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
    !(word_accepted && (buffer_count == 2'd2) && !buffer_pop))
    else $error("payload FIFO %0d: write buffer overflow", PORT);

  // Parity of the slot words at the pulse, to check that the engine holds them
  logic slot_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_parity <= 1'b0;
    end else if (slot_hit) begin
      slot_parity <= ^slot_write_data;
    end
  end

  assert property (@(posedge clk) disable iff (!checking)
    !(slot_active && ((^slot_write_data) != slot_parity)))
    else $error("payload FIFO %0d: slot words changed while being written", PORT);

  assert property (@(posedge clk) disable iff (!checking)
    !(request.load && (credits != '0)))
    else $error("payload FIFO %0d: read address loaded with credits left", PORT);

  assert property (@(posedge clk) disable iff (!checking)
    !(free_valid && (freed_words > committed_words)))
    else $error("payload FIFO %0d: free boundary beyond committed words", PORT);

endmodule
