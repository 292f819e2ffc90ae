// Trajectory divider

module itt_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        cancel,
  input  logic [17:0] divisor,
  input  logic [17:0] dividend,
  output logic        active,
  output logic        complete,
  output logic        load_second,
  output logic [15:0] quotient_x,
  output logic [15:0] quotient_y
);

  logic [5:0]  step;
  logic        load;
  logic        load_clk;
  logic        step_clk;
  logic [17:0] divisor_q;
  logic [19:0] partial;
  logic        negate;
  logic        low_bit;
  logic [31:0] quotient;
  logic [1:0]  signs;
  logic [17:0] magnitude;
  logic        subtract;
  logic [19:0] operand_a;
  logic [19:0] operand_b;
  logic [3:0]  carry;
  logic [4:0]  sum_top_zero;
  logic [4:0]  sum_top_one;
  logic [19:0] partial_next;
  logic        bit_next;
  logic        divisor_zero;

  // Sequence X then Y, a magnitude cycle and 16 quotient bits each
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      complete <= 1'b0;
      negate <= 1'b0;
      step <= 6'd0;
    end else if (cancel) begin
      active <= 1'b0;
      complete <= 1'b0;
      negate <= 1'b0;
      step <= 6'd0;
    end else if (start) begin
      active <= 1'b1;
      complete <= 1'b0;
      negate <= 1'b1;
      step <= 6'd0;
    end else begin
      complete <= active && step == 6'd33;
      negate <= load_second;
      if (active) begin
        step <= step + 6'd1;
      end
      if (step == 6'd33) begin
        active <= 1'b0;
      end
    end
  end

  assign load_second = active && step == 6'd16;
  assign load = start || load_second;

  // Gate operands and remainder by busy
  itt_clock_gate u_gate_load (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (load_clk)
  );

  itt_clock_gate u_gate_step (
    .clk     (clk),
    .enable  (start || active),
    .scan_en (scan_en),
    .gclk    (step_clk)
  );

  always_ff @(posedge load_clk) begin
    divisor_q <= divisor;
  end

  // Non-restoring step, so the adder feeds the register directly
  assign subtract = !partial[19];
  assign operand_a = {partial[18:0], low_bit};
  assign operand_b = subtract ? ~{2'b00, divisor_q} : {2'b00, divisor_q};

  // Carry-select adder, four sections of five bits
  assign carry[0] = subtract;

  for (genvar k = 0; k < 3; k++) begin : g_section
    logic [5:0] sum_zero;
    logic [5:0] sum_one;

    assign sum_zero = {1'b0, operand_a[5*k +: 5]} + {1'b0, operand_b[5*k +: 5]};
    assign sum_one = {1'b0, operand_a[5*k +: 5]} + {1'b0, operand_b[5*k +: 5]} + 6'd1;
    assign partial_next[5*k +: 5] = carry[k] ? sum_one[4:0] : sum_zero[4:0];
    assign carry[k+1] = carry[k] ? sum_one[5] : sum_zero[5];
  end

  assign sum_top_zero = operand_a[19:15] + operand_b[19:15];
  assign sum_top_one = operand_a[19:15] + operand_b[19:15] + 5'd1;
  assign partial_next[19:15] = carry[3] ? sum_top_one : sum_top_zero;
  assign bit_next = !partial_next[19];

  // Take the dividend as loaded and its magnitude a cycle later
  // The magnitude is held halved with its low bit apart, so the first step
  // doubles it back like every other step and the adder input needs no mux.
  assign magnitude = partial[17] ? 18'd0 - partial[17:0] : partial[17:0];

  always_ff @(posedge step_clk) begin
    if (load) begin
      partial <= {2'b00, dividend};
      low_bit <= 1'b0;
      signs <= {signs[0], dividend[17]};
    end else if (negate) begin
      partial <= {3'b000, magnitude[17:1]};
      low_bit <= magnitude[0];
    end else begin
      partial <= partial_next;
      low_bit <= 1'b0;
    end
    if (active && !negate) begin
      quotient <= {quotient[30:0], bit_next};
    end
  end

  // Saturate, apply sign, zero for S = 0
  assign divisor_zero = divisor_q == 18'd0;

  always_comb begin
    logic [15:0] magnitude_x;
    logic [15:0] magnitude_y;
    magnitude_x = quotient[31] ? 16'h7fff : {1'b0, quotient[30:16]};
    magnitude_y = quotient[15] ? 16'h7fff : {1'b0, quotient[14:0]};
    quotient_x = signs[1] ? 16'd0 - magnitude_x : magnitude_x;
    quotient_y = signs[0] ? 16'd0 - magnitude_y : magnitude_y;
    if (divisor_zero) begin
      quotient_x = 16'd0;
      quotient_y = 16'd0;
    end
  end

endmodule
