// Trajectory read capture of the long-record derivative

// The store alone, with reads requested only while none is open
module itt_formal_traj_store_read (
  input logic        core_rst_n,
  input logic        axi_rst_n,
  input logic        test_mode,
  input logic        write,
  input logic [12:0] write_entry,
  input logic [47:0] write_data,
  input logic        read_req,
  input logic [12:0] read_entry,
  input logic        read_word
);

  logic core_clk;
  logic axi_clk;
  logic scan_en;
  logic first_step;

  itt_formal_environment u_environment (
    .same_clocks      (1'b0),
    .core_reset_edges (4'd0),
    .axi_reset_edges  (4'd0),
    .core_rst_n       (core_rst_n),
    .axi_rst_n        (axi_rst_n),
    .test_mode        (test_mode),
    .core_clk         (core_clk),
    .axi_clk          (axi_clk),
    .scan_en          (scan_en),
    .first_step       (first_step)
  );

  logic core_rst_sync_n;

  itt_reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n),
    .in_reset  ()
  );

  logic        read_ack;
  logic [31:0] read_data;
  logic        busy;

  itt_traj_store u_store (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .write       (write),
    .write_entry (write_entry),
    .write_data  (write_data),
    .read_req    (read_req),
    .read_entry  (read_entry),
    .read_word   (read_word),
    .read_ack    (read_ack),
    .read_data   (read_data),
    .busy        (busy)
  );

  // Keep a read open from its request to its acknowledge
  logic read_open;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      read_open <= 1'b0;
    end else if (read_req) begin
      read_open <= 1'b1;
    end else if (read_ack) begin
      read_open <= 1'b0;
    end
  end

  // Write in no two cycles in a row, as the tracker's divisions do
  logic write_past;

  always_ff @(posedge core_clk) begin
    write_past <= write;
  end

  // Request a read only while none is open, in functional operation
  always_comb begin
    assume (!test_mode);
    assume (!(read_req && read_open));
    assume (!(write && write_past));
  end

  itt_traj_read_check u_check (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_mode    (test_mode),
    .macro_enable ({u_store.g_ram[2].u_ram.u_macro.A_MEN, u_store.g_ram[1].u_ram.u_macro.A_MEN,
                    u_store.g_ram[0].u_ram.u_macro.A_MEN}),
    .macro_read   ({u_store.g_ram[2].u_ram.u_macro.A_MEN && u_store.g_ram[2].u_ram.u_macro.A_REN,
                    u_store.g_ram[1].u_ram.u_macro.A_MEN && u_store.g_ram[1].u_ram.u_macro.A_REN,
                    u_store.g_ram[0].u_ram.u_macro.A_MEN && u_store.g_ram[0].u_ram.u_macro.A_REN}),
    .data_enable  (u_store.u_gate_data.enable || u_store.u_gate_data.scan_en)
  );

  // Reach a read and its capture, and a held write, to show that the
  // assumptions allow both
  always_comb begin
    cover (u_check.armed && read_ack);
    cover (u_check.armed && u_store.write_held);
  end

endmodule

// The register block and the store, wired as in the top, with any bus
// request and any tracker write
module itt_formal_traj_regs_read (
  input logic         core_rst_n,
  input logic         axi_rst_n,
  input logic         test_mode,
  input logic         req_toggle,
  input logic         req_write,
  input logic [17:2]  req_addr,
  input logic [31:0]  req_wdata,
  input logic [3:0]   req_wstrb,
  input logic         status_recording,
  input logic         status_frozen,
  input logic         status_triggered,
  input logic         init_active,
  input logic         overrun,
  input logic         turn_slip,
  input logic [31:0]  turn,
  input logic [31:0]  trigger_turn,
  input logic         bg_rd_ack,
  input logic [31:0]  bg_rd_data,
  input logic         bg_rd_error,
  input logic         write,
  input logic [12:0]  write_entry,
  input logic [47:0]  write_data
);

  logic core_clk;
  logic axi_clk;
  logic scan_en;
  logic first_step;

  itt_formal_environment u_environment (
    .same_clocks      (1'b0),
    .core_reset_edges (4'd0),
    .axi_reset_edges  (4'd0),
    .core_rst_n       (core_rst_n),
    .axi_rst_n        (axi_rst_n),
    .test_mode        (test_mode),
    .core_clk         (core_clk),
    .axi_clk          (axi_clk),
    .scan_en          (scan_en),
    .first_step       (first_step)
  );

  // Resets as the top makes them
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

  logic         ack_toggle;
  logic [31:0]  ack_rdata;
  logic [1:0]   ack_resp;
  logic         sw_freeze;
  logic [3:0]   k;
  logic [15:0]  post_turns;
  logic [87:0]  select_bucket;
  logic [7:0]   select_enable;
  logic [191:0] gain;
  logic         rearm;
  logic         reload;
  logic         slip_flag;
  logic         bg_rd_req;
  logic         bg_rd_issue;
  logic [8:0]   bg_rd_slot;
  logic [3:0]   bg_rd_lane;
  logic         trj_rd_req;
  logic [12:0]  trj_rd_entry;
  logic         trj_rd_word;
  logic         trj_rd_ack;
  logic [31:0]  trj_rd_data;
  logic         busy;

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
    .turn_slip        (turn_slip),
    .slip_flag        (slip_flag),
    .turn             (turn),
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

  itt_traj_store u_store (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .write       (write),
    .write_entry (write_entry),
    .write_data  (write_data),
    .read_req    (trj_rd_req),
    .read_entry  (trj_rd_entry),
    .read_word   (trj_rd_word),
    .read_ack    (trj_rd_ack),
    .read_data   (trj_rd_data),
    .busy        (busy)
  );

  // Keep a read open from its request to its acknowledge
  logic read_open;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      read_open <= 1'b0;
    end else if (trj_rd_req) begin
      read_open <= 1'b1;
    end else if (trj_rd_ack) begin
      read_open <= 1'b0;
    end
  end

  // Write in no two cycles in a row, as the tracker's divisions do
  logic write_past;

  always_ff @(posedge core_clk) begin
    write_past <= write;
  end

  // Hold functional operation, and check that no read is requested while
  // one is open
  always_comb begin
    assume (!test_mode);
    assume (!(write && write_past));
  end

  always @(posedge core_clk) begin
    if (core_rst_sync_n) begin
      assert (!(trj_rd_req && read_open));
    end
  end

  itt_traj_read_check u_check (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_mode    (test_mode),
    .macro_enable ({u_store.g_ram[2].u_ram.u_macro.A_MEN, u_store.g_ram[1].u_ram.u_macro.A_MEN,
                    u_store.g_ram[0].u_ram.u_macro.A_MEN}),
    .macro_read   ({u_store.g_ram[2].u_ram.u_macro.A_MEN && u_store.g_ram[2].u_ram.u_macro.A_REN,
                    u_store.g_ram[1].u_ram.u_macro.A_MEN && u_store.g_ram[1].u_ram.u_macro.A_REN,
                    u_store.g_ram[0].u_ram.u_macro.A_MEN && u_store.g_ram[0].u_ram.u_macro.A_REN}),
    .data_enable  (u_store.u_gate_data.enable || u_store.u_gate_data.scan_en)
  );

  // Reach a trajectory read's answer, and a held write, to show that the
  // assumptions allow both
  always_comb begin
    cover (u_check.armed && trj_rd_ack);
    cover (u_check.armed && u_store.write_held);
  end

endmodule
