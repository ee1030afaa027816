// ------------------------------------------------------------------
// txc_pixel_out.sv
// Strobe capture, fixed key timing and mixer output registers
// ------------------------------------------------------------------

module txc_pixel_out (
  input  logic        clk,
  input  logic        rst_n,

  // video strobes
  input  logic        vid_line_strobe,
  input  logic        vid_field_strobe,

  // output FIFO read side
  input  logic        fifo_empty,
  input  logic [23:0] fifo_data,
  output logic        fifo_read,

  // key and fill
  output logic [9:0]  mix_key,
  output logic [19:0] mix_fill,

  // line event to the core
  output logic        line_toggle,
  output logic        line_field
);

  localparam logic [23:0] TRANSPARENT = {8'd0, 8'd16, 8'd128};

  logic        line_strobe;
  logic        field_strobe;

  logic        delaying;
  logic [5:0]  delay_count;
  logic        outputting;
  logic [10:0] pixels_left;
  logic        line_start;
  logic        load;

  logic [7:0]  key;
  logic [7:0]  luma;
  logic [7:0]  chroma;

  // ----------------------------------------------------------------
  // Strobe capture
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_strobe  <= 1'b0;
      field_strobe <= 1'b0;
      line_toggle  <= 1'b0;
      line_field   <= 1'b0;
    end else begin
      line_strobe  <= vid_line_strobe;
      field_strobe <= vid_field_strobe;
      if (line_strobe) begin
        line_toggle <= !line_toggle;
        line_field  <= field_strobe;
      end
    end
  end

  // ----------------------------------------------------------------
  // Key timing
  // ----------------------------------------------------------------

  // The strobe is sampled at edge E. The count runs from 62 after edge E + 1,
  // so the line starts at edge E + 64 and its last pixel loads at E + 1983.
  assign line_start = delaying && delay_count == 6'd0;
  assign load       = (line_start || outputting) && !fifo_empty;
  assign fifo_read  = load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delaying    <= 1'b0;
      delay_count <= '0;
      outputting  <= 1'b0;
      pixels_left <= '0;
    end else if (line_strobe) begin
      delaying    <= 1'b1;
      delay_count <= 6'd62;
      outputting  <= 1'b0;
    end else if (line_start) begin
      delaying    <= 1'b0;
      outputting  <= !fifo_empty;
      pixels_left <= 11'd1919;
    end else begin
      delay_count <= delay_count - 6'(delaying);
      if (outputting) begin
        pixels_left <= pixels_left - 11'd1;
        outputting  <= pixels_left != 11'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Output registers
  // ----------------------------------------------------------------

  // An empty FIFO at a pixel gives the transparent pixel and no pop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {key, luma, chroma} <= TRANSPARENT;
    end else begin
      {key, luma, chroma} <= load ? fifo_data : TRANSPARENT;
    end
  end

  // Fill samples are 4 * (P + offset), so their two low bits are zero.
  assign mix_key  = {key, key[7:6]};
  assign mix_fill = {luma, 2'b00, chroma, 2'b00};

endmodule
