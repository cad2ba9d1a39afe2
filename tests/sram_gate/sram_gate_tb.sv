// ============================================================================
// sram_gate_tb.sv  Gated SRAM wrappers against the ungated macro model
// ============================================================================

`timescale 1ns/1ps

// One wrapper beside the kit's macro model clocked in every cycle, both on
// the same random accesses. At every rising edge the wrapper's read data
// must equal the model's wherever the model's are defined, and after every
// read they must be defined.
module sram_gate_pair #(
  parameter string NAME       = "",
  parameter int    ADDR_WIDTH = 8,
  parameter int    SEED       = 1
) (
  input  logic clk,
  input  logic scan_en,
  output bit   failed
);

  logic                  cs = 1'b0;
  logic                  we = 1'b0;
  logic [ADDR_WIDTH-1:0] addr = '0;
  logic [31:0]           wdata = '0;
  logic [31:0]           gated_rdata;
  logic [31:0]           model_rdata;
  logic                  read_last = 1'b0;
  logic                  scan_last = 1'b0;
  int unsigned           state = SEED;

  if (ADDR_WIDTH == 8) begin : g_small
    xpic_sram_256x32 u_wrapper (
      .clk     (clk),
      .scan_en (scan_en),
      .cs      (cs),
      .we      (we),
      .addr    (addr),
      .wdata   (wdata),
      .rdata   (gated_rdata)
    );

    sky130_sram_1kbyte_1rw1r_32x256_8 #(.VERBOSE(0)) u_model (
      .clk0   (clk),
      .csb0   (~cs),
      .web0   (~we),
      .wmask0 (4'hF),
      .addr0  (addr),
      .din0   (wdata),
      .dout0  (model_rdata),
      .clk1   (1'b0),
      .csb1   (1'b1),
      .addr1  ('0),
      .dout1  ()
    );
  end else begin : g_large
    xpic_sram_512x32 u_wrapper (
      .clk     (clk),
      .scan_en (scan_en),
      .cs      (cs),
      .we      (we),
      .addr    (addr),
      .wdata   (wdata),
      .rdata   (gated_rdata)
    );

    sky130_sram_2kbyte_1rw1r_32x512_8 #(.VERBOSE(0)) u_model (
      .clk0   (clk),
      .csb0   (~cs),
      .web0   (~we),
      .wmask0 (4'hF),
      .addr0  (addr),
      .din0   (wdata),
      .dout0  (model_rdata),
      .clk1   (1'b0),
      .csb1   (1'b1),
      .addr1  ('0),
      .dout1  ()
    );
  end

  function automatic int unsigned draw(int unsigned range);
    state = state * 32'd1664525 + 32'd1013904223;
    return (state >> 8) % range;
  endfunction

  // Counts
  longint edges    = 0;
  longint compared = 0;
  longint reads    = 0;
  longint held     = 0;
  longint scanned  = 0;
  int     idle_run = 0;
  int     preload  = 0;

  // Accesses in bursts with idle runs of 1 to 12 cycles between them, on a
  // window of 32 addresses so that reads find earlier writes
  always @(posedge clk) begin
    edges++;
    if (scan_last) begin
      scanned++;
      if (gated_rdata !== model_rdata) begin
        $error("sram gate: %s edge %0d in scan mode, wrapper %h, model %h", NAME, edges, gated_rdata, model_rdata);
        failed = 1;
      end
    end else if (^model_rdata !== 1'bx) begin
      compared++;
      if (gated_rdata !== model_rdata) begin
        $error("sram gate: %s edge %0d, wrapper %h, model %h", NAME, edges, gated_rdata, model_rdata);
        failed = 1;
      end
    end else begin
      held++;
      if (read_last) begin
        $error("sram gate: %s edge %0d, model read data undefined after a read", NAME, edges);
        failed = 1;
      end
    end
    reads += read_last;

    read_last <= cs && !we;
    scan_last <= scan_en;

    // Every address of the window is written once first, so that a read
    // never returns a word that was never written
    if (preload < 32) begin
      cs    <= 1'b1;
      we    <= 1'b1;
      addr  <= ADDR_WIDTH'(preload % 16) | (ADDR_WIDTH'(preload / 16) << (ADDR_WIDTH - 1));
      wdata <= {draw(65536), draw(65536)};
      preload++;
    end else begin
      random_access();
    end
  end

  task automatic random_access();
    if (idle_run > 0) begin
      idle_run--;
      cs <= 1'b0;
    end else if (draw(8) == 0) begin
      idle_run = 1 + draw(12);
      cs <= 1'b0;
    end else begin
      cs <= (draw(3) != 0);
    end
    we    <= (draw(2) == 0);
    addr  <= ADDR_WIDTH'(draw(16)) | (ADDR_WIDTH'(draw(2)) << (ADDR_WIDTH - 1));
    wdata <= {draw(65536), draw(65536)};
  endtask

  final $display("sram gate: %s %0d edges, %0d compared, %0d after a read, %0d with the model undefined, %0d in scan mode",
                 NAME, edges, compared, reads, held, scanned);

endmodule

module sram_gate_tb;

  localparam real PERIOD = 12.8;

  logic clk     = 1'b0;
  logic scan_en = 1'b0;
  bit   small_failed;
  bit   large_failed;
  int   cycles;

  always #(PERIOD / 2) clk = ~clk;

  // The wrappers' macros stay quiet like the reference models
  defparam u_small.g_small.u_wrapper.u_macro.VERBOSE = 0;
  defparam u_large.g_large.u_wrapper.u_macro.VERBOSE = 0;

  sram_gate_pair #(.NAME("xpic_sram_256x32"), .ADDR_WIDTH(8), .SEED(11)) u_small (
    .clk     (clk),
    .scan_en (scan_en),
    .failed  (small_failed)
  );

  sram_gate_pair #(.NAME("xpic_sram_512x32"), .ADDR_WIDTH(9), .SEED(29)) u_large (
    .clk     (clk),
    .scan_en (scan_en),
    .failed  (large_failed)
  );

  // Functional mode first, then the clock passed in every cycle by the test
  // enable, where both must agree in every bit, undefined ones included
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 40000;
    repeat (cycles) @(negedge clk);
    scan_en = 1'b1;
    repeat (cycles / 8) @(negedge clk);
    if (small_failed || large_failed) $display("FAIL sram gate");
    else $display("PASS sram gate");
    $finish;
  end

endmodule
