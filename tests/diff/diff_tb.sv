// Differential bench of two designs

`timescale 1ns/100fs

// The make rule names both tops, `DIFF_REFERENCE and `DIFF_DESIGN, whose
// modules carry prefixes of their own so that both compile together.

module diff_tb;

  localparam int SLOTS = 432;
  localparam int HISTORY = 16;
  localparam int BUS_PATIENCE = 6000;

  // Run settings
  int unsigned seed = 1;
  longint unsigned run_cycles = 60000;
  bit quiet_gains = 1'b0;
  bit clear_slips = 1'b0;
  string reset_on_ready = "";
  bit reference_old_bus = 1'b0;
  real period_ns = 8.525;
  string reference_name = "the reference";
  string design_name = "the design";

  // Clocks with aligned rising edges
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  longint unsigned cycle = 0;

  // Shared inputs
  logic         core_rst_n = 1'b1;
  logic         axi_rst_n = 1'b1;
  logic [191:0] fe_button = '0;
  logic         fe_valid = 1'b0;
  logic         tim_turn = 1'b0;
  logic         tim_trigger = 1'b0;
  logic [15:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_bready = 1'b0;
  logic [15:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_rready = 1'b0;
  logic [7:0]   scan_in = '0;

  // Outputs of the reference
  logic [143:0] reference_fe_residual;
  logic         reference_fe_residual_valid;
  logic         reference_awready;
  logic         reference_wready;
  logic [1:0]   reference_bresp;
  logic         reference_bvalid;
  logic         reference_arready;
  logic [31:0]  reference_rdata;
  logic [1:0]   reference_rresp;
  logic         reference_rvalid;
  logic [7:0]   reference_scan_out;

  // Outputs of the design under test
  logic [143:0] design_fe_residual;
  logic         design_fe_residual_valid;
  logic         design_awready;
  logic         design_wready;
  logic [1:0]   design_bresp;
  logic         design_bvalid;
  logic         design_arready;
  logic [31:0]  design_rdata;
  logic [1:0]   design_rresp;
  logic         design_rvalid;
  logic [7:0]   design_scan_out;

  `DIFF_REFERENCE u_reference (
    .core_clk          (core_clk),
    .axi_clk           (axi_clk),
    .core_rst_n        (core_rst_n),
    .axi_rst_n         (axi_rst_n),
    .fe_button         (fe_button),
    .fe_valid          (fe_valid),
    .fe_residual       (reference_fe_residual),
    .fe_residual_valid (reference_fe_residual_valid),
    .tim_turn          (tim_turn),
    .tim_trigger       (tim_trigger),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (reference_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (reference_wready),
    .s_axi_bresp       (reference_bresp),
    .s_axi_bvalid      (reference_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (reference_arready),
    .s_axi_rdata       (reference_rdata),
    .s_axi_rresp       (reference_rresp),
    .s_axi_rvalid      (reference_rvalid),
    .s_axi_rready      (s_axi_rready),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (scan_in),
    .scan_out          (reference_scan_out)
  );

  `DIFF_DESIGN u_design (
    .core_clk          (core_clk),
    .axi_clk           (axi_clk),
    .core_rst_n        (core_rst_n),
    .axi_rst_n         (axi_rst_n),
    .fe_button         (fe_button),
    .fe_valid          (fe_valid),
    .fe_residual       (design_fe_residual),
    .fe_residual_valid (design_fe_residual_valid),
    .tim_turn          (tim_turn),
    .tim_trigger       (tim_trigger),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (design_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (design_wready),
    .s_axi_bresp       (design_bresp),
    .s_axi_bvalid      (design_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (design_arready),
    .s_axi_rdata       (design_rdata),
    .s_axi_rresp       (design_rresp),
    .s_axi_rvalid      (design_rvalid),
    .s_axi_rready      (s_axi_rready),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (scan_in),
    .scan_out          (design_scan_out)
  );

  // Recent events, printed with a difference
  string history [HISTORY];
  int history_next = 0;

  function automatic void note(input string text);
    history[history_next % HISTORY] = $sformatf("  edge %0d: %s", cycle, text);
    history_next++;
  endfunction

  // Counts of what the stimulus reached
  int markers = 0;
  int slips_early = 0;
  int slips_late = 0;
  int marker_pairs = 0;
  int markers_missed = 0;
  int short_turns = 0;
  int repeat_words = 0;
  int valid_residuals = 0;
  int background_reads = 0;
  int background_unmapped = 0;
  int background_errors = 0;
  int background_in_init = 0;
  int background_without_valid = 0;
  int background_after_init = 0;
  int background_data = 0;
  int unknown_residuals = 0;
  int unknown_read_data = 0;
  int status_reads = 0;
  int turn_reads = 0;
  int trajectory_reads = 0;
  int register_reads = 0;
  int gain_writes = 0;
  int gain_writes_on_words = 0;
  int other_writes = 0;
  int error_accesses = 0;
  int reloads = 0;
  int rearms = 0;
  int freezes = 0;
  int triggers = 0;
  int entries_written = 0;
  int clearing_passes = 0;
  int clearing_run = 0;
  int longest_clearing = 0;
  int skipped_clearing_writes = 0;
  int updates = 0;
  int k_changes = 0;
  int k_changes_on_updates = 0;
  bit [15:0] update_shifts = '0;
  int slip_clears = 0;
  int bus_aborts = 0;
  int races_write = 0;
  int races_read = 0;
  int dropped_reads_waited = 0;
  int core_resets = 0;
  int bus_resets = 0;
  bit failed = 1'b0;

  // Pick a number in a range, and an event of a given chance
  function automatic int unsigned pick(input int unsigned low, input int unsigned high);
    return low + ($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(input int unsigned percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic bit rare(input int unsigned one_in);
    return ($urandom % one_in) == 0;
  endfunction

  // Print the recent events under a title
  function automatic void show_history(input string title);
    $display("%s", title);
    for (int i = history_next - HISTORY; i < history_next; i++) begin
      if (i >= 0)
        $display("%s", history[i % HISTORY]);
    end
  endfunction

  // Compare every output before each core edge
  task automatic check(input string port, input logic [143:0] reference_value, input logic [143:0] design_value);
    if (reference_value !== design_value && compared(port)) begin
      $display("DIFF at %0.3f ns, before core edge %0d: %s is %0h in %s and %0h in %s",
               $realtime, cycle, port, reference_value, reference_name, design_value, design_name);
      $error("%s differs from %s", design_name, reference_name);
      show_history("Last events before the difference:");
      report();
      $display("DIFF FAIL");
      $finish;
    end
  endtask

  // Core reset on a ready
  // A ready that the design raised at a rising edge of axi_clk must stand
  // until the next one, the transfer taken there must answer SLVERR with
  // read data 0, and no ready may rise before that answer is handed over.
  localparam logic [1:0] SLVERR = 2'b10;

  bit raised_write = 1'b0;
  bit raised_read = 1'b0;
  bit race_open = 1'b0;
  bit race_write = 1'b0;
  bit race_taken = 1'b0;
  bit race_answered = 1'b0;
  realtime race_fall = 0;

  // A reference with release 1.1's register bus (+reference_old_bus) clears
  // the readies as soon as the core reset falls, and drops that transfer.
  // Its bus ports are then not compared until the design has handed over
  // the answer, nor its response codes and read data until both answer again.
  bit bus_uncompared = 1'b0;
  bit response_uncompared = 1'b0;

  // Leave those ports out while they differ
  function automatic bit compared(input string port);
    case (port)
      "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid": return !bus_uncompared;
      "s_axi_bresp", "s_axi_rresp", "s_axi_rdata": return !response_uncompared;
      default: return 1'b1;
    endcase
  endfunction

  // End the run on a broken rule, as on a difference
  task automatic rule_broken(input string text);
    $display("RULE at %0.3f ns, before core edge %0d: %s %s", $realtime, cycle, design_name, text);
    $error("%s breaks the rule of a core reset on a ready", design_name);
    show_history("Last events before the broken rule:");
    report();
    $display("DIFF FAIL");
    $finish;
  endtask

  function automatic void close_race(input string how);
    race_open = 1'b0;
    bus_uncompared = 1'b0;
    note($sformatf("transfer met by the core reset %s", how));
    $display("Core reset on a ready: transfer %s at %0.3f ns%s", how, $realtime,
             reference_old_bus ? ", bus ports compared again" : "");
  endfunction

  // Open the transfer whose ready the core reset meets
  always @(negedge core_rst_n) begin
    if ((raised_write || raised_read) && axi_rst_n === 1'b1) begin
      race_open = 1'b1;
      race_write = raised_write;
      race_taken = 1'b0;
      race_answered = 1'b0;
      race_fall = $realtime;
      bus_uncompared = reference_old_bus;
      response_uncompared = reference_old_bus;
      note($sformatf("core reset on the %s ready", race_write ? "write" : "read"));
      $display("Core reset on a ready: fell at %0.3f ns on the %s ready of %s%s", $realtime,
               race_write ? "write" : "read", design_name,
               reference_old_bus ? $sformatf(", bus ports of %s not compared", reference_name) : "");
    end
  end

  // Check the transfer against the rule at a rising edge of axi_clk
  task automatic follow_race();
    string channel = race_write ? "write" : "read";

    if (axi_rst_n !== 1'b1) begin
      close_race("dropped by the bus reset");
      return;
    end

    // The first edge after the fall takes the transfer
    if (!race_taken) begin
      if (race_write ? !(design_awready === 1'b1 && design_wready === 1'b1) : design_arready !== 1'b1)
        rule_broken($sformatf("dropped the %s ready before the rising edge of axi_clk after the core reset fell at %0.3f ns",
                              channel, race_fall));
      race_taken = 1'b1;
      note($sformatf("%s taken at the edge after the core reset", channel));
      $display("Core reset on a ready: %s taken at %0.3f ns", channel, $realtime);
      return;
    end

    // No ready until the answer is handed over
    if (design_awready !== 1'b0 || design_wready !== 1'b0 || design_arready !== 1'b0)
      rule_broken($sformatf("raised a ready before it had handed over the answer to the %s met by the core reset", channel));

    // The answer is SLVERR, with read data 0
    if (!race_answered) begin
      if (design_bvalid === 1'b1 || design_rvalid === 1'b1) begin
        if (race_write ? !(design_bvalid === 1'b1 && design_rvalid === 1'b0 && design_bresp === SLVERR)
                       : !(design_rvalid === 1'b1 && design_bvalid === 1'b0 && design_rresp === SLVERR && design_rdata === '0))
          rule_broken($sformatf("answered the %s met by the core reset with bvalid %b, bresp %b, rvalid %b, rresp %b, rdata %h",
                                channel, design_bvalid, design_bresp, design_rvalid, design_rresp, design_rdata));
        race_answered = 1'b1;
        if (race_write)
          races_write++;
        else
          races_read++;
        note($sformatf("%s met by the core reset answered SLVERR", channel));
        $display("Core reset on a ready: %s answered SLVERR%s at %0.3f ns", channel, race_write ? "" : " with read data 0",
                 $realtime);
      end
    end else if (design_bvalid !== 1'b1 && design_rvalid !== 1'b1) begin
      close_race("handed over");
    end
  endtask

  // Follow the transfer from the values held before each rising edge of
  // axi_clk, then note the readies raised at that edge. The note is taken a
  // quarter period later, before the falling edge of core_clk at which a
  // reset can fall.
  always @(posedge axi_clk) begin
    if (race_open)
      follow_race();
    #(period_ns / 4);
    raised_write = design_awready === 1'b1 && design_wready === 1'b1;
    raised_read = design_arready === 1'b1;
  end

  // Watch the internals for the counts
  logic [191:0] gain_before;
  logic valid_before;
  logic [3:0] shift_before;

  task automatic count_cases();
    if (u_reference.core_rst_sync_n !== 1'b1) begin
      clearing_run = 0;
      return;
    end
    if (u_reference.u_datapath.word_r0 && u_reference.u_datapath.repeat_r0)
      repeat_words++;
    if (reference_fe_residual_valid === 1'b1)
      valid_residuals++;
    if ($isunknown({reference_fe_residual, reference_fe_residual_valid}))
      unknown_residuals++;
    if (reference_rvalid === 1'b1 && $isunknown(reference_rdata))
      unknown_read_data++;
    if (u_reference.u_turn.accept_trigger === 1'b1) begin
      triggers++;
      note("trigger accepted");
    end
    if (u_reference.u_tracker.divide_complete === 1'b1)
      entries_written++;
    if (u_reference.u_datapath.bg_rd_ack === 1'b1 && u_reference.u_datapath.bg_rd_error === 1'b1) begin
      background_errors++;
      note("background read timed out");
    end
    if (u_design.u_datapath.word_r0 && u_design.u_datapath.clearing_r0 && u_design.u_datapath.cleared_r0)
      skipped_clearing_writes++;

    // Count clearing passes as runs of clearing words
    if (u_reference.u_datapath.word_r0 && u_reference.u_datapath.clearing_r0) begin
      clearing_run++;
      if (clearing_run == SLOTS + 1)
        clearing_passes++;
    end else begin
      if (clearing_run > longest_clearing)
        longest_clearing = clearing_run;
      if (clearing_run > 0)
        note($sformatf("clearing ended after %0d words", clearing_run));
      clearing_run = 0;
    end

    // Count background updates, and those that use a k copied at the edge before
    if (u_reference.u_datapath.shift !== shift_before) begin
      k_changes++;
      note($sformatf("k copied as %0d beside the lanes", u_reference.u_datapath.shift));
    end
    if (u_reference.u_datapath.write_r5 === 1'b1 && u_reference.u_datapath.direct_r5 === 1'b0) begin
      updates++;
      update_shifts[u_reference.u_datapath.shift] = 1'b1;
      if (u_reference.u_datapath.shift !== shift_before)
        k_changes_on_updates++;
    end

    // Note a gain change at an edge that takes a word into the multipliers
    if (u_reference.gain !== gain_before && valid_before === 1'b1) begin
      gain_writes_on_words++;
      note($sformatf("a gain changed at edge %0d, which took a valid word into the multipliers", cycle - 1));
    end
  endtask

  // Compare the values held before each core edge, then count
  always @(posedge core_clk) begin
    if (response_uncompared && !bus_uncompared && (reference_bvalid === 1'b1 || reference_rvalid === 1'b1)) begin
      response_uncompared = 1'b0;
      $display("Core reset on a ready: both answer again at %0.3f ns, response codes and read data compared again", $realtime);
    end
    check("fe_residual", reference_fe_residual, design_fe_residual);
    check("fe_residual_valid", reference_fe_residual_valid, design_fe_residual_valid);
    check("s_axi_awready", reference_awready, design_awready);
    check("s_axi_wready", reference_wready, design_wready);
    check("s_axi_bresp", reference_bresp, design_bresp);
    check("s_axi_bvalid", reference_bvalid, design_bvalid);
    check("s_axi_arready", reference_arready, design_arready);
    check("s_axi_rdata", reference_rdata, design_rdata);
    check("s_axi_rresp", reference_rresp, design_rresp);
    check("s_axi_rvalid", reference_rvalid, design_rvalid);
    check("scan_out", reference_scan_out, design_scan_out);
    count_cases();
    gain_before = u_reference.gain;
    valid_before = u_reference.u_datapath.valid_r0;
    shift_before = u_reference.u_datapath.shift;
    cycle++;
  end

  // Step to the next core or bus cycle, away from the edges
  task automatic core_step();
    @(negedge core_clk);
  endtask

  task automatic bus_step();
    do @(negedge core_clk); while (axi_clk !== 1'b1);
  endtask

  // Resets at the start and once in mid-run
  bit resets_done = 1'b0;
  longint unsigned last_init = 0;
  bit hold_front_end = 1'b0;
  longint unsigned marker_pause = 0;

  task automatic pause_markers(input int unsigned low, input int unsigned high);
    marker_pause = cycle + pick(low, high);
    note($sformatf("markers paused until edge %0d", marker_pause));
  endtask

  task automatic pulse_core_reset(input int unsigned length);
    core_step();
    core_rst_n = 1'b0;
    core_resets++;
    note($sformatf("core reset for %0d cycles", length));
    repeat (length) core_step();
    core_rst_n = 1'b1;
    last_init = cycle;
    note("core reset released");
  endtask

  task automatic pulse_bus_reset(input int unsigned length);
    bus_step();
    axi_rst_n = 1'b0;
    bus_resets++;
    note($sformatf("bus reset for %0d bus cycles", length));
    repeat (length) bus_step();
    axi_rst_n = 1'b1;
    note("bus reset released");
  endtask

  // Wait for a bus step that shows the ready of one channel, write or read
  task automatic wait_for_ready();
    do bus_step();
    while (reset_on_ready == "write" ? !(s_axi_awvalid && s_axi_wvalid && design_awready && design_wready)
                                     : !(s_axi_arvalid && design_arready));
    note($sformatf("%s ready seen, core reset at the next falling edge", reset_on_ready));
    $display("Core reset directed at a %s ready: seen before core edge %0d, the reset falls before edge %0d",
             reset_on_ready, cycle, cycle + 1);
  endtask

  task automatic drive_resets();
    longint unsigned core_at;
    longint unsigned bus_at;

    // Assert both at once, at their shortest
    #1;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_resets++;
    bus_resets++;
    note("both resets asserted");
    fork
      begin
        repeat (8) core_step();
        core_rst_n = 1'b1;
      end
      begin
        repeat (4) bus_step();
        axi_rst_n = 1'b1;
      end
    join
    note("both resets released");
    pause_markers(SLOTS + 20, 2 * SLOTS + 100);
    resets_done = 1'b1;

    // Reset the core mid-run, and the bus with it or later
    core_at = run_cycles * pick(35, 50) / 100;
    bus_at = chance(50) ? core_at + pick(0, 6) : run_cycles * pick(55, 65) / 100;

    // Keep the bus reset clear of the transfer that a directed core reset
    // meets, since it would drop that transfer and hide how it ends
    if (reset_on_ready != "" && bus_at < core_at + 4 * BUS_PATIENCE)
      bus_at = core_at + 4 * BUS_PATIENCE;

    fork
      begin
        wait (cycle >= core_at);
        if (reset_on_ready != "")
          wait_for_ready();
        pulse_core_reset(8 + (chance(50) ? 0 : pick(1, 4)));
        if (chance(70))
          pause_markers(SLOTS + 20, 2 * SLOTS);
      end
      begin
        wait (cycle >= bus_at);
        pulse_bus_reset(4 + (chance(50) ? 0 : pick(1, 2)));
      end
    join
  endtask

  // Turn markers, mostly in step, with slips, close pairs and pauses
  task automatic drive_markers();
    int unsigned gap = SLOTS;
    int unsigned left = 0;
    bit started = 1'b0;
    longint unsigned short_from = run_cycles * 72 / 100;
    longint unsigned short_until = run_cycles * 80 / 100;

    forever begin
      core_step();
      tim_turn = 1'b0;
      if (cycle < marker_pause) begin
        started = 1'b0;
        continue;
      end
      if (started && left > 0) begin
        left--;
        continue;
      end

      tim_turn = 1'b1;
      markers++;
      started = 1'b1;
      if (cycle >= short_from && cycle < short_until) begin
        gap = pick(150, 400);
        short_turns++;
        note($sformatf("marker, short turn of %0d", gap));
      end else begin
        case (pick(0, 99)) inside
          [0:74]: gap = SLOTS;
          [75:82]: begin
            gap = SLOTS - pick(1, 8);
            slips_early++;
          end
          [83:90]: begin
            gap = SLOTS + pick(1, 8);
            slips_late++;
          end
          [91:96]: begin
            gap = pick(1, 10);
            marker_pairs++;
          end
          default: begin
            gap = 2 * SLOTS + pick(0, 3);
            markers_missed++;
          end
        endcase
        note($sformatf("marker, next after %0d", gap));
      end
      left = gap - 1;
    end
  endtask

  // Words, valid in runs with gaps of one cycle and longer, and triggers
  task automatic drive_front_end();
    int unsigned run = 0;
    bit valid = 1'b1;

    forever begin
      core_step();
      for (int lane = 0; lane < 12; lane++) begin
        case (pick(0, 9))
          0: fe_button[16*lane +: 16] = 16'hffff - 16'(pick(0, 255));
          1: fe_button[16*lane +: 16] = 16'(pick(0, 255));
          default: fe_button[16*lane +: 16] = 16'($urandom);
        endcase
      end
      scan_in = 8'($urandom);

      if (run == 0) begin
        valid = !valid;
        if (valid)
          run = pick(1, 400);
        else
          case (pick(0, 9))
            0, 1, 2, 3, 4: run = 1;
            5, 6, 7, 8: run = pick(2, 30);
            default: run = pick(50, 700);
          endcase
      end
      run--;
      fe_valid = valid && !hold_front_end;
      tim_trigger = rare(2500);
    end
  endtask

  // Register bus master
  // A bus reset drops the open transaction without an answer, so every
  // wait gives up when the count of bus resets moves. The master follows the
  // design's ports, which equal the reference's wherever they are compared.
  task automatic bus_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  function automatic bit bus_lost(input int resets);
    return (resets != bus_resets) || !axi_rst_n;
  endfunction

  task automatic bus_give_up();
    bus_idle();
    bus_aborts++;
    note("bus transaction dropped by the bus reset");
    wait (axi_rst_n);
    repeat (2) bus_step();
  endtask

  // Fail the run on a transfer that did not finish
  task automatic bus_error(input string text);
    $error("%s", text);
    show_history("Events before the error:");
    failed = 1'b1;
  endtask

  // A ready seen at a step counts as the handshake at the next rising edge
  // of axi_clk. A master whose flops see the ports through the chip's
  // wiring decides just as early.
  task automatic bus_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response, output bit dropped);
    int resets = bus_resets;
    int patience = 0;

    // Offer the address, sometimes ahead of its data
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    s_axi_awvalid = 1'b1;
    if (chance(15)) begin
      repeat (pick(1, 4)) bus_step();
      dropped = bus_lost(resets);
      if (dropped) begin
        bus_give_up();
        return;
      end
    end
    s_axi_wvalid = 1'b1;
    s_axi_bready = chance(50);

    // Hold until the readies, then wait for the answer
    do begin
      bus_step();
      dropped = bus_lost(resets);
      if (dropped || ++patience > BUS_PATIENCE) begin
        if (!dropped)
          bus_error($sformatf("bus write of %h found no ready", address));
        bus_give_up();
        return;
      end
    end while (!(design_awready && design_wready));
    bus_step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 16'($urandom);
    s_axi_wdata = $urandom;

    // The response is handed over at the edge after a step that shows
    // both the valid and the ready
    forever begin
      dropped = bus_lost(resets);
      if (dropped || ++patience > BUS_PATIENCE) begin
        if (!dropped)
          bus_error($sformatf("bus write of %h got no answer", address));
        bus_give_up();
        return;
      end
      s_axi_bready = s_axi_bready || chance(50);
      if (design_bvalid && s_axi_bready) begin
        response = design_bresp;
        bus_step();
        s_axi_bready = 1'b0;
        return;
      end
      bus_step();
    end
  endtask

  task automatic bus_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit dropped);
    int resets = bus_resets;
    int patience = 0;

    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = chance(50);
    do begin
      bus_step();
      dropped = bus_lost(resets);
      if (dropped || ++patience > BUS_PATIENCE) begin
        if (!dropped)
          bus_error($sformatf("bus read of %h found no ready", address));
        bus_give_up();
        return;
      end
    end while (!design_arready);
    bus_step();
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 16'($urandom);

    forever begin
      dropped = bus_lost(resets);
      if (dropped || ++patience > BUS_PATIENCE) begin
        if (!dropped)
          bus_error($sformatf("bus read of %h got no answer", address));
        bus_give_up();
        return;
      end
      s_axi_rready = s_axi_rready || chance(50);
      if (design_rvalid && s_axi_rready) begin
        data = design_rdata;
        response = design_rresp;
        bus_step();
        s_axi_rready = 1'b0;
        return;
      end
      bus_step();
    end
  endtask

  // Offer a write and a read in the same cycle, the write going first
  task automatic bus_write_and_read(input logic [15:0] write_address, input logic [31:0] data,
                                    input logic [15:0] read_address);
    int resets = bus_resets;
    int patience = 0;
    bit dropped;
    bit written = 1'b0;
    bit read = 1'b0;

    s_axi_awaddr = write_address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = read_address;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    while (!(written && read)) begin
      bus_step();
      dropped = bus_lost(resets);
      if (dropped || ++patience > BUS_PATIENCE) begin
        if (!dropped)
          bus_error($sformatf("bus write of %h and read of %h did not finish", write_address, read_address));
        bus_give_up();
        return;
      end
      if (design_awready && design_wready) begin
        bus_step();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end else if (design_arready) begin
        bus_step();
        s_axi_arvalid = 1'b0;
      end else if (design_bvalid) begin
        bus_step();
        written = 1'b1;
      end else if (design_rvalid) begin
        bus_step();
        read = 1'b1;
      end
    end
    bus_idle();
  endtask

  // Register addresses
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0004;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
  localparam logic [15:0] POST_TURNS_ADDRESS = 16'h000c;
  localparam logic [15:0] TURN_ADDRESS = 16'h0010;
  localparam logic [15:0] TRIGGER_TURN_ADDRESS = 16'h0014;
  localparam logic [15:0] SELECT_ADDRESS = 16'h0020;
  localparam logic [15:0] GAIN_ADDRESS = 16'h0100;
  localparam logic [15:0] TRAJECTORY_ADDRESS = 16'h4000;
  localparam logic [15:0] BACKGROUND_ADDRESS = 16'h8000;

  bit sw_freeze = 1'b0;
  logic [3:0] k_setting = 4'd8;
  logic [31:0] last_turn = '0;

  function automatic logic [31:0] control_word(input bit rearm, input bit reload);
    return {20'd0, k_setting, 5'd0, reload, rearm, sw_freeze};
  endfunction

  task automatic read_background();
    logic [8:0] slot;
    logic [3:0] lane;
    logic [31:0] data;
    logic [1:0] response;
    bit dropped;

    // Ask for a slot that comes soon at times, so that reads follow closely
    case (pick(0, 19))
      0, 1, 2: slot = 9'(pick(SLOTS, 511));
      3, 4, 5, 6, 7, 8, 9, 10: slot = 9'((u_reference.u_datapath.next_slot + pick(8, 80)) % SLOTS);
      default: slot = 9'(pick(0, SLOTS - 1));
    endcase
    lane = chance(85) ? 4'(pick(0, 8)) : 4'(pick(9, 15));
    background_reads++;
    if (slot >= SLOTS || lane > 8)
      background_unmapped++;
    if (u_reference.init_active === 1'b1)
      background_in_init++;
    if (!fe_valid)
      background_without_valid++;
    if (cycle - last_init < 2 * SLOTS)
      background_after_init++;
    bus_read(BACKGROUND_ADDRESS | {1'b0, slot, lane, 2'b00}, data, response, dropped);
    if (dropped)
      return;
    if (response == 2'b00 && data != 0 && !$isunknown(data))
      background_data++;
    note($sformatf("background read of slot %0d lane %0d gave %h, response %0d", slot, lane, data, response));
  endtask

  task automatic read_register(input logic [15:0] address, input string name);
    logic [31:0] data;
    logic [1:0] response;
    bit dropped;

    bus_read(address, data, response, dropped);
    if (dropped)
      return;
    if (address == TURN_ADDRESS && response == 2'b00)
      last_turn = data;
    note($sformatf("read %s gave %h, response %0d", name, data, response));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                input string name);
    logic [1:0] response;
    bit dropped;

    bus_write(address, data, strobes, response, dropped);
    if (!dropped)
      note($sformatf("wrote %s with %h, strobes %b, response %0d", name, data, strobes, response));
  endtask

  // Keep words off the multipliers while a gain lands, if asked
  task automatic quiet_begin();
    if (quiet_gains) begin
      hold_front_end = 1'b1;
      repeat (4) core_step();
    end
  endtask

  task automatic quiet_end();
    if (quiet_gains) begin
      repeat (4) core_step();
      hold_front_end = 1'b0;
    end
  endtask

  task automatic write_gain();
    int unsigned index = pick(0, 11);
    logic [15:0] value;

    case (pick(0, 3))
      0: value = 16'(pick(16'h4000, 16'h7fff));
      1: value = 16'(pick(16'h8001, 16'hc000));
      2: value = 16'(pick(16'hc000, 16'hffff));
      default: value = 16'($urandom);
    endcase
    gain_writes++;

    quiet_begin();
    write_register(GAIN_ADDRESS + 16'(4 * index), {16'($urandom), value}, chance(85) ? 4'hf : 4'(pick(1, 15)),
                   $sformatf("GAIN[%0d]", index));
    quiet_end();
  endtask

  task automatic write_control();
    bit rearm = 1'b0;
    bit reload = 1'b0;

    case (pick(0, 5))
      0, 1: begin
        rearm = 1'b1;
        rearms++;
      end
      2: begin
        reload = 1'b1;
        reloads++;
        last_init = cycle;
        if (chance(50))
          pause_markers(SLOTS + 20, 2 * SLOTS);
      end
      3: begin
        sw_freeze = !sw_freeze && chance(60);
        if (sw_freeze)
          freezes++;
      end
      default: k_setting = 4'(pick(0, 15));
    endcase
    write_register(CONTROL_ADDRESS, control_word(rearm, reload), chance(90) ? 4'hf : 4'(pick(1, 15)), "CONTROL");
  endtask

  task automatic read_trajectory();
    logic [10:0] entry;
    logic [31:0] turn = last_turn - pick(0, 3);

    entry = chance(70) ? {turn[7:0], 3'(pick(0, 7))} : 11'($urandom);
    trajectory_reads++;
    read_register(TRAJECTORY_ADDRESS | {2'b00, entry, chance(50), 2'b00}, $sformatf("TRAJ[%0d]", entry));
  endtask

  task automatic access_unmapped();
    logic [15:0] address;

    case (pick(0, 5))
      0: address = 16'h0018 + 16'(4 * pick(0, 1));
      1: address = 16'h0130 + 16'(4 * pick(0, 3));
      2: address = 16'h0200 | 16'(4 * pick(0, 127));
      3: address = 16'h2000 | 16'(4 * pick(0, 127));
      4: address = TRAJECTORY_ADDRESS | 16'(8 * pick(0, 2047));
      default: address = BACKGROUND_ADDRESS | 16'(4 * pick(0, 8191));
    endcase
    error_accesses++;
    if (chance(50))
      read_register(address, $sformatf("address %h", address));
    else
      write_register(address, $urandom, 4'hf, $sformatf("address %h", address));
  endtask

  // Wait for a reference with release 1.1's register bus to answer a
  // background read that a bus reset dropped. Its next background read
  // waits behind that one, where the design's goes ahead, so no transaction
  // starts until then.
  task automatic wait_for_dropped_read();
    if (!reference_old_bus || u_reference.u_regs.bg_pending !== 1'b1)
      return;
    dropped_reads_waited++;
    note("waiting for the answer to a background read dropped by the bus reset");
    $display("Bus reset on a background read: %s still holds it at %0.3f ns, the master waits", reference_name,
             $realtime);
    wait (u_reference.u_regs.bg_pending !== 1'b1);
    bus_step();
    $display("Bus reset on a background read: %s has its answer at %0.3f ns, the master goes on", reference_name,
             $realtime);
  endtask

  task automatic drive_bus();
    wait (resets_done);
    repeat (pick(0, 3)) bus_step();
    forever begin
      wait_for_dropped_read();

      // Read the background more often while the store clears or loads
      if (u_reference.init_active === 1'b1 && chance(40)) begin
        read_background();
        repeat (pick(0, 12)) bus_step();
        continue;
      end

      case (pick(0, 99)) inside
        [0:29]: read_background();
        [30:37]: begin
          status_reads++;
          read_register(STATUS_ADDRESS, "STATUS");
        end
        [38:44]: begin
          turn_reads++;
          read_register(TURN_ADDRESS, "TURN");
        end
        [45:46]: begin
          register_reads++;
          read_register(TRIGGER_TURN_ADDRESS, "TRIGGER_TURN");
        end
        [47:49]: begin
          register_reads++;
          case (pick(0, 4))
            0: read_register(ID_ADDRESS, "ID");
            1: read_register(CONTROL_ADDRESS, "CONTROL");
            2: read_register(POST_TURNS_ADDRESS, "POST_TURNS");
            3: read_register(SELECT_ADDRESS + 16'(4 * pick(0, 7)), "SELECT");
            default: read_register(GAIN_ADDRESS + 16'(4 * pick(0, 11)), "GAIN");
          endcase
        end
        [50:58]: read_trajectory();
        [59:66]: write_gain();
        [67:74]: write_control();
        [75:77]: begin
          other_writes++;
          write_register(POST_TURNS_ADDRESS, pick(0, 3), chance(90) ? 4'hf : 4'(pick(1, 15)), "POST_TURNS");
        end
        [78:82]: begin
          int unsigned index = pick(0, 7);
          logic [10:0] bucket = chance(90) ? 11'(pick(0, 1295)) : 11'(pick(1296, 2047));

          other_writes++;
          write_register(SELECT_ADDRESS + 16'(4 * index), {chance(80), 20'(pick(0, 1 << 20)), bucket},
                         chance(90) ? 4'hf : 4'(pick(1, 15)), $sformatf("SELECT[%0d]", index));
        end
        [83:84]: begin
          other_writes++;
          write_register(STATUS_ADDRESS, clear_slips ? 32'h0000_0300 : 32'h0000_0100, 4'hf, "STATUS");
        end
        [85:86]: begin
          other_writes++;
          write_register(TURN_ADDRESS, $urandom, 4'hf, "TURN");
        end
        [87:88]: begin
          background_reads++;
          other_writes++;
          if (u_reference.init_active === 1'b1)
            background_in_init++;
          gain_writes++;
          quiet_begin();
          bus_write_and_read(GAIN_ADDRESS + 16'(4 * pick(0, 11)), 32'(pick(16'h6000, 16'ha000)),
                             BACKGROUND_ADDRESS | 16'(64 * pick(0, SLOTS - 1)));
          quiet_end();
          note("wrote a gain and read the background together");
        end
        [89:91]: access_unmapped();
        default: begin
          // Clear the slip flag, which freezes the background from revision 3 on
          if (clear_slips) begin
            slip_clears++;
            write_register(STATUS_ADDRESS, 32'h0000_0200, 4'h2, "STATUS");
          end else begin
            repeat (pick(5, 60)) bus_step();
          end
        end
      endcase
      repeat (pick(0, 12)) bus_step();
    end
  endtask

  // Fail a run whose stimulus missed a case that it must cover
  task automatic aim(input bit reached, input string text);
    if (!reached) begin
      $error("the stimulus fell short: %s", text);
      failed = 1'b1;
    end
  endtask

  task automatic check_aims();
    aim(clearing_passes >= 2, "fewer than two clearing passes of a whole turn");
    aim(skipped_clearing_writes > 0, "no clearing word after a whole pass");
    aim(reloads >= 1, "no reload");
    aim(background_in_init >= 5, "fewer than five background reads while clearing or loading");
    aim(background_data >= 5, "fewer than five background reads with data");
    aim(background_errors >= 1, "no background read timed out");
    aim(slips_early >= 1 && slips_late >= 1 && marker_pairs >= 1, "no early, late or close marker");
    aim(repeat_words >= 1, "no repeat word");
    aim(core_resets >= 2 && bus_resets >= 2, "no reset in mid-run");
    aim(triggers >= 1 && entries_written >= 1, "no trigger or trajectory entry");
    aim(valid_residuals > 0, "no valid residual");
    aim(update_shifts[4] && update_shifts[10], "no background update with k at 4 or at 10");
    aim(k_changes_on_updates >= 5, "fewer than five updates with k copied at the edge before");
    aim(unknown_residuals == 0, "residuals unknown after reset");
    if (reset_on_ready != "")
      aim((reset_on_ready == "write" ? races_write : races_read) >= 1,
          {"no ", reset_on_ready, " met by the core reset on its ready and answered"});
  endtask

  // Sum up the run
  function automatic void report();
    if (clearing_run > longest_clearing)
      longest_clearing = clearing_run;
    $display("Run of seed %0d: %0d core cycles compared", seed, cycle);
    $display("  markers %0d: %0d early, %0d late, %0d close pairs, %0d missed, %0d short turns; %0d repeat words",
             markers, slips_early, slips_late, marker_pairs, markers_missed, short_turns, repeat_words);
    $display("  clearing passes of more than %0d words %0d, longest %0d words, writes skipped by the count %0d",
             SLOTS, clearing_passes, longest_clearing, skipped_clearing_writes);
    $display("  background reads %0d: %0d unmapped, %0d timed out, %0d with data, %0d in clearing or loading, %0d with fe_valid low, %0d soon after a reset or reload",
             background_reads, background_unmapped, background_errors, background_data, background_in_init,
             background_without_valid, background_after_init);
    $display("  reads: STATUS %0d, TURN %0d, trajectory %0d, other registers %0d; unmapped accesses %0d",
             status_reads, turn_reads, trajectory_reads, register_reads, error_accesses);
    $display("  writes: gains %0d (%0d landing on a word), reloads %0d, rearms %0d, freezes %0d, others %0d",
             gain_writes, gain_writes_on_words, reloads, rearms, freezes, other_writes);
    $display("  triggers accepted %0d, trajectory entries written %0d, valid residual words %0d",
             triggers, entries_written, valid_residuals);
    $display("  background updates %0d, with k %b (bit per value); k copied %0d times, %0d met by an update at once%s",
             updates, update_shifts, k_changes, k_changes_on_updates,
             clear_slips ? $sformatf("; slip flag cleared %0d times", slip_clears) : "");
    $display("  resets: core %0d, bus %0d, transactions dropped by a bus reset %0d, met by a core reset on a ready and answered: writes %0d, reads %0d",
             core_resets, bus_resets, bus_aborts, races_write, races_read);
    if (reference_old_bus)
      $display("  waits for %s to answer a background read dropped by a bus reset %0d", reference_name, dropped_reads_waited);
    $display("  unknown values in %s: residual cycles %0d, read data %0d", reference_name, unknown_residuals, unknown_read_data);
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    quiet_gains = $test$plusargs("quiet_gains");
    clear_slips = $test$plusargs("clear_slips");
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("reset_on_ready=%s", reset_on_ready));
    if (reset_on_ready != "" && reset_on_ready != "write" && reset_on_ready != "read") begin
      $error("+reset_on_ready takes write or read, not %s", reset_on_ready);
      $display("DIFF FAIL");
      $finish;
    end
    reference_old_bus = $test$plusargs("reference_old_bus");
    void'($value$plusargs("reference=%s", reference_name));
    void'($value$plusargs("design=%s", design_name));
    process::self().srandom(seed);
    $display("Differential run of %s against %s, seed %0d for %0d core cycles at %0.3f ns%s%s", design_name,
             reference_name, seed, run_cycles, period_ns, quiet_gains ? ", gains written between words" : "",
             reset_on_ready != "" ? {", core reset on a ", reset_on_ready, " ready"} : "");
    if (reference_old_bus) begin
      $display("Register bus of %s against %s:", reference_name, design_name);
      $display("  At a core reset that meets a ready, %s clears the ready at once and %s holds it until the next rising edge of axi_clk.",
               reference_name, design_name);
      $display("  From that fall until %s has handed over its answer, the bus ports are not compared, nor the response codes and read data until both answer again.",
               design_name);
      $display("  Instead, %s is checked: the ready stands until that edge, the transfer taken there answers SLVERR with read data 0, and no ready rises before the handover.",
               design_name);
      $display("  Every other port and cycle is compared, and the readies again after the handover, which %s holds low until the core has left reset.",
               reference_name);
      $display("  After a bus reset that drops a background read, %s holds its next background read until the dropped one is answered. The master then starts no transaction until that answer.",
               reference_name);
    end

    fork
      forever begin
        #(period_ns / 2) core_clk = 1'b1;
        axi_clk = !axi_clk;
        #(period_ns / 2) core_clk = 1'b0;
      end
      drive_resets();
      drive_markers();
      drive_front_end();
      drive_bus();
    join_none

    // Report progress, then sum up
    for (longint unsigned mark = 10000; mark < run_cycles; mark += 10000) begin
      wait (cycle >= mark);
      $display("cycle %0d: markers %0d, background reads %0d, reloads %0d, clearing passes %0d, valid residual words %0d, updates %0d",
               cycle, markers, background_reads, reloads, clearing_passes, valid_residuals, updates);
    end
    wait (cycle >= run_cycles);
    report();
    if (!failed)
      check_aims();
    if (failed)
      $display("DIFF FAIL");
    else
      $display("DIFF PASS");
    $finish;
  end

endmodule
