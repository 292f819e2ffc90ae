// Register file and request handling

module itt_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_reset,
  input  logic         axi_in_reset,
  input  logic         scan_en,

  // Request from the register bus
  input  logic         req_toggle,
  input  logic         req_write,
  input  logic [15:2]  req_addr,
  input  logic [31:0]  req_wdata,
  input  logic [3:0]   req_wstrb,
  output logic         ack_toggle,
  output logic [31:0]  ack_rdata,
  output logic [1:0]   ack_resp,

  // Settings
  output logic         sw_freeze,
  output logic [3:0]   k,
  output logic [15:0]  post_turns,
  output logic [87:0]  select_bucket,
  output logic [7:0]   select_enable,
  output logic [191:0] gain,
  output logic         rearm,
  output logic         reload,

  // Status
  input  logic         status_recording,
  input  logic         status_frozen,
  input  logic         status_triggered,
  input  logic         init_active,
  input  logic         overrun,
  input  logic [31:0]  turn,
  input  logic [31:0]  trigger_turn,

  // Background read
  output logic         bg_rd_req,
  output logic         bg_rd_issue,
  output logic [8:0]   bg_rd_slot,
  output logic [3:0]   bg_rd_lane,
  input  logic         bg_rd_ack,
  input  logic [31:0]  bg_rd_data,
  input  logic         bg_rd_error,

  // Trajectory read
  output logic         trj_rd_req,
  output logic [10:0]  trj_rd_entry,
  output logic         trj_rd_word,
  input  logic         trj_rd_ack,
  input  logic [31:0]  trj_rd_data
);

  localparam logic [31:0] ID_VALUE = 32'h4954_5401;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [1:0] IDLE     = 2'd0;
  localparam logic [1:0] EXEC     = 2'd1;
  localparam logic [1:0] WAIT_BG  = 2'd2;
  localparam logic [1:0] WAIT_TRJ = 2'd3;

  localparam logic [1:0] KIND_REG = 2'd0;
  localparam logic [1:0] KIND_ERR = 2'd1;
  localparam logic [1:0] KIND_BG  = 2'd2;
  localparam logic [1:0] KIND_TRJ = 2'd3;

  localparam logic [4:0] REG_ID           = 5'd0;
  localparam logic [4:0] REG_CONTROL      = 5'd1;
  localparam logic [4:0] REG_STATUS       = 5'd2;
  localparam logic [4:0] REG_POST_TURNS   = 5'd3;
  localparam logic [4:0] REG_TURN         = 5'd4;
  localparam logic [4:0] REG_TRIGGER_TURN = 5'd5;

  // Decode the request address
  logic [6:0] page_word;
  logic [8:0] bg_slot;
  logic [3:0] bg_lane;
  logic       page_mapped;
  logic [4:0] decoded_index;
  logic [1:0] decoded_kind;

  assign page_word     = req_addr[8:2];
  assign bg_slot       = req_addr[14:6];
  assign bg_lane       = req_addr[5:2];
  assign page_mapped   = (req_addr[13:9] == 5'd0)
                       && ((page_word < 7'd6)
                           || (page_word[6:3] == 4'd1)
                           || ((page_word[6:4] == 3'b100) && (page_word[3:0] < 4'd12)));
  assign decoded_index = page_word[6] ? {1'b1, page_word[3:0]} : page_word[4:0];

  always_comb begin
    if (req_addr[15]) begin
      decoded_kind = (!req_write && (bg_slot < 9'd432) && (bg_lane < 4'd9)) ? KIND_BG : KIND_ERR;
    end else if (req_addr[14]) begin
      decoded_kind = req_write ? KIND_ERR : KIND_TRJ;
    end else begin
      decoded_kind = page_mapped ? KIND_REG : KIND_ERR;
    end
  end

  // Request state, cleared while either side is in reset
  logic [1:0] state;
  logic [1:0] kind;
  logic [4:0] index;
  logic       req_seen;
  logic       start;
  logic       link_down;
  logic       bg_pending;
  logic       trj_pending;
  logic       issue_bg;
  logic       bg_answer;
  logic       issue_trj;
  logic       finish_reg;
  logic       finish_bg;
  logic       finish_trj;
  logic [31:0] read_value;

  assign link_down  = in_reset || axi_in_reset;
  assign start      = (state == IDLE) && (req_toggle != req_seen);
  assign finish_reg = (state == EXEC) && ((kind == KIND_REG) || (kind == KIND_ERR));
  assign issue_bg   = (state == EXEC) && (kind == KIND_BG) && !bg_pending;
  assign issue_trj  = (state == EXEC) && (kind == KIND_TRJ) && !trj_pending;

  // The store reads every slot from the cycle that issues a background read,
  // since the slot that the read asks for may be at its read port then
  assign bg_rd_issue = issue_bg;
  assign finish_bg  = (state == WAIT_BG) && bg_answer;
  assign finish_trj = (state == WAIT_TRJ) && trj_rd_ack;

  always_ff @(posedge clk) begin
    if (link_down) begin
      state    <= IDLE;
      req_seen <= 1'b0;
    end else if (start) begin
      state    <= EXEC;
      req_seen <= req_toggle;
    end else if (issue_bg) begin
      state <= WAIT_BG;
    end else if (issue_trj) begin
      state <= WAIT_TRJ;
    end else if (finish_reg || finish_bg || finish_trj) begin
      state <= IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      kind  <= decoded_kind;
      index <= decoded_index;
    end
  end

  // Answer
  logic ack_error;

  always_ff @(posedge clk) begin
    if (link_down) begin
      ack_toggle <= 1'b0;
      ack_error  <= 1'b0;
      ack_rdata  <= 32'd0;
    end else if (finish_reg) begin
      ack_toggle <= req_seen;
      ack_error  <= (kind == KIND_ERR);
      ack_rdata  <= (kind == KIND_ERR || req_write) ? 32'd0 : read_value;
    end else if (finish_bg) begin
      ack_toggle <= req_seen;
      ack_error  <= bg_rd_error;
      ack_rdata  <= bg_rd_error ? 32'd0 : bg_rd_data;
    end else if (finish_trj) begin
      ack_toggle <= req_seen;
      ack_error  <= 1'b0;
      ack_rdata  <= trj_rd_data;
    end
  end

  assign ack_resp = ack_error ? SLVERR : OKAY;

  // Memory reads. A bus reset drops the open background read, and the next
  // one is issued at once: the store takes a new request in place of the
  // one that it holds. An answer in the cycle that the new request reaches
  // the store belongs to the dropped read, and completes nothing.
  assign bg_answer = bg_rd_ack && !bg_rd_req;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      bg_pending <= 1'b0;
      bg_rd_req  <= 1'b0;
    end else begin
      bg_rd_req  <= issue_bg;
      if (axi_in_reset) begin
        bg_pending <= 1'b0;
      end else if (issue_bg) begin
        bg_pending <= 1'b1;
      end else if (bg_answer) begin
        bg_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_reset) begin
      trj_pending <= 1'b0;
      trj_rd_req  <= 1'b0;
    end else begin
      trj_rd_req  <= issue_trj;
      if (issue_trj) begin
        trj_pending <= 1'b1;
      end else if (trj_rd_ack) begin
        trj_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bg_rd_slot <= 9'd0;
      bg_rd_lane <= 4'd0;
    end else if (issue_bg) begin
      bg_rd_slot <= bg_slot;
      bg_rd_lane <= bg_lane;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trj_rd_entry <= 11'd0;
      trj_rd_word  <= 1'b0;
    end else if (issue_trj) begin
      trj_rd_entry <= req_addr[13:3];
      trj_rd_word  <= req_addr[2];
    end
  end

  // Register writes
  logic reg_write;
  logic write_control;
  logic write_status;
  logic write_post_turns;
  logic [7:0]  write_select;
  logic [11:0] write_gain;

  assign reg_write        = finish_reg && (kind == KIND_REG) && req_write;
  assign write_control    = reg_write && (index == REG_CONTROL);
  assign write_status     = reg_write && (index == REG_STATUS);
  assign write_post_turns = reg_write && (index == REG_POST_TURNS);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      write_select[i] = reg_write && (index == 5'(8 + i));
    end
    for (int n = 0; n < 12; n++) begin
      write_gain[n] = reg_write && (index == 5'(16 + n));
    end
  end

  // Commands and sticky clear
  logic clear_overrun;
  logic overrun_flag;

  assign clear_overrun = write_status && req_wstrb[1] && req_wdata[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rearm  <= 1'b0;
      reload <= 1'b0;
    end else begin
      rearm  <= write_control && req_wstrb[0] && req_wdata[1];
      reload <= write_control && req_wstrb[0] && req_wdata[2];
    end
  end

  // A new overrun wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_flag <= 1'b0;
    end else if (overrun) begin
      overrun_flag <= 1'b1;
    end else if (clear_overrun) begin
      overrun_flag <= 1'b0;
    end
  end

  // Keep every gated clock running during reset, so that the reset acts
  // even when the reset net starts low and never falls
  logic hold_reset;

  assign hold_reset = !rst_n;

  // CONTROL
  logic       control_clk;
  logic [3:0] k_written;

  assign k_written = (req_wdata[11:8] < 4'd4)  ? 4'd4
                   : (req_wdata[11:8] > 4'd10) ? 4'd10
                   : req_wdata[11:8];

  itt_clock_gate u_gate_control (
    .clk     (clk),
    .enable  (write_control || hold_reset),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      sw_freeze <= 1'b0;
      k         <= 4'd8;
    end else begin
      if (req_wstrb[0]) begin
        sw_freeze <= req_wdata[0];
      end
      if (req_wstrb[1]) begin
        k <= k_written;
      end
    end
  end

  // POST_TURNS
  logic post_turns_clk;

  itt_clock_gate u_gate_post_turns (
    .clk     (clk),
    .enable  (write_post_turns || hold_reset),
    .scan_en (scan_en),
    .gclk    (post_turns_clk)
  );

  always_ff @(posedge post_turns_clk or negedge rst_n) begin
    if (!rst_n) begin
      post_turns <= 16'd0;
    end else begin
      if (req_wstrb[0]) begin
        post_turns[7:0] <= req_wdata[7:0];
      end
      if (req_wstrb[1]) begin
        post_turns[15:8] <= req_wdata[15:8];
      end
    end
  end

  // SELECT
  for (genvar i = 0; i < 8; i++) begin : g_select
    logic select_clk;

    itt_clock_gate u_gate (
      .clk     (clk),
      .enable  (write_select[i] || hold_reset),
      .scan_en (scan_en),
      .gclk    (select_clk)
    );

    logic [10:0] bucket;
    logic        enable;

    always_ff @(posedge select_clk or negedge rst_n) begin
      if (!rst_n) begin
        bucket <= 11'd0;
        enable <= 1'b0;
      end else begin
        if (req_wstrb[0]) begin
          bucket[7:0] <= req_wdata[7:0];
        end
        if (req_wstrb[1]) begin
          bucket[10:8] <= req_wdata[10:8];
        end
        if (req_wstrb[3]) begin
          enable <= req_wdata[31];
        end
      end
    end

    assign select_bucket[11*i +: 11] = bucket;
    assign select_enable[i]          = enable;
  end

  // GAIN
  for (genvar n = 0; n < 12; n++) begin : g_gain
    logic gain_clk;

    itt_clock_gate u_gate (
      .clk     (clk),
      .enable  (write_gain[n] || hold_reset),
      .scan_en (scan_en),
      .gclk    (gain_clk)
    );

    logic [15:0] value;

    always_ff @(posedge gain_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 16'h8000;
      end else begin
        if (req_wstrb[0]) begin
          value[7:0] <= req_wdata[7:0];
        end
        if (req_wstrb[1]) begin
          value[15:8] <= req_wdata[15:8];
        end
      end
    end

    assign gain[16*n +: 16] = value;
  end

  // Read multiplexer
  logic [31:0] control_value;
  logic [31:0] status_value;

  assign control_value = {20'd0, k, 5'd0, 2'b00, sw_freeze};

  // Bit 9 is kept free for the turn-slip flag
  assign status_value  = {23'd0, overrun_flag, 4'd0,
                          init_active, status_triggered, status_frozen, status_recording};

  always_comb begin
    read_value = 32'd0;
    if (index[4]) begin
      for (int n = 0; n < 12; n++) begin
        if (index[3:0] == 4'(n)) begin
          read_value = {16'd0, gain[16*n +: 16]};
        end
      end
    end else if (index[3]) begin
      read_value = {select_enable[index[2:0]], 20'd0, select_bucket[11*index[2:0] +: 11]};
    end else begin
      case (index[2:0])
        REG_ID[2:0]:           read_value = ID_VALUE;
        REG_CONTROL[2:0]:      read_value = control_value;
        REG_STATUS[2:0]:       read_value = status_value;
        REG_POST_TURNS[2:0]:   read_value = {16'd0, post_turns};
        REG_TURN[2:0]:         read_value = turn;
        REG_TRIGGER_TURN[2:0]: read_value = trigger_turn;
        default:               read_value = 32'd0;
      endcase
    end
  end

endmodule
