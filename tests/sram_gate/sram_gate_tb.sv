// ============================================================================
// sram_gate_tb.sv  Gated SRAM wrappers against the ungated macro model
// ============================================================================

`timescale 1ns/1ps

// One wrapper beside the kit's macro model clocked in every cycle, both on
// the same random accesses. At every rising edge the wrapper's read data
// must equal the model's wherever the model's are defined, and after every
// read they must be defined. The deskew wrapper has one port for reads and
// writes. The codeword wrapper writes on port 0 and reads on port 1, each
// port with its own gate, so its reads and writes are drawn apart.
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
  logic                  re = 1'b0;
  logic [ADDR_WIDTH-1:0] raddr = '0;
  logic                  write;
  logic                  read;
  logic [31:0]           gated_rdata;
  logic [31:0]           model_rdata;
  logic                  read_last = 1'b0;
  logic                  scan_last = 1'b0;
  int unsigned           state = SEED;

  // A read of the codeword wrapper never takes the address that port 0
  // writes in the same cycle, as in the design, where the kit's model would
  // race the write against the read
  assign write = cs && we;
  assign read  = re && !(write && (raddr == addr));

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
      .we      (write),
      .waddr   (addr),
      .wdata   (wdata),
      .re      (read),
      .raddr   (raddr),
      .rdata   (gated_rdata)
    );

    sky130_sram_2kbyte_1rw1r_32x512_8 #(.VERBOSE(0)) u_model (
      .clk0   (clk),
      .csb0   (~write),
      .web0   (~write),
      .wmask0 (4'hF),
      .addr0  (addr),
      .din0   (wdata),
      .dout0  (),
      .clk1   (clk),
      .csb1   (~read),
      .addr1  (raddr),
      .dout1  (model_rdata)
    );
  end

  function automatic int unsigned draw(int unsigned range);
    state = state * 32'd1664525 + 32'd1013904223;
    return (state >> 8) % range;
  endfunction

  // Counts
  longint edges     = 0;
  longint compared  = 0;
  longint reads     = 0;
  longint held      = 0;
  longint scanned   = 0;
  int     idle_run  = 0;
  int     read_idle = 0;
  int     preload   = 0;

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

    read_last <= (ADDR_WIDTH == 8) ? cs && !we : read;
    scan_last <= scan_en;

    // Every address of the window is written once first, so that a read
    // never returns a word that was never written
    if (preload < 32) begin
      cs    <= 1'b1;
      we    <= 1'b1;
      addr  <= window(preload % 16, preload / 16);
      wdata <= {draw(65536), draw(65536)};
      preload++;
    end else begin
      random_access();
      if (ADDR_WIDTH != 8) random_read();
    end
  end

  function automatic logic [ADDR_WIDTH-1:0] window(int unsigned low, int unsigned high);
    return ADDR_WIDTH'(low) | (ADDR_WIDTH'(high) << (ADDR_WIDTH - 1));
  endfunction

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
    addr  <= window(draw(16), draw(2));
    wdata <= {draw(65536), draw(65536)};
  endtask

  // The codeword wrapper's port 1, in bursts of its own
  task automatic random_read();
    if (read_idle > 0) begin
      read_idle--;
      re <= 1'b0;
    end else if (draw(8) == 0) begin
      read_idle = 1 + draw(12);
      re <= 1'b0;
    end else begin
      re <= (draw(3) != 0);
    end
    raddr <= window(draw(16), draw(2));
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
