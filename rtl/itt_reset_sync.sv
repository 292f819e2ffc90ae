// Reset synchronizer

module itt_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic in_reset
);

  logic stage1;
  logic stage2;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_out = test_mode ? rst_n_in : stage2;

  // Registered copy, so that assertion is synchronous too. Crossing
  // registers and the other clock domain use only this copy.
  always_ff @(posedge clk) begin
    in_reset <= !rst_n_out;
  end

endmodule
