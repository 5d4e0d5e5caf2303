// =============================================================================
// gva_fifo_ram.sv: payload FIFO macro with BIST compare stage
// =============================================================================

module gva_fifo_ram
  import gva_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      a_enable,
  input  logic                      a_write,
  input  logic [FIFO_ADDR_BITS-1:0] a_address,
  input  logic [31:0]               a_write_data,
  output logic [31:0]               a_read_data,
  input  logic                      b_enable,
  input  logic [FIFO_ADDR_BITS-1:0] b_address,
  output logic [31:0]               b_read_data,
  input  bist_command_t             bist_command,
  input  logic                      stage_enable,
  output logic                      bist_fail,
  input  logic                      scan_en
);

  // ---------------------------------------------------------------------------
  // BIST command at the macro
  // ---------------------------------------------------------------------------

  bist_command_t stage;
  bist_command_t issued;
  bist_command_t returned;
  logic          stage_clk;

  gva_clock_gate u_stage_gate (
    .clk          (clk),
    .enable       (stage_enable),
    .test_enable  (scan_en),
    .gated_clk    (stage_clk)
  );

  // The BIST stages take no reset. The controller's idle command clears them
  // and the fail bit within three cycles, and stage_enable is held high for
  // those cycles after every controller reset.
  always_ff @(posedge stage_clk) begin
    stage    <= bist_command;
    issued   <= stage;
    returned <= issued;
  end

  logic        bist_a_access;
  logic        bist_b_access;
  logic        bist_a_read;
  logic        bist_b_read;
  logic [31:0] bist_pattern;

  assign bist_a_access = stage.enable & stage.access & ~stage.port_b;
  assign bist_b_access = stage.enable & stage.access & stage.port_b;
  assign bist_a_read   = bist_a_access & ~stage.write;
  assign bist_b_read   = bist_b_access & ~stage.write;
  assign bist_pattern  = {32{stage.polarity}};

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  logic [31:0] a_macro_data;
  logic [31:0] b_macro_data;
  logic        a_read;

  assign a_read = a_enable & ~a_write;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK        (clk),
    .A_MEN        (a_enable),
    .A_WEN        (a_write),
    .A_REN        (a_read),
    .A_ADDR       (a_address),
    .A_DIN        (a_write_data),
    .A_DLY        (1'b1),
    .A_DOUT       (a_macro_data),
    .A_BM         ({32{1'b1}}),
    .A_BIST_CLK   (clk),
    .A_BIST_EN    (stage.enable),
    .A_BIST_MEN   (bist_a_access),
    .A_BIST_WEN   (bist_a_access & stage.write),
    .A_BIST_REN   (bist_a_read),
    .A_BIST_ADDR  (stage.address),
    .A_BIST_DIN   (bist_pattern),
    .A_BIST_BM    ({32{1'b1}}),
    .B_CLK        (clk),
    .B_MEN        (b_enable),
    .B_WEN        (1'b0),
    .B_REN        (b_enable),
    .B_ADDR       (b_address),
    .B_DIN        ({32{1'b0}}),
    .B_DLY        (1'b1),
    .B_DOUT       (b_macro_data),
    .B_BM         ({32{1'b1}}),
    .B_BIST_CLK   (clk),
    .B_BIST_EN    (stage.enable),
    .B_BIST_MEN   (bist_b_access),
    .B_BIST_WEN   (bist_b_access & stage.write),
    .B_BIST_REN   (bist_b_read),
    .B_BIST_ADDR  (stage.address),
    .B_BIST_DIN   (bist_pattern),
    .B_BIST_BM    ({32{1'b1}})
  );

  // ---------------------------------------------------------------------------
  // Read registers at the macro
  // ---------------------------------------------------------------------------

  // A_DOUT and B_DOUT change only at an edge that samples a read on their
  // port, functional or BIST, so the registers load only in the cycle after
  // one and still equal the outputs one cycle late. read_done takes the BIST
  // reset, because the datapath reset is held during the test. Reset sets it,
  // so that a read cut short by a reset still reaches the registers.
  logic read_done;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b1;
    end else begin
      read_done <= a_read | b_enable | bist_a_read | bist_b_read;
    end
  end

  gva_clock_gate u_read_gate (
    .clk          (clk),
    .enable       (read_done),
    .test_enable  (scan_en),
    .gated_clk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    a_read_data <= a_macro_data;
    b_read_data <= b_macro_data;
  end

  // ---------------------------------------------------------------------------
  // Compare and sticky fail
  // ---------------------------------------------------------------------------

  logic [31:0] checked_data;
  logic        mismatch;

  assign checked_data = returned.port_b ? b_read_data : a_read_data;
  assign mismatch     = returned.enable & returned.compare & (checked_data != {32{returned.polarity}});

  always_ff @(posedge stage_clk) begin
    if (!bist_command.enable && !stage.enable) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
