// ------------------------------------------------------------------
// txc_glyph_cache.sv
// Six glyph banks with their read capture
// ------------------------------------------------------------------

module txc_glyph_cache (
  input  logic        clk,
  input  logic        advance,
  input  logic        scan_en,

  // writes from the load stream
  input  logic [5:0]  write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,

  // reads from the walker
  input  logic        read_enable_current,
  input  logic        read_enable_next,
  input  logic        read_select,
  input  logic [4:0]  read_tile_current,
  input  logic [4:0]  read_tile_next,
  input  logic [3:0]  read_half_even,
  input  logic [3:0]  read_half_odd,
  input  logic        row_last,

  // captured words, bank b in [32b+31:32b]
  output logic [191:0] bank_data
);

  for (genvar bank = 0; bank < 6; bank++) begin : g_bank
    logic        enable_current;
    logic        enable_next;
    logic [3:0]  read_half;
    logic [31:0] read_data;

    // The even banks stay idle when row r is 31, because row r + 1 lies
    // outside the tile and its address would alias row 0, which the write
    // hold does not cover.
    if (bank < 3) begin : g_even
      assign enable_current = read_enable_current && !row_last;
      assign enable_next    = read_enable_next && !row_last;
      assign read_half      = read_half_even;
    end else begin : g_odd
      assign enable_current = read_enable_current;
      assign enable_next    = read_enable_next;
      assign read_half      = read_half_odd;
    end

    assign bank_data[32*bank +: 32] = read_data;

    txc_glyph_bank u_bank (
      .clk                 (clk),
      .advance             (advance),
      .scan_en             (scan_en),
      .write_enable        (write_enable[bank]),
      .write_address       (write_address),
      .write_data          (write_data),
      .read_enable_current (enable_current),
      .read_enable_next    (enable_next),
      .read_select         (read_select),
      .read_tile_current   (read_tile_current),
      .read_tile_next      (read_tile_next),
      .read_half           (read_half),
      .read_data           (read_data)
    );
  end

endmodule
