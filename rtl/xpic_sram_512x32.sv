// ============================================================================
// xpic_sram_512x32.sv  Write-port and read-port view of the 512x32 SRAM macro
// ============================================================================

module xpic_sram_512x32 (
  input  logic        clk,
  input  logic        we,
  input  logic [8:0]  waddr,
  input  logic [31:0] wdata,
  input  logic        re,
  input  logic [8:0]  raddr,
  output logic [31:0] rdata
);

  // Port 0 only writes and port 1 only reads. Read data appear after the
  // falling edge; the user registers them at the next rising edge.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~we),
    .web0   (~we),
    .wmask0 (4'hF),
    .addr0  (waddr),
    .din0   (wdata),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~re),
    .addr1  (raddr),
    .dout1  (rdata)
  );

endmodule
