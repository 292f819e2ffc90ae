// Clocks and resets of the proofs

module itt_formal_environment (
  input        same_clocks,
  input  [3:0] core_reset_edges,
  input  [3:0] axi_reset_edges,
  input        core_rst_n,
  input        axi_rst_n,
  input        test_mode,
  output       core_clk,
  output       axi_clk,
  output       scan_en,
  output       first_step
);

  // Step through four phases, two core_clk periods
  // axi_clk rises with every second rise of core_clk, or with every rise
  // when both clocks are made the same.
  reg [1:0] phase;

  always @($global_clock) begin
    phase <= phase + 2'd1;
  end

  assign core_clk = phase[0];
  assign axi_clk = same_clocks ? phase[0] : phase[0] ^ phase[1];
  assign scan_en = 1'b0;
  assign first_step = $initstate;

  // Count the rising edges of each clock while its reset is low
  // An edge counts only when the reset was already low in the step before,
  // because the flops of the design take an edge in the step of the fall
  // before the reset acts. Step 0 has no edge.
  reg       core_clk_past = 1'b1;
  reg       axi_clk_past = 1'b1;
  reg       core_rst_past = 1'b0;
  reg       axi_rst_past = 1'b0;
  reg       test_mode_past;
  reg [3:0] core_low_edges = 4'd0;
  reg [3:0] axi_low_edges = 4'd0;

  wire core_edge = core_clk && !core_clk_past;
  wire axi_edge = axi_clk && !axi_clk_past;

  always @($global_clock) begin
    core_clk_past <= core_clk;
    axi_clk_past <= axi_clk;
    core_rst_past <= core_rst_n;
    axi_rst_past <= axi_rst_n;
    test_mode_past <= test_mode;
    if (core_rst_n) begin
      core_low_edges <= 4'd0;
    end else if (core_edge && !core_rst_past && core_low_edges != 4'd15) begin
      core_low_edges <= core_low_edges + 4'd1;
    end
    if (axi_rst_n) begin
      axi_low_edges <= 4'd0;
    end else if (axi_edge && !axi_rst_past && axi_low_edges != 4'd15) begin
      axi_low_edges <= axi_low_edges + 4'd1;
    end
  end

  // Start in both resets, release each only after its minimum, and hold
  // test_mode
  always @* begin
    if ($initstate) begin
      assume (!core_rst_n && !axi_rst_n);
    end else begin
      assume (test_mode == test_mode_past);
    end
    if (core_rst_n && !core_rst_past) begin
      assume (core_low_edges >= core_reset_edges);
    end
    if (axi_rst_n && !axi_rst_past) begin
      assume (axi_low_edges >= axi_reset_edges);
    end
  end

endmodule
