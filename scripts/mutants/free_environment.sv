// =============================================================================
// free_environment.sv: free pointer inputs as the packer drives them
// =============================================================================

module environment (
  input logic       clk,
  input logic       rst_n,
  input logic       free_valid,
  input logic [8:0] free_address
);

  always @* begin
    if ($initstate) begin
      assume (!free_valid && (free_address == '0));
    end
  end

  always @($global_clock) begin
    if (!$initstate) begin
      if (!rst_n) begin
        assume (!free_valid && (free_address == '0));
      end else if (clk && !free_valid) begin
        assume (free_address == $past(free_address));
      end
    end
  end

endmodule
