// ============================================================================
// xpic_clock_gate.sv  Clock gate as a load enable, for module proofs only
// ============================================================================

// The enable is taken while the clock is low, as the library cell does, so
// a flop on the gated clock loads at a rising edge exactly when enable or
// test_enable was high before it
module xpic_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic open;

  always_latch begin
    if (!clk) begin
      open = enable || test_enable;
    end
  end

  assign gated_clk = clk && open;

endmodule
