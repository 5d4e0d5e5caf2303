// =============================================================================
// scan_shift.sv: scan chain flush testbench for a gva netlist
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // LENGTH and INVERT of each chain, from the netlist trace
  `include "scan_chains.svh"

  // Every chain is loaded and unloaded in full, with at least 64 bits more.
  localparam real PERIOD_NS = 40.0;
  localparam int  CYCLES    = 2 * MAX_LENGTH + 64;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic        clk, rst_n, clk_axil, rst_axil_n;
  logic        test_mode, scan_en, mbist_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        mbist_done, mbist_fail;

  logic [7:0]  rx0_tdata, rx1_tdata, rx2_tdata, rx3_tdata, rx4_tdata, rx5_tdata, rx6_tdata, rx7_tdata;
  logic        rx0_tvalid, rx1_tvalid, rx2_tvalid, rx3_tvalid, rx4_tvalid, rx5_tvalid, rx6_tvalid, rx7_tvalid;
  logic        rx0_tlast, rx1_tlast, rx2_tlast, rx3_tlast, rx4_tlast, rx5_tlast, rx6_tlast, rx7_tlast;
  logic        rx0_tuser, rx1_tuser, rx2_tuser, rx3_tuser, rx4_tuser, rx5_tuser, rx6_tuser, rx7_tuser;
  logic        rx0_tready, rx1_tready, rx2_tready, rx3_tready, rx4_tready, rx5_tready, rx6_tready, rx7_tready;

  logic [63:0] pay_tdata, desc_tdata;
  logic [7:0]  pay_tkeep;
  logic        pay_tlast, pay_tvalid, pay_tready;
  logic        desc_tlast, desc_tvalid, desc_tready;

  logic [11:0] axil_awaddr, axil_araddr;
  logic [31:0] axil_wdata, axil_rdata;
  logic [3:0]  axil_wstrb;
  logic [1:0]  axil_bresp, axil_rresp;
  logic        axil_awvalid, axil_awready, axil_wvalid, axil_wready, axil_bvalid, axil_bready;
  logic        axil_arvalid, axil_arready, axil_rvalid, axil_rready;

  gva dut (.*);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Both clocks come from this one process with aligned edges, at the shift rate.
  initial begin
    clk      = 1'b0;
    clk_axil = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk      = 1'b1;
      clk_axil = 1'b1;
      #(PERIOD_NS / 2.0);
      clk      = 1'b0;
      clk_axil = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------

  bit   stimulus [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];

  function automatic void make_pattern(int unsigned seed);
    int unsigned state;
    state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stimulus[chain][cycle] = state[31];
      end
    end
  endfunction

  // Bits from a given lag on that arrive as sent, and the first lag at which they all do.
  function automatic int matching_bits(int chain, int lag);
    int count = 0;
    for (int cycle = lag; cycle < CYCLES; cycle++) begin
      if (observed[chain][cycle] === (stimulus[chain][cycle - lag] ^ INVERT[chain])) count++;
    end
    return count;
  endfunction

  function automatic int first_full_lag(int chain);
    for (int lag = 0; lag <= CYCLES - 64; lag++) begin
      if (matching_bits(chain, lag) == CYCLES - lag) return lag;
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  initial begin
    int unsigned seed;
    int          failures;
    int          count;
    int          lag;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    make_pattern(seed);

    {rx0_tdata, rx1_tdata, rx2_tdata, rx3_tdata, rx4_tdata, rx5_tdata, rx6_tdata, rx7_tdata} = '0;
    {rx0_tvalid, rx1_tvalid, rx2_tvalid, rx3_tvalid, rx4_tvalid, rx5_tvalid, rx6_tvalid, rx7_tvalid} = '0;
    {rx0_tlast, rx1_tlast, rx2_tlast, rx3_tlast, rx4_tlast, rx5_tlast, rx6_tlast, rx7_tlast} = '0;
    {rx0_tuser, rx1_tuser, rx2_tuser, rx3_tuser, rx4_tuser, rx5_tuser, rx6_tuser, rx7_tuser} = '0;
    {pay_tready, desc_tready} = '0;
    {axil_awaddr, axil_awvalid, axil_wdata, axil_wstrb, axil_wvalid, axil_bready} = '0;
    {axil_araddr, axil_arvalid, axil_rready} = '0;
    mbist_en   = 1'b0;
    rst_n      = 1'b1;
    rst_axil_n = 1'b1;
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    scan_in    = '0;

    // A bit applied at a falling edge enters at the next rising edge, so a chain of
    // LENGTH flops shows it at scan_out LENGTH falling edges later.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain]         = stimulus[chain][cycle];
      end
    end

    // Check
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      count = matching_bits(chain, LENGTH[chain]);
      if (count == CYCLES - LENGTH[chain]) begin
        $display("CHAIN %0d LENGTH %0d DELIVERED %0d", chain, LENGTH[chain], count);
      end else begin
        failures++;
        lag = first_full_lag(chain);
        if (lag < 0) begin
          $display("CHAIN %0d LENGTH %0d WRONG %0d of %0d bits, pattern seen whole after no length", chain,
                   LENGTH[chain], CYCLES - LENGTH[chain] - count, CYCLES - LENGTH[chain]);
        end else begin
          $display("CHAIN %0d LENGTH %0d WRONG %0d of %0d bits, pattern seen whole after %0d cycles", chain,
                   LENGTH[chain], CYCLES - LENGTH[chain] - count, CYCLES - LENGTH[chain], lag);
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS %0d chains, %0d cycles", CHAINS, CYCLES);
    end else begin
      $display("SCAN SHIFT FAIL %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
