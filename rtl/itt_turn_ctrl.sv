// Turn counter and recording control

module itt_turn_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        tim_turn,
  input  logic        tim_trigger,

  input  logic        sw_freeze,
  input  logic [15:0] post_turns,
  input  logic        rearm,
  input  logic        trk_busy,

  output logic        marker_r0,
  output logic        freeze_r0,
  output logic        record_r0,
  output logic [31:0] turn_r0,

  output logic        status_recording,
  output logic        status_frozen,
  output logic        status_triggered,
  output logic [31:0] trigger_turn
);

  localparam logic [1:0] RECORDING = 2'd0;
  localparam logic [1:0] COUNTING  = 2'd1;
  localparam logic [1:0] STOPPING  = 2'd2;
  localparam logic [1:0] STOPPED   = 2'd3;

  // Register the timing inputs with the word in R0
  logic trigger_r0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_r0  <= 1'b0;
      trigger_r0 <= 1'b0;
    end else begin
      marker_r0  <= tim_turn;
      trigger_r0 <= tim_trigger;
    end
  end

  // Count turns, including the marker in R0
  // The count is clocked only at a marker, once a turn.
  logic [31:0] turn_before;
  logic        count_clk;

  assign turn_r0 = marker_r0 ? turn_before + 32'd1 : turn_before;

  itt_clock_gate u_gate_count (
    .clk     (clk),
    .enable  (marker_r0),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_before <= 32'd0;
    end else begin
      turn_before <= turn_r0;
    end
  end

  // Recording state
  logic [1:0]  state;
  logic [15:0] turns_left;
  logic [2:0]  stop_wait;
  logic        accept_trigger;
  logic        count_ends;
  logic        entries_done;

  assign accept_trigger = trigger_r0 && (state == RECORDING);
  assign count_ends     = marker_r0 && (state == COUNTING) && (turns_left == 16'd0);
  assign entries_done   = (stop_wait == 3'd7) && !trk_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RECORDING;
    end else if (rearm && (state != RECORDING)) begin
      state <= RECORDING;
    end else begin
      case (state)
        RECORDING: if (accept_trigger) state <= COUNTING;
        COUNTING:  if (count_ends) state <= STOPPING;
        STOPPING:  if (entries_done) state <= STOPPED;
        default:   state <= state;
      endcase
    end
  end

  // Count the turns after the trigger's turn. The trigger's own word may
  // carry the marker of its turn, which is not counted.
  logic left_clk;

  itt_clock_gate u_gate_left (
    .clk     (clk),
    .enable  (accept_trigger || (marker_r0 && (state == COUNTING) && (turns_left != 16'd0))),
    .scan_en (scan_en),
    .gclk    (left_clk)
  );

  always_ff @(posedge left_clk or negedge rst_n) begin
    if (!rst_n) begin
      turns_left <= 16'd0;
    end else if (accept_trigger) begin
      turns_left <= post_turns;
    end else begin
      turns_left <= turns_left - 16'd1;
    end
  end

  // Wait eight cycles after the stopping marker, so that the last recorded
  // word has passed R7 and shows in the tracker's busy flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_wait <= 3'd0;
    end else if (state != STOPPING) begin
      stop_wait <= 3'd0;
    end else if (stop_wait != 3'd7) begin
      stop_wait <= stop_wait + 3'd1;
    end
  end

  // Hold the trigger's turn
  logic trigger_clk;

  itt_clock_gate u_gate_trigger (
    .clk     (clk),
    .enable  (accept_trigger),
    .scan_en (scan_en),
    .gclk    (trigger_clk)
  );

  always_ff @(posedge trigger_clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_turn <= 32'd0;
    end else begin
      trigger_turn <= turn_r0;
    end
  end

  // Word flags at R0
  assign freeze_r0 = sw_freeze || (state != RECORDING) || trigger_r0;
  assign record_r0 = (state == RECORDING) || ((state == COUNTING) && !count_ends);

  // Status
  assign status_recording = (state != STOPPED);
  assign status_frozen    = sw_freeze || (state != RECORDING);
  assign status_triggered = (state != RECORDING);

endmodule
