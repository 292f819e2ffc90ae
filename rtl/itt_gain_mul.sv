// Gain multiplier

module itt_gain_mul #(
    parameter int GAIN_WIDTH = 14
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        clk_product,
    input  logic        clk_result,
    input  logic [15:0] amplitude,
    input  logic [15:0] gain,
    output logic [15:0] corrected
);

    localparam int PRODUCT_WIDTH = 16 + GAIN_WIDTH;
    localparam logic [PRODUCT_WIDTH-1:0] HALF = PRODUCT_WIDTH'(1) << (GAIN_WIDTH - 2);

    logic [GAIN_WIDTH-1:0]    coefficient;
    logic [GAIN_WIDTH-1:0]    coefficient_r1;
    logic                     coefficient_clk;
    logic [15:0]              amplitude_r1;
    logic [PRODUCT_WIDTH-1:0] product;
    logic [16:0]              scaled;

    assign coefficient = gain[15 -: GAIN_WIDTH];

    // Carry the amplitude to the multiplier
    // One rank of 16 bits costs less power than two partial products of 23.
    always_ff @(posedge clk_product) begin
        amplitude_r1 <= amplitude;
    end

    // Follow the gain one edge behind
    // The product of a word takes the gain as it stood at the word's R1 edge,
    // so a gain write reaches the same word as with the product formed there.
    // The copy is clocked only when it differs from the gain, and in every
    // cycle of the core reset, so that it leaves the reset known.
    itt_clock_gate u_gate_coefficient (
        .clk(clk),
        .enable((coefficient_r1 != coefficient) || !rst_n),
        .scan_en(scan_en),
        .gclk(coefficient_clk)
    );

    always_ff @(posedge coefficient_clk) begin
        coefficient_r1 <= coefficient;
    end

    // Multiply, round half up and scale
    assign product = PRODUCT_WIDTH'(amplitude_r1) * PRODUCT_WIDTH'(coefficient_r1) + HALF;
    assign scaled = product[PRODUCT_WIDTH-1 -: 17];

    // Saturate to 16 bits
    always_ff @(posedge clk_result) begin
        corrected <= scaled[16] ? 16'hFFFF : scaled[15:0];
    end

endmodule
