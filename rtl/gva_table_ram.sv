// =============================================================================
// gva_table_ram.sv: engine table macro with BIST compare stage
// =============================================================================

module gva_table_ram
  import gva_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      enable,
  input  logic                      write,
  input  logic [7:0]                address,
  input  logic [63:0]               write_data,
  output logic [63:0]               read_data,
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

  // The table macros have one port and only 256 words, so port B passes and
  // addresses above 255 are skipped
  logic bist_access;
  logic bist_read;

  assign bist_access = stage.enable & stage.access & ~stage.port_b & ~stage.address[8];
  assign bist_read   = bist_access & ~stage.write;

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  logic [63:0] macro_data;
  logic        read;

  assign read = enable & ~write;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK        (clk),
    .A_MEN        (enable),
    .A_WEN        (write),
    .A_REN        (read),
    .A_ADDR       (address),
    .A_DIN        (write_data),
    .A_DLY        (1'b1),
    .A_DOUT       (macro_data),
    .A_BM         ({64{1'b1}}),
    .A_BIST_CLK   (clk),
    .A_BIST_EN    (stage.enable),
    .A_BIST_MEN   (bist_access),
    .A_BIST_WEN   (bist_access & stage.write),
    .A_BIST_REN   (bist_read),
    .A_BIST_ADDR  (stage.address[7:0]),
    .A_BIST_DIN   ({64{stage.polarity}}),
    .A_BIST_BM    ({64{1'b1}})
  );

  // ---------------------------------------------------------------------------
  // Read register at the macro
  // ---------------------------------------------------------------------------

  // A_DOUT changes only at an edge that samples a read, functional or BIST,
  // so the register loads only in the cycle after one and still equals A_DOUT
  // one cycle late. read_done takes the BIST reset, because the datapath
  // reset is held during the test. Reset sets it, so that a read cut short
  // by a reset still reaches the register.
  logic read_done;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b1;
    end else begin
      read_done <= read | bist_read;
    end
  end

  gva_clock_gate u_read_gate (
    .clk          (clk),
    .enable       (read_done),
    .test_enable  (scan_en),
    .gated_clk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

  // ---------------------------------------------------------------------------
  // Compare and sticky fail
  // ---------------------------------------------------------------------------

  logic mismatch;

  assign mismatch = returned.enable & returned.compare & ~returned.port_b & ~returned.address[8]
                  & (read_data != {64{returned.polarity}});

  always_ff @(posedge stage_clk) begin
    if (!bist_command.enable && !stage.enable) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
