// Trajectory entries' data gate

module itt_formal_tracker_gate (
  input logic         rst_n,
  input logic         test_mode,
  input logic         tap_valid,
  input logic [8:0]   tap_slot,
  input logic [53:0]  tap_sum,
  input logic [53:0]  tap_x,
  input logic [53:0]  tap_y,
  input logic [143:0] fe_residual,
  input logic         fe_residual_valid,
  input logic         record_r0,
  input logic [31:0]  turn_r0,
  input logic [87:0]  select_bucket,
  input logic [7:0]   select_enable,
  input logic         trj_rd_req,
  input logic [10:0]  trj_rd_entry,
  input logic         trj_rd_word
);

  // Clock low at the first step
  // Every other input, the reset included, is free at every step.
  logic clk;
  logic first_step;

  itt_formal_tracker_clock u_clock (
    .clk        (clk),
    .first_step (first_step)
  );

  // Both copies, with shared inputs and scan_en low
  logic        rd_ack_gated;
  logic [31:0] rd_data_gated;
  logic        overrun_gated;
  logic        busy_gated;
  logic        rd_ack_ungated;
  logic [31:0] rd_data_ungated;
  logic        overrun_ungated;
  logic        busy_ungated;

  itt_tracker gated (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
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
    .trj_rd_ack        (rd_ack_gated),
    .trj_rd_data       (rd_data_gated),
    .overrun           (overrun_gated),
    .trk_busy          (busy_gated)
  );

  itt_tracker_ungated ungated (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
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
    .trj_rd_ack        (rd_ack_ungated),
    .trj_rd_data       (rd_data_ungated),
    .overrun           (overrun_ungated),
    .trk_busy          (busy_ungated)
  );

  // Compare every register of the two copies
  // The same comparisons start both copies in one state and must hold at
  // every later step. The clock is low at the first step, so every clock
  // gate's latch is open and follows its enable, which both copies form
  // alike.
  logic [30:0] same;

  always_comb begin
    same[0] = gated.convert_index == ungated.convert_index;
    same[1] = gated.convert_target == ungated.convert_target;
    same[2] = gated.convert_enable == ungated.convert_enable;
    same[3] = gated.select_on == ungated.select_on;
    same[4] = gated.convert_bucket == ungated.convert_bucket;
    same[5] = gated.record_delay == ungated.record_delay;
    same[6] = gated.pending == ungated.pending;
    same[7] = gated.overrun == ungated.overrun;
    same[8] = gated.divide_select == ungated.divide_select;
    same[9] = gated.trk_busy == ungated.trk_busy;
    for (int d = 0; d < 4; d++) begin
      same[10+d] = gated.turn_delay[d] == ungated.turn_delay[d];
    end
    for (int i = 0; i < 8; i++) begin
      same[14+i] = gated.select_slot[i] == ungated.select_slot[i]
                && gated.select_lane[i] == ungated.select_lane[i]
                && gated.waiting[i] == ungated.waiting[i];
    end
    same[22] = gated.u_divider.active == ungated.u_divider.active;
    same[23] = gated.u_divider.complete == ungated.u_divider.complete;
    same[24] = gated.u_divider.negate == ungated.u_divider.negate;
    same[25] = gated.u_divider.step == ungated.u_divider.step;
    same[26] = gated.u_divider.divisor_q == ungated.u_divider.divisor_q;
    same[27] = gated.u_divider.partial == ungated.u_divider.partial;
    same[28] = gated.u_divider.low_bit == ungated.u_divider.low_bit;
    same[29] = gated.u_divider.signs == ungated.u_divider.signs;
    same[30] = gated.u_divider.quotient == ungated.u_divider.quotient;
  end

  always_comb begin
    for (int k = 0; k < 31; k++) begin
      if (first_step) begin
        assume (same[k]);
      end
      assert (same[k]);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic same_entry;

    assign same_entry = gated.g_entry[i].lane_q == ungated.g_entry[i].lane_q
                     && gated.g_entry[i].turn_q == ungated.g_entry[i].turn_q
                     && gated.g_entry[i].sum_q == ungated.g_entry[i].sum_q
                     && gated.g_entry[i].x_q == ungated.g_entry[i].x_q
                     && gated.g_entry[i].y_q == ungated.g_entry[i].y_q
                     && gated.g_entry[i].residual_q == ungated.g_entry[i].residual_q
                     && gated.g_entry[i].valid_q == ungated.g_entry[i].valid_q;

    always_comb begin
      if (first_step) begin
        assume (same_entry);
      end
      assert (same_entry);
    end

    // Pass the full buses in every cycle that clocks the entry
    always_comb begin
      if (gated.match[i]) begin
        assert (gated.taken_sum == tap_sum);
        assert (gated.taken_x == tap_x);
        assert (gated.taken_y == tap_y);
      end
      if (gated.waiting[i][2]) begin
        assert (gated.taken_residual == {fe_residual[111:96], fe_residual[63:48], fe_residual[15:0]});
      end
    end
  end

  // Compare the store's inputs and tie its outputs
  // A store that sees the same inputs returns the same outputs, so the
  // outputs of both copies are one free value.
  always_comb begin
    assume (gated.trj_rd_ack == ungated.trj_rd_ack);
    assume (gated.trj_rd_data == ungated.trj_rd_data);
    assume (gated.store_busy == ungated.store_busy);
    assert (gated.divide_complete == ungated.divide_complete);
    assert (gated.entry_turn[gated.divide_select] == ungated.entry_turn[ungated.divide_select]);
    assert (gated.divide_select == ungated.divide_select);
    assert (gated.write_data == ungated.write_data);
  end

  // Compare the outputs
  always_comb begin
    assert (rd_ack_gated == rd_ack_ungated);
    assert (rd_data_gated == rd_data_ungated);
    assert (overrun_gated == overrun_ungated);
    assert (busy_gated == busy_ungated);
  end

  // Reach a capture of a nonzero residual and a write of an entry
  always_comb begin
    cover (gated.g_entry[0].residual_q != 16'd0 && gated.g_entry[0].sum_q != 18'd0);
    cover (gated.divide_complete && gated.write_data != {3{16'h8000}});
  end

endmodule
