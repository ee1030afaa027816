// ------------------------------------------------------------------
// txc_keyer.sv
// Layer alphas and premultiplied compositing into key and fill
// ------------------------------------------------------------------

module txc_keyer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        scan_en,

  // face and shadow, in the pixel's cycle 8
  input  logic [3:0]  face_coverage,
  input  logic [1:0]  face_style,
  input  logic [7:0]  face_color_alpha,
  input  logic [3:0]  shadow_coverage,
  input  logic [1:0]  shadow_style,
  input  logic [7:0]  shadow_color_alpha,
  input  logic        pixel_output,
  input  logic        pixel_last,
  input  logic        pixel_odd,

  // edge and outline, in cycle 10
  input  logic [3:0]  edge_coverage,
  input  logic [1:0]  edge_style,
  input  logic [7:0]  edge_color_alpha,
  input  logic [3:0]  outline_coverage,
  input  logic [1:0]  outline_style,
  input  logic [7:0]  outline_color_alpha,

  // line constant
  input  logic [31:0] style_color [16],

  // FIFO write in cycle 16: K, PY + 16 and PB + 128, or on odd pixels PR + 128 of the pixel before
  output logic        write_valid,
  output logic        write_last,
  output logic [23:0] write_data
);

  localparam logic [1:0] FACE    = 2'd0;
  localparam logic [1:0] EDGE    = 2'd1;
  localparam logic [1:0] OUTLINE = 2'd2;
  localparam logic [1:0] SHADOW  = 2'd3;

  logic         stage_clk;

  // Arrays are indexed by the cycle in which a value is present
  logic [15:9]  valid_at;
  logic [15:9]  last_at;
  logic [13:9]  odd_at;

  logic [7:0]   shadow_alpha [9:10];
  logic [7:0]   shadow_chroma_alpha;
  logic [8:0]   shadow_luma;
  logic [7:0]   shadow_chroma;
  logic [1:0]   shadow_style_before;
  logic [12:0]  shadow_luma_term_part;
  logic [12:0]  shadow_chroma_term_part;

  logic [3:0]   face_coverage_at [9:13];
  logic [1:0]   face_style_at [9:13];
  logic [7:0]   face_color_alpha_at [9:13];
  logic [7:0]   face_alpha [14:16];
  logic [7:0]   face_chroma_alpha [14:15];
  logic [8:0]   face_luma;
  logic [7:0]   face_chroma;
  logic [1:0]   face_style_before;
  logic [12:0]  face_luma_term_part;
  logic [12:0]  face_chroma_term_part;
  logic [8:0]   face_luma_term;
  logic [8:0]   face_chroma_term;

  logic [7:0]   outline_alpha [11:12];
  logic [7:0]   outline_chroma_alpha;
  logic [8:0]   outline_luma;
  logic [7:0]   outline_chroma;
  logic [1:0]   outline_style_before;
  logic [12:0]  outline_luma_term_part;
  logic [12:0]  outline_chroma_term_part;

  logic [7:0]   edge_alpha [11:14];
  logic [7:0]   edge_chroma_alpha [11:13];
  logic [8:0]   edge_luma;
  logic [7:0]   edge_chroma;
  logic [1:0]   edge_style_before;
  logic [12:0]  edge_luma_term_part;
  logic [12:0]  edge_chroma_term_part;
  logic [8:0]   edge_luma_term [13:14];
  logic [8:0]   edge_chroma_term [13:14];

  logic [8:0]   key_after_shadow;
  logic [8:0]   luma_after_shadow;
  logic [8:0]   chroma_after_shadow;
  logic [12:0]  outline_key_part;
  logic [12:0]  outline_luma_part;
  logic [12:0]  outline_chroma_part;
  logic [8:0]   key_after_outline;
  logic [8:0]   luma_after_outline;
  logic [8:0]   chroma_after_outline;
  logic [12:0]  edge_key_part;
  logic [12:0]  edge_luma_part;
  logic [12:0]  edge_chroma_part;
  logic [8:0]   key_after_edge;
  logic [8:0]   luma_after_edge;
  logic [8:0]   chroma_after_edge;
  logic [12:0]  face_key_part;
  logic [12:0]  face_luma_part;
  logic [12:0]  face_chroma_part;

  logic [7:0]   shadow_alpha_next;
  logic [7:0]   face_alpha_next;
  logic [7:0]   outline_alpha_next;
  logic [7:0]   edge_alpha_next;
  logic [7:0]   final_key;
  logic [7:0]   final_luma;
  logic [7:0]   final_chroma;

  // a = m(A, 17 * coverage). With m(a, b) = (257 * a * b + 0x8080) >> 16,
  // 257 * 17 * coverage is four copies of the coverage nibble.
  function automatic logic [7:0] layer_alpha(input logic [7:0] color_alpha, input logic [3:0] coverage);
    logic [23:0] sum;
    sum = 24'({4{coverage}}) * 24'(color_alpha) + 24'h8080;
    return 8'(sum >> 16);
  endfunction

  // m(weight, value) + offset in two parts. The rows of 257 * weight picked
  // by the bits of value, the sign bit's row inverted, are split at bit 16:
  // high parts summed modulo 512, low parts reduced to their carry count.
  // The carry in of the inverted row rides on the rounding constant.
  function automatic logic [12:0] product_part(input logic [7:0] weight, input logic [8:0] value, input logic [8:0] offset);
    logic [24:0] row;
    logic [19:0] low;
    logic [8:0]  high;
    low  = 20'h08081;
    high = offset;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      row = value[bit_index] ? 25'({weight, weight}) << bit_index : 25'd0;
      if (bit_index == 8) begin
        row = ~row;
      end
      low  = low + 20'(row[15:0]);
      high = high + row[24:16];
    end
    return {high, low[19:16]};
  endfunction

  function automatic logic [8:0] resolve(input logic [12:0] part);
    return part[12:4] + 9'(part[3:0]);
  endfunction

  // Color offsets. Chroma is Cb of the pixel, or on odd pixels Cr of the pixel before.
  function automatic logic [8:0] luma_color(input logic [7:0] luma);
    return {1'b0, luma} - 9'd16;
  endfunction

  function automatic logic [7:0] chroma_color(input logic odd, input logic [7:0] blue, input logic [7:0] red_before);
    logic [7:0] value;
    value = odd ? red_before : blue;
    return {~value[7], value[6:0]};
  endfunction

  txc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // ----------------------------------------------------------------
  // Pixel flags
  // ----------------------------------------------------------------

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_at    <= '0;
      last_at     <= '0;
      write_valid <= 1'b0;
      write_last  <= 1'b0;
    end else begin
      valid_at    <= {valid_at[14:9], pixel_output};
      last_at     <= {last_at[14:9], pixel_last};
      write_valid <= valid_at[15];
      write_last  <= last_at[15];
    end
  end

  always_ff @(posedge stage_clk) begin
    odd_at <= {odd_at[12:9], pixel_odd};
  end

  // ----------------------------------------------------------------
  // Cycle 8: shadow alpha and colors
  // ----------------------------------------------------------------

  // The chroma path of an odd pixel works on the pixel before, whose
  // alpha is still in the register being loaded.
  assign shadow_alpha_next = layer_alpha(shadow_color_alpha, shadow_coverage);

  always_ff @(posedge stage_clk) begin
    shadow_alpha[9]     <= shadow_alpha_next;
    shadow_chroma_alpha <= pixel_odd ? shadow_alpha[9] : shadow_alpha_next;
    shadow_luma         <= luma_color(style_color[{shadow_style, SHADOW}][23:16]);
    shadow_chroma       <= chroma_color(pixel_odd, style_color[{shadow_style, SHADOW}][15:8], style_color[{shadow_style_before, SHADOW}][7:0]);
    shadow_style_before <= shadow_style;
  end

  // ----------------------------------------------------------------
  // Cycles 9 and 10: premultiplied shadow colors
  // ----------------------------------------------------------------

  // Over an empty key the shadow gives K = a and P = m(a, color).
  always_ff @(posedge stage_clk) begin
    shadow_luma_term_part   <= product_part(shadow_alpha[9], shadow_luma, 9'd0);
    shadow_chroma_term_part <= product_part(shadow_chroma_alpha, {shadow_chroma[7], shadow_chroma}, 9'd0);
    shadow_alpha[10]   <= shadow_alpha[9];
    key_after_shadow         <= {1'b0, shadow_alpha[10]};
    luma_after_shadow        <= resolve(shadow_luma_term_part);
    chroma_after_shadow      <= resolve(shadow_chroma_term_part);
  end

  // The face is only needed last, so its coverage waits here.
  always_ff @(posedge stage_clk) begin
    face_coverage_at[9]    <= face_coverage;
    face_style_at[9]       <= face_style;
    face_color_alpha_at[9] <= face_color_alpha;
    for (int cycle = 9; cycle < 13; cycle++) begin
      face_coverage_at[cycle + 1]    <= face_coverage_at[cycle];
      face_style_at[cycle + 1]       <= face_style_at[cycle];
      face_color_alpha_at[cycle + 1] <= face_color_alpha_at[cycle];
    end
  end

  // ----------------------------------------------------------------
  // Cycle 10: outline and edge alphas and colors
  // ----------------------------------------------------------------

  assign outline_alpha_next = layer_alpha(outline_color_alpha, outline_coverage);
  assign edge_alpha_next    = layer_alpha(edge_color_alpha, edge_coverage);

  always_ff @(posedge stage_clk) begin
    outline_alpha[11]     <= outline_alpha_next;
    outline_chroma_alpha  <= odd_at[10] ? outline_alpha[11] : outline_alpha_next;
    outline_luma          <= luma_color(style_color[{outline_style, OUTLINE}][23:16]);
    outline_chroma        <= chroma_color(odd_at[10], style_color[{outline_style, OUTLINE}][15:8], style_color[{outline_style_before, OUTLINE}][7:0]);
    outline_style_before  <= outline_style;
    edge_alpha[11]        <= edge_alpha_next;
    edge_chroma_alpha[11] <= odd_at[10] ? edge_alpha[11] : edge_alpha_next;
    edge_luma             <= luma_color(style_color[{edge_style, EDGE}][23:16]);
    edge_chroma           <= chroma_color(odd_at[10], style_color[{edge_style, EDGE}][15:8], style_color[{edge_style_before, EDGE}][7:0]);
    edge_style_before     <= edge_style;
  end

  always_ff @(posedge stage_clk) begin
    outline_alpha[12] <= outline_alpha[11];
    for (int cycle = 11; cycle < 14; cycle++) begin
      edge_alpha[cycle + 1] <= edge_alpha[cycle];
    end
    for (int cycle = 11; cycle < 13; cycle++) begin
      edge_chroma_alpha[cycle + 1] <= edge_chroma_alpha[cycle];
    end
    edge_luma_term[14]   <= edge_luma_term[13];
    edge_chroma_term[14] <= edge_chroma_term[13];
  end

  // ----------------------------------------------------------------
  // Cycles 11 and 12: outline over shadow
  // ----------------------------------------------------------------

  always_ff @(posedge stage_clk) begin
    outline_key_part        <= product_part(~outline_alpha[11], key_after_shadow, 9'd0);
    outline_luma_part       <= product_part(~outline_alpha[11], luma_after_shadow, 9'd0);
    outline_chroma_part     <= product_part(~outline_chroma_alpha, chroma_after_shadow, 9'd0);
    outline_luma_term_part   <= product_part(outline_alpha[11], outline_luma, 9'd0);
    outline_chroma_term_part <= product_part(outline_chroma_alpha, {outline_chroma[7], outline_chroma}, 9'd0);
    edge_luma_term_part      <= product_part(edge_alpha[11], edge_luma, 9'd0);
    edge_chroma_term_part    <= product_part(edge_chroma_alpha[11], {edge_chroma[7], edge_chroma}, 9'd0);
  end

  always_ff @(posedge stage_clk) begin
    key_after_outline           <= resolve(outline_key_part) + {1'b0, outline_alpha[12]};
    luma_after_outline          <= resolve(outline_luma_part) + resolve(outline_luma_term_part);
    chroma_after_outline        <= resolve(outline_chroma_part) + resolve(outline_chroma_term_part);
    edge_luma_term[13]   <= resolve(edge_luma_term_part);
    edge_chroma_term[13] <= resolve(edge_chroma_term_part);
  end

  // ----------------------------------------------------------------
  // Cycles 13 to 15: face alpha, colors and premultiplied colors
  // ----------------------------------------------------------------

  // The face terms carry the output offsets 16 and 128.
  assign face_alpha_next = layer_alpha(face_color_alpha_at[13], face_coverage_at[13]);

  always_ff @(posedge stage_clk) begin
    face_alpha[14]        <= face_alpha_next;
    face_chroma_alpha[14] <= odd_at[13] ? face_alpha[14] : face_alpha_next;
    face_luma             <= luma_color(style_color[{face_style_at[13], FACE}][23:16]);
    face_chroma           <= chroma_color(odd_at[13], style_color[{face_style_at[13], FACE}][15:8], style_color[{face_style_before, FACE}][7:0]);
    face_style_before     <= face_style_at[13];
    face_luma_term_part        <= product_part(face_alpha[14], face_luma, 9'd16);
    face_chroma_term_part      <= product_part(face_chroma_alpha[14], {face_chroma[7], face_chroma}, 9'd128);
    face_luma_term        <= resolve(face_luma_term_part);
    face_chroma_term      <= resolve(face_chroma_term_part);
    face_alpha[15]        <= face_alpha[14];
    face_alpha[16]        <= face_alpha[15];
    face_chroma_alpha[15] <= face_chroma_alpha[14];
  end

  // ----------------------------------------------------------------
  // Cycles 13 and 14: edge
  // ----------------------------------------------------------------

  always_ff @(posedge stage_clk) begin
    edge_key_part    <= product_part(~edge_alpha[13], key_after_outline, 9'd0);
    edge_luma_part   <= product_part(~edge_alpha[13], luma_after_outline, 9'd0);
    edge_chroma_part <= product_part(~edge_chroma_alpha[13], chroma_after_outline, 9'd0);
    key_after_edge      <= resolve(edge_key_part) + {1'b0, edge_alpha[14]};
    luma_after_edge     <= resolve(edge_luma_part) + edge_luma_term[14];
    chroma_after_edge   <= resolve(edge_chroma_part) + edge_chroma_term[14];
  end

  // ----------------------------------------------------------------
  // Cycles 15 and 16: face, resolved into the FIFO
  // ----------------------------------------------------------------

  always_ff @(posedge stage_clk) begin
    face_key_part    <= product_part(~face_alpha[15], key_after_edge, 9'd0);
    face_luma_part   <= product_part(~face_alpha[15], luma_after_edge, 9'd0);
    face_chroma_part <= product_part(~face_chroma_alpha[15], chroma_after_edge, 9'd0);
  end

  // Every result of the last layer lies in 0 to 255.
  assign final_key        = 8'(resolve(face_key_part)) + face_alpha[16];
  assign final_luma   = 8'(resolve(face_luma_part) + face_luma_term);
  assign final_chroma = 8'(resolve(face_chroma_part) + face_chroma_term);
  assign write_data      = {final_key, final_luma, final_chroma};

endmodule
