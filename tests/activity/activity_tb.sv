// ============================================================================
// activity_tb.sv  Load rates of register groups on the workload
// ============================================================================

module activity_tb;

  xpic_tb bench ();

  // ==========================================================================
  // Load conditions on core_clk
  // ==========================================================================

  // Each condition is the one under which the RTL writes the group,
  // synchronous clears included. Groups are named by instance and signals.
  localparam int CORE_GROUPS = 40;

  logic [CORE_GROUPS-1:0] core_load;
  string                  core_group [CORE_GROUPS];

  // Sample input registers
  assign core_load[0]  = bench.dut.rx_h_valid;
  assign core_load[1]  = bench.dut.rx_v_valid;

  // Deskew scheduling and search
  assign core_load[2]  = bench.dut.u_deskew.deskew_write || bench.dut.u_deskew.flush_go;
  assign core_load[3]  = bench.dut.u_deskew.deskew_write;
  assign core_load[4]  = bench.dut.u_deskew.flush_go || bench.dut.u_deskew.in_valid[0];
  assign core_load[5]  = bench.dut.u_deskew.flush_go || bench.dut.u_deskew.in_valid[1];
  assign core_load[6]  = bench.dut.u_deskew.flush_go || bench.dut.u_deskew.do_write[0];
  assign core_load[7]  = bench.dut.u_deskew.flush_go || bench.dut.u_deskew.do_write[1];
  assign core_load[8]  = bench.dut.u_deskew.flush_go || bench.dut.u_deskew.search_align || bench.dut.u_deskew.do_read[0];
  assign core_load[9]  = bench.dut.u_deskew.flush_go || bench.dut.u_deskew.search_align || bench.dut.u_deskew.do_read[1];
  assign core_load[10] = bench.dut.u_deskew.flush_go || bench.dut.u_deskew.read_q1[0];
  assign core_load[11] = bench.dut.u_deskew.flush_go || bench.dut.u_deskew.issue_go;
  assign core_load[12] = bench.dut.u_deskew.flush_go || bench.dut.u_deskew.lead_load || bench.dut.u_deskew.lead_finish
                         || (bench.dut.u_deskew.state_aligned && (bench.dut.u_deskew.lead_step != 0));
  assign core_load[13] = bench.dut.u_deskew.flush_go || bench.dut.u_deskew.lead_load;
  assign core_load[14] = bench.dut.u_deskew.flush_go || (bench.dut.u_deskew.early_valid && bench.dut.u_deskew.early_frame);
  assign core_load[15] = bench.dut.u_deskew.flush_go
                         || ((bench.dut.u_deskew.state == 0) && bench.dut.u_deskew.late_valid && bench.dut.u_deskew.late_frame);
  assign core_load[16] = bench.dut.u_deskew.flush_go || bench.dut.u_deskew.search_align || bench.dut.u_deskew.search_miss
                         || ((bench.dut.u_deskew.state == 0) && bench.dut.u_deskew.late_valid && bench.dut.u_deskew.late_frame);
  assign core_load[17] = bench.dut.u_deskew.flush_go || bench.dut.u_deskew.early_valid
                         || (bench.dut.u_deskew.start_valid != 4'd0);

  // Codeword reader and output port
  assign core_load[18] = bench.dut.u_llr_out.issue;
  assign core_load[19] = bench.dut.u_llr_out.flight;
  assign core_load[20] = bench.dut.u_llr_out.take;
  assign core_load[21] = bench.dut.u_llr_out.out_load;
  assign core_load[22] = bench.dut.u_llr_out.out_load || bench.dut.u_llr_out.take;
  assign core_load[23] = !bench.dut.u_llr_out.out_load && bench.dut.u_llr_out.take;

  // Packer cut marker, writer and half records
  assign core_load[24] = bench.dut.u_packer.event_now && (bench.dut.u_packer.pad_count != 5'd0);
  assign core_load[25] = (bench.dut.u_packer.event_now && (bench.dut.u_packer.pad_count != 5'd0))
                         || bench.dut.u_packer.resolve_old
                         || (bench.dut.u_packer.cut_pending && bench.dut.u_packer.emit);
  assign core_load[26] = bench.dut.u_packer.frame_event;
  assign core_load[27] = (bench.dut.u_packer.boundary_new && bench.dut.u_packer.frame_event)
                         || (bench.dut.u_packer.resolve_old && bench.dut.u_packer.cut_frame);
  assign core_load[28] = bench.dut.u_packer.writing
                         && (bench.dut.u_packer.completing || (bench.dut.u_packer.boundary && bench.dut.u_packer.open_after));
  assign core_load[29] = bench.dut.u_packer.release_valid || bench.dut.u_packer.claim
                         || bench.dut.u_packer.write_en || bench.dut.u_packer.cut_now;
  assign core_load[30] = bench.dut.u_packer.claim;
  assign core_load[31] = bench.dut.u_packer.release_valid || bench.dut.u_packer.write_en;
  assign core_load[32] = bench.dut.u_packer.read_request;

  // Register file access sequence
  assign core_load[33] = bench.dut.u_regs.start || bench.dut.u_regs.finish || bench.dut.u_regs.busy;
  assign core_load[34] = bench.dut.u_regs.finish || !bench.dut.u_regs.req_sync;

  // Per-stream and per-entry conditions
  assign core_load[35] = bench.dut.u_deskew.flush_go || bench.dut.u_deskew.read_q1[1];
  for (genvar n = 0; n < 4; n++) begin : g_start
    assign core_load[36 + n] = bench.dut.u_deskew.early_valid && bench.dut.u_deskew.early_frame
                               && (bench.dut.u_deskew.start_next == 2'(n));
  end

  initial begin
    core_group[0]  = "xpic h_frame,h_i,h_q";
    core_group[1]  = "xpic v_frame,v_i,v_q";
    core_group[2]  = "u_deskew flush_request";
    core_group[3]  = "u_deskew restart_request";
    core_group[4]  = "u_deskew received[9:0]";
    core_group[5]  = "u_deskew received[19:10]";
    core_group[6]  = "u_deskew written[9:0]";
    core_group[7]  = "u_deskew written[19:10]";
    core_group[8]  = "u_deskew read_ptr[9:0]";
    core_group[9]  = "u_deskew read_ptr[19:10]";
    core_group[10] = "u_deskew queue_tail[0:0]";
    core_group[11] = "u_deskew queue_head";
    core_group[12] = "u_deskew lead";
    core_group[13] = "u_deskew relative_v";
    core_group[14] = "u_deskew start_next";
    core_group[15] = "u_deskew late_index";
    core_group[16] = "u_deskew state";
    core_group[17] = "u_deskew start_valid";
    core_group[18] = "u_llr_out read_half,read_word";
    core_group[19] = "u_llr_out fifo_tail";
    core_group[20] = "u_llr_out fifo_head";
    core_group[21] = "u_llr_out llr_data,llr_valid,llr_last";
    core_group[22] = "u_llr_out skid_valid";
    core_group[23] = "u_llr_out skid_data,skid_last";
    core_group[24] = "u_packer cut_padded,cut_frame";
    core_group[25] = "u_packer cut_pending,cut_words";
    core_group[26] = "u_packer next_length";
    core_group[27] = "u_packer length";
    core_group[28] = "u_packer target";
    core_group[29] = "u_packer half_busy,half_done";
    core_group[30] = "u_packer half_length";
    core_group[31] = "u_packer half_words";
    core_group[32] = "u_packer read_select";
    core_group[33] = "u_regs busy,step";
    core_group[34] = "u_regs core_ack";
    core_group[35] = "u_deskew queue_tail[1:1]";
    core_group[36] = "u_deskew start_index[9:0]";
    core_group[37] = "u_deskew start_index[19:10]";
    core_group[38] = "u_deskew start_index[29:20]";
    core_group[39] = "u_deskew start_index[39:30]";
  end

  // ==========================================================================
  // Load conditions on reg_clk
  // ==========================================================================

  localparam int REG_GROUPS = 3;

  logic [REG_GROUPS-1:0] reg_load;
  string                 reg_group [REG_GROUPS];

  assign reg_load[0] = bench.dut.u_reg_port.start || bench.dut.u_reg_port.ack_sync;
  assign reg_load[1] = (bench.dut.u_reg_port.port_req && bench.dut.u_reg_port.ack_sync)
                       || (!bench.dut.u_reg_port.req_in && !bench.dut.u_reg_port.ack_sync);
  assign reg_load[2] = bench.dut.u_reg_port.port_req && bench.dut.u_reg_port.ack_sync;

  initial begin
    reg_group[0] = "u_reg_port port_req";
    reg_group[1] = "u_reg_port reg_ack";
    reg_group[2] = "u_reg_port reg_rdata";
  end

  // ==========================================================================
  // SRAM chip selects
  // ==========================================================================

  // The deskew macros read and write on port 0 and tie off port 1. The
  // codeword macros write on port 0 and read on port 1.
  localparam int MACROS = 6;

  logic [MACROS-1:0] macro_port0;
  logic [MACROS-1:0] macro_port1;
  logic [MACROS-1:0] macro_write;
  string             macro_name [MACROS];

  assign macro_port0 = {bench.dut.u_packer.write_sel[3:0], bench.dut.u_deskew.buffer_cs[1:0]};
  assign macro_port1 = {bench.dut.u_packer.read_sel[3:0], 2'b00};
  assign macro_write = {bench.dut.u_packer.write_sel[3:0], bench.dut.u_deskew.do_write[1:0]};

  initial begin
    macro_name[0] = "u_deskew.u_buf_h";
    macro_name[1] = "u_deskew.u_buf_v";
    macro_name[2] = "u_packer.u_half0_lo";
    macro_name[3] = "u_packer.u_half0_hi";
    macro_name[4] = "u_packer.u_half1_lo";
    macro_name[5] = "u_packer.u_half1_hi";
  end

  // ==========================================================================
  // Counts
  // ==========================================================================

  // Cycles are counted while the domain's synchronized reset is high
  longint core_cycles = 0;
  longint reg_cycles  = 0;
  longint core_count [CORE_GROUPS];
  longint reg_count  [REG_GROUPS];
  longint port0_count [MACROS];
  longint port1_count [MACROS];
  longint write_count [MACROS];

  initial begin
    foreach (core_count[g]) core_count[g] = 0;
    foreach (reg_count[g]) reg_count[g] = 0;
    foreach (port0_count[m]) port0_count[m] = 0;
    foreach (port1_count[m]) port1_count[m] = 0;
    foreach (write_count[m]) write_count[m] = 0;
  end

  always @(posedge bench.dut.core_clk) begin
    if (bench.dut.rst_n === 1'b1) begin
      core_cycles++;
      for (int g = 0; g < CORE_GROUPS; g++) core_count[g] += (core_load[g] === 1'b1);
      for (int m = 0; m < MACROS; m++) begin
        port0_count[m] += (macro_port0[m] === 1'b1);
        port1_count[m] += (macro_port1[m] === 1'b1);
        write_count[m] += (macro_port0[m] === 1'b1) && (macro_write[m] === 1'b1);
      end
    end
  end

  always @(posedge bench.dut.reg_clk) begin
    if (bench.dut.reg_domain_rst_n === 1'b1) begin
      reg_cycles++;
      for (int g = 0; g < REG_GROUPS; g++) reg_count[g] += (reg_load[g] === 1'b1);
    end
  end

  final begin
    for (int g = 0; g < CORE_GROUPS; g++)
      $display("activity: load core_clk %s %0d %0d", core_group[g], core_count[g], core_cycles);
    for (int g = 0; g < REG_GROUPS; g++)
      $display("activity: load reg_clk %s %0d %0d", reg_group[g], reg_count[g], reg_cycles);
    for (int m = 0; m < MACROS; m++)
      $display("activity: sram %s %0d %0d %0d %0d", macro_name[m], port0_count[m], port1_count[m], write_count[m],
               core_cycles);
  end

endmodule
