// ------------------------------------------------------------------
// txc_load.sv
// Load stream parser for tiles, advances and descriptors
// ------------------------------------------------------------------

module txc_load (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        line_rst_n,

  // load stream
  input  logic [31:0] ld_data,
  input  logic        ld_valid,
  output logic        ld_ready,

  // glyph cache writes
  output logic [5:0]  glyph_write_enable,
  output logic [8:0]  glyph_write_address,
  output logic [31:0] glyph_write_data,

  // walker reads
  input  logic        line_drawing,
  input  logic [4:0]  read_row,
  input  logic        read_current_valid,
  input  logic [4:0]  read_tile_current,
  input  logic        read_next_valid,
  input  logic [4:0]  read_tile_next,
  input  logic        walker_idle,

  // descriptor list
  input  logic        list_empty,
  input  logic        list_space_one,
  input  logic        list_space_two,
  output logic        descriptor_valid,
  output logic [4:0]  descriptor_tile,
  output logic [1:0]  descriptor_style,
  output logic        descriptor_eol,

  // advance table
  output logic        advance_write_valid,
  output logic [4:0]  advance_write_tile,
  output logic [8:0]  advance_write_value,

  // field sync
  output logic        synced
);

  localparam logic [3:0] OPCODE_TILE       = 4'h1;
  localparam logic [3:0] OPCODE_ADVANCE    = 4'h2;
  localparam logic [3:0] OPCODE_DESCRIPTOR = 4'h3;

  logic        ready;
  logic        line_ready;
  logic        held_valid;
  logic [31:0] held_word;
  logic        data_phase;
  logic [4:0]  tile_number;
  logic [4:0]  data_row;
  logic [1:0]  data_word;

  // ------------------------------------------------------------------
  // Word in hand
  // ------------------------------------------------------------------

  logic [31:0] word;
  logic        word_valid;
  logic [3:0]  opcode;
  logic        mark;
  logic        is_tile;
  logic        is_advance;
  logic        is_descriptor;

  assign word          = held_valid ? held_word : ld_data;
  assign word_valid    = held_valid || (ld_valid && ready);
  assign opcode        = word[31:28];
  assign mark          = word[27];
  assign is_tile       = !data_phase && (opcode == OPCODE_TILE);
  assign is_advance    = !data_phase && (opcode == OPCODE_ADVANCE);
  assign is_descriptor = !data_phase && (opcode == OPCODE_DESCRIPTOR);

  // ------------------------------------------------------------------
  // Hold conditions
  // ------------------------------------------------------------------

  logic [4:0] read_row_below;
  logic       row_match;
  logic       tile_match;
  logic       glyph_hold;
  logic       drained;
  logic       wait_hold;
  logic       descriptor_drop;
  logic       descriptor_hold;
  logic       hold;
  logic       take;
  logic       take_data;

  // A tile word waits in the write register while the walker reads its
  // tile row, and a data word waits in the parser while the write
  // register is held.
  logic       write_valid;
  logic [4:0] write_tile;
  logic [4:0] write_row;
  logic [2:0] write_bank;
  logic       write_hold;

  assign read_row_below = read_row + 5'd1;
  assign row_match      = (write_row == read_row) || ((write_row == read_row_below) && (read_row != 5'd31));
  assign tile_match     = (read_current_valid && (write_tile == read_tile_current))
                        || (read_next_valid && (write_tile == read_tile_next));
  assign write_hold     = line_drawing && row_match && tile_match;
  assign glyph_hold     = write_valid && write_hold;

  // a marked load waits until the queued lists are drawn
  assign drained   = walker_idle && list_empty && !descriptor_valid;
  assign wait_hold = mark && !drained;

  // descriptors are dropped until the field mark, then wait for list space
  assign descriptor_drop = !synced && !mark;
  assign descriptor_hold = !line_ready || (descriptor_valid ? !list_space_two : !list_space_one);

  always_comb begin
    if (data_phase) begin
      hold = glyph_hold;
    end else if (is_tile || is_advance) begin
      hold = wait_hold;
    end else if (is_descriptor) begin
      hold = !descriptor_drop && descriptor_hold;
    end else begin
      hold = 1'b0;
    end
  end

  assign take      = word_valid && !hold;
  assign take_data = word_valid && !glyph_hold;

  // ------------------------------------------------------------------
  // Handshake and held word
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= word_valid && hold;
    end
  end

  always_ff @(posedge clk) begin
    if (!held_valid) begin
      held_word <= ld_data;
    end
  end

  always_ff @(posedge clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      ready      <= 1'b0;
      line_ready <= 1'b0;
    end else begin
      ready      <= !(word_valid && hold);
      line_ready <= 1'b1;
    end
  end

  assign ld_ready = ready;

  // ------------------------------------------------------------------
  // Tile data
  // ------------------------------------------------------------------

  logic       glyph_write;
  logic [2:0] bank;

  // The row and word counters wrap to zero after the last data word, so a
  // header leaves them alone and only the phase flag waits for its decode.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      data_phase  <= 1'b0;
      tile_number <= '0;
      data_row    <= '0;
      data_word   <= '0;
    end else if (data_phase) begin
      if (take_data) begin
        if (data_word == 2'd2) begin
          data_word <= '0;
          data_row  <= data_row + 1'b1;
          if (data_row == 5'd31) begin
            data_phase <= 1'b0;
          end
        end else begin
          data_word <= data_word + 1'b1;
        end
      end
    end else begin
      tile_number <= word[4:0];
      if (take && is_tile) begin
        data_phase <= 1'b1;
      end
    end
  end

  assign glyph_write = data_phase && take_data;
  assign bank        = data_row[0] ? {1'b0, data_word} + 3'd3 : {1'b0, data_word};

  // Write register beside the load pins: the word, its address and its
  // bank leave a flop before they fan out to the six banks, and the word
  // is written in the cycle after the stream gave it, or later while the
  // walker reads its tile row.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_valid <= 1'b0;
    end else if (glyph_write) begin
      write_valid <= 1'b1;
    end else if (!write_hold) begin
      write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (glyph_write) begin
      write_tile       <= tile_number;
      write_row        <= data_row;
      write_bank       <= bank;
      glyph_write_data <= word;
    end
  end

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      glyph_write_enable[index] = write_valid && !write_hold && (write_bank == 3'(index));
    end
  end

  assign glyph_write_address = {write_tile, write_row[4:1]};

  // ------------------------------------------------------------------
  // Advance table write
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      advance_write_valid <= 1'b0;
    end else begin
      advance_write_valid <= take && is_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (!data_phase) begin
      advance_write_tile  <= word[20:16];
      advance_write_value <= word[8:0];
    end
  end

  // ------------------------------------------------------------------
  // Descriptors and field sync
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      descriptor_valid <= 1'b0;
      synced           <= 1'b0;
    end else begin
      descriptor_valid <= take && is_descriptor && !descriptor_drop;
      if (take && is_descriptor && mark) begin
        synced <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!data_phase) begin
      descriptor_tile  <= word[4:0];
      descriptor_style <= word[6:5];
      descriptor_eol   <= word[8];
    end
  end

endmodule
