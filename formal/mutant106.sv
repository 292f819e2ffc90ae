// Long-record trajectory store against mutant 106

// The mutant's ram_write is stuck at 1, so each read reaches the macros as a
// write with A_REN high and A_BM all zero. The kit's model takes that access
// as a write-through: the row keeps its bits and A_DOUT loads the row, as a
// read would. The proof ties the macros' read data of both copies on that
// rule, and the relaxed run drops it.

module itt_formal_mutant106 #(
  parameter bit SAME_CLOCKS = 1'b0,
  parameter int CORE_RESET_EDGES = 8,
  parameter int AXI_RESET_EDGES = 4,
  parameter bit WRITE_THROUGH = 1'b1
) (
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

  // Core reset as the store sees it
  logic core_rst_sync_n;

  itt_reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n),
    .in_reset  ()
  );

  // Both copies, with shared inputs
  logic        read_ack_original;
  logic [31:0] read_data_original;
  logic        busy_original;
  logic        read_ack_mutant;
  logic [31:0] read_data_mutant;
  logic        busy_mutant;

  itt_traj_store original (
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
    .read_ack    (read_ack_original),
    .read_data   (read_data_original),
    .busy        (busy_original)
  );

  itt_traj_store_mutant106 mutant (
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
    .read_ack    (read_ack_mutant),
    .read_data   (read_data_mutant),
    .busy        (busy_mutant)
  );

  // Start both copies in one state, the mutant's ram_write aside
  always_comb begin
    if (first_step) begin
      assume (original.read_pending == mutant.read_pending);
      assume (original.read_entry_q == mutant.read_entry_q);
      assume (original.read_word_q == mutant.read_word_q);
      assume (original.write_held == mutant.write_held);
      assume (original.ram_enable == mutant.ram_enable);
      assume (original.ram_read == mutant.ram_read);
      assume (original.ram_select == mutant.ram_select);
      assume (original.busy == mutant.busy);
      assume (original.address_q == mutant.address_q);
      assume (original.quarter_q == mutant.quarter_q);
      assume (original.data_q == mutant.data_q);
      assume (original.read_fetch == mutant.read_fetch);
      assume (original.read_select == mutant.read_select);
      assume (original.read_ack == mutant.read_ack);
      assume (original.read_data == mutant.read_data);
    end
  end

  // Compare the macro pins and tie the read data
  // Every pin but A_WEN must be equal. A_WEN may differ only on an enabled
  // access that the original makes as a read and the mutant as a write with
  // A_REN high and A_BM all zero. In the relaxed run a macro returns the
  // same data only while its last enabled access was the same in both.
  for (genvar m = 0; m < 3; m++) begin : g_macro
    logic enabled;
    logic write_through;
    logic diverged = 1'b0;

    assign enabled = original.g_ram[m].u_ram.enable && !test_mode;
    assign write_through = !original.g_ram[m].u_ram.write && mutant.g_ram[m].u_ram.write
                        && original.g_ram[m].u_ram.read && original.g_ram[m].u_ram.write_mask == 64'd0;

    always_ff @(posedge core_clk) begin
      if (enabled) begin
        diverged <= original.g_ram[m].u_ram.write != mutant.g_ram[m].u_ram.write;
      end
    end

    always_comb begin
      if (WRITE_THROUGH || !diverged) begin
        assume (original.g_ram[m].u_ram.read_data == mutant.g_ram[m].u_ram.read_data);
      end
      assert (original.g_ram[m].u_ram.enable == mutant.g_ram[m].u_ram.enable);
      assert (original.g_ram[m].u_ram.read == mutant.g_ram[m].u_ram.read);
      assert (original.g_ram[m].u_ram.address == mutant.g_ram[m].u_ram.address);
      assert (original.g_ram[m].u_ram.write_data == mutant.g_ram[m].u_ram.write_data);
      assert (original.g_ram[m].u_ram.write_mask == mutant.g_ram[m].u_ram.write_mask);
      assert (!enabled || original.g_ram[m].u_ram.write == mutant.g_ram[m].u_ram.write || write_through);
    end
  end

  // Compare the outputs
  always_comb begin
    assert (read_ack_original == read_ack_mutant);
    assert (read_data_original == read_data_mutant);
    assert (busy_original == busy_mutant);
  end

  // Reach a read after the reset in either mode, a read that the mutant
  // makes as a write, and a held write, to show that the assumptions allow
  // them
  always_comb begin
    cover (!test_mode && core_rst_n && read_ack_original);
    cover (test_mode && core_rst_n && read_ack_original);
    cover (core_rst_n && g_macro[0].enabled && g_macro[0].write_through);
    cover (!test_mode && core_rst_n && original.write_held);
  end

endmodule
