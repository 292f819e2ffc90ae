// Control outputs after reset

`timescale 1ns/100fs

// A level with a wider register bus or another ID defines them ahead of this file
`ifndef RESET_ADDRESS_WIDTH
`define RESET_ADDRESS_WIDTH 16
`endif
`ifndef RESET_ID_VALUE
`define RESET_ID_VALUE 32'h4954_5401
`endif

module reset_unknown_tb;

  localparam int CHECKED_CYCLES = 200;

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [191:0] fe_button = 'x;
  logic fe_valid = 1'b0;
  logic [143:0] fe_residual;
  logic fe_residual_valid;
  logic [`RESET_ADDRESS_WIDTH-1:0] s_axi_awaddr = 'x;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = 'x;
  logic [3:0] s_axi_wstrb = 'x;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [`RESET_ADDRESS_WIDTH-1:0] s_axi_araddr = 'x;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [7:0] scan_out;
  logic [31:0] read_data = 'x;
  logic checking = 1'b0;
  int unknown = 0;

  // Clocks with rising edges aligned
  always #4.2625 core_clk = !core_clk;
  always #8.525 axi_clk = !axi_clk;

  // Data inputs stay unknown while their valid is low
  itt dut (
    .core_clk, .axi_clk, .core_rst_n, .axi_rst_n,
    .fe_button, .fe_valid, .fe_residual, .fe_residual_valid,
    .tim_turn (1'b0), .tim_trigger (1'b0),
    .s_axi_awaddr, .s_axi_awvalid, .s_axi_awready, .s_axi_wdata, .s_axi_wstrb, .s_axi_wvalid, .s_axi_wready,
    .s_axi_bresp, .s_axi_bvalid, .s_axi_bready, .s_axi_araddr, .s_axi_arvalid, .s_axi_arready,
    .s_axi_rdata, .s_axi_rresp, .s_axi_rvalid, .s_axi_rready,
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (8'h00), .scan_out
  );

  // Check every control output on each core clock edge
  always @(negedge core_clk) begin
    if (checking) begin
      automatic logic [13:0] control = {s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready,
                                        s_axi_rresp, s_axi_rvalid, fe_residual_valid, scan_out[1:0]};
      if ($isunknown({control, scan_out})) begin
        if (unknown < 5)
          $display("  %0.1f ns: awready %b wready %b bresp %b bvalid %b arready %b rresp %b rvalid %b residual_valid %b scan_out %b",
                   $realtime, s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready, s_axi_rresp,
                   s_axi_rvalid, fe_residual_valid, scan_out);
        unknown++;
      end
    end
  end

  // Write one register and read another
  task automatic access(input bit write, input logic [`RESET_ADDRESS_WIDTH-1:0] address, input logic [31:0] data);
    @(posedge axi_clk);
    if (write) begin
      s_axi_awaddr <= address;
      s_axi_wdata <= data;
      s_axi_wstrb <= 4'hf;
      s_axi_awvalid <= 1'b1;
      s_axi_wvalid <= 1'b1;
      s_axi_bready <= 1'b1;
    end else begin
      s_axi_araddr <= address;
      s_axi_arvalid <= 1'b1;
      s_axi_rready <= 1'b1;
    end
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(posedge axi_clk);
      if (s_axi_awready === 1'b1) s_axi_awvalid <= 1'b0;
      if (s_axi_wready === 1'b1) s_axi_wvalid <= 1'b0;
      if (s_axi_arready === 1'b1) s_axi_arvalid <= 1'b0;
      if (s_axi_rvalid === 1'b1) read_data = s_axi_rdata;
      if (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1) break;
    end
    s_axi_awaddr <= 'x;
    s_axi_wdata <= 'x;
    s_axi_wstrb <= 'x;
    s_axi_araddr <= 'x;
    @(posedge axi_clk);
    s_axi_bready <= 1'b0;
    s_axi_rready <= 1'b0;
  endtask

  initial begin
    // Reset both domains
    $display("Resetting both domains from an unknown state");
    repeat (16) @(posedge axi_clk);
    core_rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    @(posedge core_clk);
    checking = 1'b1;
    $display("Checking the control outputs for %0d core cycles", CHECKED_CYCLES);

    // Idle, then one register write and one read
    repeat (20) @(posedge core_clk);
    access(1'b1, 16'h0004, 32'h0000_0800);
    access(1'b0, 16'h0000, 'x);
    if (read_data !== `RESET_ID_VALUE) $error("ID reads %h", read_data);

    // Words from the front end
    @(posedge core_clk);
    fe_valid <= 1'b1;
    fe_button <= '0;
    repeat (12) @(posedge core_clk);
    fe_valid <= 1'b0;
    fe_button <= 'x;

    repeat (CHECKED_CYCLES - 80) @(posedge core_clk);
    if (unknown) begin
      $error("%0d core cycles with an unknown control output", unknown);
      $display("CONTROL FAIL");
    end else begin
      $display("0 core cycles with an unknown control output");
      $display("CONTROL PASS");
    end
    $finish;
  end

  initial begin
    #20us;
    $error("watchdog: no end after 20 us");
    $finish;
  end

endmodule
