// Trajectory store against mutant 5

// Read with LONG_RECORD defined for the long-record derivative's store, which
// has wider entry indices, no row register, and a held write and busy flop
// of its own.

module itt_formal_mutant5 #(
  parameter bit SAME_CLOCKS = 1'b0,
  parameter int CORE_RESET_EDGES = 8,
  parameter int AXI_RESET_EDGES = 4
) (
  input logic        core_rst_n,
  input logic        axi_rst_n,
  input logic        test_mode,
  input logic        write,
`ifdef LONG_RECORD
  input logic [12:0] write_entry,
`else
  input logic [10:0] write_entry,
`endif
  input logic [47:0] write_data,
  input logic        read_req,
`ifdef LONG_RECORD
  input logic [12:0] read_entry,
`else
  input logic [10:0] read_entry,
`endif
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

  itt_traj_store_mutant5 mutant (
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

  // Start both copies in one state, except ram_read
  always_comb begin
    if (first_step) begin
      assume (original.read_pending == mutant.read_pending);
      assume (original.read_entry_q == mutant.read_entry_q);
      assume (original.read_word_q == mutant.read_word_q);
      assume (original.ram_enable == mutant.ram_enable);
      assume (original.ram_write == mutant.ram_write);
      assume (original.address_q == mutant.address_q);
      assume (original.quarter_q == mutant.quarter_q);
      assume (original.data_q == mutant.data_q);
      assume (original.read_fetch == mutant.read_fetch);
      assume (original.read_select == mutant.read_select);
      assume (original.read_ack == mutant.read_ack);
`ifdef LONG_RECORD
      assume (original.write_held == mutant.write_held);
      assume (original.busy == mutant.busy);
`else
      assume (original.row_q == mutant.row_q);
`endif
      assume (original.read_data == mutant.read_data);
    end
  end

  // Compare the macro pins and tie the read data
  // Macros that see the same accesses return the same data, so the read
  // data of both copies is one free value.
  for (genvar m = 0; m < 3; m++) begin : g_macro
    logic enabled;

    assign enabled = original.g_ram[m].u_ram.enable && !test_mode;

    always_comb begin
      assume (original.g_ram[m].u_ram.read_data == mutant.g_ram[m].u_ram.read_data);
      assert (original.g_ram[m].u_ram.enable == mutant.g_ram[m].u_ram.enable);
      assert (original.g_ram[m].u_ram.write == mutant.g_ram[m].u_ram.write);
      assert (original.g_ram[m].u_ram.address == mutant.g_ram[m].u_ram.address);
      assert (original.g_ram[m].u_ram.write_data == mutant.g_ram[m].u_ram.write_data);
      assert (original.g_ram[m].u_ram.write_mask == mutant.g_ram[m].u_ram.write_mask);
      assert (!enabled || original.g_ram[m].u_ram.read == mutant.g_ram[m].u_ram.read);
    end
  end

  // Compare the outputs
  always_comb begin
    assert (read_ack_original == read_ack_mutant);
    assert (read_data_original == read_data_mutant);
    assert (busy_original == busy_mutant);
  end

  // Reach a read after the reset in either mode, to show that the
  // assumptions allow one
  always_comb begin
    cover (!test_mode && core_rst_n && read_ack_original);
    cover (test_mode && core_rst_n && read_ack_original);
  end

endmodule
