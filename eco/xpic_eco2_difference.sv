// ============================================================================
// xpic_eco2_difference.sv  Logic joined to the spare cells by ECO 2
// ============================================================================

// Each *_old input is the net that drives a register's D pin in the spare
// build, and the matching *_new output drives that pin after the ECO.
module xpic_eco2_difference (
  input  logic address_zero,

  input  logic rdata_old,
  output logic rdata_new
);

  // ==========================================================================
  // Revision field
  // ==========================================================================

  // Bit 13 of the read-back register reads 1 at the ID address, which turns
  // revision 0x11 into 0x31 and 0x12 into 0x32. The address-0 decode is the
  // released read multiplexer's own.
  assign rdata_new = rdata_old || address_zero;

endmodule
