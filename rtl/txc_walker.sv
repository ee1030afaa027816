// ------------------------------------------------------------------
// txc_walker.sv
// Glyph walker position recurrence and bank addresses
// ------------------------------------------------------------------

module txc_walker (
  input  logic       clk,
  input  logic       line_rst_n,
  input  logic       advance,

  // line control
  input  logic       line_start,
  input  logic       line_draw,
  input  logic [4:0] line_row,
  input  logic [8:0] line_h_offset,

  // descriptor list
  input  logic       list_empty,
  input  logic [4:0] head_tile,
  input  logic [1:0] head_style,
  input  logic       head_eol,
  output logic       list_pop,
  output logic [4:0] advance_read_tile,
  input  logic [8:0] advance_read_value,

  // glyph bank reads
  output logic       read_enable_current,
  output logic       read_enable_next,
  output logic       read_select,
  output logic [4:0] read_tile_current,
  output logic [4:0] read_tile_next,
  output logic [3:0] read_half_even,
  output logic [3:0] read_half_odd,

  // glyphs in use, for the tile write hold
  output logic       line_drawing,
  output logic       read_current_valid,
  output logic       read_next_valid,
  output logic [4:0] read_row,

  // pixel slot at the end of the walker cycle
  output logic       pixel_valid,
  output logic       pixel_first,
  output logic       pixel_visible,
  output logic [1:0] pixel_style,
  output logic [8:0] pixel_position,
  output logic       row_odd,
  output logic       row_last,

  // status
  output logic       walker_idle,
  output logic       pixel_zero,
  output logic       underrun
);

  localparam logic [10:0] LAST_SLOT  = 11'd1921;
  localparam logic [10:0] LAST_PIXEL = 11'd1919;

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    PRIME  = 2'd1,
    ACTIVE = 2'd2
  } phase_t;

  phase_t      phase;
  logic        prime_done;
  logic [10:0] pixel_count;
  logic        flushing;
  logic        drawing;
  logic        walking;

  // glyph walk state
  logic [9:0]  remaining;
  logic [8:0]  position;
  logic        current_visible;
  logic [4:0]  current_tile;
  logic [1:0]  current_style;

  // prefetched glyphs: next, second and the fetched list head
  logic        next_valid;
  logic        next_eol;
  logic [4:0]  next_tile;
  logic [1:0]  next_style;
  logic [8:0]  next_extra;
  logic        second_valid;
  logic        second_eol;
  logic [4:0]  second_tile;
  logic [1:0]  second_style;
  logic [8:0]  second_extra;
  logic        fetch_valid;
  logic        fetch_discard;
  logic        fetch_eol;
  logic [4:0]  fetch_tile;
  logic [1:0]  fetch_style;

  logic        eol_fetched;
  logic [10:0] discard_count;
  logic        discard_pending;

  // ------------------------------------------------------------------
  // Step controls
  // ------------------------------------------------------------------

  logic step;
  logic walk_step;
  logic glyph_end;
  logic next_glyph;
  logic line_end;

  assign step       = advance && (phase == ACTIVE);
  assign walk_step  = step && walking && !flushing;
  assign line_end   = step && (pixel_count == LAST_SLOT);
  assign next_glyph = next_valid && !next_eol;

  // The remaining distance is the advance less the position less 17, so
  // its sign is already the glyph-end compare of the coming step and the
  // compare stays off the bank address path.
  assign glyph_end = remaining[9];

  // ------------------------------------------------------------------
  // Line phase
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      phase       <= IDLE;
      prime_done  <= 1'b0;
      pixel_count <= '0;
      flushing    <= 1'b0;
      drawing     <= 1'b0;
    end else if (line_start) begin
      phase       <= PRIME;
      prime_done  <= 1'b0;
      pixel_count <= '0;
      flushing    <= 1'b0;
      drawing     <= line_draw;
    end else if (phase == PRIME) begin
      // Pixel 0 waits two cycles, so that a list already waiting at the
      // line start reaches the next-glyph slot of the prefetch chain.
      prime_done <= 1'b1;
      if (prime_done) begin
        phase <= ACTIVE;
      end
    end else if (step) begin
      pixel_count <= pixel_count + 1'b1;
      if (pixel_count == LAST_PIXEL) begin
        flushing <= 1'b1;
      end
      if (line_end) begin
        phase   <= IDLE;
        drawing <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Glyph walk
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      remaining       <= '0;
      walking         <= 1'b0;
      current_visible <= 1'b0;
    end else if (line_start) begin
      remaining       <= {1'b1, ~line_h_offset};
      walking         <= line_draw && !discard_pending;
      current_visible <= 1'b0;
    end else if (walk_step) begin
      if (!glyph_end) begin
        remaining <= remaining - 10'd16;
      end else if (next_glyph) begin
        remaining       <= remaining + {1'b0, next_extra};
        current_visible <= 1'b1;
      end else begin
        walking         <= 1'b0;
        current_visible <= 1'b0;
      end
    end else if (step) begin
      current_visible <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_step) begin
      if (glyph_end) begin
        position      <= ~remaining[8:0];
        current_tile  <= next_tile;
        current_style <= next_style;
      end else begin
        position <= position + 9'd16;
      end
    end
  end

  // An underrun adds the line's own list to the discards at once, so that
  // its late entries are removed during the rest of the line instead of
  // filling the list. The chain then fetches nothing until the line ends.
  logic start_underrun;
  logic walk_underrun;
  logic underran;

  assign start_underrun = line_start && line_draw && discard_pending;
  assign walk_underrun  = walk_step && glyph_end && !next_valid;
  assign underrun       = start_underrun || walk_underrun;

  always_ff @(posedge clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      underran <= 1'b0;
    end else if (underrun) begin
      underran <= 1'b1;
    end else if (line_end) begin
      underran <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Prefetch chain
  // ------------------------------------------------------------------

  logic take_next;
  logic load_next;
  logic load_second;
  logic load_fetch;
  logic fetch_allowed;
  logic fetch_pop;
  logic discard_last;
  logic discard_pop;
  logic discard_add;
  logic discard_remove;
  logic flush_chain;

  assign take_next     = walk_step && glyph_end;
  assign load_next     = take_next || !next_valid;
  assign load_second   = load_next || !second_valid;
  assign load_fetch    = load_second || !fetch_valid || fetch_discard;
  assign flush_chain   = (line_end && drawing && !underran) || walk_underrun;
  assign fetch_allowed = !discard_pending && !eol_fetched && !flush_chain && !underran;
  assign fetch_pop     = load_fetch && fetch_allowed && !list_empty;
  assign list_pop      = fetch_pop || discard_pop;

  // Discarded entries pass through the fetch slot, so that the count
  // update sees a registered EOL flag rather than the list read mux.
  assign discard_remove = fetch_valid && fetch_discard && fetch_eol;
  assign discard_last   = discard_remove && (discard_count == 11'd1);
  assign discard_pop    = discard_pending && !discard_last && !list_empty;
  assign discard_add    = (flush_chain && !eol_fetched) || start_underrun;

  assign advance_read_tile = fetch_tile;

  // valid flags
  always_ff @(posedge clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      next_valid    <= 1'b0;
      second_valid  <= 1'b0;
      fetch_valid   <= 1'b0;
      fetch_discard <= 1'b0;
      eol_fetched   <= 1'b0;
    end else if (flush_chain) begin
      next_valid    <= 1'b0;
      second_valid  <= 1'b0;
      fetch_valid   <= discard_pop;
      fetch_discard <= discard_pop;
      eol_fetched   <= 1'b0;
    end else begin
      if (load_next) begin
        next_valid <= second_valid;
      end
      if (load_second) begin
        second_valid <= fetch_valid && !fetch_discard;
      end
      if (load_fetch) begin
        fetch_valid   <= fetch_pop || discard_pop;
        fetch_discard <= discard_pop;
      end
      if (fetch_pop && head_eol) begin
        eol_fetched <= 1'b1;
      end
    end
  end

  // glyph fields, advance looked up on the way to the second slot
  always_ff @(posedge clk) begin
    if (load_next) begin
      next_eol   <= second_eol;
      next_tile  <= second_tile;
      next_style <= second_style;
      next_extra <= second_extra;
    end
    if (load_second) begin
      second_eol   <= fetch_eol;
      second_tile  <= fetch_tile;
      second_style <= fetch_style;
      second_extra <= {advance_read_value[8:4] - 5'd1, advance_read_value[3:0]};
    end
    if (load_fetch) begin
      fetch_eol   <= head_eol;
      fetch_tile  <= head_tile;
      fetch_style <= head_style;
    end
  end

  // ------------------------------------------------------------------
  // Discard count
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      discard_count   <= '0;
      discard_pending <= 1'b0;
    end else if (discard_add && !discard_remove) begin
      discard_pending <= 1'b1;
      if (discard_count != '1) begin
        discard_count <= discard_count + 1'b1;
      end
    end else if (discard_remove && !discard_add) begin
      discard_count   <= discard_count - 1'b1;
      discard_pending <= (discard_count != 11'd1);
    end
  end

  // ------------------------------------------------------------------
  // Bank read rows
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      read_half_even <= '0;
      read_half_odd  <= '0;
      read_row       <= '0;
      row_odd        <= 1'b0;
      row_last       <= 1'b0;
    end else if (line_start) begin
      read_half_even <= line_row[4:1] + {3'd0, line_row[0]};
      read_half_odd  <= line_row[4:1];
      read_row       <= line_row;
      row_odd        <= line_row[0];
      row_last       <= &line_row;
    end
  end

  // reads only for pixels that show a glyph
  logic read_active;

  assign read_active         = drawing && walking && !flushing && (phase == ACTIVE);
  assign read_enable_current = read_active && current_visible;
  assign read_enable_next    = read_active && next_glyph;
  assign read_select         = glyph_end;
  assign line_drawing        = drawing;
  assign read_tile_current  = current_tile;
  assign read_tile_next     = next_tile;
  assign read_current_valid = current_visible;
  assign read_next_valid    = next_glyph;

  // ------------------------------------------------------------------
  // Pixel slot
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      pixel_valid <= 1'b0;
      pixel_first <= 1'b0;
    end else if (advance) begin
      pixel_valid <= (phase == ACTIVE);
      pixel_first <= (phase == ACTIVE) && (pixel_count == '0);
    end
  end

  assign pixel_visible  = current_visible;
  assign pixel_style    = current_style;
  assign pixel_position = position;

  // ------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------

  assign walker_idle = !drawing && !next_valid && !second_valid && !fetch_valid;
  assign pixel_zero  = step && (pixel_count == '0);

endmodule
