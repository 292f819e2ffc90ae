// Residual and update lane

module itt_lane #(
    parameter bit SIGNED_STATE = 1'b1
) (
    input  logic        clk,
    input  logic        scan_en,
    input  logic [17:0] sample_r4,
    input  logic [23:0] stored_r4,
    input  logic [3:0]  k,
    input  logic        live_r4,
    input  logic        write_r4,
    input  logic        base_zero_r4,
    input  logic        base_sample_r4,
    input  logic        direct_r5,
    input  logic        residual_valid_r5,
    input  logic        write_r5,
    output logic [15:0] residual_r6,
    output logic [23:0] state_r6
);

    logic        clk_difference;
    logic        clk_base;
    logic        clk_residual;
    logic        clk_state;
    logic [23:0] scaled_r4;
    logic        sample_sign;
    logic        stored_sign;
    logic [23:0] base_next;
    logic [24:0] difference_r5;
    logic [23:0] base_r5;
    logic [25:0] rounded;
    logic [19:0] residual_wide;
    logic        overflow;
    logic [15:0] residual_next;
    logic [23:0] updated;

    // Gate the difference and residual by use, the state by write
    itt_clock_gate u_gate_difference (
        .clk(clk),
        .enable(live_r4),
        .scan_en(scan_en),
        .gclk(clk_difference)
    );

    itt_clock_gate u_gate_base (
        .clk(clk),
        .enable(write_r4),
        .scan_en(scan_en),
        .gclk(clk_base)
    );

    itt_clock_gate u_gate_residual (
        .clk(clk),
        .enable(residual_valid_r5),
        .scan_en(scan_en),
        .gclk(clk_residual)
    );

    itt_clock_gate u_gate_state (
        .clk(clk),
        .enable(write_r5),
        .scan_en(scan_en),
        .gclk(clk_state)
    );

    // Scale and extend to 25 bits
    assign scaled_r4 = {sample_r4, 6'b0};
    assign sample_sign = SIGNED_STATE && sample_r4[17];
    assign stored_sign = SIGNED_STATE && stored_r4[23];

    // Subtract the background
    always_ff @(posedge clk_difference) begin
        difference_r5 <= {sample_sign, scaled_r4} - {stored_sign, stored_r4};
    end

    // Select the base of the write
    always_comb begin
        if (base_zero_r4)
            base_next = '0;
        else if (base_sample_r4)
            base_next = scaled_r4;
        else
            base_next = stored_r4;
    end

    always_ff @(posedge clk_base) begin
        base_r5 <= base_next;
    end

    // Round the residual and saturate
    assign rounded = {difference_r5[24], difference_r5} + 26'd32;
    assign residual_wide = rounded[25:6];
    assign overflow = (residual_wide[19:15] != {5{residual_wide[19]}});

    always_comb begin
        if (!overflow)
            residual_next = residual_wide[15:0];
        else if (residual_wide[19])
            residual_next = 16'h8000;
        else
            residual_next = 16'h7FFF;
    end

    always_ff @(posedge clk_residual) begin
        residual_r6 <= residual_next;
    end

    // Update the background
    itt_lane_update u_update (
        .base(base_r5),
        .difference(difference_r5),
        .k(k),
        .updated(updated)
    );

    always_ff @(posedge clk_state) begin
        state_r6 <= direct_r5 ? base_r5 : updated;
    end

endmodule
