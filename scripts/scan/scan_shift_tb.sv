// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;

  logic clock = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  int length [CHAINS];
  int longest = 0;
  int shortest = 1 << 30;
  int pattern_bits;
  int errors [CHAINS];
  int failed = 0;
  bit pattern [CHAINS][];

  // Tester clock on both clock ports
  always #20 clock = !clock;

  itt dut (
    .core_clk          (clock),
    .axi_clk           (clock),
    .core_rst_n        (1'b1),
    .axi_rst_n         (1'b1),
    .fe_button         ('0),
    .fe_valid          (1'b0),
    .fe_residual       (),
    .fe_residual_valid (),
    .tim_turn          (1'b0),
    .tim_trigger       (1'b0),
    .s_axi_awaddr      ('0),
    .s_axi_awvalid     (1'b0),
    .s_axi_awready     (),
    .s_axi_wdata       ('0),
    .s_axi_wstrb       ('0),
    .s_axi_wvalid      (1'b0),
    .s_axi_wready      (),
    .s_axi_bresp       (),
    .s_axi_bvalid      (),
    .s_axi_bready      (1'b0),
    .s_axi_araddr      ('0),
    .s_axi_arvalid     (1'b0),
    .s_axi_arready     (),
    .s_axi_rdata       (),
    .s_axi_rresp       (),
    .s_axi_rvalid      (),
    .s_axi_rready      (1'b0),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  initial begin
    // Read the chain lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SHIFT FAIL: no length for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      if (length[chain] < shortest) shortest = length[chain];
      errors[chain] = 0;
    end

    // Draw a pattern of the longest chain's length for every chain
    pattern_bits = longest + 16;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[pattern_bits];
      for (int bit_index = 0; bit_index < pattern_bits; bit_index++) pattern[chain][bit_index] = 1'($urandom);
    end
    $display("Shifting %0d bits through chains of %0d to %0d flops", pattern_bits, shortest, longest);

    // Shift in on the falling edge and compare each bit after its chain's length
    for (int cycle = 0; cycle < pattern_bits + longest; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int out_bit = cycle - length[chain];
        if (out_bit >= 0 && out_bit < pattern_bits && scan_out[chain] !== pattern[chain][out_bit]) begin
          if (errors[chain] < 3)
            $display("  chain %0d: bit %0d reads %b at scan_out, %b was shifted in", chain, out_bit,
                     scan_out[chain], pattern[chain][out_bit]);
          errors[chain]++;
        end
        scan_in[chain] = cycle < pattern_bits ? pattern[chain][cycle] : 1'b0;
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%s  chain %0d: %0d flops, %0d of %0d bits wrong", errors[chain] ? "FAIL" : "PASS", chain,
               length[chain], errors[chain], pattern_bits);
      if (errors[chain]) failed++;
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed) $display("SHIFT FAIL");
    else $display("SHIFT PASS");
    $finish;
  end

endmodule
