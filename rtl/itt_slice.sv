// Bucket slice

module itt_slice #(
    parameter int GAIN_WIDTH = 14
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [63:0] button,
    input  logic [63:0] gain,
    input  logic [3:0]  k,
    input  logic        valid_r0,
    input  logic        valid_r1,
    input  logic        valid_r2,
    input  logic        valid_r3,
    input  logic        live_r4,
    input  logic        write_r4,
    input  logic        base_zero_r4,
    input  logic        base_sample_r4,
    input  logic [71:0] stored_r4,
    input  logic        direct_r5,
    input  logic        residual_valid_r5,
    input  logic        write_r5,
    input  logic        residual_valid_r6,
    output logic [17:0] sum_r4,
    output logic [17:0] horizontal_r4,
    output logic [17:0] vertical_r4,
    output logic [71:0] state_r6,
    output logic [47:0] residual_r7
);

    logic        clk_r1;
    logic        clk_r2;
    logic        clk_r3;
    logic        clk_r4;
    logic [63:0] button_r0;
    logic [15:0] corrected_r2 [4];
    logic [16:0] pair_ad_r3;
    logic [16:0] pair_bc_r3;
    logic [16:0] pair_ab_r3;
    logic [16:0] pair_cd_r3;
    logic [17:0] sample_r4 [3];
    logic [47:0] residual_r6;

    // Register the buttons at the span
    always_ff @(posedge clk) begin
        button_r0 <= button;
    end

    // Gate each rank by the valid of its word
    itt_clock_gate u_gate_r1 (
        .clk(clk),
        .enable(valid_r0),
        .scan_en(scan_en),
        .gclk(clk_r1)
    );

    itt_clock_gate u_gate_r2 (
        .clk(clk),
        .enable(valid_r1),
        .scan_en(scan_en),
        .gclk(clk_r2)
    );

    itt_clock_gate u_gate_r3 (
        .clk(clk),
        .enable(valid_r2),
        .scan_en(scan_en),
        .gclk(clk_r3)
    );

    itt_clock_gate u_gate_r4 (
        .clk(clk),
        .enable(valid_r3),
        .scan_en(scan_en),
        .gclk(clk_r4)
    );

    // Correct the gains
    for (genvar j = 0; j < 4; j++) begin : g_button
        itt_gain_mul #(
            .GAIN_WIDTH(GAIN_WIDTH)
        ) u_mul (
            .clk(clk),
            .rst_n(rst_n),
            .scan_en(scan_en),
            .clk_product(clk_r1),
            .clk_result(clk_r2),
            .amplitude(button_r0[16*j +: 16]),
            .gain(gain[16*j +: 16]),
            .corrected(corrected_r2[j])
        );
    end

    // Add the pairs
    always_ff @(posedge clk_r3) begin
        pair_ad_r3 <= 17'(corrected_r2[0]) + 17'(corrected_r2[3]);
        pair_bc_r3 <= 17'(corrected_r2[1]) + 17'(corrected_r2[2]);
        pair_ab_r3 <= 17'(corrected_r2[0]) + 17'(corrected_r2[1]);
        pair_cd_r3 <= 17'(corrected_r2[2]) + 17'(corrected_r2[3]);
    end

    // Form sum and differences
    always_ff @(posedge clk_r4) begin
        sum_r4 <= 18'(pair_ad_r3) + 18'(pair_bc_r3);
        horizontal_r4 <= 18'(pair_ad_r3) - 18'(pair_bc_r3);
        vertical_r4 <= 18'(pair_ab_r3) - 18'(pair_cd_r3);
    end

    assign sample_r4[0] = sum_r4;
    assign sample_r4[1] = horizontal_r4;
    assign sample_r4[2] = vertical_r4;

    // Residual and update lanes, sum unsigned
    for (genvar q = 0; q < 3; q++) begin : g_quantity
        itt_lane #(
            .SIGNED_STATE(q != 0)
        ) u_lane (
            .clk(clk),
            .scan_en(scan_en),
            .sample_r4(sample_r4[q]),
            .stored_r4(stored_r4[24*q +: 24]),
            .k(k),
            .live_r4(live_r4),
            .write_r4(write_r4),
            .base_zero_r4(base_zero_r4),
            .base_sample_r4(base_sample_r4),
            .direct_r5(direct_r5),
            .residual_valid_r5(residual_valid_r5),
            .write_r5(write_r5),
            .residual_r6(residual_r6[16*q +: 16]),
            .state_r6(state_r6[24*q +: 24])
        );
    end

    // Register the residuals at the span, zero unless valid
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            residual_r7 <= '0;
        else if (residual_valid_r6)
            residual_r7 <= residual_r6;
        else
            residual_r7 <= '0;
    end

endmodule
