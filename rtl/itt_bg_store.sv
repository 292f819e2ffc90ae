// Background store

module itt_bg_store (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [8:0]   read_slot,
    input  logic         read_live,
    input  logic         snoop_issue,
    input  logic [8:0]   slot_r2,
    input  logic         live_r2,
    input  logic         live_r3,
    output logic [215:0] stored_r4,
    output logic         loaded_r4,
    input  logic         write_enable,
    input  logic [8:0]   write_slot,
    input  logic [215:0] write_state,
    input  logic         write_loaded,
    input  logic         snoop_request,
    input  logic [8:0]   snoop_slot,
    input  logic [3:0]   snoop_lane,
    output logic         snoop_ack,
    output logic [31:0]  snoop_data,
    output logic         snoop_error
);

    localparam int WORD_BITS = 217;
    localparam logic [9:0] LAST_WAIT = 10'd1023;

    logic [223:0]          write_word;
    logic [223:0]          read_word;
    logic [WORD_BITS-1:0]  stored_r2;
    logic [WORD_BITS-1:0]  word_r4;
    logic                  pending;
    logic [8:0]            request_slot;
    logic [3:0]            request_lane;
    logic [9:0]            wait_count;
    logic [383:0]          lane_source;
    logic [23:0]           lane_state;
    logic                  lane_signed;
    logic [31:0]           lane_value;
    logic                  read_wanted;
    logic                  snoop_found;
    logic                  snoop_done;
    logic                  answer_clk;

    // Read a slot for a live word, and every slot while a background read
    // is in flight, from the cycle that issues it: its slot may be at the read
    // port then, and it is compared two cycles later at R2. No other read is
    // used: a word that is not live neither writes nor gives a residual.
    assign read_wanted = read_live || snoop_issue || snoop_request || pending;

    // Pack lanes, the loaded flag and zero padding
    assign write_word = {7'b0, write_loaded, write_state};

    itt_bg_ram u_ram0 (
        .clk(clk),
        .test_mode(test_mode),
        .read_enable(read_wanted),
        .read_address(read_slot),
        .read_data(read_word[31:0]),
        .write_enable(write_enable),
        .write_address(write_slot),
        .write_data(write_word[31:0])
    );

    itt_bg_ram u_ram1 (
        .clk(clk),
        .test_mode(test_mode),
        .read_enable(read_wanted),
        .read_address(read_slot),
        .read_data(read_word[63:32]),
        .write_enable(write_enable),
        .write_address(write_slot),
        .write_data(write_word[63:32])
    );

    itt_bg_ram u_ram2 (
        .clk(clk),
        .test_mode(test_mode),
        .read_enable(read_wanted),
        .read_address(read_slot),
        .read_data(read_word[95:64]),
        .write_enable(write_enable),
        .write_address(write_slot),
        .write_data(write_word[95:64])
    );

    itt_bg_ram u_ram3 (
        .clk(clk),
        .test_mode(test_mode),
        .read_enable(read_wanted),
        .read_address(read_slot),
        .read_data(read_word[127:96]),
        .write_enable(write_enable),
        .write_address(write_slot),
        .write_data(write_word[127:96])
    );

    itt_bg_ram u_ram4 (
        .clk(clk),
        .test_mode(test_mode),
        .read_enable(read_wanted),
        .read_address(read_slot),
        .read_data(read_word[159:128]),
        .write_enable(write_enable),
        .write_address(write_slot),
        .write_data(write_word[159:128])
    );

    itt_bg_ram u_ram5 (
        .clk(clk),
        .test_mode(test_mode),
        .read_enable(read_wanted),
        .read_address(read_slot),
        .read_data(read_word[191:160]),
        .write_enable(write_enable),
        .write_address(write_slot),
        .write_data(write_word[191:160])
    );

    itt_bg_ram u_ram6 (
        .clk(clk),
        .test_mode(test_mode),
        .read_enable(read_wanted),
        .read_address(read_slot),
        .read_data(read_word[223:192]),
        .write_enable(write_enable),
        .write_address(write_slot),
        .write_data(write_word[223:192])
    );

    // Capture read data at the pins, ungated
    always_ff @(posedge clk) begin
        stored_r2 <= read_word[WORD_BITS-1:0];
    end

    // Carry read data to R4, gated per macro
    for (genvar m = 0; m < 7; m++) begin : g_macro
        localparam int LOW = 32 * m;
        localparam int WIDTH = (m == 6) ? WORD_BITS - LOW : 32;

        logic             clk_r3;
        logic             clk_r4;
        logic [WIDTH-1:0] part_r3;
        logic [WIDTH-1:0] part_r4;

        itt_clock_gate u_gate_r3 (
            .clk(clk),
            .enable(live_r2),
            .scan_en(scan_en),
            .gclk(clk_r3)
        );

        itt_clock_gate u_gate_r4 (
            .clk(clk),
            .enable(live_r3),
            .scan_en(scan_en),
            .gclk(clk_r4)
        );

        always_ff @(posedge clk_r3) begin
            part_r3 <= stored_r2[LOW +: WIDTH];
        end

        always_ff @(posedge clk_r4) begin
            part_r4 <= part_r3;
        end

        assign word_r4[LOW +: WIDTH] = part_r4;
    end

    assign stored_r4 = word_r4[215:0];
    assign loaded_r4 = word_r4[216];

    // Extend the requested lane, sums unsigned
    assign lane_source = {168'b0, stored_r2[215:0]};
    assign lane_state = lane_source[24*request_lane +: 24];
    assign lane_signed = (request_lane != 4'd0) && (request_lane != 4'd3) && (request_lane != 4'd6);
    assign lane_value = {{8{lane_signed && lane_state[23]}}, lane_state};

    // Snoop port A for a background read
    assign snoop_found = pending && slot_r2 == request_slot;
    assign snoop_done = !snoop_request && pending && (snoop_found || wait_count == LAST_WAIT);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            request_slot <= '0;
            request_lane <= '0;
            wait_count <= '0;
            snoop_ack <= 1'b0;
            snoop_error <= 1'b0;
        end else begin
            snoop_ack <= 1'b0;
            snoop_error <= 1'b0;
            if (snoop_request) begin
                pending <= 1'b1;
                request_slot <= snoop_slot;
                request_lane <= snoop_lane;
                wait_count <= '0;
            end else if (snoop_found) begin
                pending <= 1'b0;
                snoop_ack <= 1'b1;
            end else if (pending && wait_count == LAST_WAIT) begin
                pending <= 1'b0;
                snoop_ack <= 1'b1;
                snoop_error <= 1'b1;
            end else if (pending) begin
                wait_count <= wait_count + 10'd1;
            end
        end
    end

    // Hold the answer, which changes once a read
    itt_clock_gate u_gate_answer (
        .clk(clk),
        .enable(snoop_done),
        .scan_en(scan_en),
        .gclk(answer_clk)
    );

    always_ff @(posedge answer_clk or negedge rst_n) begin
        if (!rst_n)
            snoop_data <= '0;
        else
            snoop_data <= snoop_found ? lane_value : '0;
    end

endmodule
