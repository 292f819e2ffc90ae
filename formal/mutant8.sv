// Register side against mutant 8

// Read with TURN_SLIP defined for a register file with the turn slip flag,
// as the register side is, with STREAM_GAP as well for revision 4's stream
// gap flag, and with LONG_RECORD for the long-record derivative's wider
// address.

module itt_formal_mutant8 #(
  parameter bit SAME_CLOCKS = 1'b0,
  parameter int CORE_RESET_EDGES = 8,
  parameter int AXI_RESET_EDGES = 4
) (
  input logic        core_rst_n,
  input logic        axi_rst_n,
  input logic        test_mode,
`ifdef LONG_RECORD
  input logic [17:0] s_axi_awaddr,
`else
  input logic [15:0] s_axi_awaddr,
`endif
  input logic        s_axi_awvalid,
  input logic [31:0] s_axi_wdata,
  input logic [3:0]  s_axi_wstrb,
  input logic        s_axi_wvalid,
  input logic        s_axi_bready,
`ifdef LONG_RECORD
  input logic [17:0] s_axi_araddr,
`else
  input logic [15:0] s_axi_araddr,
`endif
  input logic        s_axi_arvalid,
  input logic        s_axi_rready,
  input logic        status_recording,
  input logic        status_frozen,
  input logic        status_triggered,
  input logic        init_active,
  input logic        overrun,
`ifdef TURN_SLIP
  input logic        turn_slip,
`endif
`ifdef STREAM_GAP
  input logic        stream_gap,
`endif
  input logic [31:0] turn,
  input logic [31:0] trigger_turn,
  input logic        bg_rd_ack,
  input logic [31:0] bg_rd_data,
  input logic        bg_rd_error,
  input logic        trj_rd_ack,
  input logic [31:0] trj_rd_data
);

  logic core_clk;
  logic axi_clk;
  logic scan_en;
  logic first_step;

  itt_formal_environment u_environment (
    .same_clocks      (SAME_CLOCKS),
    .core_reset_edges (4'(CORE_RESET_EDGES)),
    .axi_reset_edges  (4'(AXI_RESET_EDGES)),
    .core_rst_n       (core_rst_n),
    .axi_rst_n        (axi_rst_n),
    .test_mode        (test_mode),
    .core_clk         (core_clk),
    .axi_clk          (axi_clk),
    .scan_en          (scan_en),
    .first_step       (first_step)
  );

  // Reset synchronizers of the top
  logic core_rst_sync_n;
  logic core_in_reset;
  logic axi_rst_sync_n;
  logic axi_in_reset;
  logic core_rst_axi_n;

  itt_reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n),
    .in_reset  (core_in_reset)
  );

  itt_reset_sync u_axi_rst (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .test_mode (test_mode),
    .rst_n_out (axi_rst_sync_n),
    .in_reset  (axi_in_reset)
  );

  itt_reset_sync u_core_rst_axi (
    .clk       (axi_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_axi_n),
    .in_reset  ()
  );

  // Both copies, with shared inputs
`ifdef LONG_RECORD
  logic [382:0] observed_original;
  logic [382:0] observed_mutant;
`elsif TURN_SLIP
  logic [380:0] observed_original;
  logic [380:0] observed_mutant;
