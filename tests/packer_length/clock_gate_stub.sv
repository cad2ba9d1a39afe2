// ============================================================================
// clock_gate_stub.sv  Clock gate sampled at the falling edge, for the length proof
// ============================================================================

// The library cell's latch is open while the clock is low. The solver finds
// a loop through that open latch, so the enable is taken at the falling edge
// instead. Every enable of the packer comes from registers and inputs that
// change only at the rising edge, so both take the same value.
module xpic_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic open;

  always_ff @(negedge clk) begin
    open <= enable || test_enable;
  end

  assign gated_clk = clk && open;

endmodule
