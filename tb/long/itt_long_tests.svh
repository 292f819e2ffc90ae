  // Long-record runs

  //--------------------------------------------------------------------------
  // Long record: 8192 entries, 1024 turns
  //--------------------------------------------------------------------------

  localparam int LONG_TURNS = 1024;
  // Turns of 304 cycles keep the captures of one selection further apart
  // than the entry write time, so none overruns.
  localparam int LONG_GAP = 304;
  localparam int LONG_SKIP_GAP = 12;

  int long_entries_expected = 0;

  // Let the markers after the last one come a given number of cycles apart
  task automatic long_retime(input int gap);
    next_marker = next_marker - marker_period + gap;
    marker_period = gap;
  endtask

  // The same from the next marker on
  task automatic long_gap(input int gap);
    longint turn;
    turn = sb_turn;
    while (sb_turn == turn)
      @(negedge core_clk);
    long_retime(gap);
  endtask

  task automatic long_wait_turn(input longint turn);
    while (sb_turn < turn)
      @(negedge core_clk);
  endtask

  // Pass the turns before a given turn with markers close together, so that
  // no selection's slot comes in them, and give that turn its full length
  task automatic long_skip_to(input longint turn);
    long_gap(LONG_SKIP_GAP);
    long_wait_turn(turn - 1);
    long_gap(LONG_GAP);
  endtask

  // Eight selections from a first slot on, one in each of the three buckets
  // in turn
  task automatic long_select(input int first_slot, input int spacing);
    for (int i = 0; i < 8; i++)
      axi_write(18'(16'h0020 + 4 * i), {1'b1, 20'h0, 11'(3 * (first_slot + spacing * i) + i % 3)});
  endtask

  function automatic int long_entry(input longint turn, input int selection);
    return 8 * int'(turn % LONG_TURNS) + selection;
  endfunction

  // An entry that the model must know, read at the moved window
  task automatic long_check_entry(input int entry, input bit after_stop = 1'b0);
    check(sb_entry_known[entry], $sformatf("bench: the model knows entry %0d", entry));
    check_entry(entry, after_stop);
    long_entries_expected++;
  endtask

  // Read back the eight entries of each turn once the next turn has begun
  task automatic long_read_turns(input longint first, input longint last);
    for (longint t = first; t <= last; t++) begin
      long_wait_turn(t + 1);
      for (int i = 0; i < 8; i++)
        long_check_entry(long_entry(t, i));
    end
  endtask

  // Read some turns back while they are recorded, then pass the turns up to
  // a later one
  task automatic long_record_span(input longint first, input longint last, input longint next_first);
    fork
      long_read_turns(first, last);
      begin
        long_wait_turn(last);
        long_skip_to(next_first);
      end
    join
  endtask

  // Start the markers a turn apart for the loading pass, then shorten them
  task automatic long_start();
    stream_mode = RANDOM;
    noise_mask = 16'h0FFF;
    start_markers(cycle + 20, SLOTS);
    long_wait_turn(1);
    long_gap(LONG_GAP);
  endtask

  task automatic long_summary(input string what);
    check(entries_checked == long_entries_expected,
          $sformatf("%s: %0d entries read back, expected %0d", what, entries_checked, long_entries_expected));
    $display("  %s: %0d trajectory entries read back, turn %0d, %0d core cycles", what, entries_checked, sb_turn, cycle);
  endtask

  //--------------------------------------------------------------------------
  // Lower half: turns 1 to 511
  //--------------------------------------------------------------------------

  task automatic run_long_low();
    $display("CHECK long record, lower half: eight selections 36 slots apart, turns 1 to 511 at %0d cycles a turn",
             LONG_GAP);
    long_select(20, 36);
    long_start();

    // Entries 4q+1 and 4q+2 lie across bits 64 and 128 of the row, so
    // every entry and word read back also covers the macro boundaries.
    $display("CHECK every entry of turns 1 to 511 read back at 0x10000 + 8e once written, both words, under traffic");
    long_read_turns(1, 511);
    check_status(32'h0000_0101, 32'h0000_0001, "recording, no overrun, after 511 turns");
    expect_read(18'h0_0010, sb_turn[31:0], "TURN after 511 turns");
    long_summary("lower half");
  endtask

  //--------------------------------------------------------------------------
  // Upper half, the wrap and POST_TURNS above 1023
  //--------------------------------------------------------------------------

  task automatic run_long_high();
    logic [47:0] early [8][8];
    int replaced;
    longint stop_marker;
    longint fall;
    logic [31:0] data;
    logic [1:0] response;

    $display("CHECK long record, upper half: a trigger in turn 2 with POST_TURNS = 1030 records turns 2 to 1032");
    long_select(20, 36);
    axi_write(18'h0_000C, 32'd1030);
    expect_read(18'h0_000C, 32'd1030, "POST_TURNS holds 1030");
    long_start();
    trigger_at = next_marker - LONG_GAP + 5;

    $display("CHECK turns 1 to 9 read back, turns 10 to 511 pass with markers %0d cycles apart", LONG_SKIP_GAP);
    long_record_span(1, 9, 512);
    check_status(32'h0000_0107, 32'h0000_0007, "counting, frozen and no overrun");
    expect_read(18'h0_0014, 32'd2, "TRIGGER_TURN holds turn 2");
    for (int r = 1; r <= 8; r++)
      for (int i = 0; i < 8; i++)
        early[r - 1][i] = sb_entry[long_entry(r, i)];

    $display("CHECK every entry of turns 512 to 1032 read back, turns 1024 to 1032 in the entries of turns 0 to 8");
    long_read_turns(512, 1032);
    stop_marker = next_marker - (sb_turn + 1 - 1033) * LONG_GAP;

    $display("CHECK the marker of turn 1033 stops the recording, and STATUS.RECORDING falls once every entry is written");
    do begin
      axi_read(18'h0_0008, data, response);
    end while (data[0] === 1'b1 && cycle < stop_marker + 600);
    fall = cycle;
    check(data[0] === 1'b0, "STATUS.RECORDING fell");
    check(fall - stop_marker <= ENTRY_WRITE_CYCLES + 48,
          $sformatf("RECORDING fell %0d cycles after the stopping marker", fall - stop_marker));
    check(data[3:0] === 4'b0110, $sformatf("STATUS reads stopped, frozen and triggered (%h)", data));
    expect_read(18'h0_0014, 32'd2, "TRIGGER_TURN after the stop");
    long_wait_turn(1035);

    $display("CHECK the buffer keeps turns 9 to 1032: turns 1 to 8 replaced, turn 9 kept, turns 1033 and 1034 not captured");
    for (int r = 0; r <= 9; r++)
      for (int i = 0; i < 8; i++) begin
        check(sb_entry_turn[long_entry(r, i)] == ((r == 9) ? 9 : 1024 + r),
              $sformatf("bench: the model holds turn %0d in entry %0d", sb_entry_turn[long_entry(r, i)], long_entry(r, i)));
        long_check_entry(long_entry(r, i), 1'b1);
      end
    replaced = 0;
    for (int r = 1; r <= 8; r++)
      for (int i = 0; i < 8; i++)
        if (early[r - 1][i] !== sb_entry[long_entry(r, i)])
          replaced++;
    check(replaced >= 56, $sformatf("bench: %0d of the 64 entries of turns 1 to 8 changed at the wrap", replaced));
    for (int t = 512; t < 516; t++)
      for (int i = 0; i < 8; i++)
        long_check_entry(long_entry(t, i), 1'b1);
    for (int t = 1020; t < 1024; t++)
      for (int i = 0; i < 8; i++)
        long_check_entry(long_entry(t, i), 1'b1);
    check_status(32'h0000_0100, 32'h0, "no overrun over the whole record");
    long_summary("upper half");
  endtask

  //--------------------------------------------------------------------------
  // Map, turn bits and reads during tracker writes
  //--------------------------------------------------------------------------

  // Every register as the model has it
  task automatic long_check_registers(input string what);
    expect_read(18'h0_0000, ID_VALUE, $sformatf("ID %s", what));
    expect_read(18'h0_0004, sb_read(18'h0_0004), $sformatf("CONTROL %s", what));
    check_status(32'h0000_020F, sb_status(), what);
    expect_read(18'h0_000C, 32'(sb_post), $sformatf("POST_TURNS %s", what));
    for (int i = 0; i < 8; i++)
      expect_read(18'(16'h0020 + 4 * i), sb_read(18'(16'h0020 + 4 * i)), $sformatf("SELECT[%0d] %s", i, what));
    for (int n = 0; n < 12; n++)
      expect_read(18'(16'h0100 + 4 * n), sb_read(18'(16'h0100 + 4 * n)), $sformatf("GAIN[%0d] %s", n, what));
  endtask

  // A write to the trajectory window answers SLVERR and leaves the entry
  task automatic long_window_write(input logic [17:0] address, input int entry);
    transfer_t result;
    axi_transfer(1'b1, address, 32'hFFFF_FFFF, 4'hF, 3000, result);
    check(result.outcome == DONE && result.response === SLVERR,
          $sformatf("a write to the trajectory window at %h answers SLVERR (got %b)", address, result.response));
    long_check_entry(entry, 1'b1);
  endtask

  // Reads while the tracker writes the same rows, from before the turn's
  // first capture to just before the next marker. Word 1 of a settled turn
  // must read exactly, and word 0 of each entry of the turn reads its old
  // value until it reads the new one, and the new one from then on.
  int long_new_reads = 0;

  task automatic long_burst_reads(input longint turn, input longint settled);
    longint marker_cycle;
    logic [31:0] old_word [8];
    bit old_known [8];
    bit seen_new [8];
    int reads;
    logic [31:0] data;
    logic [1:0] response;

    marker_cycle = next_marker - marker_period;
    for (int i = 0; i < 8; i++) begin
      old_word[i] = sb_entry[long_entry(turn, i)][31:0];
      old_known[i] = sb_entry_known[long_entry(turn, i)];
      seen_new[i] = 1'b0;
    end
    reads = 0;
    wait_until(marker_cycle + 90);
    while (cycle < marker_cycle + marker_period - 30) begin
      int i;
      int entry;
      bit is_new;
      i = reads % 8;
      entry = long_entry(settled, i);
      axi_read(18'(18'h10004 + 8 * entry), data, response);
      check(response === OKAY && data === {16'h0, sb_entry[entry][47:32]},
            $sformatf("entry %0d of turn %0d read during the tracker's writes: %h, model %h", entry, settled, data,
                      {16'h0, sb_entry[entry][47:32]}));
      entry = long_entry(turn, i);
      axi_read(18'(18'h10000 + 8 * entry), data, response);
      is_new = sb_entry_turn[entry] == int'(turn) && data === sb_entry[entry][31:0];
      if (seen_new[i])
        check(response === OKAY && is_new,
              $sformatf("entry %0d of turn %0d keeps the new entry: %h, model %h", entry, turn, data, sb_entry[entry][31:0]));
      else if (old_known[i])
        check(response === OKAY && (is_new || data === old_word[i]),
              $sformatf("entry %0d of turn %0d reads the old or the new entry while written: %h, old %h, model %h", entry,
                        turn, data, old_word[i], sb_entry[entry][31:0]));
      if (is_new && (!old_known[i] || data !== old_word[i]))
        seen_new[i] = 1'b1;
      if (seen_new[i])
        long_new_reads++;
      reads++;
    end
    $display("  turn %0d: %0d pairs of reads while the tracker wrote", turn, reads);
  endtask

  task automatic run_long_map();
    logic [17:0] unmapped [$];
    logic [31:0] data;
    logic [1:0] response;

    $display("CHECK long-record map: selections in eight adjacent slots from slot 100, two rows written in one burst");
    long_select(100, 1);
    long_start();
    long_read_turns(1, 4);
    stop_markers();
    wait_cycles(20);

    $display("CHECK ID reads %h, and the trajectory window at 0x10000 + 8e takes no write", ID_VALUE);
    long_check_registers("before the map checks");
    long_window_write(18'(18'h10000 + 8 * long_entry(3, 1)), long_entry(3, 1));
    long_window_write(18'(18'h10004 + 8 * long_entry(3, 2)), long_entry(3, 2));
    long_window_write(18'(18'h10000 + 8 * long_entry(4, 5) + 3), long_entry(4, 5));
    long_window_write(18'h1_0004, long_entry(3, 0));
    long_window_write(18'h1_000C, long_entry(3, 0));
    long_window_write(18'h1_8000, long_entry(3, 0));
    long_window_write(18'h1_FFFC, long_entry(3, 0));

    $display("CHECK revision 3's window and addresses from 0x20000 answer SLVERR at once with data 0, on both channels");
    unmapped = '{18'h0_4000, 18'h0_4004, 18'(18'h04000 + 8 * long_entry(3, 1)), 18'(18'h04004 + 8 * long_entry(4, 6)),
                 18'h0_5554, 18'h0_7FF8, 18'h0_7FFF,
                 18'h2_0000, 18'h2_0004, 18'h2_0008, 18'h2_000C, 18'h2_0010, 18'h2_0014, 18'h2_0020, 18'h2_003C,
                 18'h2_0100, 18'h2_012C, 18'h2_4000, 18'(18'h24000 + 8 * long_entry(3, 1)), 18'h2_8000, 18'h2_8044,
                 18'h2_ABCC, 18'h3_0000, 18'h3_0004, 18'h3_000C, 18'h3_0020, 18'h3_4008, 18'h3_8000, 18'h3_C0C8,
                 18'h3_FFF8, 18'h3_FFFC};
    foreach (unmapped[i]) begin
      expect_unmapped(1'b0, unmapped[i]);
      expect_unmapped(1'b1, unmapped[i]);
    end
    $display("CHECK the unmapped accesses changed no register and no entry");
    long_check_registers("after the unmapped accesses");
    for (int t = 1; t <= 4; t++)
      for (int i = 0; i < 8; i++)
        long_check_entry(long_entry(t, i), 1'b1);
    check_background(120, 4, "background window beside the long record");

    $display("CHECK turns 255 to 257, 511 and 512 and 1023 to 1028, across bits 8, 9 and 10 of the turn");
    start_markers(cycle + 20, LONG_GAP);
    long_skip_to(255);
    long_record_span(255, 257, 511);
    long_record_span(511, 512, 1023);

    // Turns of 432 cycles leave room to read on until every entry is written
    $display("CHECK reads of the rows that the tracker writes, in turns 1023 to 1028, with the wrap at 1024");
    long_retime(SLOTS);
    for (longint t = 1023; t <= 1028; t++) begin
      long_wait_turn(t);
      long_burst_reads(t, (t == 1023) ? 512 : t - 1);
    end
    check(long_new_reads > 0, $sformatf("%0d reads met a new entry while the tracker wrote", long_new_reads));
    long_gap(LONG_GAP);
    long_wait_turn(1030);
    for (int t = 1023; t <= 1028; t++)
      for (int i = 0; i < 8; i++)
        long_check_entry(long_entry(t, i), 1'b1);
    check(sb_entry_turn[4096] == 512, "bench: entry 4096, at 0x18000, holds turn 512");
    check(sb_entry_turn[8191] == 1023, "bench: entry 8191, at 0x1FFF8, holds turn 1023");
    check(sb_entry_turn[8] == 1025, "bench: entry 8 holds turn 1025");
    axi_read(18'h0_0010, data, response);
    check(response === OKAY && data >= 32'(sb_turn - 1) && data <= 32'(sb_turn),
          $sformatf("TURN reads the marker count past 1024 (read %0d, model %0d)", data, sb_turn));

    $display("CHECK two markers three cycles apart in turn %0d overrun the capture of slot 0", sb_turn + 2);
    stop_markers();
    wait_cycles(20);
    axi_write(18'h0_0020, {1'b1, 20'h0, 11'd1});
    start_markers(cycle + 20, LONG_GAP);
    long_gap(LONG_GAP);
    extra_marker = next_marker + 3;
    wait_cycles(2 * LONG_GAP);
    check_status(32'h0000_0100, 32'h0000_0100, "OVERRUN after captures three cycles apart");
    stop_markers();
    wait_cycles(20);
    axi_write(18'h0_0008, 32'h0000_0100, 4'h2);
    check_status(32'h0000_0100, 32'h0, "OVERRUN cleared by writing 1");
    start_markers(cycle + 20, LONG_GAP);
    long_wait_turn(sb_turn + 3);
    for (int i = 1; i < 8; i++)
      long_check_entry(long_entry(sb_turn - 2, i));
    long_summary("map");
  endtask
