// Register bus slave

module itt_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_reset,
  input  logic        core_rst_sync_n,
  input  logic        core_in_reset,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        req_toggle,
  output logic        req_write,
  output logic [15:2] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic [1:0]  ack_resp
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] OFFER   = 2'd1;
  localparam logic [1:0] WAIT    = 2'd2;
  localparam logic [1:0] RESPOND = 2'd3;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic [1:0]  state;
  logic        link_up;
  logic        take_write;
  logic        take_read;
  logic        handshake;
  logic        dropped;
  logic        answered;
  logic        handed_over;
  logic        core_reset_seen;
  logic        error;

  // Offer one transaction, write first
  assign link_up     = !in_reset && !core_in_reset;
  assign take_write  = (state == IDLE) && link_up && s_axi_awvalid && s_axi_wvalid;
  assign take_read   = (state == IDLE) && link_up && s_axi_arvalid && !(s_axi_awvalid && s_axi_wvalid);
  assign handshake   = (state == OFFER) && (s_axi_awready || s_axi_arready);
  assign dropped     = (state == OFFER) && !(s_axi_awready || s_axi_arready);
  assign answered    = (state == WAIT) && (core_in_reset || (ack_toggle == req_toggle));
  assign handed_over = (state == RESPOND) && (req_write ? s_axi_bready : s_axi_rready);

  // Every register that the core reads resets synchronously from the
  // registered reset only. An asynchronous clear here could reach the
  // core domain as a false request.
  always_ff @(posedge clk) begin
    if (in_reset) begin
      state <= IDLE;
    end else if (take_write || take_read) begin
      state <= OFFER;
    end else if (handshake) begin
      state <= WAIT;
    end else if (dropped) begin
      state <= IDLE;
    end else if (answered) begin
      state <= RESPOND;
    end else if (handed_over) begin
      state <= IDLE;
    end
  end

  // Send the request once the master has handed it over
  always_ff @(posedge clk) begin
    if (in_reset || core_in_reset) begin
      req_toggle <= 1'b0;
    end else if (handshake) begin
      req_toggle <= !req_toggle;
    end
  end

  // Hold the request payload
  always_ff @(posedge clk) begin
    if (take_write || take_read) begin
      req_write <= take_write;
      req_addr  <= take_write ? s_axi_awaddr[15:2] : s_axi_araddr[15:2];
      req_wdata <= s_axi_wdata;
      req_wstrb <= s_axi_wstrb;
    end
  end

  // Ready pulses. They change only at clock edges. The bus-domain copy of
  // the core reset, which falls as soon as core_rst_n falls, holds back the
  // offer at every edge from then until the core has left reset; a ready
  // raised at the edge before it fell stands until the next edge, and the
  // transfer taken there answers SLVERR. The channel logic follows the
  // readies, so an offer held back at an edge is dropped on both sides.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= take_write && core_rst_sync_n;
      s_axi_arready <= take_read && core_rst_sync_n;
    end
  end

  // One register gives both write readies, so that a fall of the core reset
  // close to an edge cannot part them
  assign s_axi_wready = s_axi_awready;

  // Note a core reset that meets the transfer. The copy is taken at a clock
  // edge, so that the response registers load one settled value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_seen <= 1'b1;
    end else if (!core_rst_sync_n) begin
      core_reset_seen <= 1'b1;
    end else if (handshake) begin
      core_reset_seen <= 1'b0;
    end
  end

  // Response valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else if (in_reset) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else if (answered) begin
      s_axi_bvalid <= req_write;
      s_axi_rvalid <= !req_write;
    end else if (handed_over) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end
  end

  // Response code and read data, SLVERR and zero after a core reset
  logic core_lost;

  assign core_lost = core_reset_seen || core_in_reset;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      error       <= 1'b0;
      s_axi_rdata <= 32'd0;
    end else if (answered) begin
      error       <= core_lost || (ack_resp != OKAY);
      s_axi_rdata <= (core_lost || req_write) ? 32'd0 : ack_rdata;
    end
  end

  assign s_axi_bresp = error ? SLVERR : OKAY;
  assign s_axi_rresp = error ? SLVERR : OKAY;

endmodule
