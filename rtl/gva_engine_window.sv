// =============================================================================
// gva_engine_window.sv: one-cycle window bitmap update
// =============================================================================

module gva_engine_window (
  input  logic [3:0][63:0] stored_words,
  input  logic [3:0]       keep,
  input  logic [63:0]      bit_mask,
  input  logic [3:0]       bit_bank,
  input  logic [1:0]       base_bank,
  output logic             duplicate,
  output logic [3:0]       leave,
  output logic [2:0]       advance
);

  // ---------------------------------------------------------------------------
  // Words with the new bit set
  // ---------------------------------------------------------------------------

  logic [3:0][63:0] words;
  logic [3:0]       full;
  logic [3:0]       seen;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign words[bank] = (stored_words[bank] & {64{keep[bank]}}) | (bit_mask & {64{bit_bank[bank]}});
    assign full[bank]  = &words[bank];
    assign seen[bank]  = bit_bank[bank] & keep[bank] & (|(stored_words[bank] & bit_mask));
  end

  assign duplicate = |seen;

  // ---------------------------------------------------------------------------
  // Window advance over the full words at its start
  // ---------------------------------------------------------------------------

  logic [3:0][3:0] ahead;

  // Bank j is ahead of bank k when it holds an earlier word of the window
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int other = 0; other < 4; other++) begin
        ahead[bank][other] = (2'(other - base_bank) < 2'(bank - base_bank));
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_leave
    assign leave[bank] = full[bank] & (&(full | ~ahead[bank]));
  end

  assign advance = 3'(leave[0]) + 3'(leave[1]) + 3'(leave[2]) + 3'(leave[3]);

endmodule
