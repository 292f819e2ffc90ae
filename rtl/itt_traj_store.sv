// Trajectory store

module itt_traj_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        write,
  input  logic [10:0] write_entry,
  input  logic [47:0] write_data,
  input  logic        read_req,
  input  logic [10:0] read_entry,
  input  logic        read_word,
  output logic        read_ack,
  output logic [31:0] read_data,
  output logic        busy
);

  logic         read_pending;
  logic [10:0]  read_entry_q;
  logic         read_word_q;
  logic         issue;
  logic         port_clk;
  logic         ram_enable;
  logic         ram_write;
  logic         ram_read;
  logic [2:0]   ram_select;
  logic [2:0]   select_next;
  logic [7:0]   bit_low;
  logic [7:0]   bit_high;
  logic [8:0]   address_q;
  logic [3:0]   quarter_q;
  logic [47:0]  data_q;
  logic [191:0] row_data;
  logic [191:0] row_mask;
  logic [191:0] row_dout;
  logic         read_fetch;
  logic         read_select;
  logic         row_clk;
  logic [191:0] row_q;
  logic         data_clk;
  logic [47:0]  entry_q;

  // Hold one read until a cycle without a write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else if (read_req) begin
      read_pending <= 1'b1;
    end else if (issue) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_req) begin
      read_entry_q <= read_entry;
      read_word_q <= read_word;
    end
  end

  assign issue = read_pending && !write;

  // Select the macros that hold the bits of the access
  // A write stores one entry of 48 bits and a read returns one word of it,
  // which lie in one or two of the three macros of the row.
  always_comb begin
    if (write) begin
      bit_low = 8'(48 * write_entry[1:0]);
      bit_high = 8'(48 * write_entry[1:0] + 47);
    end else begin
      bit_low = 8'(48 * read_entry_q[1:0] + (read_word_q ? 32 : 0));
      bit_high = 8'(48 * read_entry_q[1:0] + (read_word_q ? 47 : 31));
    end
    for (int m = 0; m < 3; m++) begin
      select_next[m] = (bit_low <= 8'(64 * m + 63)) && (bit_high >= 8'(64 * m));
    end
  end

  // Register the macro inputs, write first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_read <= 1'b0;
      ram_select <= 3'b000;
    end else begin
      ram_enable <= write || issue;
      ram_write <= write;
      ram_read <= issue;
      ram_select <= select_next;
    end
  end

  itt_clock_gate u_gate_port (
    .clk     (clk),
    .enable  (write || issue),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (write) begin
      address_q <= write_entry[10:2];
      quarter_q <= 4'b0001 << write_entry[1:0];
    end else begin
      address_q <= read_entry_q[10:2];
      quarter_q <= 4'b0000;
    end
    data_q <= write_data;
  end

  assign busy = ram_write;

  // Spread the entry over the row, four entries a row
  assign row_data = {4{data_q}};

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      row_mask[48*q +: 48] = {48{quarter_q[q]}};
    end
  end

  // Macros, 64 row bits each
  for (genvar m = 0; m < 3; m++) begin : g_ram
    itt_traj_ram u_ram (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (ram_enable && ram_select[m]),
      .write      (ram_write && ram_select[m]),
      .read       (ram_read && ram_select[m]),
      .address    (address_q),
      .write_data (row_data[64*m +: 64]),
      .write_mask (row_mask[64*m +: 64]),
      .read_data  (row_dout[64*m +: 64])
    );
  end

  // Capture the row at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_fetch <= 1'b0;
      read_select <= 1'b0;
      read_ack <= 1'b0;
    end else begin
      read_fetch <= ram_read;
      read_select <= read_fetch;
      read_ack <= read_select;
    end
  end

  itt_clock_gate u_gate_row (
    .clk     (clk),
    .enable  (read_fetch),
    .scan_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_q <= row_dout;
  end

  // Select the entry and word
  assign entry_q = row_q[48*read_entry_q[1:0] +: 48];

  itt_clock_gate u_gate_data (
    .clk     (clk),
    .enable  (read_select),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= read_word_q ? {16'd0, entry_q[47:32]} : entry_q[31:0];
  end

endmodule
