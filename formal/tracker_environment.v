// Clock and store of the gate proof

module itt_formal_tracker_clock (
  output clk,
  output first_step
);

  // Toggle at every step, low at the first
  reg clk_q = 1'b0;

  always @($global_clock) begin
    clk_q <= !clk_q;
  end

  assign clk = clk_q;
  assign first_step = $initstate;

endmodule

// Cut the trajectory store at its pins
// The proof compares the store's inputs in both copies and ties their
// outputs together, so the outputs here are free at every step. The proof
// then holds for the store of the RTL and for the power proof's copy alike.
module itt_traj_store (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         test_mode,
  input         write,
  input  [10:0] write_entry,
  input  [47:0] write_data,
  input         read_req,
  input  [10:0] read_entry,
  input         read_word,
  output        read_ack,
  output [31:0] read_data,
  output        busy
);

  (* anyseq *) reg        read_ack_free;
  (* anyseq *) reg [31:0] read_data_free;
  (* anyseq *) reg        busy_free;

  assign read_ack = read_ack_free;
  assign read_data = read_data_free;
  assign busy = busy_free;

endmodule
