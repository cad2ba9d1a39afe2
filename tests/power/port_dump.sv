// ============================================================================
// port_dump.sv  Port activity of the bench's design under test
// ============================================================================

module port_dump;

  string file;

  initial begin
    if (!$value$plusargs("port_vcd=%s", file))
      file = "ports.vcd";
    $dumpfile(file);
    $dumpvars(1, xpic_tb.dut);
  end

endmodule
