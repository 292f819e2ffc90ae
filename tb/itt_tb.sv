// ITT top-level testbench
`timescale 1ns/1ps

module itt_tb;

  localparam int SLOTS = 432;
  localparam int LANES = 9;
  localparam int GAIN_WIDTH = 14;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int REPEAT_WINDOW = 6;
  localparam int ENTRY_WRITE_CYCLES = 300;
  localparam logic [31:0] ID_VALUE = 32'h4954_5401;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int CLEARING = 0;
  localparam int LOADING = 1;
  localparam int RUNNING = 2;
  localparam int RECORDING = 0;
  localparam int COUNTING = 1;
  localparam int STOPPING = 2;
  localparam int STOPPED = 3;

  localparam int IDLE = 0;
  localparam int RANDOM = 1;
  localparam int CASE = 2;

  // Ports
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic [191:0] fe_button = '0;
  logic fe_valid = 1'b0;
  logic tim_turn = 1'b0;
  logic tim_trigger = 1'b0;
  wire [143:0] fe_residual;
  wire fe_residual_valid;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  itt dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .fe_button(fe_button),
    .fe_valid(fe_valid),
    .fe_residual(fe_residual),
    .fe_residual_valid(fe_residual_valid),
    .tim_turn(tim_turn),
    .tim_trigger(tim_trigger),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  real period_ns = 8.525;
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  longint cycle = 0;

  // Clocks, AXI rising edges on every other core rising edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // Watchdog
  initial begin
    #(period_ns * 400000.0);
    $display("ERROR watchdog: the run did not finish within 400000 core cycles");
    $display("BENCH FAIL");
    $finish;
  end

  // Report a failed check
  int reported = 0;
  int mismatch_prints = 8;
  task automatic fail(input string message);
    errors++;
    if (reported < 40 + mismatch_prints)
      $display("ERROR cycle %0d: %s", cycle, message);
    reported++;
  endtask

  task automatic check(input bit ok, input string message);
    if (!ok)
      fail(message);
  endtask

  //--------------------------------------------------------------------------
  // Arithmetic of the specification
  //--------------------------------------------------------------------------

  function automatic longint corrected(input longint amplitude, input longint gain);
    longint g;
    longint c;
    g = gain >> (16 - GAIN_WIDTH);
    c = (amplitude * g + (longint'(1) << (GAIN_WIDTH - 2))) >> (GAIN_WIDTH - 1);
    return (c > 65535) ? 65535 : c;
  endfunction

  function automatic longint saturate16(input longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic logic [15:0] quotient(input longint difference, input longint total);
    longint magnitude;
    if (total == 0)
      return 16'h0000;
    magnitude = ((difference < 0) ? -difference : difference) * 32768 / total;
    if (magnitude > 32767)
      magnitude = 32767;
    return (difference < 0) ? 16'(-magnitude) : 16'(magnitude);
  endfunction

  function automatic logic [31:0] background_word(input int lane, input longint state);
    if (lane % 3 == 0)
      return {8'h00, state[23:0]};
    return state[31:0];
  endfunction

  //--------------------------------------------------------------------------
  // Scoreboard: the model of the core domain
  //--------------------------------------------------------------------------

  longint sb_state [SLOTS][LANES];
  bit sb_flag [SLOTS];
  longint sb_gain [12];
  int sb_k;
  bit sb_freeze;
  int sb_post;
  int sb_bucket [8];
  bit sb_enable [8];
  int sb_store;
  int sb_load_count;
  int sb_slot;
  bit sb_first;
  int sb_history [$];
  longint sb_turn;
  int sb_record;
  longint sb_trigger_turn;
  bit sb_trigger_freeze;
  longint sb_stop_cycle;
  longint sb_core_resets = 0;
  longint last_reset_cycle = 0;
  bit sb_overrun_expected = 1'b0;
  longint sb_repeats = 0;

  // trajectory entries as the model expects them
  logic [47:0] sb_entry [2048];
  bit sb_entry_known [2048];
  longint sb_entry_cycle [2048];
  int sb_entry_turn [2048];

  // register writes whose moment is not fixed
  bit config_window = 1'b0;

  // background read in flight
  bit watch_active = 1'b0;
  int watch_slot;
  int watch_lane;
  logic [31:0] watch_values [$];

  // state of the data path the last word left
  bit last_frozen;

  task automatic sb_reset();
    for (int i = 0; i < 12; i++)
      sb_gain[i] = 64'h8000;
    sb_k = 8;
    sb_freeze = 1'b0;
    sb_post = 0;
    for (int i = 0; i < 8; i++) begin
      sb_bucket[i] = 0;
      sb_enable[i] = 1'b0;
    end
    sb_store = CLEARING;
    sb_load_count = 0;
    sb_first = 1'b1;
    sb_history.delete();
    sb_turn = 0;
    sb_record = RECORDING;
    sb_trigger_turn = 0;
    sb_trigger_freeze = 1'b0;
    sb_core_resets++;
    last_reset_cycle = cycle;

    // drop entries that may still be pending
    for (int e = 0; e < 2048; e++)
      if (sb_entry_known[e] && cycle - sb_entry_cycle[e] < ENTRY_WRITE_CYCLES + 8)
        sb_entry_known[e] = 1'b0;
  endtask

  longint last_capture_cycle [8] = '{default: -100000};
  int last_capture_entry [8];

  task automatic sb_capture(input int index, input logic [47:0] value);
    int entry;
    entry = 8 * int'(sb_turn % 256) + index;

    // a capture that may overrun the previous one leaves both open
    if (cycle - last_capture_cycle[index] < ENTRY_WRITE_CYCLES) begin
      sb_entry_known[last_capture_entry[index]] = 1'b0;
      sb_overrun_expected = 1'b1;
    end
    last_capture_cycle[index] = cycle;
    last_capture_entry[index] = entry;
    sb_entry[entry] = value;
    sb_entry_known[entry] = !config_window && sb_turn != 0 && cycle - last_reset_cycle > ENTRY_WRITE_CYCLES;
    sb_entry_cycle[entry] = cycle;
    sb_entry_turn[entry] = int'(sb_turn);
  endtask

  // one word at the port, returns its residuals
  task automatic sb_word(input logic [191:0] word, input bit valid, input bit marker, input bit trigger,
                         output bit residual_valid, output logic [143:0] residual);
    int slot;
    bit repeated;
    bit frozen;
    bit captured;
    longint values [LANES];
    longint results [LANES];
    longint updated [LANES];
    longint d;

    slot = (marker || sb_first) ? 0 : (sb_slot + 1) % SLOTS;
    sb_first = 1'b0;
    sb_slot = slot;
    repeated = 1'b0;
    foreach (sb_history[i])
      if (sb_history[i] == slot)
        repeated = 1'b1;
    if (repeated && sb_store == RUNNING && valid)
      sb_repeats++;
    sb_history.push_back(slot);
    if (sb_history.size() > REPEAT_WINDOW)
      void'(sb_history.pop_front());

    // turn marker
    if (marker) begin
      sb_turn++;
      if (sb_store != RUNNING) begin
        sb_store = LOADING;
        sb_load_count = 0;
      end
      if (sb_record == COUNTING && sb_turn > sb_trigger_turn + sb_post) begin
        sb_record = STOPPING;
        sb_stop_cycle = cycle;
      end
      if (config_window)
        fail("bench: a turn marker fell inside a register write window");
    end

    // trigger
    if (trigger && sb_record == RECORDING) begin
      sb_record = COUNTING;
      sb_trigger_turn = sb_turn;
      sb_trigger_freeze = 1'b1;
    end
    frozen = sb_freeze || sb_trigger_freeze;
    last_frozen = frozen;
    captured = sb_record == RECORDING || sb_record == COUNTING;

    // quantities
    for (int b = 0; b < 3; b++) begin
      longint c [4];
      for (int j = 0; j < 4; j++)
        c[j] = corrected(longint'(word[64 * b + 16 * j +: 16]), sb_gain[4 * b + j]);
      values[3 * b] = c[0] + c[1] + c[2] + c[3];
      values[3 * b + 1] = (c[0] + c[3]) - (c[1] + c[2]);
      values[3 * b + 2] = (c[0] + c[1]) - (c[2] + c[3]);
    end

    // background read in flight sees the state before this word
    if (watch_active && slot == watch_slot)
      watch_values.push_back(background_word(watch_lane, sb_state[slot][watch_lane]));

    residual_valid = 1'b0;
    residual = '0;
    if (sb_store == CLEARING || (sb_store == LOADING && !valid)) begin
      for (int l = 0; l < LANES; l++)
        sb_state[slot][l] = 0;
      sb_flag[slot] = 1'b0;
    end else if (sb_store == LOADING) begin
      for (int l = 0; l < LANES; l++)
        sb_state[slot][l] = values[l] * 64;
      sb_flag[slot] = 1'b1;
    end else if (valid && !repeated) begin
      if (sb_flag[slot]) begin
        residual_valid = 1'b1;
        for (int l = 0; l < LANES; l++) begin
          d = values[l] * 64 - sb_state[slot][l];
          results[l] = saturate16((d + 32) >>> 6);
          updated[l] = sb_state[slot][l] + (d >>> sb_k);
          residual[16 * l +: 16] = 16'(results[l]);
        end
        if (!frozen)
          for (int l = 0; l < LANES; l++)
            sb_state[slot][l] = updated[l];
      end else if (!frozen) begin
        for (int l = 0; l < LANES; l++)
          sb_state[slot][l] = values[l] * 64;
        sb_flag[slot] = 1'b1;
      end
    end

    if (sb_store == LOADING) begin
      sb_load_count++;
      if (sb_load_count == SLOTS)
        sb_store = RUNNING;
    end

    // tracker captures
    if (captured)
      for (int i = 0; i < 8; i++)
        if (sb_enable[i] && sb_bucket[i] < 3 * SLOTS && sb_bucket[i] / 3 == slot) begin
          int b;
          b = sb_bucket[i] % 3;
          if (residual_valid)
            sb_capture(i, {residual[48 * b +: 16], quotient(values[3 * b + 2], values[3 * b]),
                           quotient(values[3 * b + 1], values[3 * b])});
          else
            sb_capture(i, {16'h8000, 16'h8000, 16'h8000});
        end
  endtask

  // register write as the core applies it
  task automatic sb_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] mask;
    logic [31:0] value;
    mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    address[1:0] = 2'b00;
    if (address == 16'h0004) begin
      value = (sb_read(16'h0004) & ~mask) | (data & mask);
      if (strobe[0]) begin
        sb_freeze = value[0];
        if (value[1] && sb_record != RECORDING) begin
          sb_record = RECORDING;
          sb_trigger_freeze = 1'b0;
        end
        if (value[2])
          sb_store = CLEARING;
      end
      if (strobe[1])
        sb_k = (value[11:8] < 4) ? 4 : (value[11:8] > 10) ? 10 : int'(value[11:8]);
    end else if (address == 16'h000C) begin
      sb_post = int'(((32'(sb_post) & ~mask) | (data & mask)) & 32'hFFFF);
    end else if (address >= 16'h0020 && address < 16'h0040) begin
      value = (sb_read(address) & ~mask) | (data & mask);
      sb_bucket[(address - 16'h20) >> 2] = int'(value[10:0]);
      sb_enable[(address - 16'h20) >> 2] = value[31];
    end else if (address >= 16'h0100 && address < 16'h0130) begin
      sb_gain[(address - 16'h100) >> 2] = longint'(((32'(sb_gain[(address - 16'h100) >> 2]) & ~mask) | (data & mask)) & 32'hFFFF);
    end
  endtask

  function automatic logic [31:0] sb_status();
    logic [31:0] value;
    value = '0;
    value[0] = sb_record != STOPPED;
    value[1] = sb_freeze || sb_trigger_freeze;
    value[2] = sb_record != RECORDING;
    value[3] = sb_store != RUNNING;
    return value;
  endfunction

  function automatic logic [31:0] sb_read(input logic [15:0] address);
    address[1:0] = 2'b00;
    case (address)
      16'h0000: return ID_VALUE;
      16'h0004: return {20'h0, 4'(sb_k), 7'h0, sb_freeze};
      16'h0008: return sb_status();
      16'h000C: return 32'(sb_post);
      16'h0010: return sb_turn[31:0];
      16'h0014: return sb_trigger_turn[31:0];
      default: ;
    endcase
    if (address >= 16'h0020 && address < 16'h0040)
      return {sb_enable[(address - 16'h20) >> 2], 20'h0, 11'(sb_bucket[(address - 16'h20) >> 2])};
    if (address >= 16'h0100 && address < 16'h0130)
      return 32'(sb_gain[(address - 16'h100) >> 2]);
    return 32'h0;
  endfunction

  //--------------------------------------------------------------------------
  // Stream of words and output checks
  //--------------------------------------------------------------------------

  int stream_mode = IDLE;
  int noise_mask = 16'h00FF;
  int invalid_percent = 0;
  bit force_invalid = 1'b0;
  bit reset_noise = 1'b0;
  longint next_marker = -1;
  int marker_period = 0;
  longint extra_marker = -1;
  longint trigger_at = -1;
  int base_seed = 0;

  // words replaced in chosen slots
  bit override_on [SLOTS];
  logic [191:0] override_word [SLOTS];
  bit override_invalid [SLOTS];

  // directed cases from the reference model
  logic [31:0] case_table [0:255];
  logic [195:0] case_stimulus [0:16383];
  logic [144:0] case_expected [0:16383];
  logic [47:0] case_background [0:511];
  int case_pointer = 0;
  int case_end = 0;
  bit case_done = 1'b0;

  // expected outputs, index 0 is the word of the last edge
  bit expect_valid [8];
  logic [143:0] expect_residual [8];
  bit expect_from_case [8];
  logic [144:0] expect_case [8];
  int expect_slot [8];

  bit checking = 1'b0;
  longint words_checked = 0;
  longint words_valid = 0;
  longint residual_mismatches = 0;
  longint case_mismatches = 0;
  int core_high_edges = 0;
  bit core_was_low = 1'b1;
  int word_slot = 0;
  longint first_word_cycle = 0;

  // measurement
  longint count_from = -1;
  longint count_to = -1;
  longint counted_cycles = 0;
  longint counted_valid = 0;
  longint first_valid_output = -1;

  function automatic logic [15:0] base_amplitude(input int slot, input int b, input int j);
    int h;
    h = (slot * 7919 + b * 104729 + j * 1299709 + base_seed * 15485863) ^ 32'h5bd1e995;
    h = h ^ (h >>> 13);
    h = h * 32'h5bd1;
    return 16'(h);
  endfunction

  function automatic logic [191:0] random_word(input int slot);
    logic [191:0] word;
    for (int b = 0; b < 3; b++)
      for (int j = 0; j < 4; j++)
        word[64 * b + 16 * j +: 16] = (base_amplitude(slot, b, j) & ~16'(noise_mask)) | (16'($urandom) & 16'(noise_mask));
    return word;
  endfunction

  always @(negedge core_clk) begin : stream
    logic [191:0] word;
    bit valid;
    bit marker;
    bit trigger;
    bit accepted;
    bit result_valid;
    logic [143:0] result;
    int next_slot;

    // outputs of the last edge
    if (!core_rst_n) begin
      for (int i = 0; i < 8; i++) begin
        expect_valid[i] = 1'b0;
        expect_residual[i] = '0;
        expect_from_case[i] = 1'b0;
      end
    end
    if (checking) begin
      words_checked++;
      if (fe_residual_valid !== expect_valid[7] || fe_residual !== expect_residual[7]) begin
        residual_mismatches++;
        if (residual_mismatches <= mismatch_prints)
          fail($sformatf("residual of slot %0d differs from the model: got valid %b %h, expected valid %b %h",
                         expect_slot[7], fe_residual_valid, fe_residual, expect_valid[7], expect_residual[7]));
      end
      if (expect_from_case[7] && {expect_valid[7], expect_residual[7]} !== expect_case[7]) begin
        case_mismatches++;
        if (case_mismatches <= 4)
          fail($sformatf("bench scoreboard differs from the reference model's case file: %h against %h",
                         {expect_valid[7], expect_residual[7]}, expect_case[7]));
      end
      if (fe_residual_valid === 1'b1)
        words_valid++;
      if (fe_residual_valid === 1'b1 && first_valid_output < 0)
        first_valid_output = cycle;
      if (cycle > count_from && count_from >= 0 && (count_to < 0 || cycle <= count_to)) begin
        counted_cycles++;
        if (fe_residual_valid === 1'b1)
          counted_valid++;
      end
    end
    for (int i = 7; i > 0; i--) begin
      expect_valid[i] = expect_valid[i - 1];
      expect_residual[i] = expect_residual[i - 1];
      expect_from_case[i] = expect_from_case[i - 1];
      expect_case[i] = expect_case[i - 1];
      expect_slot[i] = expect_slot[i - 1];
    end

    // reset as the next edge sees it
    if (!core_rst_n) begin
      if (!core_was_low)
        sb_reset();
      core_was_low = 1'b1;
      core_high_edges = 0;
    end else begin
      core_was_low = 1'b0;
      core_high_edges++;
    end
    accepted = core_rst_n && core_high_edges >= 3;

    // next word
    next_slot = sb_first ? 0 : (sb_slot + 1) % SLOTS;
    marker = (next_marker >= 0 && cycle + 1 == next_marker) || (cycle + 1 == extra_marker);
    if (marker)
      next_slot = 0;
    if (next_marker >= 0 && cycle + 1 == next_marker && marker_period > 0)
      next_marker = next_marker + marker_period;
    trigger = cycle + 1 == trigger_at;
    word = {6{32'($urandom)}};
    valid = 1'b0;
    expect_from_case[0] = 1'b0;
    if (stream_mode == RANDOM) begin
      word = random_word(next_slot);
      valid = ($urandom % 100) >= invalid_percent;
    end else if (stream_mode == CASE) begin
      {marker, valid, word} = case_stimulus[case_pointer][193:0];
      expect_case[0] = case_expected[case_pointer];
      expect_from_case[0] = 1'b1;
      case_pointer++;
      if (case_pointer == case_end) begin
        stream_mode = IDLE;
        case_done = 1'b1;
      end
    end
    if (stream_mode != CASE && override_on[next_slot])
      word = override_word[next_slot];
    if (stream_mode != CASE && override_invalid[next_slot])
      valid = 1'b0;
    if (force_invalid)
      valid = 1'b0;
    if (reset_noise && !accepted) begin
      marker = 1'b1;
      trigger = 1'b1;
      valid = 1'b1;
    end
    fe_button <= word;
    fe_valid <= valid;
    tim_turn <= marker;
    tim_trigger <= trigger;

    // model the word
    if (accepted && sb_first)
      first_word_cycle = cycle + 1;
    if (accepted) begin
      sb_word(word, valid, marker, trigger, result_valid, result);
      word_slot = sb_slot;
      expect_slot[0] = sb_slot;
    end else begin
      expect_slot[0] = -1;
      result_valid = 1'b0;
      result = '0;
      expect_from_case[0] = 1'b0;
    end
    expect_valid[0] = result_valid;
    expect_residual[0] = result;
  end

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  longint core_reset_assert_time = -1;
  longint axi_reset_assert_time = -1;

  // hold the core reset for a number of core edges
  task automatic core_reset_pulse(input int edges);
    @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b0;
    core_reset_assert_time = cycle;
    repeat (edges) @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
  endtask

  // hold the AXI reset for a number of AXI edges
  task automatic axi_reset_pulse(input int edges);
    @(posedge core_clk);
    #(period_ns / 4.0);
    axi_rst_n = 1'b0;
    axi_reset_assert_time = cycle;
    repeat (edges) @(posedge axi_clk);
    #(period_ns / 4.0);
    axi_rst_n = 1'b1;
  endtask

  // both together, each at its own length
  task automatic both_reset_pulse(input int core_edges, input int axi_edges);
    fork
      core_reset_pulse(core_edges);
      axi_reset_pulse(axi_edges);
    join
  endtask

  // Count core resets as they are asserted. At each AXI edge, note the
  // resets that had ended before it: one still low there meets a transfer
  // taken at that edge.
  longint core_resets_asserted = 0;
  longint core_resets_before_edge = 0;
  bit core_low_at_edge = 1'b0;
  always @(negedge core_rst_n)
    core_resets_asserted++;
  always @(posedge axi_clk) begin
    core_low_at_edge = !core_rst_n;
    core_resets_before_edge = core_rst_n ? core_resets_asserted : core_resets_asserted - 1;
  end


  // No transfer is taken while either side is in reset. A ready that the
  // slave raised at an AXI edge before core_rst_n fell stands until the next
  // edge, and the AXI reset clears the readies at once.
  bit ready_checks = 1'b0;
  always @(negedge core_clk) begin
    if (ready_checks && (!core_rst_n || !axi_rst_n)) begin
      if ((!axi_rst_n || core_low_at_edge)
          && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
        fail($sformatf("a ready is high during a reset (core %b, AXI %b): awready %b wready %b arready %b",
                       core_rst_n, axi_rst_n, s_axi_awready, s_axi_wready, s_axi_arready));
      if (!axi_rst_n && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
        fail("a response is valid during the AXI reset");
    end
  end

  // every ready is a single-cycle pulse, awready and wready together
  bit awready_before = 1'b0;
  bit arready_before = 1'b0;
  always @(negedge core_clk) begin
    if (ready_checks && axi_clk == 1'b1) begin
      if (s_axi_awready !== s_axi_wready)
        fail($sformatf("awready %b and wready %b differ", s_axi_awready, s_axi_wready));
      if (s_axi_awready === 1'b1 && awready_before)
        fail("awready stays high for a second AXI cycle");
      if (s_axi_arready === 1'b1 && arready_before)
        fail("arready stays high for a second AXI cycle");
    end
    if (axi_clk == 1'b1) begin
      awready_before = s_axi_awready === 1'b1;
      arready_before = s_axi_arready === 1'b1;
    end
  end

  // a response answers only an open transfer, and of its own kind
  bit transfer_open = 1'b0;
  bit transfer_write = 1'b0;
  always @(negedge core_clk) begin
    if (ready_checks && axi_clk == 1'b0) begin
      if (!axi_rst_n) begin
        transfer_open = 1'b0;
      end else begin
        if (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1) begin
          if (!transfer_open)
            fail($sformatf("a response is valid with no transfer open (bvalid %b, rvalid %b)", s_axi_bvalid,
                           s_axi_rvalid));
          else if (s_axi_bvalid !== transfer_write || s_axi_rvalid !== !transfer_write)
            fail($sformatf("the response to a %s has bvalid %b and rvalid %b", transfer_write ? "write" : "read",
                           s_axi_bvalid, s_axi_rvalid));
        end
        if ((s_axi_bvalid === 1'b1 && s_axi_bready) || (s_axi_rvalid === 1'b1 && s_axi_rready))
          transfer_open = 1'b0;
        if (s_axi_awvalid && s_axi_awready === 1'b1 && s_axi_wvalid && s_axi_wready === 1'b1) begin
          transfer_open = 1'b1;
          transfer_write = 1'b1;
        end else if (s_axi_arvalid && s_axi_arready === 1'b1) begin
          transfer_open = 1'b1;
          transfer_write = 1'b0;
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // AXI4-Lite master
  //--------------------------------------------------------------------------

  // the negedge just before an AXI rising edge
  task automatic axi_before_edge();
    do
      @(negedge core_clk);
    while (axi_clk !== 1'b0);
  endtask

  // the negedge just after an AXI rising edge
  task automatic axi_after_edge();
    do
      @(negedge core_clk);
    while (axi_clk !== 1'b1);
  endtask

  typedef enum {DONE, DROPPED, TIMEOUT} outcome_t;

  typedef struct {
    outcome_t outcome;
    logic [1:0] response;
    logic [31:0] data;
    longint accept_cycle;
    longint response_cycle;
    longint valid_cycle;
    longint resets_at_accept;
  } transfer_t;

  // edge after which each response valid has been high
  longint bvalid_since = -1;
  longint rvalid_since = -1;
  always @(negedge core_clk) begin
    if (s_axi_bvalid !== 1'b1)
      bvalid_since = -1;
    else if (bvalid_since < 0)
      bvalid_since = cycle;
    if (s_axi_rvalid !== 1'b1)
      rvalid_since = -1;
    else if (rvalid_since < 0)
      rvalid_since = cycle;
  end

  // one transaction, offered from the next AXI cycle on
  task automatic axi_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input int timeout_cycles, output transfer_t result,
                              input bit immediate = 1'b0);
    bit address_done;
    bit data_done;
    longint start;
    bit hit_address;
    bit hit_data;
    bit hit_response;

    result.outcome = TIMEOUT;
    result.response = 2'bxx;
    result.data = 'x;
    result.accept_cycle = -1;
    result.response_cycle = -1;
    result.valid_cycle = -1;
    result.resets_at_accept = core_resets_asserted;
    if (!immediate && axi_clk !== 1'b1)
      axi_after_edge();
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    if (write) begin
      s_axi_awaddr = address;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
    end
    address_done = 1'b0;
    data_done = !write;
    start = cycle;
    while (1) begin
      axi_before_edge();
      if (!axi_rst_n) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        result.outcome = DROPPED;
        return;
      end
      hit_address = write ? (s_axi_awvalid && s_axi_awready === 1'b1) : (s_axi_arvalid && s_axi_arready === 1'b1);
      hit_data = write && s_axi_wvalid && s_axi_wready === 1'b1;
      hit_response = address_done && data_done && (write ? s_axi_bvalid === 1'b1 : s_axi_rvalid === 1'b1);
      if (hit_response) begin
        result.response = write ? s_axi_bresp : s_axi_rresp;
        result.data = write ? 32'h0 : s_axi_rdata;
        result.valid_cycle = write ? bvalid_since : rvalid_since;
      end
      axi_after_edge();
      if (hit_address) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
      if (hit_data) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if ((hit_address || hit_data) && address_done && data_done) begin
        result.accept_cycle = cycle;
        result.resets_at_accept = core_resets_before_edge;
      end
      if (hit_response) begin
        result.outcome = DONE;
        result.response_cycle = cycle;
        return;
      end
      if (cycle - start > timeout_cycles) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        fail($sformatf("AXI %s of %h got no response within %0d core cycles", write ? "write" : "read",
                       address, timeout_cycles));
        return;
      end
    end
  endtask

  // register read that must succeed
  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    transfer_t result;
    axi_transfer(1'b0, address, 32'h0, 4'h0, 3000, result);
    data = result.data;
    response = result.response;
  endtask

  // register write that the model applies once it is done
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input bit quiet = 1'b1);
    transfer_t result;
    bit old_invalid;
    old_invalid = force_invalid;
    if (quiet) begin
      force_invalid = 1'b1;
      repeat (2) @(negedge core_clk);
    end
    config_window = 1'b1;
    axi_transfer(1'b1, address, data, strobe, 3000, result);
    repeat (4) @(negedge core_clk);
    if (result.outcome == DONE && result.response == OKAY)
      sb_write(address, data, strobe);
    config_window = 1'b0;
    if (quiet) begin
      repeat (2) @(negedge core_clk);
      force_invalid = old_invalid;
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    check(response === OKAY && data === expected,
          $sformatf("%s: read %h gave %h (resp %b), expected %h", what, address, data, response, expected));
  endtask

  // read of an unmapped address, answered at once
  task automatic expect_unmapped(input bit write, input logic [15:0] address);
    transfer_t result;
    axi_transfer(write, address, 32'hFFFF_FFFF, 4'hF, 3000, result);
    check(result.outcome == DONE && result.response === SLVERR,
          $sformatf("%s of %h answers SLVERR (got %b)", write ? "write" : "read", address, result.response));
    check(result.outcome == DONE && result.response_cycle - result.accept_cycle <= 16,
          $sformatf("%s of %h answered at once (took %0d core cycles)", write ? "write" : "read", address,
                    result.response_cycle - result.accept_cycle));
    if (!write)
      check(result.data === 32'h0, $sformatf("SLVERR read of %h returns 0 (got %h)", address, result.data));
  endtask

  // background read, accepted against every state its slot held while it waited
  task automatic check_background(input int slot, input int lane, input string what);
    transfer_t result;
    bit found;
    watch_values.delete();
    watch_slot = slot;
    watch_lane = lane;
    watch_values.push_back(background_word(lane, sb_state[slot][lane]));
    watch_active = 1'b1;
    axi_transfer(1'b0, 16'(16'h8000 + 64 * slot + 4 * lane), 32'h0, 4'h0, 3000, result);
    watch_active = 1'b0;
    found = 1'b0;
    foreach (watch_values[i])
      if (watch_values[i] === result.data)
        found = 1'b1;
    check(result.outcome == DONE && result.response === OKAY && found,
          $sformatf("%s: background slot %0d lane %0d read %h (resp %b), model %h", what, slot, lane,
                    result.data, result.response, watch_values[watch_values.size() - 1]));
    check(result.outcome != DONE || result.response_cycle - result.accept_cycle <= SLOTS + 8 + 24,
          $sformatf("background read of slot %0d waits at most one turn (took %0d)", slot,
                    result.response_cycle - result.accept_cycle));
  endtask

  // trajectory entry, when the model knows it and it must be written
  int entries_checked = 0;
  task automatic check_entry(input int entry, input bit after_stop = 1'b0);
    logic [31:0] word0;
    logic [31:0] word1;
    logic [1:0] response0;
    logic [1:0] response1;
    if (!sb_entry_known[entry])
      return;
    if (!after_stop)
      while (cycle - sb_entry_cycle[entry] < ENTRY_WRITE_CYCLES)
        @(negedge core_clk);
    axi_read(16'(16'h4000 + 8 * entry), word0, response0);
    axi_read(16'(16'h4004 + 8 * entry), word1, response1);
    entries_checked++;
    check(response0 === OKAY && response1 === OKAY && word0 === sb_entry[entry][31:0]
          && word1 === {16'h0, sb_entry[entry][47:32]},
          $sformatf("trajectory entry %0d (selection %0d, turn %0d): read %h %h, model %h %h", entry, entry % 8,
                    sb_entry_turn[entry], word1, word0, {16'h0, sb_entry[entry][47:32]}, sb_entry[entry][31:0]));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target)
      @(negedge core_clk);
  endtask

  // wait for the store to run after the next marker
  task automatic wait_running();
    longint limit;
    limit = cycle + 3 * SLOTS + 100;
    while (sb_store != RUNNING && cycle < limit)
      @(negedge core_clk);
    check(sb_store == RUNNING, "bench: the store reached the running state");
  endtask

  // markers from a given cycle on
  task automatic start_markers(input longint first, input int period);
    marker_period = period;
    next_marker = first;
  endtask

  task automatic stop_markers();
    next_marker = -1;
    marker_period = 0;
  endtask

  task automatic report_residuals(input string what);
    $display("  %s: %0d output cycles checked, %0d valid residual words, %0d mismatches", what,
             words_checked, words_valid, residual_mismatches);
  endtask

  //--------------------------------------------------------------------------
  // Power-up
  //--------------------------------------------------------------------------

  task automatic power_up();
    int pulses;
    $display("CHECK power-up: both resets at their minimum length (core %0d core cycles, AXI %0d AXI cycles)",
             CORE_RESET_CYCLES, AXI_RESET_CYCLES);

    // an extra pair of pulses is a diagnostic aid only
    pulses = 1;
    void'($value$plusargs("power_up_pulses=%d", pulses));
    for (int p = 1; p < pulses; p++)
      both_reset_pulse(CORE_RESET_CYCLES, AXI_RESET_CYCLES);
    @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    sb_reset();
    checking = 1'b1;
    $display("CHECK throughout the run: single-cycle readies, and every response answers an open transfer of its kind");
    ready_checks = 1'b1;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(period_ns / 4.0);
        core_rst_n = 1'b1;
      end
      begin
        repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
        #(period_ns / 4.0);
        axi_rst_n = 1'b1;
      end
    join
    expect_read(16'h0000, ID_VALUE, "ID in the first cycle after power-up reset");
    $display("CHECK reset values of the registers");
    expect_read(16'h0004, 32'h0000_0800, "CONTROL reset value");
    expect_read(16'h000C, 32'h0, "POST_TURNS reset value");
    expect_read(16'h0020, 32'h0, "SELECT[0] reset value");
    for (int n = 0; n < 12; n++)
      expect_read(16'(16'h0100 + 4 * n), 32'h0000_8000, "GAIN reset value");
  endtask

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  // wait for a slot of the stream
  task automatic wait_slot(input int slot);
    longint limit;
    limit = cycle + 2 * SLOTS;
    do
      @(negedge core_clk);
    while (word_slot != slot && cycle < limit);
  endtask

  task automatic check_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(16'h0008, data, response);
    check(response === OKAY && (data & mask) === (expected & mask),
          $sformatf("STATUS %s: read %h, expected %h under mask %h", what, data, expected, mask));
  endtask

  task automatic write_gains(input int low, input int span);
    for (int n = 0; n < 12; n++)
      axi_write(16'(16'h0100 + 4 * n), 32'(low + ($urandom % span)));
  endtask

  // each writable bit set alone and then cleared alone, read back against the model
  task automatic walk_bits(input logic [15:0] address, input logic [31:0] writable, input string what);
    for (int b = 0; b < 32; b++)
      if (writable[b]) begin
        axi_write(address, 32'h1 << b);
        expect_read(address, sb_read(address), $sformatf("%s with bit %0d alone set", what, b));
        axi_write(address, ~(32'h1 << b));
        expect_read(address, sb_read(address), $sformatf("%s with bit %0d alone clear", what, b));
      end
  endtask

  // check every known entry of some turns
  task automatic check_turns(input int first, input int last);
    for (int t = first; t <= last; t++)
      for (int i = 0; i < 8; i++)
        check_entry(8 * (t % 256) + i);
  endtask

  //--------------------------------------------------------------------------
  // Sustained workload
  //--------------------------------------------------------------------------

  task automatic run_workload();
    longint load_marker;
    longint first_running;
    real buckets_per_cycle;
    int latency;
    logic [31:0] data;
    logic [1:0] response;

    $display("CHECK workload setup: twelve gains, k = 6 and eight selections over the bus");
    write_gains(16'h6000, 16'h4000);
    axi_write(16'h0004, 32'h0000_0600);
    for (int i = 0; i < 8; i++)
      axi_write(16'(16'h0020 + 4 * i), 32'h8000_0000 | 32'((i == 0) ? 1295 : (i * 167 + seed * 31) % 1296));

    stream_mode = RANDOM;
    noise_mask = 16'h03FF;
    load_marker = cycle + 20;
    start_markers(load_marker, SLOTS);
    first_running = load_marker + SLOTS;
    count_from = first_running + SLOTS + 7;
    count_to = count_from + 6 * SLOTS;
    first_valid_output = -1;
    $display("CHECK every residual against the model: valid words every cycle, markers every %0d cycles", SLOTS);
    wait_until(first_running + 40);
    latency = int'(first_valid_output - first_running);
    $display("CHECK residual latency from the ports: first word of the running store sampled at edge %0d, first valid residual after edge %0d",
             first_running, first_valid_output);
    check(latency == 7, $sformatf("residual latency is 7 cycles (measured %0d)", latency));

    // bus traffic while the stream runs
    $display("CHECK register and memory reads while the stream runs");
    check_status(32'h0000_010F, 32'h0000_0001, "while recording and running");
    for (int n = 0; n < 6; n++)
      check_background((n * 71 + 13) % SLOTS, n % LANES, "background read under traffic");
    wait_until(first_running + 3 * SLOTS);
    check_turns(2, 3);
    wait_until(count_to + 20);
    check_turns(4, 7);
    axi_read(16'h0010, data, response);
    check(response === OKAY && data >= 32'(sb_turn - 1) && data <= 32'(sb_turn),
          $sformatf("TURN reads the marker count (read %0d, model %0d)", data, sb_turn));
    check_status(32'h0000_0100, 32'h0, "OVERRUN stays clear with markers a turn apart");

    buckets_per_cycle = 3.0 * real'(counted_valid) / real'(counted_cycles);
    $display("  throughput window: %0d cycles, %0d valid residual words", counted_cycles, counted_valid);
    check(counted_valid == counted_cycles, "a valid residual word leaves in every cycle of the window");
    $display("FIGURE buckets_per_cycle %0.3f", buckets_per_cycle);
    $display("FIGURE residual_latency_cycles %0d", latency);
    $display("FIGURE cycles %0d", cycle);
    $display("  trajectory entries checked: %0d", entries_checked);
  endtask

  //--------------------------------------------------------------------------
  // Directed data path cases from the reference model
  //--------------------------------------------------------------------------

  task automatic run_datapath();
    int cases;
    int word_base;
    int background_base;
    int count;
    int reads;
    int mark;
    logic [31:0] data;
    logic [1:0] response;
    transfer_t result;

    $readmemh("tests/cases/datapath_cases.hex", case_table);
    $readmemh("tests/cases/datapath_stimulus.hex", case_stimulus);
    $readmemh("tests/cases/datapath_expected.hex", case_expected);
    $readmemh("tests/cases/datapath_background.hex", case_background);
    cases = int'(case_table[0]);
    check(cases > 0 && cases < 15, "the case table was read");
    word_base = 0;
    background_base = 0;
    for (int c = 0; c < cases; c++) begin
      int k;
      k = int'(case_table[1 + 16 * c]);
      count = int'(case_table[1 + 16 * c + 13]);
      reads = int'(case_table[1 + 16 * c + 14]);
      $display("CHECK case %0d: k = %0d, gains %h %h %h %h ..., %0d words with residuals from the reference model",
               c, k, case_table[2 + 16 * c], case_table[3 + 16 * c], case_table[4 + 16 * c], case_table[5 + 16 * c], count);
      stream_mode = IDLE;
      stop_markers();
      axi_write(16'h0004, 32'(k << 8) | 32'h4);
      for (int n = 0; n < 12; n++)
        axi_write(16'(16'h0100 + 4 * n), case_table[2 + 16 * c + n]);
      expect_read(16'h0004, 32'(k << 8), "CONTROL after the case setup");
      wait_cycles(16);
      mark = int'(case_mismatches);
      case_pointer = word_base;
      case_end = word_base + count;
      case_done = 1'b0;
      stream_mode = CASE;
      while (!case_done)
        @(negedge core_clk);
      wait_cycles(12);
      check(case_mismatches == mark, "the bench model agrees with the reference model on this case");
      $display("CHECK case %0d: %0d background reads with the stream idle", c, reads);
      for (int r = 0; r < reads; r++) begin
        logic [15:0] address;
        logic [31:0] expected;
        {address, expected} = case_background[background_base + r];
        axi_transfer(1'b0, address, 32'h0, 4'h0, 3000, result);
        check(result.outcome == DONE && result.response === OKAY && result.data === expected,
              $sformatf("background %h with the stream idle reads %h (resp %b), reference model %h", address,
                        result.data, result.response, expected));
        check(result.response_cycle - result.accept_cycle <= SLOTS + 8 + 24,
              $sformatf("idle background read of %h within a turn (%0d cycles)", address,
                        result.response_cycle - result.accept_cycle));
      end
      word_base += count;
      background_base += reads;
      report_residuals("so far");
    end

    $display("CHECK zero residuals on invalid words and outside the running store were part of every case");
    $display("CHECK register map: reset values, k limits, byte strobes, read-only and window writes");
    axi_write(16'h0004, 32'h0000_0200);
    expect_read(16'h0004, 32'h0000_0400, "k written as 2 is stored as 4");
    axi_write(16'h0004, 32'h0000_0F00);
    expect_read(16'h0004, 32'h0000_0A00, "k written as 15 is stored as 10");
    axi_write(16'h0004, 32'h0000_0701, 4'h1);
    expect_read(16'h0004, 32'h0000_0A01, "a byte 0 write of CONTROL leaves k");
    axi_write(16'h0004, 32'h0000_0500, 4'h2);
    expect_read(16'h0004, 32'h0000_0501, "a byte 1 write of CONTROL leaves FREEZE");
    axi_write(16'h0004, 32'h0000_0800);
    axi_write(16'h000C, 32'h1234_5678);
    expect_read(16'h000C, 32'h0000_5678, "POST_TURNS keeps 16 bits");
    axi_write(16'h000C, 32'h0000_AB00, 4'h2);
    expect_read(16'h000C, 32'h0000_AB78, "POST_TURNS byte 1 alone");
    axi_write(16'h000C, 32'h0000_55CD, 4'h1);
    expect_read(16'h000C, 32'h0000_ABCD, "POST_TURNS byte 0 alone");
    axi_write(16'h002C, 32'hFFFF_FFFF);
    expect_read(16'h002C, 32'h8000_07FF, "SELECT[3] keeps BUCKET and ENABLE");
    axi_write(16'h002C, 32'h0000_0000, 4'h2);
    expect_read(16'h002C, 32'h8000_00FF, "SELECT[3] byte 1 alone");
    axi_write(16'h002C, 32'h0000_0012, 4'h9);
    expect_read(16'h002C, 32'h0000_0012, "SELECT[3] bytes 0 and 3");
    axi_write(16'h002C, 32'h8000_0500, 4'h6);
    expect_read(16'h002C, 32'h0000_0512, "SELECT[3] bytes 1 and 2 leave ENABLE");
    axi_write(16'h002C, 32'h0000_0000);
    axi_write(16'h0114, 32'hABCD_1234, 4'hC);
    expect_read(16'h0114, 32'(sb_gain[5]), "GAIN[5] upper bytes alone change nothing");
    axi_write(16'h0114, 32'hABCD_1234, 4'h3);
    expect_read(16'h0117, 32'h0000_1234, "GAIN[5] low bytes, address bits 1:0 ignored");
    axi_write(16'h0000, 32'h0);
    expect_read(16'h0000, ID_VALUE, "a write to ID is ignored");
    axi_write(16'h0010, 32'h5555);
    expect_read(16'h0010, sb_turn[31:0], "a write to TURN is ignored");
    check_status(32'h0000_0200, 32'h0, "the turn-slip bit reads 0");
    axi_transfer(1'b1, 16'h4010, 32'h1, 4'hF, 3000, result);
    check(result.response === SLVERR, "a write to the trajectory window answers SLVERR");
    axi_transfer(1'b1, 16'h8044, 32'h1, 4'hF, 3000, result);
    check(result.response === SLVERR, "a write to the background window answers SLVERR");

    $display("CHECK unmapped addresses answer SLVERR at once");
    expect_unmapped(1'b0, 16'h0018);
    expect_unmapped(1'b0, 16'h001C);
    expect_unmapped(1'b0, 16'h0040);
    expect_unmapped(1'b0, 16'h00FC);
    expect_unmapped(1'b0, 16'h0130);
    expect_unmapped(1'b0, 16'h3FFC);
    expect_unmapped(1'b0, 16'h8024);
    expect_unmapped(1'b0, 16'h803C);
    expect_unmapped(1'b0, 16'(16'h8000 + 64 * 432));
    expect_unmapped(1'b0, 16'hFFFC);
    expect_unmapped(1'b1, 16'h0018);
    expect_unmapped(1'b1, 16'h0200);
    expect_read(16'h000C, 32'h0000_ABCD, "unmapped writes had no effect");

    // Commands sit in CONTROL bits 1 and 2, so only FREEZE and every K are written there.
    $display("CHECK every writable bit read back, set alone and cleared alone: GAIN, POST_TURNS, SELECT, CONTROL");
    for (int n = 0; n < 12; n++)
      walk_bits(16'(16'h0100 + 4 * n), 32'h0000_FFFF, $sformatf("GAIN[%0d]", n));
    walk_bits(16'h000C, 32'h0000_FFFF, "POST_TURNS");
    for (int i = 0; i < 8; i++)
      walk_bits(16'(16'h0020 + 4 * i), 32'h8000_07FF, $sformatf("SELECT[%0d]", i));
    for (int value = 0; value < 16; value++) begin
      axi_write(16'h0004, 32'(value << 8) | 32'(value % 2));
      expect_read(16'h0004, sb_read(16'h0004), $sformatf("CONTROL with K written as %0d", value));
    end
    axi_write(16'h0004, 32'h0000_0800);
  endtask

  //--------------------------------------------------------------------------
  // Tracker, trigger and recording
  //--------------------------------------------------------------------------

  function automatic logic [191:0] bucket_word(input int bucket, input logic [63:0] buttons);
    logic [191:0] word;
    word = {3{16'd3000, 16'd2000, 16'd1000, 16'd4000}};
    word[64 * bucket +: 64] = buttons;
    return word;
  endfunction

  task automatic run_tracker();
    int buckets [8] = '{1295, 1000, 30, 4, 1296, 700, 2, 651};
    bit enables [8] = '{1, 1, 0, 1, 1, 1, 1, 1};
    longint first;
    longint trigger_marker;
    longint stop_marker;
    longint fall;
    int trigger_turn;
    logic [31:0] data;
    logic [1:0] response;

    $display("CHECK tracker setup: selections out of slot order, one in slot 431, one disabled, one above 1295");
    for (int i = 0; i < 8; i++)
      axi_write(16'(16'h0020 + 4 * i), {enables[i], 20'h0, 11'(buckets[i])});
    axi_write(16'h000C, 32'd2);
    for (int i = 0; i < 8; i++)
      expect_read(16'(16'h0020 + 4 * i), {enables[i], 20'h0, 11'(buckets[i])}, "SELECT read back");

    // quotient corners: S = 0, +1, -1 in X and in Y
    override_on[1] = 1'b1;
    override_word[1] = bucket_word(1, 64'h0);
    override_on[233] = 1'b1;
    override_word[233] = bucket_word(1, {16'd20000, 16'd0, 16'd0, 16'd20000});
    override_on[333] = 1'b1;
    override_word[333] = bucket_word(1, {16'd0, 16'd15000, 16'd15000, 16'd0});
    override_on[217] = 1'b1;
    override_word[217] = bucket_word(0, {16'd9000, 16'd9000, 16'd0, 16'd0});

    // Place the first marker on a natural wrap of the slot count. A marker
    // less than 300 words after a wrap makes the low slots capture twice
    // within the entry write time, which sets OVERRUN.
    stream_mode = RANDOM;
    noise_mask = 16'h07FF;
    first = first_word_cycle + SLOTS * ((cycle + 30 - first_word_cycle + SLOTS - 1) / SLOTS);
    start_markers(first, SLOTS);
    $display("CHECK captures of turns 1 to 3, with an invalid word in slot 0 during turn 3");
    wait_until(first + SLOTS + 200);
    override_invalid[0] = 1'b1;
    wait_until(first + 2 * SLOTS + 50);
    override_invalid[0] = 1'b0;

    // trigger in turn 4
    trigger_marker = first + 3 * SLOTS;
    trigger_at = trigger_marker + 100;
    $display("CHECK trigger in slot 100 of turn 4 with POST_TURNS = 2");
    wait_until(trigger_at + 40);
    check_status(32'h0000_000F, 32'h0000_0007, "counting after the trigger");
    expect_read(16'h0014, 32'd4, "TRIGGER_TURN holds the trigger's turn");
    trigger_at = trigger_marker + SLOTS + 50;
    $display("CHECK a second trigger while counting is ignored");
    wait_until(trigger_at + 40);
    expect_read(16'h0014, 32'd4, "TRIGGER_TURN after an ignored trigger");
    check_background(10, 0, "frozen background");
    check_background(300, 4, "frozen background");

    // stop after turn 6, read at once
    stop_marker = first + 6 * SLOTS;
    wait_until(stop_marker - 20);
    $display("CHECK STATUS.RECORDING falls within the entry write time after the marker of turn 7, then read turn 6 at once");
    do begin
      axi_read(16'h0008, data, response);
    end while (data[0] === 1'b1 && cycle < stop_marker + 600);
    fall = cycle;
    check(data[0] === 1'b0, "STATUS.RECORDING fell");
    check(fall - stop_marker <= ENTRY_WRITE_CYCLES + 48,
          $sformatf("RECORDING fell %0d cycles after the stopping marker", fall - stop_marker));
    check(data[3:0] === 4'b0110, $sformatf("STATUS reads stopped, frozen and triggered (%h)", data));
    check_entry(8 * 6 + 0, 1'b1);
    for (int i = 1; i < 8; i++)
      check_entry(8 * 6 + i, 1'b1);
    check_turns(1, 5);
    check(sb_entry_known[8 * 3 + 6] && sb_entry[8 * 3 + 6] === 48'h8000_8000_8000,
          "the model has an invalid sample for slot 0 in turn 3");
    check(sb_entry_known[8 * 2 + 5] && sb_entry[8 * 2 + 5][15:0] === 16'h7FFF, "the model has X/S = +1 in slot 233");
    check(sb_entry_known[8 * 2 + 1] && sb_entry[8 * 2 + 1][15:0] === 16'h8001, "the model has X/S = -1 in slot 333");
    check(sb_entry_known[8 * 2 + 7] && sb_entry[8 * 2 + 7][31:16] === 16'h8001, "the model has Y/S = -1 in slot 217");
    check(sb_entry_known[8 * 2 + 3] && sb_entry[8 * 2 + 3][31:0] === 32'h0, "the model has S = 0 in slot 1");
    check_background(10, 0, "background after the stop");

    // rearm
    $display("CHECK rearm returns to recording and releases the freeze");
    wait_slot(60);
    axi_write(16'h0004, 32'h0000_0802);
    check_status(32'h0000_000F, 32'h0000_0001, "after rearm");
    wait_slot(60);
    axi_write(16'h0004, 32'h0000_0802);
    check_status(32'h0000_000F, 32'h0000_0001, "a rearm while recording does nothing");
    expect_read(16'h0014, 32'd4, "TRIGGER_TURN after rearm");
    wait_cycles(2 * SLOTS);

    $display("CHECK a trigger is accepted with FREEZE set");
    wait_slot(60);
    axi_write(16'h0004, 32'h0000_0801);
    trigger_at = cycle + 40;
    wait_cycles(80);
    check_status(32'h0000_000F, 32'h0000_0007, "triggered with FREEZE set");
    expect_read(16'h0014, sb_trigger_turn[31:0], "TRIGGER_TURN with FREEZE set");
    wait_slot(60);
    axi_write(16'h0004, 32'h0000_0803);
    check_status(32'h0000_000F, 32'h0000_0003, "rearmed, FREEZE still set");
    wait_slot(60);
    axi_write(16'h0004, 32'h0000_0800);
    check_status(32'h0000_000F, 32'h0000_0001, "FREEZE cleared");
    check_status(32'h0000_0100, 32'h0, "no overrun with markers a turn apart");
    wait_cycles(SLOTS);
    check_turns(int'(sb_turn) - 3, int'(sb_turn) - 1);

    // overrun
    $display("CHECK two markers three cycles apart overrun the capture of slot 0 and set STATUS.OVERRUN");
    wait_slot(300);
    extra_marker = next_marker + 3;
    wait_cycles(SLOTS);
    check_status(32'h0000_0100, 32'h0000_0100, "OVERRUN after captures three cycles apart");
    axi_write(16'h0008, 32'h0000_0100, 4'h2);
    check_status(32'h0000_0100, 32'h0, "OVERRUN cleared by writing 1");
    wait_cycles(2 * SLOTS);
    check_turns(int'(sb_turn) - 2, int'(sb_turn) - 1);

    // Selections 0, 3 and 6 divide in that order after slot 0, so the
    // second capture of slot 1 lands in the division of selection 3.
    $display("CHECK markers fifty cycles apart capture slot 1 again during its division and set STATUS.OVERRUN");
    wait_slot(300);
    extra_marker = next_marker + 50;
    wait_cycles(SLOTS);
    check_status(32'h0000_0100, 32'h0000_0100, "OVERRUN after a capture during the division");
    axi_write(16'h0008, 32'h0000_0100, 4'h2);
    check_status(32'h0000_0100, 32'h0, "OVERRUN cleared by writing 1");
    wait_cycles(2 * SLOTS);
    check_turns(int'(sb_turn) - 2, int'(sb_turn) - 1);

    $display("CHECK eight selections twelve slots apart: each entry is written within %0d cycles while the divider is busy",
             ENTRY_WRITE_CYCLES);
    wait_slot(200);
    for (int i = 0; i < 8; i++)
      axi_write(16'(16'h0020 + 4 * i), {1'b1, 20'h0, 11'(3 * (100 + 12 * i) + i % 3)});
    wait_cycles(3 * SLOTS);
    check_turns(int'(sb_turn) - 2, int'(sb_turn) - 1);
    check_status(32'h0000_0100, 32'h0, "no overrun from captures of different selections");

    $display("CHECK a trigger with POST_TURNS = 0x4002, bit 14 set, is still counting four turns later");
    axi_write(16'h000C, 32'h0000_4002);
    wait_slot(60);
    trigger_at = cycle + 40;
    wait_cycles(4 * SLOTS + 80);
    check(sb_record == COUNTING, "bench: the model is counting");
    check_status(32'h0000_000F, 32'h0000_0007, "counting four turns after the trigger");
    check_turns(int'(sb_turn) - 3, int'(sb_turn) - 1);
    wait_slot(60);
    axi_write(16'h0004, 32'h0000_0802);
    check_status(32'h0000_000F, 32'h0000_0001, "rearmed while counting");
    $display("  trajectory entries checked: %0d", entries_checked);
  endtask

  //--------------------------------------------------------------------------
  // Marker timing and the repeat rule
  //--------------------------------------------------------------------------

  task automatic run_markers();
    longint release_cycle;
    longint marker;
    longint repeats;
    logic [31:0] data;
    logic [1:0] response;
    transfer_t result;

    stream_mode = RANDOM;
    noise_mask = 16'h0FFF;
    wait_cycles(50);

    $display("CHECK a marker three words after the core reset ends (loading writes of repeated slots)");
    core_reset_pulse(CORE_RESET_CYCLES);
    release_cycle = cycle;
    start_markers(release_cycle + 6, SLOTS);
    wait_running();
    wait_cycles(SLOTS + 20);
    for (int s = 0; s < 3; s++)
      check(sb_flag[s], $sformatf("the model loaded slot %0d", s));
    report_residuals("after the early marker");

    $display("CHECK markers 425 to 439 cycles apart: repeated words get no update and no valid residual");
    marker = next_marker;
    stop_markers();
    repeats = sb_repeats;
    for (int spacing = 425; spacing <= 439; spacing++) begin
      next_marker = marker + spacing;
      marker = next_marker;
      wait_until(marker + 2);
    end
    check(sb_repeats - repeats == 7 * 6 / 2 + 0 || sb_repeats > repeats, "the model saw repeated words");
    $display("  repeated words: %0d", sb_repeats - repeats);
    check_background(5, 0, "background after late markers");
    check_background(3, 8, "background after late markers");

    $display("CHECK markers close together, 1 to 8 cycles apart");
    for (int distance = 1; distance <= 8; distance++) begin
      next_marker = marker + SLOTS;
      extra_marker = marker + SLOTS + distance;
      marker = extra_marker;
      wait_until(marker + 2);
    end
    next_marker = marker + SLOTS;
    marker_period = SLOTS;
    wait_cycles(2 * SLOTS);
    report_residuals("after close markers");

    $display("CHECK first marker long after the core reset: the store clears until it");
    core_reset_pulse(CORE_RESET_CYCLES);
    stop_markers();
    wait_cycles(1500);
    check_status(32'h0000_0008, 32'h0000_0008, "INIT while waiting for the first marker");
    check_background(7, 0, "cleared background before the first marker");
    start_markers(cycle + 10, SLOTS);
    wait_running();
    check_status(32'h0000_0008, 32'h0, "INIT clear once running");
    wait_cycles(SLOTS + 20);
    report_residuals("after a late first marker");

    $display("CHECK markers every 400 cycles: a background read of slot 410 ends with SLVERR after 1024 cycles");
    start_markers(next_marker, 400);
    wait_cycles(800);
    axi_transfer(1'b0, 16'(16'h8000 + 64 * 410), 32'h0, 4'h0, 3000, result);
    check(result.outcome == DONE && result.response === SLVERR && result.data === 32'h0,
          $sformatf("the read of an unvisited slot answers SLVERR with data 0 (resp %b, data %h)", result.response, result.data));
    check(result.response_cycle - result.accept_cycle >= 1024 && result.response_cycle - result.accept_cycle <= 1024 + 64,
          $sformatf("the SLVERR comes after 1024 cycles (took %0d)", result.response_cycle - result.accept_cycle));
    expect_read(16'h0000, ID_VALUE, "the bus serves the next access");
    check_background(100, 2, "a visited slot with markers every 400 cycles");
    start_markers(next_marker, SLOTS);
    wait_cycles(SLOTS);
  endtask

  //--------------------------------------------------------------------------
  // Background store: passes, freeze and reload
  //--------------------------------------------------------------------------

  task automatic run_store();
    longint first;
    int unloaded;
    int loaded;
    logic [31:0] held_before;
    logic [31:0] held_after;
    logic [1:0] response;

    $display("CHECK a normal pass and two turns of updates, leaving loaded slots in the memory");
    stream_mode = RANDOM;
    noise_mask = 16'h1FFF;
    start_markers(cycle + 20, SLOTS);
    wait_running();
    wait_cycles(2 * SLOTS);

    $display("CHECK after a core reset the old contents are cleared: trigger and invalid words during the pass");
    wait_slot(200);
    core_reset_pulse(CORE_RESET_CYCLES);
    invalid_percent = 25;
    wait_slot(10);
    check_status(32'h0000_000F, 32'h0000_0009, "INIT during the pass after reset");
    trigger_at = cycle + 150;
    wait_running();
    invalid_percent = 0;
    check_status(32'h0000_000E, 32'h0000_0006, "running, frozen by the trigger");
    unloaded = 0;
    loaded = 0;
    for (int s = 0; s < SLOTS; s++)
      if (sb_flag[s])
        loaded++;
      else
        unloaded++;
    $display("  slots loaded %0d, left clear by invalid words %0d", loaded, unloaded);
    for (int s = 40; s < SLOTS; s += 53)
      check_background(s, s % LANES, "background after the pass");

    $display("CHECK port B stays idle while frozen: backgrounds unchanged over two turns");
    axi_read(16'h8000 + 64 * 120 + 4 * 4, held_before, response);
    wait_cycles(2 * SLOTS);
    axi_read(16'h8000 + 64 * 120 + 4 * 4, held_after, response);
    check(held_before === held_after && held_after === background_word(4, sb_state[120][4]),
          $sformatf("frozen slot 120 lane 4 kept %h (now %h, model %h)", held_before, held_after, background_word(4, sb_state[120][4])));
    check_background(77, 0, "frozen background");

    $display("CHECK rearm: clear slots load on their next valid word");
    wait_slot(60);
    axi_write(16'h0004, 32'h0000_0802);
    wait_cycles(2 * SLOTS);
    unloaded = 0;
    for (int s = 0; s < SLOTS; s++)
      if (!sb_flag[s])
        unloaded++;
    check(unloaded == 0, "every slot is loaded after rearm and a turn of valid words");
    check_background(33, 3, "background after rearm");

    $display("CHECK reload while frozen: the pass writes the new words, and the frozen store keeps them");
    wait_slot(60);
    axi_write(16'h0004, 32'h0000_0805);
    check_status(32'h0000_000A, 32'h0000_000A, "clearing and frozen after reload");
    invalid_percent = 10;
    wait_running();
    invalid_percent = 0;
    wait_cycles(SLOTS);
    check_background(150, 0, "background loaded while frozen");
    check_background(250, 5, "background loaded while frozen");
    wait_slot(60);
    axi_write(16'h0004, 32'h0000_0800);
    wait_cycles(SLOTS);

    $display("CHECK clearing with no marker: the store writes zeros with clear flags");
    wait_slot(60);
    axi_write(16'h0004, 32'h0000_0804);
    stop_markers();
    wait_cycles(SLOTS + 20);
    check_background(5, 0, "cleared background");
    check_background(310, 7, "cleared background");
    check_status(32'h0000_0008, 32'h0000_0008, "INIT while clearing");
    start_markers(cycle + 10, SLOTS);
    wait_running();
    wait_cycles(SLOTS + 20);
    report_residuals("store run");
  endtask

  //--------------------------------------------------------------------------
  // Resets in traffic
  //--------------------------------------------------------------------------

  // read offered in the first AXI cycle after a reset ends
  task automatic first_cycle_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    transfer_t result;
    axi_transfer(1'b0, address, 32'h0, 4'h0, 3000, result, 1'b1);
    check(result.outcome == DONE && result.response === OKAY && result.data === expected,
          $sformatf("%s: read %h offered in the first cycle after the reset gave %h (resp %b), expected %h",
                    what, address, result.data, result.response, expected));
  endtask

  // wait for the falling edge of core_clk before the AXI edge that takes the offer
  task automatic wait_offer_taken(input bit write);
    longint limit;
    limit = cycle + 100;
    do
      axi_before_edge();
    while ((write ? s_axi_awready : s_axi_arready) !== 1'b1 && cycle < limit);
    check((write ? s_axi_awready : s_axi_arready) === 1'b1, "bench: the slave raised its ready for the offer");
  endtask

  // Assert the core reset a quarter period before the AXI edge that takes the
  // offer, after the master has sampled the ready. A master whose flops see
  // the ports late takes the ready there.
  task automatic core_reset_before_take(input bit write);
    wait_offer_taken(write);
    #(period_ns / 4.0);
    core_rst_n = 1'b0;
    core_reset_assert_time = cycle;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
  endtask

  // a write of POST_TURNS or a read of ID taken as the core reset falls
  task automatic take_across_core_reset(input bit write);
    transfer_t result;
    string name;
    name = write ? "write of POST_TURNS" : "read of ID";
    fork
      axi_transfer(write, write ? 16'h000C : 16'h0000, 32'h0000_1234, 4'hF, 200, result);
      core_reset_before_take(write);
    join
    check(result.accept_cycle == core_reset_assert_time + 1,
          $sformatf("bench: the %s is taken at the AXI edge after the core reset fell (cycle %0d, fall in %0d)", name,
                    result.accept_cycle, core_reset_assert_time));
    check(result.outcome == DONE && result.response === SLVERR && result.data === 32'h0,
          $sformatf("a %s taken as the core reset falls answers SLVERR with data 0 (outcome %s, resp %b, data %h)",
                    name, result.outcome.name(), result.response, result.data));
    first_cycle_read(16'h0000, ID_VALUE, $sformatf("ID after a core reset that met a %s", name));
    expect_read(16'h000C, 32'(sb_post), $sformatf("POST_TURNS after a core reset that met a %s", name));
  endtask

  // Background read of a slot some words ahead, dropped by the AXI reset
  // about ten cycles after its handover
  task automatic drop_background(input int ahead, output int slot);
    transfer_t result;
    axi_after_edge();
    slot = (word_slot + ahead) % SLOTS;
    fork
      axi_transfer(1'b0, 16'(16'h8000 + 64 * slot), 32'h0, 4'h0, 3000, result, 1'b1);
      begin
        wait_offer_taken(1'b0);
        wait_cycles(10);
        axi_reset_pulse(AXI_RESET_CYCLES);
      end
    join
    check(result.outcome == DROPPED, $sformatf("the background read of slot %0d is dropped by the AXI reset", slot));
  endtask

  // Read a slot 40 to 80 words ahead in the same turn after a dropped read.
  // It is answered from the first pass of that slot.
  localparam int BACKGROUND_MARGIN = 24;

  task automatic background_after_drop(input int slot, input int lane, input int dropped_slot);
    longint start;
    int distance;
    start = cycle;
    distance = slot - word_slot;
    check(distance >= 40 && distance <= 80, $sformatf("bench: slot %0d lies %0d words ahead", slot, distance));
    check_background(slot, lane, $sformatf("read after a dropped read of slot %0d", dropped_slot));
    $display("  read of slot %0d, %0d words ahead, answered after %0d cycles", slot, distance, cycle - start);
    check(cycle - start <= distance + BACKGROUND_MARGIN,
          $sformatf("the read of slot %0d, %0d words ahead, answers within %0d cycles after a dropped read (took %0d)",
                    slot, distance, distance + BACKGROUND_MARGIN, cycle - start));
  endtask

  task automatic run_reset_traffic();
    transfer_t result;
    longint valid_before;
    longint mismatches_before;
    int old_slot;

    $display("CHECK setup: gains, k = 5 and POST_TURNS set, stream running");
    axi_write(16'h010C, 32'h0000_9000);
    axi_write(16'h0120, 32'h0000_7000);
    axi_write(16'h0004, 32'h0000_0500);
    axi_write(16'h000C, 32'd3);
    stream_mode = RANDOM;
    noise_mask = 16'h00FF;
    start_markers(cycle + 20, SLOTS);
    wait_running();
    wait_cycles(SLOTS);

    $display("CHECK AXI reset alone during a register write: residuals, gains and settings unchanged");
    valid_before = words_valid;
    mismatches_before = residual_mismatches;
    fork
      axi_transfer(1'b1, 16'h000C, 32'd9, 4'hF, 3000, result);
      begin
        wait_cycles(3);
        axi_reset_pulse(AXI_RESET_CYCLES);
        first_cycle_read(16'h010C, 32'h0000_9000, "GAIN[3] after an AXI reset");
      end
    join
    expect_read(16'h0004, 32'h0000_0500, "CONTROL after an AXI reset");
    begin
      logic [31:0] data;
      logic [1:0] response;
      axi_read(16'h000C, data, response);
      check(data == 3 || data == 9, $sformatf("POST_TURNS holds the old or the new value (%0d)", data));
      sb_post = int'(data);
    end
    wait_cycles(SLOTS);
    check(residual_mismatches == mismatches_before && words_valid - valid_before > SLOTS,
          "residuals continued unchanged through the AXI reset");

    $display("CHECK AXI reset alone while a background read waits: dropped, and a late answer completes nothing");
    wait_slot(100);
    fork
      axi_transfer(1'b0, 16'(16'h8000 + 64 * 90 + 4 * 2), 32'h0, 4'h0, 3000, result);
      begin
        wait_cycles(60);
        axi_reset_pulse(AXI_RESET_CYCLES);
        first_cycle_read(16'h0000, ID_VALUE, "ID after an AXI reset during a background read");
      end
    join
    check(result.outcome == DROPPED, "the waiting read was dropped");
    wait_cycles(SLOTS + 40);
    expect_read(16'h0120, 32'h0000_7000, "GAIN[8] after the dropped read's slot passed");
    check(residual_mismatches == mismatches_before, "residuals unchanged through the second AXI reset");

    $display("CHECK core reset alone while a background read waits: SLVERR with data 0, registers reset");
    wait_slot(100);
    fork
      axi_transfer(1'b0, 16'(16'h8000 + 64 * 90 + 4 * 1), 32'h0, 4'h0, 3000, result);
      begin
        wait_cycles(60);
        core_reset_pulse(CORE_RESET_CYCLES);
      end
    join
    check(result.outcome == DONE && result.response === SLVERR && result.data === 32'h0,
          $sformatf("the open read answers SLVERR with data 0 (resp %b, data %h)", result.response, result.data));
    expect_read(16'h010C, 32'h0000_8000, "GAIN[3] after a core reset");
    expect_read(16'h0004, 32'h0000_0800, "CONTROL after a core reset");
    expect_read(16'h000C, 32'h0, "POST_TURNS after a core reset");

    $display("CHECK core reset alone with markers, triggers and valid words held high through it, then a read in the first cycle after it ends");
    wait_cycles(30);
    reset_noise = 1'b1;
    core_reset_pulse(CORE_RESET_CYCLES);
    first_cycle_read(16'h0010, 32'h0, "TURN after a core reset with markers during it");
    reset_noise = 1'b0;
    check_status(32'h0000_000F, 32'h0000_0009, "no trigger taken during the core reset");
    start_markers(cycle + 30, SLOTS);
    wait_running();
    wait_cycles(SLOTS + 20);
    report_residuals("after the core reset");

    $display("CHECK both resets together in traffic, each at its minimum length, then a first-cycle read");
    axi_write(16'h0100, 32'h0000_A000);
    wait_slot(200);
    fork
      axi_transfer(1'b1, 16'h000C, 32'd5, 4'hF, 3000, result);
      begin
        wait_cycles(2);
        both_reset_pulse(CORE_RESET_CYCLES, AXI_RESET_CYCLES);
        first_cycle_read(16'h0100, 32'h0000_8000, "GAIN[0] after both resets");
      end
    join
    expect_read(16'h000C, 32'h0, "POST_TURNS after both resets");
    start_markers(next_marker, SLOTS);
    wait_running();
    wait_cycles(SLOTS + 20);

    // The memories are disabled in test mode, so the store is kept clearing
    // and a functional core reset follows before the stream is checked again.
    $display("CHECK test mode: the core reset passes straight through, and the registers work around it");
    stop_markers();
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_cycles(20);
    test_mode = 1'b1;
    axi_write(16'h000C, 32'd7);
    expect_read(16'h000C, 32'd7, "POST_TURNS written in test mode");
    core_reset_pulse(CORE_RESET_CYCLES);
    first_cycle_read(16'h000C, 32'h0, "POST_TURNS after a core reset in test mode");
    wait_cycles(4);
    test_mode = 1'b0;
    core_reset_pulse(CORE_RESET_CYCLES);
    expect_read(16'h0000, ID_VALUE, "ID after leaving test mode");
    start_markers(cycle + 20, SLOTS);
    wait_running();
    wait_cycles(SLOTS + 20);

    $display("CHECK core reset between the master's sample of a ready and the AXI edge: the transfer answers SLVERR");
    stop_markers();
    take_across_core_reset(1'b1);
    take_across_core_reset(1'b0);
    start_markers(cycle + 20, SLOTS);
    wait_running();
    wait_cycles(SLOTS + 20);

    $display("CHECK a background read after an AXI reset that dropped one waits only for its own slot, markers in step");
    wait_slot(60);
    drop_background(250, old_slot);
    background_after_drop(word_slot + 60, 2, old_slot);

    // The next read reaches the store about 30 cycles after the dropped
    // read's handover, so the dropped read's answer comes out from ten
    // cycles before it to ten after, and once in the same cycle.
    $display("CHECK the dropped read's answer completes nothing, its slot passing at each cycle around the next read's arrival");
    for (int offset = -10; offset <= 10; offset++) begin
      drop_background(30 + offset, old_slot);
      check_background((old_slot + 30) % SLOTS, 4, $sformatf("read after a dropped read of slot %0d", old_slot));
    end

    $display("CHECK markers every 300 cycles: after a dropped read of a slot above 299, a read of slot 194 waits only for that slot");
    start_markers(next_marker, 300);
    wait_cycles(2 * 300);
    wait_slot(100);
    drop_background(250, old_slot);
    background_after_drop(194, 0, old_slot);
    start_markers(next_marker, SLOTS);
    wait_cycles(SLOTS + 20);
  endtask

  //--------------------------------------------------------------------------
  // Resets at every cycle of a transfer between the clocks
  //--------------------------------------------------------------------------

  int first_cycle_accesses = 0;
  int kept_responses = 0;

  // entries that the trajectory read sweep reads
  int sweep_entries [$];

  task automatic sweep_one(input int kind, input int which, input int offset);
    transfer_t result;
    bit finished;
    longint assert_cycle;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] expected;
    logic [15:0] next_address;
    logic [31:0] next_expected;
    int entry;
    int next_entry;
    int old_post;
    string name;

    old_post = sb_post;
    value = 32'(($urandom % 60000) + 1);
    address = (kind == 0) ? 16'h000C : (kind == 1) ? 16'h0004 : 16'(16'h8000 + 64 * ((word_slot + 40) % SLOTS));
    expected = 32'h0000_0800;
    next_address = 16'h0000;
    next_expected = ID_VALUE;

    // Kind 3 reads word 0 of one entry, and the read after the reset takes
    // word 1 of another, so that a late answer to the first shows.
    if (kind == 3) begin
      entry = sweep_entries[offset % sweep_entries.size()];
      next_entry = sweep_entries[(offset + 1) % sweep_entries.size()];
      address = 16'(16'h4000 + 8 * entry);
      expected = sb_entry[entry][31:0];
      next_address = 16'(16'h4004 + 8 * next_entry);
      next_expected = {16'h0, sb_entry[next_entry][47:32]};
    end
    name = $sformatf("%s reset at core cycle %0d of a %s", (which == 0) ? "core" : (which == 1) ? "AXI" : "both",
                     offset, (kind == 0) ? "register write" : (kind == 1) ? "register read"
                                         : (kind == 2) ? "background read" : "trajectory read");
    finished = 1'b0;
    axi_after_edge();
    fork
      begin
        axi_transfer(kind == 0, address, value, 4'hF, 3000, result, 1'b1);
        finished = 1'b1;
      end
      begin
        wait_cycles(offset);
        if (which == 0)
          core_reset_pulse(CORE_RESET_CYCLES);
        else if (which == 1)
          axi_reset_pulse(AXI_RESET_CYCLES);
        else
          both_reset_pulse(CORE_RESET_CYCLES, AXI_RESET_CYCLES);
        assert_cycle = (which == 1) ? axi_reset_assert_time : core_reset_assert_time;
        if (finished) begin
          first_cycle_accesses++;
          first_cycle_read(next_address, next_expected, name);
        end
      end
    join

    // outcome of the interrupted transfer
    if (result.outcome == DONE && result.response_cycle <= assert_cycle) begin
      check(result.response === OKAY && (kind != 3 || result.data === expected),
            $sformatf("%s: completed before the reset with OKAY and its data (resp %b, data %h, expected %h)", name,
                      result.response, result.data, expected));
      if (kind == 0 && which == 1)
        sb_post = int'(value[15:0]);
    end else if (which == 0 && result.outcome == DONE && result.valid_cycle >= 0 && result.valid_cycle <= assert_cycle + 1) begin
      kept_responses++;
      check(result.response === OKAY && (kind % 2 == 0 || result.data === expected),
            $sformatf("%s: a response valid since cycle %0d, by the core edge after the reset fell in %0d, stays OKAY with its data (resp %b, data %h)",
                      name, result.valid_cycle, assert_cycle, result.response, result.data));
    end else if (which != 0) begin
      check(result.outcome == DROPPED, $sformatf("%s: the open transfer is dropped (outcome %s, resp %b)", name,
                                                 result.outcome.name(), result.response));
      if (kind == 0 && which == 1) begin
        logic [31:0] data;
        logic [1:0] response;
        axi_read(16'h000C, data, response);
        check(data == 32'(old_post) || data == (value & 32'hFFFF),
              $sformatf("%s: POST_TURNS holds the old or the new value (%0d)", name, data));
        sb_post = int'(data);
      end
    end else if (result.resets_at_accept != core_resets_asserted) begin
      check(result.outcome == DONE && result.response === SLVERR && result.data === 32'h0,
            $sformatf("%s: the open transfer answers SLVERR with data 0 (outcome %s, resp %b, data %h)", name,
                      result.outcome.name(), result.response, result.data));
    end else begin
      check(result.outcome == DONE && result.response === OKAY && (kind != 3 || result.data === expected),
            $sformatf("%s: a transfer taken after the reset completes (resp %b, data %h)", name, result.response,
                      result.data));
      if (kind == 0)
        sb_post = int'(value[15:0]);
    end
    if (kind == 3)
      expect_read(next_address, next_expected, $sformatf("%s: the next trajectory read gets its own entry", name));
    expect_read(16'h000C, 32'(sb_post), $sformatf("%s: POST_TURNS afterwards", name));
    wait_cycles(4);
  endtask

  task automatic run_reset_sweep();
    stream_mode = RANDOM;
    noise_mask = 16'h00FF;
    start_markers(cycle + 20, SLOTS);
    wait_running();
    for (int kind = 0; kind < 2; kind++)
      for (int which = 0; which < 3; which++) begin
        $display("CHECK %s reset asserted at each core cycle of a register %s, then an access in the first cycle after",
                 (which == 0) ? "core" : (which == 1) ? "AXI" : "both", (kind == 0) ? "write" : "read");
        for (int offset = 0; offset < 24; offset++)
          sweep_one(kind, which, offset);
      end
    $display("CHECK each reset while a background read waits and as its answer crosses");
    for (int which = 0; which < 3; which++)
      for (int offset = 0; offset < 30; offset += 3)
        sweep_one(2, which, offset);
    $display("  first-cycle accesses after a reset: %0d", first_cycle_accesses);
    check(first_cycle_accesses > 20, "accesses were offered in the first cycle after resets");
    $display("  responses valid by the first core edge after the core reset fell: %0d", kept_responses);
    check(kept_responses > 0, "some responses were valid by the first core edge after a core reset fell");
    start_markers(cycle + 20, SLOTS);
    wait_running();
    wait_cycles(SLOTS + 20);
    report_residuals("after the sweeps");

    // Core resets clear the selections, so the entries written here stay
    // in the memory through the sweep.
    $display("CHECK trajectory entries for the next sweep: eight selections over two turns");
    for (int i = 0; i < 8; i++)
      axi_write(16'(16'h0020 + 4 * i), {1'b1, 20'h0, 11'(3 * (20 + 50 * i) + i % 3)});
    wait_cycles(2 * SLOTS + 20);
    for (int i = 0; i < 8; i++)
      axi_write(16'(16'h0020 + 4 * i), 32'h0);
    wait_cycles(ENTRY_WRITE_CYCLES + 20);
    for (int e = 0; e < 2048; e++)
      if (sb_entry_known[e])
        sweep_entries.push_back(e);
    check(sweep_entries.size() >= 8, $sformatf("bench: the model knows %0d entries", sweep_entries.size()));
    foreach (sweep_entries[i])
      check_entry(sweep_entries[i], 1'b1);
    for (int which = 0; which < 3; which++) begin
      $display("CHECK %s reset asserted at each core cycle of a trajectory read, then a read of another entry",
               (which == 0) ? "core" : (which == 1) ? "AXI" : "both");
      for (int offset = 0; offset < 24; offset++)
        sweep_one(3, which, offset);
    end
    $display("CHECK the trajectory entries are unchanged after the resets");
    foreach (sweep_entries[i])
      check_entry(sweep_entries[i], 1'b1);
    $display("  trajectory entries checked: %0d", entries_checked);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("prints=%d", mismatch_prints));
    base_seed = seed;
    void'($urandom(seed));
    for (int s = 0; s < SLOTS; s++) begin
      override_on[s] = 1'b0;
      override_invalid[s] = 1'b0;
    end
    for (int e = 0; e < 2048; e++)
      sb_entry_known[e] = 1'b0;
    $display("RUN %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns);
    power_up();
    case (test_name)
      "workload": run_workload();
      "datapath": run_datapath();
      "tracker": run_tracker();
      "markers": run_markers();
      "store": run_store();
      "reset_traffic": run_reset_traffic();
      "reset_sweep": run_reset_sweep();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    report_residuals("residuals");
    check(words_checked > 0, "some outputs were checked");
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
