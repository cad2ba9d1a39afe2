// ============================================================================
// sram_proof_top.sv  Common ports of the SRAM wrappers in module proofs
// ============================================================================

// The gated wrappers take scan_en, which the released ones lack. Both sides
// of a proof get these tops, and the proof holds scan_en low.
module sram_256x32_proof (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        cs,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  xpic_sram_256x32 u_sram (
    .clk     (clk),
`ifdef GATED_SRAM
    .scan_en (scan_en),
`endif
    .cs      (cs),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata),
    .rdata   (rdata)
  );

endmodule

module sram_512x32_proof (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        we,
  input  logic [8:0]  waddr,
  input  logic [31:0] wdata,
  input  logic        re,
  input  logic [8:0]  raddr,
  output logic [31:0] rdata
);

  xpic_sram_512x32 u_sram (
    .clk     (clk),
`ifdef GATED_SRAM
    .scan_en (scan_en),
`endif
    .we      (we),
    .waddr   (waddr),
    .wdata   (wdata),
    .re      (re),
    .raddr   (raddr),
    .rdata   (rdata)
  );

endmodule
