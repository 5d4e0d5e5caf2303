// =============================================================================
// gva_mbist.sv: March C- controller for all macros
// =============================================================================

module gva_mbist
  import gva_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          mbist_en,
  output bist_command_t bist_command,
  output logic          bist_stage_enable,
  input  logic [15:0]   fail_in,
  output logic          bist_active,
  output logic          mbist_done,
  output logic          mbist_fail,
  input  logic          scan_en
);

  localparam int SETTLE_CYCLES = 4;
  localparam int DRAIN_CYCLES  = 6;
  localparam int FLUSH_CYCLES  = 3;

  localparam logic [FIFO_ADDR_BITS-1:0] FIRST_ADDRESS = '0;
  localparam logic [FIFO_ADDR_BITS-1:0] LAST_ADDRESS  = '1;
  localparam logic [2:0]                LAST_ELEMENT  = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    MARCH,
    DRAIN,
    FINISHED,
    LEAVE
  } state_e;

  // ---------------------------------------------------------------------------
  // Enable synchronizer
  // ---------------------------------------------------------------------------

  logic enable_seen;

  gva_sync_bit u_enable_sync (
    .clk    (clk),
    .rst_n  (rst_n),
    .d      (mbist_en),
    .q      (enable_seen)
  );

  // ---------------------------------------------------------------------------
  // March position
  // ---------------------------------------------------------------------------

  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  state_e                    state;
  logic [2:0]                wait_count;
  logic [2:0]                element;
  logic                      step;
  logic [FIFO_ADDR_BITS-1:0] address;
  logic                      port_b;

  logic                      single_step;
  logic                      descending;
  logic                      last_step;
  logic                      last_address;
  logic                      last_element;
  logic                      step_write;
  logic                      step_polarity;
  logic [2:0]                next_element;
  logic [FIFO_ADDR_BITS-1:0] next_start;

  assign single_step  = (element == 3'd0) || (element == LAST_ELEMENT);
  assign descending   = (element == 3'd3) || (element == 3'd4);
  assign last_step    = single_step || step;
  assign last_address = descending ? (address == FIRST_ADDRESS) : (address == LAST_ADDRESS);
  assign last_element = (element == LAST_ELEMENT);

  // Reads come first in an element, and every write flips the expected value
  assign step_write    = (element == 3'd0) || step;
  assign step_polarity = ((element == 3'd2) || (element == 3'd4)) ? ~step : (((element == 3'd1) || (element == 3'd3)) && step);

  assign next_element = last_element ? 3'd0 : element + 3'd1;
  assign next_start   = ((next_element == 3'd3) || (next_element == 3'd4)) ? LAST_ADDRESS : FIRST_ADDRESS;

  // ---------------------------------------------------------------------------
  // Controller clock gate
  // ---------------------------------------------------------------------------

  // Every register below holds in IDLE once the enable is low and the flush
  // count has run out
  logic controller_load;
  logic controller_clk;

  assign controller_load = enable_seen | (state != IDLE) | (wait_count != '0);

  gva_clock_gate u_controller_gate (
    .clk          (clk),
    .enable       (controller_load),
    .test_enable  (scan_en),
    .gated_clk    (controller_clk)
  );

  // ---------------------------------------------------------------------------
  // Compare stage clock enable
  // ---------------------------------------------------------------------------

  // The compare stages in the wrappers take no reset. wait_count leaves reset
  // at FLUSH_CYCLES and counts down in IDLE, so the idle command reaches all
  // three stages after every controller reset. From the start of a test
  // bist_active keeps them clocked until the next reset.
  assign bist_stage_enable = bist_active | (wait_count != '0);

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  logic march_end;

  assign march_end = port_b && last_element && last_step && last_address;

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      wait_count   <= 3'(FLUSH_CYCLES);
      element      <= '0;
      step         <= 1'b0;
      address      <= '0;
      port_b       <= 1'b0;
      bist_active  <= 1'b0;
      bist_command <= '0;
    end else begin
      case (state)
        IDLE: begin
          bist_command <= '0;
          if (enable_seen) begin
            bist_active <= 1'b1;
            wait_count  <= 3'(SETTLE_CYCLES - 1);
            element     <= '0;
            step        <= 1'b0;
            address     <= FIRST_ADDRESS;
            port_b      <= 1'b0;
            state       <= SETTLE;
          end else if (wait_count != '0) begin
            wait_count <= wait_count - 3'd1;
          end
        end

        // The datapath reset takes hold before the macros change hands
        SETTLE: begin
          if (!enable_seen) begin
            state <= IDLE;
          end else if (wait_count == '0) begin
            bist_command.enable <= 1'b1;
            state               <= MARCH;
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end

        MARCH: begin
          if (!enable_seen) begin
            bist_command.access <= 1'b0;
            state               <= LEAVE;
          end else begin
            bist_command.enable   <= 1'b1;
            bist_command.access   <= 1'b1;
            bist_command.write    <= step_write;
            bist_command.compare  <= ~step_write;
            bist_command.port_b   <= port_b;
            bist_command.polarity <= step_polarity;
            bist_command.address  <= address;

            if (march_end) begin
              wait_count <= 3'(DRAIN_CYCLES - 1);
              state      <= DRAIN;
            end else if (!last_step) begin
              step <= 1'b1;
            end else begin
              step <= 1'b0;
              if (last_address) begin
                element <= next_element;
                address <= next_start;
                if (last_element) begin
                  port_b <= 1'b1;
                end
              end else if (descending) begin
                address <= address - 1'b1;
              end else begin
                address <= address + 1'b1;
              end
            end
          end
        end

        // Wait until the last compare has reached the sticky fail bits
        DRAIN: begin
          bist_command.access <= 1'b0;
          if (!enable_seen) begin
            state <= LEAVE;
          end else if (wait_count == '0) begin
            state <= FINISHED;
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end

        // Enable stays high so that the compare stages keep their fail bits
        FINISHED: begin
          if (!enable_seen) begin
            state <= LEAVE;
          end
        end

        LEAVE: begin
          bist_command <= '0;
          state        <= IDLE;
        end

        default: begin
          bist_command <= '0;
          state        <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------

  logic finished;
  logic failed;

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      finished <= 1'b0;
      failed   <= 1'b0;
    end else begin
      finished <= (state == FINISHED) && enable_seen;
      failed   <= (state == FINISHED) && enable_seen && (|fail_in);
    end
  end

  // The pin gates both outputs, so that they fall with mbist_en and not two
  // synchronizer cycles later
  assign mbist_done = finished & mbist_en;
  assign mbist_fail = failed & mbist_en;

endmodule
