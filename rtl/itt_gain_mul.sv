// Gain multiplier

module itt_gain_mul #(
    parameter int GAIN_WIDTH = 14
) (
    input  logic        clk_product,
    input  logic        clk_result,
    input  logic [15:0] amplitude,
    input  logic [15:0] gain,
    output logic [15:0] corrected
);

    localparam int LOW_WIDTH = GAIN_WIDTH / 2;
    localparam int HIGH_WIDTH = GAIN_WIDTH - LOW_WIDTH;
    localparam int PRODUCT_WIDTH = 16 + GAIN_WIDTH;
    localparam logic [PRODUCT_WIDTH-1:0] HALF = PRODUCT_WIDTH'(1) << (GAIN_WIDTH - 2);

    logic [GAIN_WIDTH-1:0]    coefficient;
    logic [15+HIGH_WIDTH:0]   high_r1;
    logic [15+LOW_WIDTH:0]    low_r1;
    logic [PRODUCT_WIDTH-1:0] product;
    logic [16:0]              scaled;

    assign coefficient = gain[15 -: GAIN_WIDTH];

    // Form two partial products
    always_ff @(posedge clk_product) begin
        high_r1 <= (16 + HIGH_WIDTH)'(amplitude) * (16 + HIGH_WIDTH)'(coefficient[GAIN_WIDTH-1:LOW_WIDTH]);
        low_r1 <= (16 + LOW_WIDTH)'(amplitude) * (16 + LOW_WIDTH)'(coefficient[LOW_WIDTH-1:0]);
    end

    // Join, round half up and scale
    assign product = {high_r1, LOW_WIDTH'(0)} + PRODUCT_WIDTH'(low_r1) + HALF;
    assign scaled = product[PRODUCT_WIDTH-1 -: 17];

    // Saturate to 16 bits
    always_ff @(posedge clk_result) begin
        corrected <= scaled[16] ? 16'hFFFF : scaled[15:0];
    end

endmodule
