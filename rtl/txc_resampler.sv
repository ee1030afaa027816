// ------------------------------------------------------------------
// txc_resampler.sv
// Polyphase coverage filter, four horizontal and two vertical taps
// ------------------------------------------------------------------

module txc_resampler (
  input  logic        clk,
  input  logic        advance,
  input  logic        scan_en,

  // sample window from the aligner
  input  logic [31:0] window_samples,
  input  logic [3:0]  window_phase,
  input  logic [1:0]  window_style,

  // line constant
  input  logic [3:0]  line_vphase,

  // resampled pixel
  output logic [3:0]  coverage,
  output logic [1:0]  style
);

  logic               stage_clk;

  logic [2:0]         tap0;
  logic [6:0]         tap1;
  logic [6:0]         tap2;
  logic [2:0]         tap3;

  logic [1:0][10:0]   inner_sum;
  logic [1:0][6:0]    outer_sum;
  logic [1:0]         inner_style;

  logic signed [11:0] row_base;
  logic signed [11:0] row_difference;
  logic [1:0]         blend_style;

  logic signed [15:0] blend_sum;
  logic signed [5:0]  blend_whole;

  txc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // ----------------------------------------------------------------
  // Horizontal taps
  // ----------------------------------------------------------------

  // Taps 0 and 3 are never positive, so they are held as magnitudes and subtracted.
  always_comb begin
    case (window_phase)
      4'd0:    {tap0, tap1, tap2, tap3} = {3'd0, 7'd64, 7'd0,  3'd0};
      4'd1:    {tap0, tap1, tap2, tap3} = {3'd2, 7'd63, 7'd3,  3'd0};
      4'd2:    {tap0, tap1, tap2, tap3} = {3'd3, 7'd62, 7'd6,  3'd1};
      4'd3:    {tap0, tap1, tap2, tap3} = {3'd4, 7'd59, 7'd10, 3'd1};
      4'd4:    {tap0, tap1, tap2, tap3} = {3'd4, 7'd56, 7'd14, 3'd2};
      4'd5:    {tap0, tap1, tap2, tap3} = {3'd5, 7'd51, 7'd20, 3'd2};
      4'd6:    {tap0, tap1, tap2, tap3} = {3'd5, 7'd47, 7'd25, 3'd3};
      4'd7:    {tap0, tap1, tap2, tap3} = {3'd4, 7'd41, 7'd30, 3'd3};
      4'd8:    {tap0, tap1, tap2, tap3} = {3'd4, 7'd36, 7'd36, 3'd4};
      4'd9:    {tap0, tap1, tap2, tap3} = {3'd3, 7'd30, 7'd41, 3'd4};
      4'd10:   {tap0, tap1, tap2, tap3} = {3'd3, 7'd25, 7'd47, 3'd5};
      4'd11:   {tap0, tap1, tap2, tap3} = {3'd2, 7'd20, 7'd51, 3'd5};
      4'd12:   {tap0, tap1, tap2, tap3} = {3'd2, 7'd14, 7'd56, 3'd4};
      4'd13:   {tap0, tap1, tap2, tap3} = {3'd1, 7'd10, 7'd59, 3'd4};
      4'd14:   {tap0, tap1, tap2, tap3} = {3'd1, 7'd6,  7'd62, 3'd3};
      default: {tap0, tap1, tap2, tap3} = {3'd0, 7'd3,  7'd63, 3'd2};
    endcase
  end

  // ----------------------------------------------------------------
  // Stage 1: tap products of both rows
  // ----------------------------------------------------------------

  always_ff @(posedge stage_clk) begin
    for (int row = 0; row < 2; row++) begin
      inner_sum[row] <= 11'(tap1) * 11'(window_samples[16 * row + 4 +: 4])
                      + 11'(tap2) * 11'(window_samples[16 * row + 8 +: 4]);
      outer_sum[row] <= 7'(tap0) * 7'(window_samples[16 * row +: 4])
                      + 7'(tap3) * 7'(window_samples[16 * row + 12 +: 4]);
    end
    inner_style <= window_style;
  end

  // ----------------------------------------------------------------
  // Stage 2: row r with the rounding bias, and the step to row r + 1
  // ----------------------------------------------------------------

  // The bias 32 becomes 512 after the shift by 4 in stage 3.
  always_ff @(posedge stage_clk) begin
    row_base       <= signed'({1'b0, inner_sum[0]}) - signed'(12'(outer_sum[0])) + 12'sd32;
    row_difference <= signed'({1'b0, inner_sum[1]}) - signed'(12'(outer_sum[1]))
                    - signed'({1'b0, inner_sum[0]}) + signed'(12'(outer_sum[0]));
    blend_style    <= inner_style;
  end

  // ----------------------------------------------------------------
  // Stage 3: vertical blend, rounding and clamp
  // ----------------------------------------------------------------

  assign blend_sum   = 16'(row_base) * 16'sd16 + signed'(16'(line_vphase)) * 16'(row_difference);
  assign blend_whole = 6'(blend_sum >>> 10);

  always_ff @(posedge stage_clk) begin
    if (blend_whole[5]) begin
      coverage <= 4'd0;
    end else if (blend_whole[4]) begin
      coverage <= 4'd15;
    end else begin
      coverage <= blend_whole[3:0];
    end
    style <= blend_style;
  end

endmodule
