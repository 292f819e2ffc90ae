// Trajectory read capture check

module itt_traj_read_check (
  input logic       clk,
  input logic       rst_n,
  input logic       test_mode,
  input logic [2:0] macro_enable,
  input logic [2:0] macro_read,
  input logic       data_enable
);

  logic       armed = 1'b0;
  logic [1:0] read_seen = 2'b00;
  logic [1:0] functional = 2'b00;
  logic       read_now;

  assign read_now = |macro_read;

  // Start checking at the first edge in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  // Note the macro reads of the last two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_seen <= 2'b00;
      functional <= 2'b00;
    end else begin
      read_seen <= {read_seen[0], read_now};
      functional <= {functional[0], !test_mode};
    end
  end

  // Check every edge in functional operation against the two before it
  // The read data register takes the macros' outputs two edges after they
  // sample a read, which holds only while no macro is enabled at the edge
  // in between, none reads at the capture and the register loads at no
  // other edge.
  always @(posedge clk) begin
    if (armed && rst_n && !test_mode && functional == 2'b11) begin
      assert (!(|macro_enable && read_seen[0]))
        else $error("a trajectory macro is enabled at the edge after a read");
      assert (!(read_now && read_seen[1]))
        else $error("a trajectory macro samples a read two edges after the last read");
      assert (!(read_seen[1] && !data_enable))
        else $error("the read data register's clock gate is closed two edges after a macro read");
      assert (!(data_enable && !read_seen[1]))
        else $error("the read data register's clock gate is open with no macro read two edges before");
    end
  end

endmodule