`else
  logic [379:0] observed_original;
  logic [379:0] observed_mutant;
`endif

  itt_formal_register_side #(.MUTANT(1'b0)) original (.*, .observed(observed_original));
  itt_formal_register_side #(.MUTANT(1'b1)) mutant (.*, .observed(observed_mutant));

  // Start both copies in one state, except bit 14 of the mutated flop
  always_comb begin
    if (first_step) begin
      assume (original.g_slave.u_axi.state == mutant.g_slave.u_axi.state);
      assume (original.g_slave.u_axi.req_toggle == mutant.g_slave.u_axi.req_toggle);
      assume (original.g_slave.u_axi.req_write == mutant.g_slave.u_axi.req_write);
      assume (original.g_slave.u_axi.req_addr == mutant.g_slave.u_axi.req_addr);
      assume (original.g_slave.u_axi.req_wdata[31:15] == mutant.g_slave.u_axi.req_wdata_q[31:15]);
      assume (original.g_slave.u_axi.req_wdata[13:0] == mutant.g_slave.u_axi.req_wdata_q[13:0]);
      assume (original.g_slave.u_axi.req_wstrb == mutant.g_slave.u_axi.req_wstrb);
      assume (original.g_slave.u_axi.s_axi_awready == mutant.g_slave.u_axi.s_axi_awready);
      assume (original.g_slave.u_axi.s_axi_wready == mutant.g_slave.u_axi.s_axi_wready);
      assume (original.g_slave.u_axi.s_axi_arready == mutant.g_slave.u_axi.s_axi_arready);
      assume (original.g_slave.u_axi.core_reset_seen == mutant.g_slave.u_axi.core_reset_seen);
      assume (original.g_slave.u_axi.s_axi_bvalid == mutant.g_slave.u_axi.s_axi_bvalid);
      assume (original.g_slave.u_axi.s_axi_rvalid == mutant.g_slave.u_axi.s_axi_rvalid);
      assume (original.g_slave.u_axi.error == mutant.g_slave.u_axi.error);
      assume (original.g_slave.u_axi.s_axi_rdata == mutant.g_slave.u_axi.s_axi_rdata);

      assume (original.u_regs.state == mutant.u_regs.state);
      assume (original.u_regs.req_seen == mutant.u_regs.req_seen);
      assume (original.u_regs.kind == mutant.u_regs.kind);
      assume (original.u_regs.index == mutant.u_regs.index);
      assume (original.u_regs.ack_toggle == mutant.u_regs.ack_toggle);
      assume (original.u_regs.ack_error == mutant.u_regs.ack_error);
      assume (original.u_regs.ack_rdata == mutant.u_regs.ack_rdata);
      assume (original.u_regs.bg_pending == mutant.u_regs.bg_pending);
      assume (original.u_regs.bg_rd_req == mutant.u_regs.bg_rd_req);
      assume (original.u_regs.trj_pending == mutant.u_regs.trj_pending);
      assume (original.u_regs.trj_rd_req == mutant.u_regs.trj_rd_req);
      assume (original.u_regs.bg_rd_slot == mutant.u_regs.bg_rd_slot);
      assume (original.u_regs.bg_rd_lane == mutant.u_regs.bg_rd_lane);
      assume (original.u_regs.trj_rd_entry == mutant.u_regs.trj_rd_entry);
      assume (original.u_regs.trj_rd_word == mutant.u_regs.trj_rd_word);
      assume (original.u_regs.rearm == mutant.u_regs.rearm);
      assume (original.u_regs.reload == mutant.u_regs.reload);
      assume (original.u_regs.overrun_flag == mutant.u_regs.overrun_flag);
`ifdef TURN_SLIP
      assume (original.u_regs.slip_flag == mutant.u_regs.slip_flag);
`endif
`ifdef STREAM_GAP
      assume (original.u_regs.gap_flag == mutant.u_regs.gap_flag);
`endif
      assume (original.u_regs.sw_freeze == mutant.u_regs.sw_freeze);
      assume (original.u_regs.k == mutant.u_regs.k);
      assume (original.u_regs.post_turns == mutant.u_regs.post_turns);
      assume (original.u_regs.select_bucket == mutant.u_regs.select_bucket);
      assume (original.u_regs.select_enable == mutant.u_regs.select_enable);
      assume (original.u_regs.gain == mutant.u_regs.gain);
    end
  end

  // Compare the outputs
  always_comb begin
    assert (observed_original == observed_mutant);
  end

  // Reach a write of bit 14 through the bus in either mode, to show that
  // the assumptions allow one
  always_comb begin
    cover (!test_mode && original.u_regs.post_turns[14]);
    cover (test_mode && original.u_regs.post_turns[14]);
  end

endmodule
