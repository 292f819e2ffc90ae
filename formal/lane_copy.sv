// Lanes with their own copy of k

module itt_formal_lane_copy #(
  parameter int RESET_EDGES = 1
) (
  input logic        rst_n,
  input logic [3:0]  k,
  input logic [17:0] sample_r4,
  input logic [23:0] stored_r4,
  input logic        live_r4,
  input logic        write_r4,
  input logic        base_zero_r4,
  input logic        base_sample_r4,
  input logic        direct_r5,
  input logic        residual_valid_r5,
  input logic        write_r5
);

  // Clock and reset under the interface's rules
  // The data path sees the core reset behind its synchronizer, which keeps
  // it low for at least as many edges as the port. The proof asks for one
  // edge inside each reset, where the Interface document gives eight.
  logic clk;
  logic first_step;

  itt_formal_environment u_environment (
    .same_clocks      (1'b0),
    .core_reset_edges (4'(RESET_EDGES)),
    .axi_reset_edges  (4'd0),
    .core_rst_n       (rst_n),
    .axi_rst_n        (1'b0),
    .test_mode        (1'b0),
    .core_clk         (clk),
    .axi_clk          (),
    .scan_en          (),
    .first_step       (first_step)
  );

  // Mark the first rising edge, and an edge inside the present reset
  logic edge_seen = 1'b0;
  logic reset_edge = 1'b0;

  always_ff @(posedge clk) begin
    edge_seen <= 1'b1;
    reset_edge <= !rst_n;
  end

  // Clear CONTROL.K to 8 and the pipeline's write control in the reset
  // Both are registers that the core reset clears at once.
  always_comb begin
    if (!rst_n) begin
      assume (k == 4'd8);
      assume (!write_r5);
    end
  end

  // Copy k beside the lanes, as the derivative's data path does
  logic [3:0] shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      shift <= 4'd8;
    else
      shift <= k;
  end

  // A sum lane and a difference lane of each design, with shared inputs
  for (genvar q = 0; q < 2; q++) begin : g_lane
    logic [15:0] residual_derivative;
    logic [15:0] residual_fast;
    logic [23:0] state_derivative;
    logic [23:0] state_fast;

    c_itt_lane #(
      .SIGNED_STATE (q != 0)
    ) derivative (
      .clk               (clk),
      .scan_en           (1'b0),
      .sample_r4         (sample_r4),
      .stored_r4         (stored_r4),
      .k                 (shift),
      .live_r4           (live_r4),
      .write_r4          (write_r4),
      .base_zero_r4      (base_zero_r4),
      .base_sample_r4    (base_sample_r4),
      .direct_r5         (direct_r5),
      .residual_valid_r5 (residual_valid_r5),
      .write_r5          (write_r5),
      .residual_r6       (residual_derivative),
      .state_r6          (state_derivative)
    );

    f_itt_lane #(
      .SIGNED_STATE (q != 0)
    ) fast (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (1'b0),
      .sample_r4         (sample_r4),
      .stored_r4         (stored_r4),
      .k                 (k),
      .live_r4           (live_r4),
      .write_r4          (write_r4),
      .base_zero_r4      (base_zero_r4),
      .base_sample_r4    (base_sample_r4),
      .direct_r5         (direct_r5),
      .residual_valid_r5 (residual_valid_r5),
      .write_r5          (write_r5),
      .residual_r6       (residual_fast),
      .state_r6          (state_fast)
    );

    // Start both lanes in one state and compare every register
    // The reset sets the derivative's copy of k at once and the fast
    // grade's copies at the next edge, so the copies are compared outside
    // the reset and after an edge inside it.
    logic same;

    assign same = derivative.difference_r5 == fast.difference_r5
               && derivative.base_r5 == fast.base_r5
               && derivative.residual_r6 == fast.residual_r6
               && derivative.state_r6 == fast.state_r6;

    always_comb begin
      if (first_step) begin
        assume (same);
      end
      assert (same);
      if (edge_seen && (rst_n || reset_edge)) begin
        assert (fast.shift == shift);
      end
      assert (residual_fast == residual_derivative);
      assert (state_fast == state_derivative);
    end

    // Reach updates with k at both ends of its range after a reset
    always_comb begin
      cover (edge_seen && rst_n && write_r5 && !direct_r5 && fast.shift == 4'd4);
      cover (edge_seen && rst_n && write_r5 && !direct_r5 && fast.shift == 4'd10);
    end
  end

endmodule
