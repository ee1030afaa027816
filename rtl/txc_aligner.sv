// ------------------------------------------------------------------
// txc_aligner.sv
// Bank select and four by two sample window
// ------------------------------------------------------------------

module txc_aligner (
  input  logic         clk,
  input  logic         line_rst_n,
  input  logic         advance,
  input  logic         scan_en,

  // pixel slot from the walker
  input  logic         pixel_valid,
  input  logic         pixel_first,
  input  logic         pixel_visible,
  input  logic [1:0]   pixel_style,
  input  logic [8:0]   pixel_position,
  input  logic         row_odd,
  input  logic         row_last,

  // captured bank words
  input  logic [191:0] bank_data,

  // window
  output logic         window_valid,
  output logic         window_first,
  output logic [31:0]  window_samples,
  output logic [1:0]   window_style,

  // phase of the slot being aligned, for the resampler's tap registers
  output logic [3:0]   read_phase
);

  logic align_clk;

  txc_clock_gate u_align_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  // ------------------------------------------------------------------
  // Slot beside the bank read
  // ------------------------------------------------------------------

  logic       read_valid;
  logic       read_first;
  logic       read_visible;
  logic [1:0] read_style;
  logic [8:0] read_position;

  always_ff @(posedge align_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      read_valid   <= 1'b0;
      read_first   <= 1'b0;
      read_visible <= 1'b0;
    end else begin
      read_valid   <= pixel_valid;
      read_first   <= pixel_first;
      read_visible <= pixel_visible;
    end
  end

  always_ff @(posedge align_clk) begin
    read_style    <= pixel_style;
    read_position <= pixel_position;
  end

  // ------------------------------------------------------------------
  // Row select and column shift
  // ------------------------------------------------------------------

  logic [95:0]  upper_row;
  logic [95:0]  lower_row;
  logic [143:0] upper_padded;
  logic [143:0] lower_padded;
  logic [4:0]   column;
  logic [15:0]  upper_window;
  logic [15:0]  lower_window;

  assign upper_row = row_odd ? bank_data[191:96] : bank_data[95:0];
  assign lower_row = row_last ? 96'd0 : (row_odd ? bank_data[95:0] : bank_data[191:96]);

  // sample i of the padded row is column i - 1, zero outside the tile
  assign upper_padded = {44'd0, upper_row, 4'd0};
  assign lower_padded = {44'd0, lower_row, 4'd0};

  assign column       = read_position[8:4];
  assign read_phase   = read_position[3:0];
  assign upper_window = upper_padded[4*column +: 16];
  assign lower_window = lower_padded[4*column +: 16];

  // ------------------------------------------------------------------
  // Window registers
  // ------------------------------------------------------------------

  always_ff @(posedge align_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      window_valid <= 1'b0;
      window_first <= 1'b0;
    end else begin
      window_valid <= read_valid;
      window_first <= read_first;
    end
  end

  always_ff @(posedge align_clk) begin
    window_samples <= read_visible ? {lower_window, upper_window} : 32'd0;
    window_style   <= read_visible ? read_style : 2'd0;
  end

endmodule
