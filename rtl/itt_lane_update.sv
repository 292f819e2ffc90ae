// Background update adder

(* keep_hierarchy *)
module itt_lane_update (
    input  logic [23:0] base,
    input  logic [24:0] difference,
    input  logic [3:0]  k,
    output logic [23:0] updated
);

    logic [20:0] coarse;
    logic [2:0]  fine_shift;
    logic [20:0] step;

    // Shift by four first, since k never goes below 4
    assign coarse = difference[24:4];
    assign fine_shift = 3'(k - 4'd4);
    assign step = $signed(coarse) >>> fine_shift;

    // Add the truncated step
    assign updated = base + {{3{step[20]}}, step};

endmodule
