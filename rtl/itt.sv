// Injection transient tracker

module itt #(
  parameter int GAIN_WIDTH = 14
) (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,

  input  logic [191:0] fe_button,
  input  logic         fe_valid,
  output logic [143:0] fe_residual,
  output logic         fe_residual_valid,

  input  logic         tim_turn,
  input  logic         tim_trigger,

  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // Resets
  logic core_rst_sync_n;
  logic core_in_reset;
  logic axi_rst_sync_n;
  logic axi_in_reset;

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

  // Core reset in the bus domain, asserted at once and released on axi_clk.
  // It holds back the slave's offers while the core is in reset, and marks
  // a transfer that it meets as lost.
  logic core_rst_axi_n;

  itt_reset_sync u_core_rst_axi (
    .clk       (axi_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_axi_n),
    .in_reset  ()
  );

  // Register bus
  logic        req_toggle;
  logic        req_write;
  logic [15:2] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic [1:0]  ack_resp;

  itt_axi_slave u_axi (
    .clk             (axi_clk),
    .rst_n           (axi_rst_sync_n),
    .in_reset        (axi_in_reset),
    .core_rst_sync_n (core_rst_axi_n),
    .core_in_reset   (core_in_reset),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .req_toggle      (req_toggle),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_wstrb       (req_wstrb),
    .ack_toggle      (ack_toggle),
    .ack_rdata       (ack_rdata),
    .ack_resp        (ack_resp)
  );

  // Registers
  logic         sw_freeze;
  logic [3:0]   k;
  logic [15:0]  post_turns;
  logic [87:0]  select_bucket;
  logic [7:0]   select_enable;
  logic [191:0] gain;
  logic         rearm;
  logic         reload;
  logic         status_recording;
  logic         status_frozen;
  logic         status_triggered;
  logic         init_active;
  logic         overrun;
  logic [31:0]  trigger_turn;
  logic         bg_rd_req;
  logic [8:0]   bg_rd_slot;
  logic [3:0]   bg_rd_lane;
  logic         bg_rd_ack;
  logic [31:0]  bg_rd_data;
  logic         bg_rd_error;
  logic         bg_rd_issue;
  logic         trj_rd_req;
  logic [10:0]  trj_rd_entry;
  logic         trj_rd_word;
  logic         trj_rd_ack;
  logic [31:0]  trj_rd_data;

  // Word flags at R0
  logic         marker_r0;
  logic         freeze_r0;
  logic         record_r0;
  logic [31:0]  turn_r0;
  logic         trk_busy;

  itt_regs u_regs (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .in_reset         (core_in_reset),
    .axi_in_reset     (axi_in_reset),
    .scan_en          (scan_en),
    .req_toggle       (req_toggle),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .req_wstrb        (req_wstrb),
    .ack_toggle       (ack_toggle),
    .ack_rdata        (ack_rdata),
    .ack_resp         (ack_resp),
    .sw_freeze        (sw_freeze),
    .k                (k),
    .post_turns       (post_turns),
    .select_bucket    (select_bucket),
    .select_enable    (select_enable),
    .gain             (gain),
    .rearm            (rearm),
    .reload           (reload),
    .status_recording (status_recording),
    .status_frozen    (status_frozen),
    .status_triggered (status_triggered),
    .init_active      (init_active),
    .overrun          (overrun),
    .turn             (turn_r0),
    .trigger_turn     (trigger_turn),
    .bg_rd_req        (bg_rd_req),
    .bg_rd_issue      (bg_rd_issue),
    .bg_rd_slot       (bg_rd_slot),
    .bg_rd_lane       (bg_rd_lane),
    .bg_rd_ack        (bg_rd_ack),
    .bg_rd_data       (bg_rd_data),
    .bg_rd_error      (bg_rd_error),
    .trj_rd_req       (trj_rd_req),
    .trj_rd_entry     (trj_rd_entry),
    .trj_rd_word      (trj_rd_word),
    .trj_rd_ack       (trj_rd_ack),
    .trj_rd_data      (trj_rd_data)
  );

  // Turns and recording
  itt_turn_ctrl u_turn (
    .clk              (core_clk),
    .scan_en          (scan_en),
    .rst_n            (core_rst_sync_n),
    .tim_turn         (tim_turn),
    .tim_trigger      (tim_trigger),
    .sw_freeze        (sw_freeze),
    .post_turns       (post_turns),
    .rearm            (rearm),
    .trk_busy         (trk_busy),
    .marker_r0        (marker_r0),
    .freeze_r0        (freeze_r0),
    .record_r0        (record_r0),
    .turn_r0          (turn_r0),
    .status_recording (status_recording),
    .status_frozen    (status_frozen),
    .status_triggered (status_triggered),
    .trigger_turn     (trigger_turn)
  );

  // Data path
  logic [53:0] tap_sum;
  logic [53:0] tap_x;
  logic [53:0] tap_y;
  logic [8:0]  tap_slot;
  logic        tap_valid;

  itt_datapath #(
    .GAIN_WIDTH (GAIN_WIDTH)
  ) u_datapath (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .fe_button         (fe_button),
    .fe_valid          (fe_valid),
    .marker_r0         (marker_r0),
    .freeze_r0         (freeze_r0),
    .gain              (gain),
    .k                 (k),
    .reload            (reload),
    .bg_rd_req         (bg_rd_req),
    .bg_rd_issue       (bg_rd_issue),
    .bg_rd_slot        (bg_rd_slot),
    .bg_rd_lane        (bg_rd_lane),
    .fe_residual       (fe_residual),
    .fe_residual_valid (fe_residual_valid),
    .bg_rd_ack         (bg_rd_ack),
    .bg_rd_data        (bg_rd_data),
    .bg_rd_error       (bg_rd_error),
    .init_active       (init_active),
    .tap_valid         (tap_valid),
    .tap_slot          (tap_slot),
    .tap_sum           (tap_sum),
    .tap_x             (tap_x),
    .tap_y             (tap_y)
  );

  // Tracker
  itt_tracker u_tracker (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .tap_valid         (tap_valid),
    .tap_slot          (tap_slot),
    .tap_sum           (tap_sum),
    .tap_x             (tap_x),
    .tap_y             (tap_y),
    .fe_residual       (fe_residual),
    .fe_residual_valid (fe_residual_valid),
    .record_r0         (record_r0),
    .turn_r0           (turn_r0),
    .select_bucket     (select_bucket),
    .select_enable     (select_enable),
    .trj_rd_req        (trj_rd_req),
    .trj_rd_entry      (trj_rd_entry),
    .trj_rd_word       (trj_rd_word),
    .trj_rd_ack        (trj_rd_ack),
    .trj_rd_data       (trj_rd_data),
    .overrun           (overrun),
    .trk_busy          (trk_busy)
  );

endmodule
