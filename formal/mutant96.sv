// Divider and trajectory store against mutant 96

module itt_formal_mutant96 #(
  parameter int CORE_RESET_EDGES = 8,
  parameter int AXI_RESET_EDGES = 4,
  parameter bit POWER_UP_RESET = 1'b1
) (
  input logic        core_rst_n,
  input logic        axi_rst_n,
  input logic        test_mode,
  input logic        start,
  input logic        cancel,
  input logic [17:0] divisor,
  input logic [17:0] dividend,
  input logic        entry_valid,
  input logic [15:0] entry_residual,
  input logic [10:0] write_entry,
  input logic        read_req,
  input logic [10:0] read_entry,
  input logic        read_word
);

  logic core_clk;
  logic axi_clk;
  logic scan_en;
  logic first_step;

  itt_formal_environment u_environment (
    .same_clocks      (1'b0),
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

  // Core reset as the tracker sees it
  // The relaxed task never lets it reach the copies, as if the block were
  // not reset at power-up.
  logic core_rst_sync_n;
  logic rst_n;

  itt_reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n),
    .in_reset  ()
  );

  assign rst_n = POWER_UP_RESET ? core_rst_sync_n : 1'b1;

  // Both dividers, with shared inputs
  logic        active_original;
  logic        complete_original;
  logic        load_second_original;
  logic [15:0] quotient_x_original;
  logic [15:0] quotient_y_original;
  logic        active_mutant;
  logic        complete_mutant;
  logic        load_second_mutant;
  logic [15:0] quotient_x_mutant;
  logic [15:0] quotient_y_mutant;

  itt_divider divider_original (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (start),
    .cancel      (cancel),
    .divisor     (divisor),
    .dividend    (dividend),
    .active      (active_original),
    .complete    (complete_original),
    .load_second (load_second_original),
    .quotient_x  (quotient_x_original),
    .quotient_y  (quotient_y_original)
  );

  itt_divider_mutant96 divider_mutant (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (start),
    .cancel      (cancel),
    .divisor     (divisor),
    .dividend    (dividend),
    .active      (active_mutant),
    .complete    (complete_mutant),
    .load_second (load_second_mutant),
    .quotient_x  (quotient_x_mutant),
    .quotient_y  (quotient_y_mutant)
  );

  // Each divider writes its own store, as the tracker wires them
  logic [47:0] write_data_original;
  logic [47:0] write_data_mutant;
  logic        read_ack_original;
  logic [31:0] read_data_original;
  logic        busy_original;
  logic        read_ack_mutant;
  logic [31:0] read_data_mutant;
  logic        busy_mutant;

  assign write_data_original = entry_valid ? {entry_residual, quotient_y_original, quotient_x_original} : {3{16'h8000}};
  assign write_data_mutant = entry_valid ? {entry_residual, quotient_y_mutant, quotient_x_mutant} : {3{16'h8000}};

  itt_traj_store store_original (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .write       (complete_original),
    .write_entry (write_entry),
    .write_data  (write_data_original),
    .read_req    (read_req),
    .read_entry  (read_entry),
    .read_word   (read_word),
    .read_ack    (read_ack_original),
    .read_data   (read_data_original),
    .busy        (busy_original)
  );

  itt_traj_store store_mutant (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .write       (complete_mutant),
    .write_entry (write_entry),
    .write_data  (write_data_mutant),
    .read_req    (read_req),
    .read_entry  (read_entry),
    .read_word   (read_word),
    .read_ack    (read_ack_mutant),
    .read_data   (read_data_mutant),
    .busy        (busy_mutant)
  );

  // Start both copies in one state, except the quotient register
  always_comb begin
    if (first_step) begin
      assume (divider_original.active == divider_mutant.active);
      assume (divider_original.complete == divider_mutant.complete);
      assume (divider_original.negate == divider_mutant.negate);
      assume (divider_original.step == divider_mutant.step);
      assume (divider_original.divisor_q == divider_mutant.divisor_q);
      assume (divider_original.partial == divider_mutant.partial);
      assume (divider_original.low_bit == divider_mutant.low_bit);
      assume (divider_original.signs == divider_mutant.signs);

      assume (store_original.read_pending == store_mutant.read_pending);
      assume (store_original.read_entry_q == store_mutant.read_entry_q);
      assume (store_original.read_word_q == store_mutant.read_word_q);
      assume (store_original.ram_enable == store_mutant.ram_enable);
      assume (store_original.ram_write == store_mutant.ram_write);
      assume (store_original.ram_read == store_mutant.ram_read);
      assume (store_original.ram_select == store_mutant.ram_select);
      assume (store_original.address_q == store_mutant.address_q);
      assume (store_original.quarter_q == store_mutant.quarter_q);
      assume (store_original.data_q == store_mutant.data_q);
      assume (store_original.read_fetch == store_mutant.read_fetch);
      assume (store_original.read_select == store_mutant.read_select);
      assume (store_original.read_ack == store_mutant.read_ack);
      assume (store_original.row_q == store_mutant.row_q);
      assume (store_original.read_data == store_mutant.read_data);
    end
  end

  // Compare the macro pins and tie the read data
  // The kit's macro reads its data pins only in a write, so they are
  // compared only while the macro writes.
  for (genvar m = 0; m < 3; m++) begin : g_macro
    logic writing;

    assign writing = store_original.g_ram[m].u_ram.enable && store_original.g_ram[m].u_ram.write && !test_mode;

    always_comb begin
      assume (store_original.g_ram[m].u_ram.read_data == store_mutant.g_ram[m].u_ram.read_data);
      assert (store_original.g_ram[m].u_ram.enable == store_mutant.g_ram[m].u_ram.enable);
      assert (store_original.g_ram[m].u_ram.write == store_mutant.g_ram[m].u_ram.write);
      assert (store_original.g_ram[m].u_ram.read == store_mutant.g_ram[m].u_ram.read);
      assert (store_original.g_ram[m].u_ram.address == store_mutant.g_ram[m].u_ram.address);
      assert (store_original.g_ram[m].u_ram.write_mask == store_mutant.g_ram[m].u_ram.write_mask);
      assert (!writing || store_original.g_ram[m].u_ram.write_data == store_mutant.g_ram[m].u_ram.write_data);
    end
  end

  // Hold the low quotient bits that both dividers have shifted in
  // The mutant shifts once more at the edge that starts a division, and
  // every later shift is common, so the bits shifted in since the start
  // agree: none at the start, then one per step outside the two magnitude
  // cycles (steps 0 and 17), and all 32 at complete. The proof engine takes
  // this as a lemma for the entry written at complete. It holds only from
  // the reset, so the relaxed task leaves it out.
  logic [5:0]  shifted;
  logic [31:0] common;

  always_comb begin
    if (divider_original.complete) begin
      shifted = 6'd32;
    end else if (!divider_original.active || divider_original.step == 6'd0) begin
      shifted = 6'd0;
    end else if (divider_original.step <= 6'd17) begin
      shifted = divider_original.step - 6'd1;
    end else begin
      shifted = divider_original.step - 6'd2;
    end
    common = (shifted == 6'd32) ? 32'hffff_ffff : (32'd1 << shifted) - 32'd1;
    if (POWER_UP_RESET) begin
      assert (((divider_original.quotient ^ divider_mutant.quotient) & common) == 32'd0);
    end
  end

  // Compare the outputs that the tracker reads
  always_comb begin
    assert (active_original == active_mutant);
    assert (complete_original == complete_mutant);
    assert (load_second_original == load_second_mutant);
    assert (!complete_original || write_data_original == write_data_mutant);
    assert (read_ack_original == read_ack_mutant);
    assert (read_data_original == read_data_mutant);
    assert (busy_original == busy_mutant);
  end

  // Reach the end of a division after the reset in either mode, to show that
  // the assumptions allow one
  // Keep the test mode cover first: it is reached four steps earlier, and
  // listed the other way round the cover run stalls once it is reached.
  always_comb begin
    cover (test_mode && complete_original);
    cover (!test_mode && complete_original);
  end

endmodule
