// Bucket tracker

module itt_tracker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Residual validity already includes the word's valid, and the index needs
  // only the turn modulo 256; the differences' residuals are not recorded.
  input  logic         tap_valid,
  input  logic [8:0]   tap_slot,
  input  logic [53:0]  tap_sum,
  input  logic [53:0]  tap_x,
  input  logic [53:0]  tap_y,
  input  logic [143:0] fe_residual,
  input  logic         fe_residual_valid,
  input  logic         record_r0,
  input  logic [31:0]  turn_r0,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [87:0]  select_bucket,
  input  logic [7:0]   select_enable,
  input  logic         trj_rd_req,
  input  logic [10:0]  trj_rd_entry,
  input  logic         trj_rd_word,
  output logic         trj_rd_ack,
  output logic [31:0]  trj_rd_data,
  output logic         overrun,
  output logic         trk_busy
);

  logic [7:0]  select_on;
  logic [2:0]  convert_index;
  logic [2:0]  convert_target;
  logic        convert_enable;
  logic [10:0] convert_bucket;
  logic [9:0]  convert_slot;
  logic [4:0]  digit_sum;
  logic [1:0]  convert_lane;
  logic [9:0]  select_slot [8];
  logic [1:0]  select_lane [8];
  logic [3:0]  record_delay;
  logic [7:0]  turn_delay [4];
  logic        record_r4;
  logic [7:0]  match;
  logic [2:0]  waiting [8];
  logic [7:0]  waiting_any;
  logic [7:0]  pending;
  logic [7:0]  dividing;
  logic [7:0]  entry_turn [8];
  logic [17:0] entry_sum [8];
  logic [17:0] entry_x [8];
  logic [17:0] entry_y [8];
  logic [15:0] entry_residual [8];
  logic [7:0]  entry_valid;
  logic [2:0]  pick;
  logic        start;
  logic        cancel;
  logic [2:0]  divide_select;
  logic        divide_active;
  logic        divide_complete;
  logic        load_second;
  logic [15:0] quotient_x;
  logic [15:0] quotient_y;
  logic [47:0] write_data;
  logic        store_busy;
  logic        tap_taken;
  logic [53:0] taken_sum;
  logic [53:0] taken_x;
  logic [53:0] taken_y;
  logic        residual_taken;
  logic [47:0] taken_residual;

  // Convert one selection a cycle, slot = bucket / 3
  // The constant divide takes most of a cycle, so the bucket is taken into a
  // register first and the eight selections are refreshed in turn. Each
  // enable moves with its slot, so a selection never matches a stale slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      convert_index <= 3'd0;
      convert_target <= 3'd0;
      convert_enable <= 1'b0;
      select_on <= 8'd0;
    end else begin
      convert_index <= convert_index + 3'd1;
      convert_target <= convert_index;
      convert_enable <= select_enable[convert_index];
      select_on[convert_target] <= convert_enable;
    end
  end

  always_ff @(posedge clk) begin
    convert_bucket <= select_bucket[11*convert_index +: 11];
  end

  // Multiply by 683 / 2048, exact below 2048
  assign convert_slot = 10'((21'(convert_bucket) * 21'd683) >> 11);

  // Sum base-4 digits for the remainder, since 4 = 1 modulo 3
  assign digit_sum = 5'(convert_bucket[1:0]) + 5'(convert_bucket[3:2]) + 5'(convert_bucket[5:4]) + 5'(convert_bucket[7:6]) + 5'(convert_bucket[9:8]) + 5'(convert_bucket[10]);
  assign convert_lane = 2'(digit_sum % 5'd3);

  always_ff @(posedge clk) begin
    select_slot[convert_target] <= convert_slot;
    select_lane[convert_target] <= convert_lane;
  end

  // Delay turn and recording to R4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_delay <= 4'd0;
    end else begin
      record_delay <= {record_delay[2:0], record_r0};
    end
  end

  // The turn moves once a turn, so the delay is clocked only while a stage
  // differs from the one before it, and in every cycle of the core reset
  logic turn_clk;
  logic turn_moving;

  assign turn_moving = (turn_delay[0] != turn_r0[7:0]) || (turn_delay[1] != turn_delay[0])
                    || (turn_delay[2] != turn_delay[1]) || (turn_delay[3] != turn_delay[2]) || !rst_n;

  itt_clock_gate u_gate_turn (
    .clk     (clk),
    .enable  (turn_moving),
    .scan_en (scan_en),
    .gclk    (turn_clk)
  );

  always_ff @(posedge turn_clk) begin
    turn_delay[0] <= turn_r0[7:0];
    for (int d = 1; d < 4; d++) begin
      turn_delay[d] <= turn_delay[d-1];
    end
  end

  assign record_r4 = record_delay[3];

  // Match the word at R4
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      match[i] = select_on[i] && select_slot[i] == {1'b0, tap_slot} && record_r4;
    end
  end

  // Hold the entries' data inputs still between captures
  // The taps and residuals change in every cycle, and the entries' data pins
  // would follow them although their clocks are gated, so each bus reaches
  // the entries only in a cycle that captures from it.
  assign tap_taken = |match;
  assign taken_sum = tap_sum & {54{tap_taken}};
  assign taken_x = tap_x & {54{tap_taken}};
  assign taken_y = tap_y & {54{tap_taken}};

  always_comb begin
    residual_taken = 1'b0;
    for (int i = 0; i < 8; i++) begin
      residual_taken = residual_taken || waiting[i][2];
    end
  end

  assign taken_residual = {fe_residual[111:96], fe_residual[63:48], fe_residual[15:0]} & {48{residual_taken}};

  // Entry registers, one per selection
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        tap_clk;
    logic        residual_clk;
    logic [1:0]  lane_q;
    logic [7:0]  turn_q;
    logic [17:0] sum_q;
    logic [17:0] x_q;
    logic [17:0] y_q;
    logic [15:0] residual_q;
    logic        valid_q;

    itt_clock_gate u_gate_tap (
      .clk     (clk),
      .enable  (match[i]),
      .scan_en (scan_en),
      .gclk    (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      lane_q <= select_lane[i];
      turn_q <= turn_delay[3];
      case (select_lane[i])
        2'd0: begin
          sum_q <= taken_sum[17:0];
          x_q <= taken_x[17:0];
          y_q <= taken_y[17:0];
        end
        2'd1: begin
          sum_q <= taken_sum[35:18];
          x_q <= taken_x[35:18];
          y_q <= taken_y[35:18];
        end
        default: begin
          sum_q <= taken_sum[53:36];
          x_q <= taken_x[53:36];
          y_q <= taken_y[53:36];
        end
      endcase
    end

    // Take the sum residual three cycles later
    itt_clock_gate u_gate_residual (
      .clk     (clk),
      .enable  (waiting[i][2]),
      .scan_en (scan_en),
      .gclk    (residual_clk)
    );

    always_ff @(posedge residual_clk) begin
      case (lane_q)
        2'd0: residual_q <= taken_residual[15:0];
        2'd1: residual_q <= taken_residual[31:16];
        default: residual_q <= taken_residual[47:32];
      endcase
      valid_q <= fe_residual_valid;
    end

    assign entry_turn[i] = turn_q;
    assign entry_sum[i] = sum_q;
    assign entry_x[i] = x_q;
    assign entry_y[i] = y_q;
    assign entry_residual[i] = residual_q;
    assign entry_valid[i] = valid_q;
  end

  // Entry state, a new capture replaces the old entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        waiting[i] <= 3'd0;
      end
      pending <= 8'd0;
      overrun <= 1'b0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        waiting[i] <= match[i] ? 3'b001 : {waiting[i][1:0], 1'b0};
        if (match[i]) begin
          pending[i] <= 1'b0;
        end else if (waiting[i][2]) begin
          pending[i] <= 1'b1;
        end else if (start && pick == 3'(i)) begin
          pending[i] <= 1'b0;
        end
      end
      overrun <= |(match & (waiting_any | pending | dividing));
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      waiting_any[i] = |waiting[i];
      dividing[i] = divide_active && divide_select == 3'(i);
    end
  end

  // Serve the lowest pending selection
  always_comb begin
    pick = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (pending[i]) begin
        pick = 3'(i);
      end
    end
  end

  assign start = !divide_active && |pending;

  // Drop the division when its entry is captured again
  assign cancel = divide_active && (match[divide_select] || waiting[divide_select][0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_select <= 3'd0;
    end else if (start) begin
      divide_select <= pick;
    end
  end

  itt_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (start),
    .cancel      (cancel),
    .divisor     (entry_sum[pick]),
    .dividend    (load_second ? entry_y[divide_select] : entry_x[pick]),
    .active      (divide_active),
    .complete    (divide_complete),
    .load_second (load_second),
    .quotient_x  (quotient_x),
    .quotient_y  (quotient_y)
  );

  // Write the entry, invalid samples as 0x8000
  assign write_data = entry_valid[divide_select] ? {entry_residual[divide_select], quotient_y, quotient_x} : {3{16'h8000}};

  itt_traj_store u_store (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .write       (divide_complete),
    .write_entry ({entry_turn[divide_select], divide_select}),
    .write_data  (write_data),
    .read_req    (trj_rd_req),
    .read_entry  (trj_rd_entry),
    .read_word   (trj_rd_word),
    .read_ack    (trj_rd_ack),
    .read_data   (trj_rd_data),
    .busy        (store_busy)
  );

  // Register busy, which the turn control reads only from eight cycles after a marker
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_busy <= 1'b0;
    end else begin
      trk_busy <= |match || |waiting_any || |pending || divide_active || divide_complete || store_busy;
    end
  end

endmodule
