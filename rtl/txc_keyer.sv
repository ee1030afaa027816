// ------------------------------------------------------------------
// txc_keyer.sv
// Layer alphas and premultiplied compositing into key and fill
// ------------------------------------------------------------------

module txc_keyer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        scan_en,

  // face and shadow, unregistered in the pixel's cycle 7
  input  logic [3:0]  face_coverage,
  input  logic [1:0]  face_style,
  input  logic [7:0]  face_color_alpha,
  input  logic [3:0]  shadow_coverage,
  input  logic [1:0]  shadow_style,
  input  logic [7:0]  shadow_color_alpha,

  // flags, in cycle 8
  input  logic        pixel_output,
  input  logic        pixel_last,
  input  logic        pixel_odd,

  // edge and outline, unregistered in cycle 9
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

  // The shadow and outline alphas leave their second cycle as the high
  // byte with and without the carry out of the low 16 bits, and that
  // carry, so that the carry tree does not wait for the byte sums. Each
  // user picks with one multiplexer.
  typedef struct packed {
    logic       carry;
    logic [7:0] with_carry;
    logic [7:0] without_carry;
  } alpha_choice;

  logic                stage_clk;
  logic                shadow_chroma_clk;
  logic                outline_chroma_clk;
  logic                edge_chroma_clk;
  logic                face_chroma_clk;

  // Arrays are indexed by the cycle in which a value is present. Rows
  // are carry-save: [0] sum, [1] carry, and [3:2] a second pair.
  logic [15:9]         valid_at;
  logic [15:9]         last_at;
  logic [12:9]         odd_at;

  logic [3:0][24:0]    shadow_alpha_rows;
  logic [1:0]          shadow_style_at [8:8];
  alpha_choice         shadow_alpha_choice;
  logic [7:0]          shadow_alpha;
  alpha_choice         shadow_chroma_alpha;
  logic [8:0]          shadow_luma;
  logic [7:0]          shadow_chroma;
  logic [1:0]          shadow_style_before;
  logic [1:0][24:0]    shadow_luma_rows;
  logic [1:0][24:0]    shadow_chroma_rows;

  logic [3:0][24:0]    outline_alpha_rows;
  logic [1:0]          outline_style_at [10:10];
  alpha_choice         outline_alpha;
  alpha_choice         outline_weight;
  alpha_choice         outline_chroma_alpha;
  logic [8:0]          outline_luma;
  logic [7:0]          outline_chroma;
  logic [1:0]          outline_style_before;
  logic [1:0][24:0]    outline_luma_term_rows;
  logic [1:0][24:0]    outline_chroma_term_rows;

  logic [3:0]          edge_coverage_at [10:10];
  logic [7:0]          edge_color_alpha_at [10:10];
  logic [1:0]          edge_style_at [10:11];
  logic [1:0][24:0]    edge_alpha_rows;
  logic [7:0]          edge_alpha [12:13];
  logic [13:12][7:0]   edge_chroma_alpha;
  logic [8:0]          edge_luma;
  logic [7:0]          edge_chroma;
  logic [1:0]          edge_style_before;
  logic [1:0][24:0]    edge_luma_term_rows;
  logic [1:0][24:0]    edge_chroma_term_rows;
  logic [8:0]          edge_luma_term;
  logic [8:0]          edge_chroma_term;

  logic [3:0]          face_coverage_at [8:11];
  logic [7:0]          face_color_alpha_at [8:11];
  logic [1:0]          face_style_at [8:12];
  logic [1:0][24:0]    face_alpha_rows;
  logic [7:0]          face_alpha [13:15];
  logic [15:13][7:0]   face_chroma_alpha;
  logic [8:0]          face_luma;
  logic [7:0]          face_chroma;
  logic [1:0]          face_style_before;
  logic [1:0][24:0]    face_luma_term_rows;
  logic [1:0][24:0]    face_chroma_term_rows;
  logic [8:0]          face_luma_term;
  logic [8:0]          face_chroma_term;

  logic [8:0]          key_after_shadow;
  logic [8:0]          luma_after_shadow;
  logic [8:0]          chroma_after_shadow;
  logic [1:0][24:0]    outline_key_rows;
  logic [1:0][24:0]    outline_luma_rows;
  logic [1:0][24:0]    outline_chroma_rows;
  logic [8:0]          key_after_outline;
  logic [8:0]          luma_after_outline;
  logic [8:0]          chroma_after_outline;
  logic [1:0][24:0]    edge_key_rows;
  logic [1:0][24:0]    edge_luma_rows;
  logic [1:0][24:0]    edge_chroma_rows;
  logic [8:0]          key_after_edge;
  logic [8:0]          luma_after_edge;
  logic [8:0]          chroma_after_edge;
  logic [1:0][24:0]    face_key_rows;
  logic [1:0][24:0]    face_luma_rows;
  logic [1:0][24:0]    face_chroma_rows;

  alpha_choice         shadow_alpha_next;
  alpha_choice         outline_alpha_next;
  logic [7:0]          edge_alpha_next;
  logic [7:0]          face_alpha_next;
  logic [7:0]          final_key;
  logic [7:0]          final_luma;
  logic [7:0]          final_chroma;

  // ----------------------------------------------------------------
  // Arithmetic
  // ----------------------------------------------------------------

  // Three rows into a sum row and a carry row
  function automatic logic [1:0][24:0] compress(input logic [24:0] first, input logic [24:0] second, input logic [24:0] third);
    logic [1:0][24:0] rows;
    rows[0] = first ^ second ^ third;
    rows[1] = ((first & second) | (first & third) | (second & third)) << 1;
    return rows;
  endfunction

  // m(weight, value) + offset is bits 24:16 of 257 * weight * value +
  // 0x8080 + (offset << 16). The rows of 257 * weight are picked by the
  // bits of value, and the sign row is inverted with its carry in at bit 0.
  // The constants fill unused row bits: offset above row 0, and 0x80 as
  // 0x7f below row 7 plus one in row 2. 0x8000 has no free bit.
  function automatic logic [8:0][24:0] picked_rows(input logic [7:0] weight, input logic [8:0] value, input logic [8:0] offset);
    logic [15:0]      repeated;
    logic [8:0][24:0] row;
    repeated = {weight, weight};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      row[bit_index] = value[bit_index] ? 25'(repeated) << bit_index : 25'd0;
    end
    row[8]        = {value[8], ~repeated & {16{value[8]}}, {8{value[8]}}};
    row[0][24:16] = offset;
    row[1][0]     = value[8];
    row[2][0]     = 1'b1;
    row[7][6:0]   = 7'h7f;
    return row;
  endfunction

  // a = m(A, 17 * coverage), and 17 * coverage is the coverage nibble
  // twice. With no sign row, 0x8000 takes its place.
  function automatic logic [8:0][24:0] alpha_rows(input logic [7:0] color_alpha, input logic [3:0] coverage);
    logic [8:0][24:0] row;
    row    = picked_rows(color_alpha, {1'b0, coverage, coverage}, 9'd0);
    row[8] = 25'h0008000;
    return row;
  endfunction

  // Nine rows to four in two levels of full adders
  function automatic logic [3:0][24:0] partial_rows(input logic [8:0][24:0] row);
    logic [1:0][24:0] first;
    logic [1:0][24:0] second;
    logic [1:0][24:0] third;
    logic [1:0][24:0] fourth;
    logic [1:0][24:0] fifth;
    first  = compress(row[0], row[1], row[2]);
    second = compress(row[3], row[4], row[5]);
    third  = compress(row[6], row[7], row[8]);
    fourth = compress(first[0], first[1], second[0]);
    fifth  = compress(second[1], third[0], third[1]);
    return {fifth, fourth};
  endfunction

  // Four rows to two in two more levels
  function automatic logic [1:0][24:0] finish_rows(input logic [3:0][24:0] partial);
    logic [1:0][24:0] sixth;
    sixth = compress(partial[0], partial[1], partial[2]);
    return compress(sixth[0], sixth[1], partial[3]);
  endfunction

  // 0x8000 joins a product last, where a full adder with a constant input
  // is one gate.
  function automatic logic [1:0][24:0] product_rows(input logic [7:0] weight, input logic [8:0] value, input logic [8:0] offset);
    logic [1:0][24:0] rows;
    rows = finish_rows(partial_rows(picked_rows(weight, value, offset)));
    return compress(rows[0], rows[1], 25'h0008000);
  endfunction

  // Two-operand sum with a carry in, by a Kogge-Stone carry tree. The
  // tree gives every bit its group generate and propagate from bit 0, so
  // a late carry in joins in the last gate before each sum bit.
  function automatic logic [24:0] prefix_sum(input logic [24:0] first, input logic [24:0] second, input logic carry_in);
    logic [24:0] carry_generate;
    logic [24:0] carry_propagate;
    logic [24:0] next_generate;
    logic [24:0] next_propagate;
    logic [23:0] carry_out;
    carry_generate  = first & second;
    carry_propagate = first ^ second;
    for (int distance = 1; distance < 25; distance = distance * 2) begin
      next_generate  = carry_generate;
      next_propagate = carry_propagate;
      for (int bit_index = distance; bit_index < 25; bit_index++) begin
        next_generate[bit_index]  = carry_generate[bit_index] | (carry_propagate[bit_index] & carry_generate[bit_index - distance]);
        next_propagate[bit_index] = carry_propagate[bit_index] & carry_propagate[bit_index - distance];
      end
      carry_generate  = next_generate;
      carry_propagate = next_propagate;
    end
    carry_out = carry_generate[23:0] | (carry_propagate[23:0] & {24{carry_in}});
    return first ^ second ^ {carry_out, carry_in};
  endfunction

  // Carry out of the low 16 bits of a pair
  function automatic logic low_carry(input logic [1:0][24:0] rows);
    logic [24:0] total;
    total = prefix_sum(25'(rows[0][15:0]), 25'(rows[1][15:0]), 1'b0);
    return 1'(total >> 16);
  endfunction

  // Bits 24:16 of the pair's sum
  function automatic logic [8:0] resolve(input logic [1:0][24:0] rows);
    logic [24:0] total;
    total = prefix_sum(rows[0], rows[1], 1'b0);
    return 9'(total >> 16);
  endfunction

  // The same with a value added. The carry out of the low bits enters
  // the high sum as its carry in.
  function automatic logic [8:0] resolve_plus(input logic [1:0][24:0] rows, input logic [8:0] extra);
    logic [1:0][24:0] merged;
    merged = compress(25'(rows[0][24:16]), 25'(rows[1][24:16]), 25'(extra));
    return 9'(prefix_sum(merged[0], merged[1], low_carry(rows)));
  endfunction

  // Two products added. Their high parts meet in two full adder levels
  // while the low carries form. Bit 0 of the carry row is empty, so one
  // full adder takes bit 0 and both carries, and its carry enters the
  // sum of bits 8:1 last.
  function automatic logic [8:0] resolve_pair(input logic [1:0][24:0] first, input logic [1:0][24:0] second);
    logic [1:0][24:0] partial;
    logic [1:0][24:0] merged;
    logic [1:0][24:0] lowest;
    logic [7:0]       upper;
    partial = compress(25'(first[0][24:16]), 25'(first[1][24:16]), 25'(second[0][24:16]));
    merged  = compress(partial[0], partial[1], 25'(second[1][24:16]));
    lowest  = compress(25'(merged[0][0]), 25'(low_carry(first)), 25'(low_carry(second)));
    upper   = 8'(prefix_sum(25'(merged[0][8:1]), 25'(merged[1][8:1]), lowest[1][1]));
    return {upper, lowest[0][0]};
  endfunction

  // Alpha from its four rows in flight: two more levels of full adders,
  // then the carry out of bits 15:0 beside both sums of bits 23:16
  function automatic alpha_choice alpha_value(input logic [3:0][24:0] partial);
    alpha_choice      result;
    logic [1:0][24:0] rows;
    logic [24:0]      low;
    logic [7:0]       without_carry;
    logic [7:0]       with_carry;
    rows                 = finish_rows(partial);
    low                  = prefix_sum(25'(rows[0][15:0]), 25'(rows[1][15:0]), 1'b0);
    without_carry        = 8'(prefix_sum(25'(rows[0][23:16]), 25'(rows[1][23:16]), 1'b0));
    with_carry           = 8'(prefix_sum(25'(rows[0][23:16]), 25'(rows[1][23:16]), 1'b1));
    result.carry         = 1'(low >> 16);
    result.with_carry    = with_carry;
    result.without_carry = without_carry;
    return result;
  endfunction

  function automatic logic [7:0] chosen(input alpha_choice alpha);
    return alpha.carry ? alpha.with_carry : alpha.without_carry;
  endfunction

  // The complement swaps the candidates and inverts the carry, which
  // keeps its carry in a flop of its own.
  function automatic alpha_choice complement(input alpha_choice alpha);
    return {~alpha.carry, ~alpha.without_carry, ~alpha.with_carry};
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

  // The chroma path of an odd pixel works on the pixel before. Each
  // chroma alpha therefore loads on even pixels only, and an odd pixel
  // finds the alpha of the pixel before still in place.
  txc_clock_gate u_shadow_chroma_gate (
    .clk         (clk),
    .enable      (advance && !pixel_odd),
    .test_enable (scan_en),
    .gated_clk   (shadow_chroma_clk)
  );

  txc_clock_gate u_outline_chroma_gate (
    .clk         (clk),
    .enable      (advance && !odd_at[10]),
    .test_enable (scan_en),
    .gated_clk   (outline_chroma_clk)
  );

  txc_clock_gate u_edge_chroma_gate (
    .clk         (clk),
    .enable      (advance && !odd_at[11]),
    .test_enable (scan_en),
    .gated_clk   (edge_chroma_clk)
  );

  txc_clock_gate u_face_chroma_gate (
    .clk         (clk),
    .enable      (advance && !odd_at[12]),
    .test_enable (scan_en),
    .gated_clk   (face_chroma_clk)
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
    odd_at <= {odd_at[11:9], pixel_odd};
  end

  // ----------------------------------------------------------------
  // Cycles 7 and 8: shadow alpha and colors
  // ----------------------------------------------------------------

  // The alpha product starts behind the dilation in cycle 7.
  always_ff @(posedge stage_clk) begin
    shadow_alpha_rows  <= partial_rows(alpha_rows(shadow_color_alpha, shadow_coverage));
    shadow_style_at[8] <= shadow_style;
  end

  assign shadow_alpha_next = alpha_value(shadow_alpha_rows);

  always_ff @(posedge stage_clk) begin
    shadow_alpha_choice <= shadow_alpha_next;
    shadow_luma         <= luma_color(style_color[{shadow_style_at[8], SHADOW}][23:16]);
    shadow_chroma       <= chroma_color(pixel_odd, style_color[{shadow_style_at[8], SHADOW}][15:8], style_color[{shadow_style_before, SHADOW}][7:0]);
    shadow_style_before <= shadow_style_at[8];
  end

  always_ff @(posedge shadow_chroma_clk) begin
    shadow_chroma_alpha <= shadow_alpha_next;
  end

  // ----------------------------------------------------------------
  // Cycles 9 and 10: premultiplied shadow colors
  // ----------------------------------------------------------------

  // Over an empty key the shadow gives K = a and P = m(a, color).
  always_ff @(posedge stage_clk) begin
    shadow_luma_rows    <= product_rows(chosen(shadow_alpha_choice), shadow_luma, 9'd0);
    shadow_chroma_rows  <= product_rows(chosen(shadow_chroma_alpha), {shadow_chroma[7], shadow_chroma}, 9'd0);
    shadow_alpha        <= chosen(shadow_alpha_choice);
    key_after_shadow    <= {1'b0, shadow_alpha};
    luma_after_shadow   <= resolve(shadow_luma_rows);
    chroma_after_shadow <= resolve(shadow_chroma_rows);
  end

  // ----------------------------------------------------------------
  // Cycles 9 and 10: outline alpha and colors
  // ----------------------------------------------------------------

  // The alpha product starts behind the dilation in cycle 9.
  always_ff @(posedge stage_clk) begin
    outline_alpha_rows   <= partial_rows(alpha_rows(outline_color_alpha, outline_coverage));
    outline_style_at[10] <= outline_style;
  end

  assign outline_alpha_next = alpha_value(outline_alpha_rows);

  always_ff @(posedge stage_clk) begin
    outline_alpha        <= outline_alpha_next;
    outline_weight       <= complement(outline_alpha_next);
    outline_luma         <= luma_color(style_color[{outline_style_at[10], OUTLINE}][23:16]);
    outline_chroma       <= chroma_color(odd_at[10], style_color[{outline_style_at[10], OUTLINE}][15:8], style_color[{outline_style_before, OUTLINE}][7:0]);
    outline_style_before <= outline_style_at[10];
  end

  always_ff @(posedge outline_chroma_clk) begin
    outline_chroma_alpha <= outline_alpha_next;
  end

  // ----------------------------------------------------------------
  // Cycles 11 and 12: outline over shadow
  // ----------------------------------------------------------------

  // The outline alpha rides in the key rows. Its complement has a
  // register of its own, so that each drives fewer rows.
  always_ff @(posedge stage_clk) begin
    outline_key_rows         <= product_rows(chosen(outline_weight), key_after_shadow, {1'b0, chosen(outline_alpha)});
    outline_luma_rows        <= product_rows(chosen(outline_weight), luma_after_shadow, 9'd0);
    outline_chroma_rows      <= product_rows(~chosen(outline_chroma_alpha), chroma_after_shadow, 9'd0);
    outline_luma_term_rows   <= product_rows(chosen(outline_alpha), outline_luma, 9'd0);
    outline_chroma_term_rows <= product_rows(chosen(outline_chroma_alpha), {outline_chroma[7], outline_chroma}, 9'd0);
  end

  always_ff @(posedge stage_clk) begin
    key_after_outline    <= resolve(outline_key_rows);
    luma_after_outline   <= resolve_pair(outline_luma_rows, outline_luma_term_rows);
    chroma_after_outline <= resolve_pair(outline_chroma_rows, outline_chroma_term_rows);
  end

  // ----------------------------------------------------------------
  // Cycles 9 to 13: edge alpha, colors and premultiplied colors
  // ----------------------------------------------------------------

  always_ff @(posedge stage_clk) begin
    edge_coverage_at[10]    <= edge_coverage;
    edge_color_alpha_at[10] <= edge_color_alpha;
    edge_style_at[10]       <= edge_style;
    edge_style_at[11]       <= edge_style_at[10];
  end

  assign edge_alpha_next = 8'(resolve(edge_alpha_rows));

  always_ff @(posedge stage_clk) begin
    edge_alpha_rows       <= finish_rows(partial_rows(alpha_rows(edge_color_alpha_at[10], edge_coverage_at[10])));
    edge_alpha[12]        <= edge_alpha_next;
    edge_alpha[13]        <= edge_alpha[12];
    edge_chroma_alpha[13] <= edge_chroma_alpha[12];
    edge_luma             <= luma_color(style_color[{edge_style_at[11], EDGE}][23:16]);
    edge_chroma           <= chroma_color(odd_at[11], style_color[{edge_style_at[11], EDGE}][15:8], style_color[{edge_style_before, EDGE}][7:0]);
    edge_style_before     <= edge_style_at[11];
    edge_luma_term_rows   <= product_rows(edge_alpha[12], edge_luma, 9'd0);
    edge_chroma_term_rows <= product_rows(edge_chroma_alpha[12], {edge_chroma[7], edge_chroma}, 9'd0);
    edge_luma_term        <= resolve(edge_luma_term_rows);
    edge_chroma_term      <= resolve(edge_chroma_term_rows);
  end

  always_ff @(posedge edge_chroma_clk) begin
    edge_chroma_alpha[12] <= edge_alpha_next;
  end

  // ----------------------------------------------------------------
  // Cycles 13 and 14: edge over outline
  // ----------------------------------------------------------------

  // The edge alpha rides in the key rows. The edge colors join when the
  // rows are resolved.
  always_ff @(posedge stage_clk) begin
    edge_key_rows     <= product_rows(~edge_alpha[13], key_after_outline, {1'b0, edge_alpha[13]});
    edge_luma_rows    <= product_rows(~edge_alpha[13], luma_after_outline, 9'd0);
    edge_chroma_rows  <= product_rows(~edge_chroma_alpha[13], chroma_after_outline, 9'd0);
    key_after_edge    <= resolve(edge_key_rows);
    luma_after_edge   <= resolve_plus(edge_luma_rows, edge_luma_term);
    chroma_after_edge <= resolve_plus(edge_chroma_rows, edge_chroma_term);
  end

  // ----------------------------------------------------------------
  // Cycles 7 to 14: face alpha, colors and premultiplied colors
  // ----------------------------------------------------------------

  // The face is only needed last, so its coverage waits here. Its terms
  // carry the output offsets 16 and 128.
  always_ff @(posedge stage_clk) begin
    face_coverage_at[8]    <= face_coverage;
    face_color_alpha_at[8] <= face_color_alpha;
    face_style_at[8]       <= face_style;
    for (int cycle = 8; cycle < 11; cycle++) begin
      face_coverage_at[cycle + 1]    <= face_coverage_at[cycle];
      face_color_alpha_at[cycle + 1] <= face_color_alpha_at[cycle];
    end
    for (int cycle = 8; cycle < 12; cycle++) begin
      face_style_at[cycle + 1] <= face_style_at[cycle];
    end
  end

  assign face_alpha_next = 8'(resolve(face_alpha_rows));

  always_ff @(posedge stage_clk) begin
    face_alpha_rows       <= finish_rows(partial_rows(alpha_rows(face_color_alpha_at[11], face_coverage_at[11])));
    face_alpha[13]        <= face_alpha_next;
    face_luma             <= luma_color(style_color[{face_style_at[12], FACE}][23:16]);
    face_chroma           <= chroma_color(odd_at[12], style_color[{face_style_at[12], FACE}][15:8], style_color[{face_style_before, FACE}][7:0]);
    face_style_before     <= face_style_at[12];
    face_luma_term_rows   <= product_rows(face_alpha[13], face_luma, 9'd16);
    face_chroma_term_rows <= product_rows(face_chroma_alpha[13], {face_chroma[7], face_chroma}, 9'd128);
    face_luma_term        <= resolve(face_luma_term_rows);
    face_chroma_term      <= resolve(face_chroma_term_rows);
    face_alpha[14]        <= face_alpha[13];
    face_alpha[15]        <= face_alpha[14];
    face_chroma_alpha[14] <= face_chroma_alpha[13];
    face_chroma_alpha[15] <= face_chroma_alpha[14];
  end

  always_ff @(posedge face_chroma_clk) begin
    face_chroma_alpha[13] <= face_alpha_next;
  end

  // ----------------------------------------------------------------
  // Cycles 15 and 16: face over edge, resolved into the FIFO
  // ----------------------------------------------------------------

  // The face alpha and colors ride in the rows.
  always_ff @(posedge stage_clk) begin
    face_key_rows    <= product_rows(~face_alpha[15], key_after_edge, {1'b0, face_alpha[15]});
    face_luma_rows   <= product_rows(~face_alpha[15], luma_after_edge, face_luma_term);
    face_chroma_rows <= product_rows(~face_chroma_alpha[15], chroma_after_edge, face_chroma_term);
  end

  // Every result of the last layer lies in 0 to 255.
  assign final_key    = 8'(resolve(face_key_rows));
  assign final_luma   = 8'(resolve(face_luma_rows));
  assign final_chroma = 8'(resolve(face_chroma_rows));
  assign write_data   = {final_key, final_luma, final_chroma};

endmodule
