// ------------------------------------------------------------------
// txc_resampler.sv
// Polyphase coverage filter, four horizontal and two vertical taps
// ------------------------------------------------------------------

module txc_resampler (
  input  logic        clk,
  input  logic        advance,
  input  logic        scan_en,

  // sample window from the aligner
  input  logic        window_valid,
  input  logic        window_first,
  input  logic [31:0] window_samples,
  input  logic [1:0]  window_style,
  input  logic [3:0]  read_phase,

  // line constant
  input  logic [3:0]  line_vphase,

  // resampled pixel
  output logic [3:0]  coverage,
  output logic [1:0]  style
);

  logic               stage_clk;

  logic [2:0]         phase_tap0;
  logic [6:0]         phase_tap1;
  logic [6:0]         phase_tap2;
  logic [2:0]         phase_tap3;

  logic [2:0]         tap0;
  logic [6:0]         tap1;
  logic [6:0]         tap2;
  logic [2:0]         tap3;

  logic [1:0][10:0]   inner_sum;
  logic [1:0][6:0]    outer_sum;
  logic [1:0]         inner_style;

  logic [3:0]         blend_phase;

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

  // Taps 0 and 3 are never positive, so they are held as magnitudes and
  // subtracted. The phase is decoded in the aligner cycle and its taps are
  // registered beside the window, so that the products start from flops.
  always_comb begin
    case (read_phase)
      4'd0:    {phase_tap0, phase_tap1, phase_tap2, phase_tap3} = {3'd0, 7'd64, 7'd0,  3'd0};
      4'd1:    {phase_tap0, phase_tap1, phase_tap2, phase_tap3} = {3'd2, 7'd63, 7'd3,  3'd0};
      4'd2:    {phase_tap0, phase_tap1, phase_tap2, phase_tap3} = {3'd3, 7'd62, 7'd6,  3'd1};
      4'd3:    {phase_tap0, phase_tap1, phase_tap2, phase_tap3} = {3'd4, 7'd59, 7'd10, 3'd1};
      4'd4:    {phase_tap0, phase_tap1, phase_tap2, phase_tap3} = {3'd4, 7'd56, 7'd14, 3'd2};
      4'd5:    {phase_tap0, phase_tap1, phase_tap2, phase_tap3} = {3'd5, 7'd51, 7'd20, 3'd2};
      4'd6:    {phase_tap0, phase_tap1, phase_tap2, phase_tap3} = {3'd5, 7'd47, 7'd25, 3'd3};
      4'd7:    {phase_tap0, phase_tap1, phase_tap2, phase_tap3} = {3'd4, 7'd41, 7'd30, 3'd3};
      4'd8:    {phase_tap0, phase_tap1, phase_tap2, phase_tap3} = {3'd4, 7'd36, 7'd36, 3'd4};
      4'd9:    {phase_tap0, phase_tap1, phase_tap2, phase_tap3} = {3'd3, 7'd30, 7'd41, 3'd4};
      4'd10:   {phase_tap0, phase_tap1, phase_tap2, phase_tap3} = {3'd3, 7'd25, 7'd47, 3'd5};
      4'd11:   {phase_tap0, phase_tap1, phase_tap2, phase_tap3} = {3'd2, 7'd20, 7'd51, 3'd5};
      4'd12:   {phase_tap0, phase_tap1, phase_tap2, phase_tap3} = {3'd2, 7'd14, 7'd56, 3'd4};
      4'd13:   {phase_tap0, phase_tap1, phase_tap2, phase_tap3} = {3'd1, 7'd10, 7'd59, 3'd4};
      4'd14:   {phase_tap0, phase_tap1, phase_tap2, phase_tap3} = {3'd1, 7'd6,  7'd62, 3'd3};
      default: {phase_tap0, phase_tap1, phase_tap2, phase_tap3} = {3'd0, 7'd3,  7'd63, 3'd2};
    endcase
  end

  always_ff @(posedge stage_clk) begin
    tap0 <= phase_tap0;
    tap1 <= phase_tap1;
    tap2 <= phase_tap2;
    tap3 <= phase_tap3;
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

  // The vertical phase is copied here with pixel 0 of each line, so that
  // the blend starts from a local register and not from the control unit.
  always_ff @(posedge stage_clk) begin
    if (window_valid && window_first) begin
      blend_phase <= line_vphase;
    end
  end

  assign blend_sum   = 16'(row_base) * 16'sd16 + signed'(16'(blend_phase)) * 16'(row_difference);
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
