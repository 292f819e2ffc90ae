// Data path

module itt_datapath #(
    parameter int GAIN_WIDTH = 14
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [191:0] fe_button,
    input  logic         fe_valid,
    input  logic         marker_r0,
    input  logic         freeze_r0,
    input  logic [191:0] gain,
    input  logic [3:0]   k,
    input  logic         reload,
    input  logic         bg_rd_req,
    input  logic         bg_rd_issue,
    input  logic [8:0]   bg_rd_slot,
    input  logic [3:0]   bg_rd_lane,
    output logic [143:0] fe_residual,
    output logic         fe_residual_valid,
    output logic         bg_rd_ack,
    output logic [31:0]  bg_rd_data,
    output logic         bg_rd_error,
    output logic         init_active,
    output logic         tap_valid,
    output logic [8:0]   tap_slot,
    output logic [53:0]  tap_sum,
    output logic [53:0]  tap_x,
    output logic [53:0]  tap_y
);

    localparam logic [1:0] CLEARING = 2'd0;
    localparam logic [1:0] LOADING = 2'd1;
    localparam logic [1:0] RUNNING = 2'd2;
    localparam logic [8:0] LAST_SLOT = 9'd431;

    logic         word_r0;
    logic         valid_r0;
    logic [8:0]   next_slot;
    logic [1:0]   mode;
    logic [8:0]   slot_r0;
    logic         clearing_r0;
    logic         running_r0;
    logic         loading_r0;
    logic         repeat_r0;
    logic         write_r0;
    logic         live_r0;
    logic         fill_r0;
    logic [8:0]   clear_count;
    logic         cleared_r0;

    logic         valid_r1;
    logic         valid_r2;
    logic         valid_r3;
    logic         valid_r4;
    logic [8:0]   slot_r1;
    logic [8:0]   slot_r2;
    logic [8:0]   slot_r3;
    logic [8:0]   slot_r4;
    logic [8:0]   slot_r5;
    logic [8:0]   slot_r6;
    logic         write_r1;
    logic         write_r2;
    logic         write_r3;
    logic         write_r4;
    logic         write_r5;
    logic         write_r6;
    logic         init_r1;
    logic         init_r2;
    logic         init_r3;
    logic         init_r4;
    logic         fill_r1;
    logic         fill_r2;
    logic         fill_r3;
    logic         fill_r4;
    logic         live_r1;
    logic         live_r2;
    logic         live_r3;
    logic         live_r4;

    logic [215:0] stored_r4;
    logic         loaded_r4;
    logic         base_zero_r4;
    logic         base_sample_r4;
    logic         direct_r5;
    logic         residual_valid_r5;
    logic         residual_valid_r6;
    logic         loaded_r5;
    logic         loaded_r6;
    logic [215:0] state_r6;
    logic [3:0]   shift;

    // Mark a word in R0 from the first edge after reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_r0 <= 1'b0;
            valid_r0 <= 1'b0;
        end else begin
            word_r0 <= 1'b1;
            valid_r0 <= fe_valid;
        end
    end

    // Number the slot of the word in R0
    assign slot_r0 = marker_r0 ? 9'd0 : next_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            next_slot <= 9'd0;
        else if (word_r0)
            next_slot <= (slot_r0 == LAST_SLOT) ? 9'd0 : slot_r0 + 9'd1;
    end

    // Judge the store state of the word
    assign clearing_r0 = (mode == CLEARING) && !marker_r0;
    assign running_r0 = (mode == RUNNING);
    assign loading_r0 = !clearing_r0 && !running_r0;

    // Step the store state after the word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            mode <= CLEARING;
        else if (reload)
            mode <= CLEARING;
        else if (word_r0 && loading_r0)
            mode <= (slot_r0 == LAST_SLOT) ? RUNNING : LOADING;
    end

    assign init_active = (mode != RUNNING);

    // Compare the slot with every word in flight
    assign repeat_r0 = (slot_r0 == slot_r1) || (slot_r0 == slot_r2) || (slot_r0 == slot_r3) || (slot_r0 == slot_r4) || (slot_r0 == slot_r5) || (slot_r0 == slot_r6);

    // Count the words of a clearing pass up to one turn
    // The slot count steps by one with every word and meets no marker while
    // clearing, so 432 clearing words in a row have written zero to every
    // slot, and no other write comes between them.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            clear_count <= 9'd0;
        else if (!clearing_r0)
            clear_count <= 9'd0;
        else if (word_r0 && !cleared_r0)
            clear_count <= clear_count + 9'd1;
    end

    assign cleared_r0 = (clear_count == LAST_SLOT + 9'd1);

    // Decide once per word whether it writes
    // A clearing word after a whole pass would only write zero over zero.
    assign write_r0 = word_r0 && (!running_r0 || (valid_r0 && !freeze_r0 && !repeat_r0)) && !(clearing_r0 && cleared_r0);
    assign live_r0 = running_r0 && valid_r0 && !repeat_r0;
    assign fill_r0 = loading_r0 && valid_r0;

    // Carry the word controls to R4
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_r1 <= 1'b0;
            valid_r2 <= 1'b0;
            valid_r3 <= 1'b0;
            valid_r4 <= 1'b0;
            slot_r1 <= '0;
            slot_r2 <= '0;
            slot_r3 <= '0;
            slot_r4 <= '0;
            write_r1 <= 1'b0;
            write_r2 <= 1'b0;
            write_r3 <= 1'b0;
            write_r4 <= 1'b0;
            init_r1 <= 1'b0;
            init_r2 <= 1'b0;
            init_r3 <= 1'b0;
            init_r4 <= 1'b0;
            fill_r1 <= 1'b0;
            fill_r2 <= 1'b0;
            fill_r3 <= 1'b0;
            fill_r4 <= 1'b0;
            live_r1 <= 1'b0;
            live_r2 <= 1'b0;
            live_r3 <= 1'b0;
            live_r4 <= 1'b0;
        end else begin
            valid_r1 <= valid_r0;
            valid_r2 <= valid_r1;
            valid_r3 <= valid_r2;
            valid_r4 <= valid_r3;
            slot_r1 <= slot_r0;
            slot_r2 <= slot_r1;
            slot_r3 <= slot_r2;
            slot_r4 <= slot_r3;
            write_r1 <= write_r0;
            write_r2 <= write_r1;
            write_r3 <= write_r2;
            write_r4 <= write_r3;
            init_r1 <= !running_r0;
            init_r2 <= init_r1;
            init_r3 <= init_r2;
            init_r4 <= init_r3;
            fill_r1 <= fill_r0;
            fill_r2 <= fill_r1;
            fill_r3 <= fill_r2;
            fill_r4 <= fill_r3;
            live_r1 <= live_r0;
            live_r2 <= live_r1;
            live_r3 <= live_r2;
            live_r4 <= live_r3;
        end
    end

    // Choose what the write stores, from the read flag
    assign base_zero_r4 = init_r4 && !fill_r4;
    assign base_sample_r4 = init_r4 ? fill_r4 : !loaded_r4;

    // Carry the write and residual valid to R7
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_r5 <= '0;
            slot_r6 <= '0;
            write_r5 <= 1'b0;
            write_r6 <= 1'b0;
            direct_r5 <= 1'b0;
            loaded_r5 <= 1'b0;
            loaded_r6 <= 1'b0;
            residual_valid_r5 <= 1'b0;
            residual_valid_r6 <= 1'b0;
            fe_residual_valid <= 1'b0;
        end else begin
            slot_r5 <= slot_r4;
            slot_r6 <= slot_r5;
            write_r5 <= write_r4;
            write_r6 <= write_r5;
            direct_r5 <= init_r4 || !loaded_r4;
            loaded_r5 <= !base_zero_r4;
            loaded_r6 <= loaded_r5;
            residual_valid_r5 <= live_r4 && loaded_r4;
            residual_valid_r6 <= residual_valid_r5;
            fe_residual_valid <= residual_valid_r6;
        end
    end

    // Copy k beside the lanes, since it fans out to nine shifters across the store
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            shift <= 4'd8;
        else
            shift <= k;
    end

    assign tap_valid = valid_r4;
    assign tap_slot = slot_r4;

    itt_slice #(
        .GAIN_WIDTH(GAIN_WIDTH)
    ) u_slice0 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .button(fe_button[63:0]),
        .gain(gain[63:0]),
        .k(shift),
        .valid_r0(valid_r0),
        .valid_r1(valid_r1),
        .valid_r2(valid_r2),
        .valid_r3(valid_r3),
        .live_r4(live_r4),
        .write_r4(write_r4),
        .base_zero_r4(base_zero_r4),
        .base_sample_r4(base_sample_r4),
        .stored_r4(stored_r4[71:0]),
        .direct_r5(direct_r5),
        .residual_valid_r5(residual_valid_r5),
        .write_r5(write_r5),
        .residual_valid_r6(residual_valid_r6),
        .sum_r4(tap_sum[17:0]),
        .horizontal_r4(tap_x[17:0]),
        .vertical_r4(tap_y[17:0]),
        .state_r6(state_r6[71:0]),
        .residual_r7(fe_residual[47:0])
    );

    itt_slice #(
        .GAIN_WIDTH(GAIN_WIDTH)
    ) u_slice1 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .button(fe_button[127:64]),
        .gain(gain[127:64]),
        .k(shift),
        .valid_r0(valid_r0),
        .valid_r1(valid_r1),
        .valid_r2(valid_r2),
        .valid_r3(valid_r3),
        .live_r4(live_r4),
        .write_r4(write_r4),
        .base_zero_r4(base_zero_r4),
        .base_sample_r4(base_sample_r4),
        .stored_r4(stored_r4[143:72]),
        .direct_r5(direct_r5),
        .residual_valid_r5(residual_valid_r5),
        .write_r5(write_r5),
        .residual_valid_r6(residual_valid_r6),
        .sum_r4(tap_sum[35:18]),
        .horizontal_r4(tap_x[35:18]),
        .vertical_r4(tap_y[35:18]),
        .state_r6(state_r6[143:72]),
        .residual_r7(fe_residual[95:48])
    );

    itt_slice #(
        .GAIN_WIDTH(GAIN_WIDTH)
    ) u_slice2 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .button(fe_button[191:128]),
        .gain(gain[191:128]),
        .k(shift),
        .valid_r0(valid_r0),
        .valid_r1(valid_r1),
        .valid_r2(valid_r2),
        .valid_r3(valid_r3),
        .live_r4(live_r4),
        .write_r4(write_r4),
        .base_zero_r4(base_zero_r4),
        .base_sample_r4(base_sample_r4),
        .stored_r4(stored_r4[215:144]),
        .direct_r5(direct_r5),
        .residual_valid_r5(residual_valid_r5),
        .write_r5(write_r5),
        .residual_valid_r6(residual_valid_r6),
        .sum_r4(tap_sum[53:36]),
        .horizontal_r4(tap_x[53:36]),
        .vertical_r4(tap_y[53:36]),
        .state_r6(state_r6[215:144]),
        .residual_r7(fe_residual[143:96])
    );

    itt_bg_store u_bg (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .read_slot(slot_r0),
        .read_live(live_r0),
        .snoop_issue(bg_rd_issue),
        .slot_r2(slot_r2),
        .live_r2(live_r2),
        .live_r3(live_r3),
        .stored_r4(stored_r4),
        .loaded_r4(loaded_r4),
        .write_enable(write_r6),
        .write_slot(slot_r6),
        .write_state(state_r6),
        .write_loaded(loaded_r6),
        .snoop_request(bg_rd_req),
        .snoop_slot(bg_rd_slot),
        .snoop_lane(bg_rd_lane),
        .snoop_ack(bg_rd_ack),
        .snoop_data(bg_rd_data),
        .snoop_error(bg_rd_error)
    );

endmodule
