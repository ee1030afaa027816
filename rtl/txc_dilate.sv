// ------------------------------------------------------------------
// txc_dilate.sv
// Face, edge, outline and shadow coverage with winning styles
// ------------------------------------------------------------------

module txc_dilate (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 advance,
  input  logic                 scan_en,

  // column c entering the window
  input  logic [2:0][3:0]      entering_coverage,
  input  logic [3:0]           entering_inner,
  input  logic [1:0]           entering_style,
  input  logic                 entering_output,
  input  logic                 entering_last,
  input  logic                 entering_odd,

  // columns c - 1 to c - 4 held in the window
  input  logic [2:1][2:0][3:0] held_coverage,
  input  logic [4:1][3:0]      held_inner,
  input  logic [3:1][3:0]      held_outer,
  input  logic [4:1][1:0]      held_style,

  // line constants
  input  logic [1:0]           shadow_dx,
  input  logic [1:0]           shadow_dy,
  input  logic [31:0]          style_color [16],

  // face and shadow of pixel c, unregistered
  output logic [3:0]           face_coverage,
  output logic [1:0]           face_style,
  output logic [7:0]           face_color_alpha,
  output logic [3:0]           shadow_coverage,
  output logic [1:0]           shadow_style,
  output logic [7:0]           shadow_color_alpha,

  // flags of pixel c, registered
  output logic                 pixel_output,
  output logic                 pixel_last,
  output logic                 pixel_odd,

  // edge and outline of pixel c - 2, unregistered
  output logic [3:0]           edge_coverage,
  output logic [1:0]           edge_style,
  output logic [7:0]           edge_color_alpha,
  output logic [3:0]           outline_coverage,
  output logic [1:0]           outline_style,
  output logic [7:0]           outline_color_alpha
);

  localparam logic [1:0] FACE    = 2'd0;
  localparam logic [1:0] EDGE    = 2'd1;
  localparam logic [1:0] OUTLINE = 2'd2;
  localparam logic [1:0] SHADOW  = 2'd3;

  logic             stage_clk;

  logic [13:0]      shadow_column;
  logic [1:0]       shadow_row;

  logic [4:0][13:0] edge_candidate;
  logic [4:0][13:0] outline_candidate;

  // Candidates are {coverage, style, color alpha} in order of preference. One
  // wins when it reaches every later candidate and exceeds every earlier one,
  // so all comparisons run side by side.
  function automatic logic [13:0] strongest(input logic [69:0] candidate);
    logic [4:0]  wins;
    logic [13:0] winner;
    for (int first = 0; first < 5; first++) begin
      wins[first] = 1'b1;
      for (int other = 0; other < 5; other++) begin
        if (other > first) begin
          wins[first] = wins[first] && candidate[14 * first + 10 +: 4] >= candidate[14 * other + 10 +: 4];
        end
        if (other < first) begin
          wins[first] = wins[first] && candidate[14 * first + 10 +: 4] > candidate[14 * other + 10 +: 4];
        end
      end
    end
    winner = '0;
    for (int first = 0; first < 5; first++) begin
      winner = winner | ({14{wins[first]}} & candidate[14 * first +: 14]);
    end
    return winner;
  endfunction

  txc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // ----------------------------------------------------------------
  // Face and shadow, when column c enters
  // ----------------------------------------------------------------

  // The layers leave unregistered, so that the keyer can start the
  // shadow and outline alpha products in this cycle.

  // Shadow column c - dx as {coverage of lines y - 2 to y, style}. Offsets of 3 act as 2.
  always_comb begin
    case (shadow_dx)
      2'd0:    shadow_column = {entering_coverage, entering_style};
      2'd1:    shadow_column = {held_coverage[1], held_style[1]};
      default: shadow_column = {held_coverage[2], held_style[2]};
    endcase
    case (shadow_dy)
      2'd0:    shadow_row = 2'd2;
      2'd1:    shadow_row = 2'd1;
      default: shadow_row = 2'd0;
    endcase
  end

  assign face_coverage      = entering_coverage[2];
  assign face_style         = entering_style;
  assign face_color_alpha   = style_color[{entering_style, FACE}][31:24];
  assign shadow_coverage    = shadow_column[4 * shadow_row + 2 +: 4];
  assign shadow_style       = shadow_column[1:0];
  assign shadow_color_alpha = style_color[{shadow_column[1:0], SHADOW}][31:24];

  // ----------------------------------------------------------------
  // Pixel flags
  // ----------------------------------------------------------------

  always_ff @(posedge stage_clk) begin
    pixel_odd <= entering_odd;
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_output <= 1'b0;
      pixel_last   <= 1'b0;
    end else begin
      pixel_output <= entering_output;
      pixel_last   <= entering_last;
    end
  end

  // ----------------------------------------------------------------
  // Edge and outline of pixel c - 2, columns c - 4 to c
  // ----------------------------------------------------------------

  // Preference dx = 0, -1, +1, -2, +2. The edge pads with two empty candidates.
  assign edge_candidate[0] = {held_inner[2], held_style[2], style_color[{held_style[2], EDGE}][31:24]};
  assign edge_candidate[1] = {held_inner[3], held_style[3], style_color[{held_style[3], EDGE}][31:24]};
  assign edge_candidate[2] = {held_inner[1], held_style[1], style_color[{held_style[1], EDGE}][31:24]};
  assign edge_candidate[3] = '0;
  assign edge_candidate[4] = '0;

  assign outline_candidate[0] = {held_outer[2], held_style[2], style_color[{held_style[2], OUTLINE}][31:24]};
  assign outline_candidate[1] = {held_outer[3], held_style[3], style_color[{held_style[3], OUTLINE}][31:24]};
  assign outline_candidate[2] = {held_outer[1], held_style[1], style_color[{held_style[1], OUTLINE}][31:24]};
  assign outline_candidate[3] = {held_inner[4], held_style[4], style_color[{held_style[4], OUTLINE}][31:24]};
  assign outline_candidate[4] = {entering_inner, entering_style, style_color[{entering_style, OUTLINE}][31:24]};

  assign {edge_coverage, edge_style, edge_color_alpha}          = strongest(edge_candidate);
  assign {outline_coverage, outline_style, outline_color_alpha} = strongest(outline_candidate);

endmodule
