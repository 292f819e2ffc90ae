// Register bus slave and register file, wired as in the top

// The register file has the turn slip input and flag from revision 2 on, and
// the runner defines TURN_SLIP for those levels, and STREAM_GAP as well for
// the stream gap input of revision 4. The long-record derivative also
// defines LONG_RECORD for its 18-bit bus address and 13-bit entry index.

module itt_formal_register_side #(
  parameter bit MUTANT = 1'b0
) (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         scan_en,
  input  logic         core_rst_sync_n,
  input  logic         core_in_reset,
  input  logic         axi_rst_sync_n,
  input  logic         axi_in_reset,
  input  logic         core_rst_axi_n,

`ifdef LONG_RECORD
  input  logic [17:0]  s_axi_awaddr,
`else
  input  logic [15:0]  s_axi_awaddr,
`endif
  input  logic         s_axi_awvalid,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  input  logic         s_axi_bready,
`ifdef LONG_RECORD
  input  logic [17:0]  s_axi_araddr,
`else
  input  logic [15:0]  s_axi_araddr,
`endif
  input  logic         s_axi_arvalid,
  input  logic         s_axi_rready,

  input  logic         status_recording,
  input  logic         status_frozen,
  input  logic         status_triggered,
  input  logic         init_active,
  input  logic         overrun,
`ifdef TURN_SLIP
  input  logic         turn_slip,
`endif
`ifdef STREAM_GAP
  input  logic         stream_gap,
`endif
  input  logic [31:0]  turn,
  input  logic [31:0]  trigger_turn,
  input  logic         bg_rd_ack,
  input  logic [31:0]  bg_rd_data,
  input  logic         bg_rd_error,
  input  logic         trj_rd_ack,
  input  logic [31:0]  trj_rd_data,

`ifdef LONG_RECORD
  output logic [382:0] observed
`elsif TURN_SLIP
  output logic [380:0] observed
`else
  output logic [379:0] observed
`endif
);

  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;

  logic        req_toggle;
  logic        req_write;
`ifdef LONG_RECORD
  logic [17:2] req_addr;
`else
  logic [15:2] req_addr;
`endif
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic [1:0]  ack_resp;

  if (MUTANT) begin : g_slave
    itt_axi_slave_mutant8 u_axi (.*, .clk(axi_clk), .rst_n(axi_rst_sync_n), .in_reset(axi_in_reset),
                                 .core_rst_sync_n(core_rst_axi_n), .core_in_reset(core_in_reset));
  end else begin : g_slave
    itt_axi_slave u_axi (.*, .clk(axi_clk), .rst_n(axi_rst_sync_n), .in_reset(axi_in_reset),
                         .core_rst_sync_n(core_rst_axi_n), .core_in_reset(core_in_reset));
  end

  logic         sw_freeze;
  logic [3:0]   k;
  logic [15:0]  post_turns;
  logic [87:0]  select_bucket;
  logic [7:0]   select_enable;
  logic [191:0] gain;
  logic         rearm;
  logic         reload;
  logic         bg_rd_req;
  logic         bg_rd_issue;
  logic [8:0]   bg_rd_slot;
  logic [3:0]   bg_rd_lane;
  logic         trj_rd_req;
`ifdef LONG_RECORD
  logic [12:0]  trj_rd_entry;
`else
  logic [10:0]  trj_rd_entry;
`endif
  logic         trj_rd_word;
`ifdef TURN_SLIP
  logic         slip_flag;
`endif

  itt_regs u_regs (.*, .clk(core_clk), .rst_n(core_rst_sync_n), .in_reset(core_in_reset),
                   .axi_in_reset(axi_in_reset));

  // Gather every output that leaves the two modules
`ifdef LONG_RECORD
  assign observed[381:0] = {s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready,
                            s_axi_rdata, s_axi_rresp, s_axi_rvalid,
                            sw_freeze, k, post_turns, select_bucket, select_enable, gain, rearm, reload,
                            bg_rd_req, bg_rd_issue, bg_rd_slot, bg_rd_lane, trj_rd_req, trj_rd_entry,
                            trj_rd_word};
  assign observed[382] = slip_flag;
`else
  assign observed[379:0] = {s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready,
                            s_axi_rdata, s_axi_rresp, s_axi_rvalid,
                            sw_freeze, k, post_turns, select_bucket, select_enable, gain, rearm, reload,
                            bg_rd_req, bg_rd_issue, bg_rd_slot, bg_rd_lane, trj_rd_req, trj_rd_entry,
                            trj_rd_word};
`ifdef TURN_SLIP
  assign observed[380] = slip_flag;
`endif
`endif

endmodule
