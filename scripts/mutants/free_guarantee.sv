// =============================================================================
// free_guarantee.sv: packer free pointers move only with free_valid
// =============================================================================

module guarantee (
  input logic        clk,
  input logic        rst_n,
  input logic [7:0]  free_valid,
  input logic [71:0] free_address
);

  always @($global_clock) begin
    if (!$initstate) begin
      for (int port = 0; port < 8; port++) begin
        if (!rst_n) begin
          assert (!free_valid[port] && (free_address[9*port +: 9] == '0));
        end else if (clk && !free_valid[port]) begin
          assert (free_address[9*port +: 9] == $past(free_address[9*port +: 9]));
        end
      end
    end
  end

endmodule
