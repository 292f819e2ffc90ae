  // Addresses of the long record

  // The derivative holds entry 8 * (t mod 256) + s of turn t at
  // 0x4000 + 8e, and the long record 8 * (t mod 1024) + s at 0x10000 + 8e'.
  // The bench notes the turn of every entry that the derivative writes, and
  // a read or write of entry e goes to that turn's entry e' in the long
  // record, so that both answer with the same data. Every other address is
  // the same in both maps.
  localparam logic [31:0] REFERENCE_ID = 32'h4954_5401;
  localparam logic [31:0] DESIGN_ID = 32'h4954_5454;

  logic [17:0] design_awaddr;
  logic [17:0] design_araddr;
  logic [9:0] entry_turn [2048];
  bit entry_written [2048] = '{default: 1'b0};
  int written_trajectory_reads = 0;
  bit reading_id = 1'b0;
  bit rdata_is_id = 1'b0;

  // Note the turn of each entry as the derivative writes it
  // The entry's turn is the latest with its residue, since fewer than 256
  // markers pass between a capture and its write.
  always @(posedge core_clk) begin
    logic [10:0] entry;
    logic [31:0] turn;
    if (u_reference.u_tracker.u_store.write === 1'b1) begin
      entry = u_reference.u_tracker.u_store.write_entry;
      turn = u_reference.u_tracker.turn_r0;
      turn = turn - 32'(8'(turn[7:0] - entry[10:3]));
      entry_turn[entry] = turn[9:0];
      entry_written[entry] = 1'b1;
    end
  end

  function automatic logic [17:0] design_address(input logic [15:0] address);
    logic [10:0] entry;
    logic [9:0] turn;
    if (address[15:14] != 2'b01)
      return {2'b00, address};
    entry = address[13:3];
    turn = entry_written[entry] ? entry_turn[entry] : {2'b00, entry[10:3]};
    return {2'b01, turn, entry[2:0], address[2:0]};
  endfunction

  assign design_awaddr = design_address(s_axi_awaddr);
  assign design_araddr = design_address(s_axi_araddr);

  // An entry that no capture writes while the read is open: its turn lies
  // 16 to 240 turns back, recent ones more often
  function automatic logic [10:0] settled_entry(input bit recent);
    logic [7:0] back;
    back = recent ? 8'(pick(16, 40)) : 8'(pick(16, 240));
    return {8'(u_reference.u_tracker.turn_r0[7:0] - back), 3'(pick(0, 7))};
  endfunction

  // The design's read data, with its ID standing for the reference's
  function automatic logic [31:0] design_read_data();
    if (rdata_is_id && design_rdata === DESIGN_ID)
      return REFERENCE_ID;
    return design_rdata;
  endfunction
