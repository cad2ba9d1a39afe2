// ============================================================================
// sky130_sram_2kbyte_1rw1r_32x512_8.sv  Both ports of the SRAM macro, for module proofs only
// ============================================================================

// Both ports at the user's rising edges: a write and a read take their
// inputs at the port's rising clock edge, and the word read is on the port's
// dout at the next rising edge. Where the kit's model makes a dout unknown
// after an edge without a read, this model holds it, as it does with no edge
// at all. A read of port 1 at the address that port 0 writes at the same
// edge returns the old word, where the macro's would be undefined. The
// design never reads and writes one address in one cycle.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [512];

  // Write: the word and its byte mask of a selected write
  always_ff @(posedge clk0) begin
    if (!csb0 && !web0) begin
      for (int b = 0; b < 4; b++) begin
        if (wmask0[b]) begin
          memory[addr0][8*b +: 8] <= din0[8*b +: 8];
        end
      end
    end
  end

  // Read of port 0
  always_ff @(posedge clk0) begin
    if (!csb0 && web0) begin
      dout0 <= memory[addr0];
    end
  end

  // Read port 1
  always_ff @(posedge clk1) begin
    if (!csb1) begin
      dout1 <= memory[addr1];
    end
  end

endmodule
