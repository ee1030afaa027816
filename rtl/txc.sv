// ------------------------------------------------------------------
// txc.sv
// TXC text compositor top level
// ------------------------------------------------------------------

module txc #(
  parameter int DESCRIPTOR_DEPTH = 128
) (
  // clocks and resets
  input  logic        clk_core,
  input  logic        clk_axi,
  input  logic        clk_pix,
  input  logic        rst_core_n,
  input  logic        rst_axi_n,
  input  logic        rst_pix_n,

  // load stream
  input  logic [31:0] ld_data,
  input  logic        ld_valid,
  output logic        ld_ready,

  // AXI4-Lite
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:0]  s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // video strobes
  input  logic        vid_line_strobe,
  input  logic        vid_field_strobe,

  // key and fill
  output logic [9:0]  mix_key,
  output logic [19:0] mix_fill,

  // scan, chains stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  logic core_rst_n;
  logic axi_rst_n;
  logic pix_rst_n;
  logic pix_rst_core_n;
  logic core_rst_pix_n;
  logic line_rst_n;
  logic out_rst_n;

  txc_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  txc_reset_sync u_axi_reset (
    .clk       (clk_axi),
    .rst_n_in  (rst_axi_n),
    .test_mode (test_mode),
    .rst_n_out (axi_rst_n)
  );

  txc_reset_sync u_pix_reset (
    .clk       (clk_pix),
    .rst_n_in  (rst_pix_n),
    .test_mode (test_mode),
    .rst_n_out (pix_rst_n)
  );

  // The other domain's reset is taken through a plain two-flop
  // synchronizer, so it reaches the line and output sides in step with
  // their own clock and never clears part of a domain between two edges.
  logic pix_rst_core_sync_n;
  logic core_rst_pix_sync_n;

  txc_sync u_pix_reset_core (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (rst_pix_n),
    .q     (pix_rst_core_sync_n)
  );

  txc_sync u_core_reset_pix (
    .clk   (clk_pix),
    .rst_n (pix_rst_n),
    .d     (rst_core_n),
    .q     (core_rst_pix_sync_n)
  );

  // Scan controls these resets straight from the ports
  assign pix_rst_core_n = test_mode ? rst_pix_n : pix_rst_core_sync_n;
  assign core_rst_pix_n = test_mode ? rst_core_n : core_rst_pix_sync_n;

  // the line side and the output side clear with either reset
  assign line_rst_n = core_rst_n && pix_rst_core_n;
  assign out_rst_n  = pix_rst_n && core_rst_pix_n;

  // ------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------

  // Chains are stitched by the flow, which connects scan_in and scan_out.
  assign scan_out = 8'd0;

  // ------------------------------------------------------------------
  // Register file
  // ------------------------------------------------------------------

  logic        key_enable;
  logic [1:0]  config_shadow_dx;
  logic [1:0]  config_shadow_dy;
  logic [9:0]  active_lines;
  logic [8:0]  h_offset;
  logic [8:0]  v_offset;
  logic [31:0] config_style_color [16];
  logic        core_ready;
  logic        synced;
  logic        running;
  logic        underrun_flag;
  logic        late_flag;
  logic        line_complete;
  logic [11:0] line_cycles;
  logic [15:0] field_count;

  txc_axi_regs u_axi (
    .clk           (clk_axi),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .key_enable    (key_enable),
    .shadow_dx     (config_shadow_dx),
    .shadow_dy     (config_shadow_dy),
    .active_lines  (active_lines),
    .h_offset      (h_offset),
    .v_offset      (v_offset),
    .style_color   (config_style_color),
    .core_ready    (core_ready),
    .synced        (synced),
    .running       (running),
    .underrun_flag (underrun_flag),
    .late_flag     (late_flag),
    .line_complete (line_complete),
    .line_cycles   (line_cycles),
    .field_count   (field_count)
  );

  // ------------------------------------------------------------------
  // Line sequencing
  // ------------------------------------------------------------------

  logic        advance;
  logic        advance_next;
  logic        line_done;
  logic        line_toggle;
  logic        line_field;
  logic        line_start;
  logic        line_draw;
  logic [4:0]  line_row;
  logic [8:0]  line_h_offset;
  logic        pixel_zero;
  logic        underrun;
  logic [3:0]  line_vphase;
  logic [4:0]  line_rows_valid;
  logic        line_output;
  logic [1:0]  shadow_dx;
  logic [1:0]  shadow_dy;
  logic [31:0] style_color [16];

  // Every unit takes its own copy of the output FIFO's advance register,
  // loaded from the same next value and cleared with it, so that no copy
  // crosses the die in the cycle that uses it. The keep attribute stops
  // synthesis from merging the copies back into one register.
  logic advance_control;
  logic advance_walker;
  logic advance_cache;
  logic advance_align;
  logic advance_resample;
  logic advance_lines;
  logic advance_dilate;
  logic advance_keyer;

  (* keep *)
  always_ff @(posedge clk_core or negedge line_rst_n) begin
    if (!line_rst_n) begin
      advance_control  <= 1'b1;
      advance_walker   <= 1'b1;
      advance_cache    <= 1'b1;
      advance_align    <= 1'b1;
      advance_resample <= 1'b1;
      advance_lines    <= 1'b1;
      advance_dilate   <= 1'b1;
      advance_keyer    <= 1'b1;
    end else begin
      advance_control  <= advance_next;
      advance_walker   <= advance_next;
      advance_cache    <= advance_next;
      advance_align    <= advance_next;
      advance_resample <= advance_next;
      advance_lines    <= advance_next;
      advance_dilate   <= advance_next;
      advance_keyer    <= advance_next;
    end
  end

  txc_control u_control (
    .clk                 (clk_core),
    .core_rst_n          (core_rst_n),
    .line_rst_n          (line_rst_n),
    .advance             (advance_control),
    .line_toggle         (line_toggle),
    .line_field          (line_field),
    .config_key_enable   (key_enable),
    .config_shadow_dx    (config_shadow_dx),
    .config_shadow_dy    (config_shadow_dy),
    .config_active_lines (active_lines),
    .config_h_offset     (h_offset),
    .config_v_offset     (v_offset),
    .config_style_color  (config_style_color),
    .synced              (synced),
    .line_start          (line_start),
    .line_draw           (line_draw),
    .line_row            (line_row),
    .line_h_offset       (line_h_offset),
    .pixel_zero          (pixel_zero),
    .underrun            (underrun),
    .line_done           (line_done),
    .line_vphase         (line_vphase),
    .line_rows_valid     (line_rows_valid),
    .line_output         (line_output),
    .shadow_dx           (shadow_dx),
    .shadow_dy           (shadow_dy),
    .style_color         (style_color),
    .core_ready          (core_ready),
    .running             (running),
    .field_count         (field_count),
    .line_cycles         (line_cycles),
    .line_complete       (line_complete),
    .underrun_flag       (underrun_flag),
    .late_flag           (late_flag)
  );

  // ------------------------------------------------------------------
  // Load stream
  // ------------------------------------------------------------------

  logic [5:0]  glyph_write_enable;
  logic [8:0]  glyph_write_address;
  logic [31:0] glyph_write_data;
  logic        read_enable_current;
  logic        read_enable_next;
  logic        read_select;
  logic [4:0]  read_tile_current;
  logic [4:0]  read_tile_next;
  logic [3:0]  read_half_even;
  logic [3:0]  read_half_odd;
  logic        line_drawing;
  logic        read_current_valid;
  logic        read_next_valid;
  logic [4:0]  read_row;
  logic        walker_idle;
  logic        list_empty;
  logic        list_space_one;
  logic        list_space_two;
  logic        descriptor_valid;
  logic [4:0]  descriptor_tile;
  logic [1:0]  descriptor_style;
  logic        descriptor_eol;
  logic        advance_write_valid;
  logic [4:0]  advance_write_tile;
  logic [8:0]  advance_write_value;

  txc_load u_load (
    .clk                 (clk_core),
    .core_rst_n          (core_rst_n),
    .line_rst_n          (line_rst_n),
    .ld_data             (ld_data),
    .ld_valid            (ld_valid),
    .ld_ready            (ld_ready),
    .glyph_write_enable  (glyph_write_enable),
    .glyph_write_address (glyph_write_address),
    .glyph_write_data    (glyph_write_data),
    .line_drawing        (line_drawing),
    .read_row            (read_row),
    .read_current_valid  (read_current_valid),
    .read_tile_current   (read_tile_current),
    .read_next_valid     (read_next_valid),
    .read_tile_next      (read_tile_next),
    .walker_idle         (walker_idle),
    .list_empty          (list_empty),
    .list_space_one      (list_space_one),
    .list_space_two      (list_space_two),
    .descriptor_valid    (descriptor_valid),
    .descriptor_tile     (descriptor_tile),
    .descriptor_style    (descriptor_style),
    .descriptor_eol      (descriptor_eol),
    .advance_write_valid (advance_write_valid),
    .advance_write_tile  (advance_write_tile),
    .advance_write_value (advance_write_value),
    .synced              (synced)
  );

  // ------------------------------------------------------------------
  // Descriptor list and advance table
  // ------------------------------------------------------------------

  logic       list_pop;
  logic [4:0] head_tile;
  logic [1:0] head_style;
  logic       head_eol;
  logic [4:0] advance_read_tile;
  logic [8:0] advance_read_value;

  txc_descriptors #(
    .DESCRIPTOR_DEPTH (DESCRIPTOR_DEPTH)
  ) u_desc (
    .clk                 (clk_core),
    .core_rst_n          (core_rst_n),
    .line_rst_n          (line_rst_n),
    .descriptor_valid    (descriptor_valid),
    .descriptor_tile     (descriptor_tile),
    .descriptor_style    (descriptor_style),
    .descriptor_eol      (descriptor_eol),
    .list_pop            (list_pop),
    .head_tile           (head_tile),
    .head_style          (head_style),
    .head_eol            (head_eol),
    .list_empty          (list_empty),
    .list_space_one      (list_space_one),
    .list_space_two      (list_space_two),
    .advance_write_valid (advance_write_valid),
    .advance_write_tile  (advance_write_tile),
    .advance_write_value (advance_write_value),
    .advance_read_tile   (advance_read_tile),
    .advance_read_value  (advance_read_value)
  );

  // ------------------------------------------------------------------
  // Glyph walker
  // ------------------------------------------------------------------

  logic       pixel_valid;
  logic       pixel_first;
  logic       pixel_visible;
  logic [1:0] pixel_style;
  logic [8:0] pixel_position;
  logic       row_odd;
  logic       row_last;

  txc_walker u_walker (
    .clk                 (clk_core),
    .line_rst_n          (line_rst_n),
    .advance             (advance_walker),
    .line_start          (line_start),
    .line_draw           (line_draw),
    .line_row            (line_row),
    .line_h_offset       (line_h_offset),
    .list_empty          (list_empty),
    .head_tile           (head_tile),
    .head_style          (head_style),
    .head_eol            (head_eol),
    .list_pop            (list_pop),
    .advance_read_tile   (advance_read_tile),
    .advance_read_value  (advance_read_value),
    .read_enable_current (read_enable_current),
    .read_enable_next    (read_enable_next),
    .read_select         (read_select),
    .read_tile_current   (read_tile_current),
    .read_tile_next      (read_tile_next),
    .read_half_even      (read_half_even),
    .read_half_odd       (read_half_odd),
    .line_drawing        (line_drawing),
    .read_current_valid  (read_current_valid),
    .read_next_valid     (read_next_valid),
    .read_row            (read_row),
    .pixel_valid         (pixel_valid),
    .pixel_first         (pixel_first),
    .pixel_visible       (pixel_visible),
    .pixel_style         (pixel_style),
    .pixel_position      (pixel_position),
    .row_odd             (row_odd),
    .row_last            (row_last),
    .walker_idle         (walker_idle),
    .pixel_zero          (pixel_zero),
    .underrun            (underrun)
  );

  // ------------------------------------------------------------------
  // Glyph cache and aligner
  // ------------------------------------------------------------------

  logic [191:0] bank_data;
  logic         window_valid;
  logic         window_first;
  logic [31:0]  window_samples;
  logic [1:0]   window_style;
  logic [3:0]   read_phase;

  txc_glyph_cache u_cache (
    .clk                 (clk_core),
    .advance             (advance_cache),
    .scan_en             (scan_en),
    .write_enable        (glyph_write_enable),
    .write_address       (glyph_write_address),
    .write_data          (glyph_write_data),
    .read_enable_current (read_enable_current),
    .read_enable_next    (read_enable_next),
    .read_select         (read_select),
    .read_tile_current   (read_tile_current),
    .read_tile_next      (read_tile_next),
    .read_half_even      (read_half_even),
    .read_half_odd       (read_half_odd),
    .row_last            (row_last),
    .bank_data           (bank_data)
  );

  txc_aligner u_align (
    .clk            (clk_core),
    .line_rst_n     (line_rst_n),
    .advance        (advance_align),
    .scan_en        (scan_en),
    .pixel_valid    (pixel_valid),
    .pixel_first    (pixel_first),
    .pixel_visible  (pixel_visible),
    .pixel_style    (pixel_style),
    .pixel_position (pixel_position),
    .row_odd        (row_odd),
    .row_last       (row_last),
    .bank_data      (bank_data),
    .window_valid   (window_valid),
    .window_first   (window_first),
    .window_samples (window_samples),
    .window_style   (window_style),
    .read_phase     (read_phase)
  );

  // ------------------------------------------------------------------
  // Resampler
  // ------------------------------------------------------------------

  logic [3:0] coverage;
  logic [1:0] style;

  txc_resampler u_resample (
    .clk            (clk_core),
    .advance        (advance_resample),
    .scan_en        (scan_en),
    .window_valid   (window_valid),
    .window_first   (window_first),
    .window_samples (window_samples),
    .window_style   (window_style),
    .read_phase     (read_phase),
    .line_vphase    (line_vphase),
    .coverage       (coverage),
    .style          (style)
  );

  // ------------------------------------------------------------------
  // Line store and dilation
  // ------------------------------------------------------------------

  logic [2:0][3:0]      entering_coverage;
  logic [3:0]           entering_inner;
  logic [1:0]           entering_style;
  logic                 entering_output;
  logic                 entering_last;
  logic                 entering_odd;
  logic [2:1][2:0][3:0] held_coverage;
  logic [4:1][3:0]      held_inner;
  logic [3:1][3:0]      held_outer;
  logic [4:1][1:0]      held_style;

  txc_line_store u_lines (
    .clk               (clk_core),
    .rst_n             (line_rst_n),
    .advance           (advance_lines),
    .scan_en           (scan_en),
    .window_valid      (window_valid),
    .window_first      (window_first),
    .coverage          (coverage),
    .style             (style),
    .line_rows_valid   (line_rows_valid),
    .line_output       (line_output),
    .entering_coverage (entering_coverage),
    .entering_inner    (entering_inner),
    .entering_style    (entering_style),
    .entering_output   (entering_output),
    .entering_last     (entering_last),
    .entering_odd      (entering_odd),
    .held_coverage     (held_coverage),
    .held_inner        (held_inner),
    .held_outer        (held_outer),
    .held_style        (held_style)
  );

  // The shadow offsets are copied beside the dilation, since the control
  // unit sits at the far end of the die. They change only at a field
  // strobe, long before the first pixel of the field reaches the window.
  logic [1:0] dilate_shadow_dx;
  logic [1:0] dilate_shadow_dy;

  always_ff @(posedge clk_core or negedge line_rst_n) begin
    if (!line_rst_n) begin
      dilate_shadow_dx <= '0;
      dilate_shadow_dy <= '0;
    end else begin
      dilate_shadow_dx <= shadow_dx;
      dilate_shadow_dy <= shadow_dy;
    end
  end

  logic [3:0] face_coverage;
  logic [1:0] face_style;
  logic [7:0] face_color_alpha;
  logic [3:0] edge_coverage;
  logic [1:0] edge_style;
  logic [7:0] edge_color_alpha;
  logic [3:0] outline_coverage;
  logic [1:0] outline_style;
  logic [7:0] outline_color_alpha;
  logic [3:0] shadow_coverage;
  logic [1:0] shadow_style;
  logic [7:0] shadow_color_alpha;
  logic       pixel_output;
  logic       pixel_last;
  logic       pixel_odd;

  txc_dilate u_dilate (
    .clk                 (clk_core),
    .rst_n               (line_rst_n),
    .advance             (advance_dilate),
    .scan_en             (scan_en),
    .entering_coverage   (entering_coverage),
    .entering_inner      (entering_inner),
    .entering_style      (entering_style),
    .entering_output     (entering_output),
    .entering_last       (entering_last),
    .entering_odd        (entering_odd),
    .held_coverage       (held_coverage),
    .held_inner          (held_inner),
    .held_outer          (held_outer),
    .held_style          (held_style),
    .shadow_dx           (dilate_shadow_dx),
    .shadow_dy           (dilate_shadow_dy),
    .style_color         (style_color),
    .face_coverage       (face_coverage),
    .face_style          (face_style),
    .face_color_alpha    (face_color_alpha),
    .shadow_coverage     (shadow_coverage),
    .shadow_style        (shadow_style),
    .shadow_color_alpha  (shadow_color_alpha),
    .pixel_output        (pixel_output),
    .pixel_last          (pixel_last),
    .pixel_odd           (pixel_odd),
    .edge_coverage       (edge_coverage),
    .edge_style          (edge_style),
    .edge_color_alpha    (edge_color_alpha),
    .outline_coverage    (outline_coverage),
    .outline_style       (outline_style),
    .outline_color_alpha (outline_color_alpha)
  );

  // ------------------------------------------------------------------
  // Keyer and output
  // ------------------------------------------------------------------

  logic        word_valid;
  logic        word_last;
  logic [23:0] word_data;

  txc_keyer u_keyer (
    .clk                 (clk_core),
    .rst_n               (line_rst_n),
    .advance             (advance_keyer),
    .scan_en             (scan_en),
    .face_coverage       (face_coverage),
    .face_style          (face_style),
    .face_color_alpha    (face_color_alpha),
    .shadow_coverage     (shadow_coverage),
    .shadow_style        (shadow_style),
    .shadow_color_alpha  (shadow_color_alpha),
    .pixel_output        (pixel_output),
    .pixel_last          (pixel_last),
    .pixel_odd           (pixel_odd),
    .edge_coverage       (edge_coverage),
    .edge_style          (edge_style),
    .edge_color_alpha    (edge_color_alpha),
    .outline_coverage    (outline_coverage),
    .outline_style       (outline_style),
    .outline_color_alpha (outline_color_alpha),
    .style_color         (style_color),
    .write_valid         (word_valid),
    .write_last          (word_last),
    .write_data          (word_data)
  );

  logic        fifo_read;
  logic        fifo_empty;
  logic [23:0] fifo_data;

  txc_output_fifo u_fifo (
    .clk_core     (clk_core),
    .line_rst_n   (line_rst_n),
    .scan_en      (scan_en),
    .write_valid  (word_valid),
    .write_last   (word_last),
    .write_data   (word_data),
    .advance      (advance),
    .advance_next (advance_next),
    .line_done    (line_done),
    .clk_pix      (clk_pix),
    .out_rst_n    (out_rst_n),
    .read         (fifo_read),
    .empty        (fifo_empty),
    .read_data    (fifo_data)
  );

  txc_pixel_out u_pixel (
    .clk              (clk_pix),
    .rst_n            (out_rst_n),
    .vid_line_strobe  (vid_line_strobe),
    .vid_field_strobe (vid_field_strobe),
    .fifo_empty       (fifo_empty),
    .fifo_data        (fifo_data),
    .fifo_read        (fifo_read),
    .mix_key          (mix_key),
    .mix_fill         (mix_fill),
    .line_toggle      (line_toggle),
    .line_field       (line_field)
  );

endmodule
