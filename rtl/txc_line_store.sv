// ------------------------------------------------------------------
// txc_line_store.sv
// Line buffers, line rotation and the coverage window
// ------------------------------------------------------------------

module txc_line_store (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 advance,
  input  logic                 scan_en,

  // slot flags from the aligner
  input  logic                 window_valid,
  input  logic                 window_first,

  // resampled pixel
  input  logic [3:0]           coverage,
  input  logic [1:0]           style,

  // line constants
  input  logic [4:0]           line_rows_valid,
  input  logic                 line_output,

  // column c entering the window, coverage of lines y - 2 to y
  output logic [2:0][3:0]      entering_coverage,
  output logic [3:0]           entering_inner,
  output logic [1:0]           entering_style,
  output logic                 entering_output,
  output logic                 entering_last,
  output logic                 entering_odd,

  // columns c - 1 to c - 4 held in the window
  output logic [2:1][2:0][3:0] held_coverage,
  output logic [4:1][3:0]      held_inner,
  output logic [3:1][3:0]      held_outer,
  output logic [4:1][1:0]      held_style
);

  logic                 stage_clk;

  logic [10:0]          column;
  logic [10:0]          next_column;
  logic                 read_enable;

  logic                 fetch_capture;
  logic                 fetch_first;
  logic                 fetch_write;
  logic                 fetch_output;
  logic                 fetch_last;
  logic                 fetch_odd;

  logic                 route_first;
  logic                 route_write;
  logic                 route_output;
  logic                 route_last;
  logic                 route_odd;

  logic                 entry_first;
  logic                 entry_write;

  logic [1:0]           oldest;
  logic [1:0]           write_bank;
  logic [9:0]           write_address;
  logic [3:0][7:0]      read_data;
  logic [3:0][7:0]      line_byte;
  logic [3:0]           even_coverage;

  logic [4:0]           rows_valid;
  logic                 rows_output;
  logic [4:0]           row_mask;
  logic [3:0][7:0]      route_byte;
  logic [3:0][3:0]      route_row;
  logic [2:0][3:0]      staged_row;
  logic [3:0]           current_row;
  logic [3:0]           entry_outer;

  logic [2:1][2:0][3:0] near_store;
  logic [2:1][1:0]      near_style;
  logic [4:3][1:0]      far_style;

  function automatic logic [3:0] maximum(input logic [3:0] left, input logic [3:0] right);
    return (left >= right) ? left : right;
  endfunction

  txc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // ----------------------------------------------------------------
  // Read: column c addresses the line buffers in its cycle 4
  // ----------------------------------------------------------------

  assign next_column = window_first ? 11'd0 : column + 11'd1;
  assign read_enable = window_valid && !next_column[0];

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      column        <= '0;
      fetch_capture <= 1'b0;
      fetch_first   <= 1'b0;
      fetch_write   <= 1'b0;
      fetch_output  <= 1'b0;
      fetch_last    <= 1'b0;
    end else begin
      if (window_valid) begin
        column <= next_column;
      end
      fetch_capture <= read_enable;
      fetch_first   <= window_valid && window_first;
      fetch_write   <= window_valid && next_column[0];
      fetch_output  <= window_valid && next_column[10:1] != 10'd960;
      fetch_last    <= window_valid && next_column == 11'd1919;
    end
  end

  always_ff @(posedge stage_clk) begin
    fetch_odd <= next_column[0];
  end

  // ----------------------------------------------------------------
  // Line buffers
  // ----------------------------------------------------------------

  // Bank oldest holds line p - 4 and takes line p. Routing moves on to
  // the next line with pixel 0, and the write bank follows a cycle later,
  // after the last write of the line before.
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest     <= 2'd0;
      write_bank <= 2'd0;
    end else begin
      if (fetch_first) begin
        oldest <= oldest + 2'd1;
      end
      write_bank <= oldest;
    end
  end

  // Columns 1920 and 1921 read back the zero coverage of the flush
  // slots, which every line writes at address 960.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    txc_line_bank u_bank (
      .clk           (clk),
      .advance       (advance),
      .scan_en       (scan_en),
      .write_enable  (entry_write && write_bank == 2'(bank)),
      .write_address (write_address),
      .write_data    ({coverage, even_coverage}),
      .read_enable   (read_enable),
      .read_address  (next_column[10:1]),
      .read_data     (read_data[bank])
    );
  end

  always_ff @(posedge stage_clk) begin
    if (fetch_capture) begin
      line_byte <= read_data;
    end
    even_coverage <= coverage;
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
    end else if (entry_first) begin
      write_address <= '0;
    end else if (entry_write) begin
      write_address <= write_address + 10'd1;
    end
  end

  // ----------------------------------------------------------------
  // Route: bank bytes to lines p - 4 to p - 1
  // ----------------------------------------------------------------

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      route_first  <= 1'b0;
      route_write  <= 1'b0;
      route_output <= 1'b0;
      route_last   <= 1'b0;
    end else begin
      route_first  <= fetch_first;
      route_write  <= fetch_write;
      route_output <= fetch_output;
      route_last   <= fetch_last;
    end
  end

  always_ff @(posedge stage_clk) begin
    route_odd <= fetch_odd;
  end

  // The line constants are copied here with pixel 0, two cycles before its
  // first route, so that the route starts from local registers.
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_valid  <= '0;
      rows_output <= 1'b0;
    end else if (window_valid && window_first) begin
      rows_valid  <= line_rows_valid;
      rows_output <= line_output;
    end
  end

  // Lines outside the field read as zero, and so does every line when
  // the keyed line is not output, which makes the whole line transparent.
  assign row_mask = rows_valid & {5{rows_output}};

  for (genvar role = 0; role < 4; role++) begin : g_role
    assign route_byte[role] = line_byte[oldest + 2'(role)];
    assign route_row[role]  = !row_mask[role] ? 4'd0 : route_odd ? route_byte[role][7:4] : route_byte[role][3:0];
  end

  // Inner maximum over lines y - 1 to y + 1, outer over y - 2 to y + 2
  always_ff @(posedge stage_clk) begin
    staged_row     <= route_row[2:0];
    entering_inner <= maximum(maximum(route_row[1], route_row[2]), route_row[3]);
  end

  // ----------------------------------------------------------------
  // Entry: column c joins the window in its cycle 7
  // ----------------------------------------------------------------

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_first     <= 1'b0;
      entry_write     <= 1'b0;
      entering_output <= 1'b0;
      entering_last   <= 1'b0;
    end else begin
      entry_first     <= route_first;
      entry_write     <= route_write;
      entering_output <= route_output;
      entering_last   <= route_last;
    end
  end

  always_ff @(posedge stage_clk) begin
    entering_odd <= route_odd;
  end

  assign current_row       = row_mask[4] ? coverage : 4'd0;
  assign entry_outer       = maximum(entering_inner, maximum(staged_row[0], current_row));
  assign entering_coverage = staged_row[2:0];
  assign entering_style    = style;

  // ----------------------------------------------------------------
  // Held columns
  // ----------------------------------------------------------------

  // Column 0 clears the columns left of it once it is in. The two
  // nearest ones are cleared a cycle ahead, so that they read as zero
  // while it enters: they feed the dilation unregistered.
  always_ff @(posedge stage_clk) begin
    near_store[1] <= route_first ? '0 : staged_row[2:0];
    near_store[2] <= route_first ? '0 : near_store[1];
    near_style[1] <= route_first ? '0 : style;
    near_style[2] <= route_first ? '0 : near_style[1];
    far_style[3]  <= entry_first ? '0 : near_style[2];
    far_style[4]  <= entry_first ? '0 : far_style[3];
    held_inner[1] <= entering_inner;
    held_inner[2] <= entry_first ? '0 : held_inner[1];
    held_inner[3] <= entry_first ? '0 : held_inner[2];
    held_inner[4] <= entry_first ? '0 : held_inner[3];
    held_outer[1] <= entry_outer;
    held_outer[2] <= entry_first ? '0 : held_outer[1];
    held_outer[3] <= entry_first ? '0 : held_outer[2];
  end

  assign held_coverage = near_store;
  assign held_style    = {far_style, near_style};

endmodule
