// ============================================================================
// sram_stub.sv  Codeword macro wrapper without storage, for the length proof
// ============================================================================

// The length proof reads no word back, so the macro keeps no contents
module xpic_sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        we,
  input  logic [8:0]  waddr,
  input  logic [31:0] wdata,
  input  logic        re,
  input  logic [8:0]  raddr,
  output logic [31:0] rdata
);

  assign rdata = 32'd0;

endmodule
