// Background store macro

module itt_bg_ram (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        read_enable,
    input  logic [8:0]  read_address,
    output logic [31:0] read_data,
    input  logic        write_enable,
    input  logic [8:0]  write_address,
    input  logic [31:0] write_data
);

    logic read_active;
    logic write_active;
    logic port_allowed;

    // Enable each port's macro select only for an access, and hold both
    // ports disabled in test mode. The read and write enables stay high
    // outside test mode, since with the select low a port does nothing.
    assign read_active = read_enable && !test_mode;
    assign write_active = write_enable && !test_mode;
    assign port_allowed = !test_mode;

    // Read on port A, write on port B, BIST tied off
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(read_active),
        .A_WEN(1'b0),
        .A_REN(port_allowed),
        .A_ADDR(read_address),
        .A_DIN(32'b0),
        .A_DLY(1'b1),
        .A_DOUT(read_data),
        .A_BM(32'b0),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(9'b0),
        .A_BIST_DIN(32'b0),
        .A_BIST_BM(32'b0),
        .B_CLK(clk),
        .B_MEN(write_active),
        .B_WEN(port_allowed),
        .B_REN(1'b0),
        .B_ADDR(write_address),
        .B_DIN(write_data),
        .B_DLY(1'b1),
        .B_DOUT(),
        .B_BM({32{1'b1}}),
        .B_BIST_CLK(1'b0),
        .B_BIST_EN(1'b0),
        .B_BIST_MEN(1'b0),
        .B_BIST_WEN(1'b0),
        .B_BIST_REN(1'b0),
        .B_BIST_ADDR(9'b0),
        .B_BIST_DIN(32'b0),
        .B_BIST_BM(32'b0)
    );

endmodule
