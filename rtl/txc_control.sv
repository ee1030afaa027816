// ------------------------------------------------------------------
// txc_control.sv
// Field and line sequencing, shadow registers and status
// ------------------------------------------------------------------

module txc_control (
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              line_rst_n,
  input  logic              advance,

  // line strobe crossing from the pixel side
  input  logic              line_toggle,
  input  logic              line_field,

  // configuration registers
  input  logic              config_key_enable,
  input  logic [1:0]        config_shadow_dx,
  input  logic [1:0]        config_shadow_dy,
  input  logic [9:0]        config_active_lines,
  input  logic [8:0]        config_h_offset,
  input  logic [8:0]        config_v_offset,
  input  logic [31:0]       config_style_color [16],

  // field sync from the load stream
  input  logic              synced,

  // walker
  output logic              line_start,
  output logic              line_draw,
  output logic [4:0]        line_row,
  output logic [8:0]        line_h_offset,
  input  logic              pixel_zero,
  input  logic              underrun,

  // per-line constants of the back end
  input  logic              line_done,
  output logic [3:0]        line_vphase,
  output logic [4:0]        line_rows_valid,
  output logic              line_output,
  output logic [1:0]        shadow_dx,
  output logic [1:0]        shadow_dy,
  output logic [31:0]       style_color [16],

  // status
  output logic              core_ready,
  output logic              running,
  output logic [15:0]       field_count,
  output logic [11:0]       line_cycles,
  output logic              line_complete,
  output logic              underrun_flag,
  output logic              late_flag
);

  // ------------------------------------------------------------------
  // Line strobe crossing
  // ------------------------------------------------------------------

  logic toggle_synced;
  logic field_synced;
  logic armed;
  logic toggle_seen;
  logic strobe_pending;

  txc_sync u_toggle_sync (
    .clk   (clk),
    .rst_n (line_rst_n),
    .d     (line_toggle),
    .q     (toggle_synced)
  );

  txc_sync u_field_sync (
    .clk   (clk),
    .rst_n (line_rst_n),
    .d     (line_field),
    .q     (field_synced)
  );

  // The detector loads the synchronized level in its first cycle after a
  // reset, so that a toggle left over from before the reset is no event.
  always_ff @(posedge clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      armed          <= 1'b0;
      toggle_seen    <= 1'b0;
      strobe_pending <= 1'b0;
    end else begin
      armed          <= 1'b1;
      toggle_seen    <= toggle_synced;
      strobe_pending <= armed && (toggle_synced != toggle_seen);
    end
  end

  // The field flag changes with the toggle and may settle one cycle later,
  // so it is read one cycle after the toggle edge.
  logic busy;
  logic accept;
  logic field_start;
  logic line_next;
  logic late;

  assign accept      = strobe_pending && !busy;
  assign field_start = accept && field_synced;
  assign line_next   = accept && !field_synced && running;
  assign late        = strobe_pending && busy;

  // ------------------------------------------------------------------
  // Field and line sequencing
  // ------------------------------------------------------------------

  logic              field_drawn;
  logic [10:0]       period;
  logic              begin_line;
  logic              shadow_key_enable;
  logic [9:0]        shadow_active_lines;
  logic [8:0]        shadow_h_offset;
  logic [8:0]        shadow_v_offset;

  always_ff @(posedge clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      running     <= 1'b0;
      field_drawn <= 1'b0;
      period      <= '0;
      begin_line  <= 1'b0;
      busy        <= 1'b0;
    end else begin
      begin_line <= field_start || line_next;
      if (field_start) begin
        running     <= 1'b1;
        field_drawn <= synced;
        period      <= '0;
        busy        <= 1'b1;
      end else if (line_next) begin
        busy <= 1'b1;
        if (period != '1) begin
          period <= period + 1'b1;
        end
      end else if (line_done) begin
        busy <= 1'b0;
      end
    end
  end

  // shadow copy at the field strobe
  always_ff @(posedge clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      shadow_key_enable   <= 1'b0;
      shadow_dx           <= '0;
      shadow_dy           <= '0;
      shadow_active_lines <= '0;
      shadow_h_offset     <= '0;
      shadow_v_offset     <= '0;
      for (int index = 0; index < 16; index++) begin
        style_color[index] <= '0;
      end
    end else if (field_start) begin
      shadow_key_enable   <= config_key_enable;
      shadow_dx           <= (config_shadow_dx == 2'd3) ? 2'd2 : config_shadow_dx;
      shadow_dy           <= (config_shadow_dy == 2'd3) ? 2'd2 : config_shadow_dy;
      shadow_active_lines <= config_active_lines;
      shadow_h_offset     <= config_h_offset;
      shadow_v_offset     <= config_v_offset;
      for (int index = 0; index < 16; index++) begin
        style_color[index] <= config_style_color[index];
      end
    end
  end

  // per-line constants
  logic [10:0] last_drawn;
  logic        period_drawn;

  assign last_drawn   = {1'b0, shadow_active_lines} + 11'd1;
  assign period_drawn = (period <= last_drawn);

  always_ff @(posedge clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      line_start      <= 1'b0;
      line_draw       <= 1'b0;
      line_row        <= '0;
      line_output     <= 1'b0;
      line_rows_valid <= '0;
    end else begin
      line_start <= begin_line;
      if (begin_line) begin
        line_draw       <= field_drawn && period_drawn;
        line_row        <= shadow_v_offset[8:4] + period[4:0];
        line_output     <= shadow_key_enable && (period >= 11'd2) && period_drawn;
        line_rows_valid <= {1'b1, period >= 11'd1, period >= 11'd2, period >= 11'd3, period >= 11'd4};
      end
    end
  end

  assign line_h_offset = shadow_h_offset;
  assign line_vphase   = shadow_v_offset[3:0];

  // ------------------------------------------------------------------
  // Line cycle count
  // ------------------------------------------------------------------

  logic        counting;
  logic [11:0] cycle_count;
  logic        complete;

  assign complete = counting && advance && line_done;

  always_ff @(posedge clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      counting    <= 1'b0;
      cycle_count <= '0;
    end else if (pixel_zero) begin
      counting    <= 1'b1;
      cycle_count <= 12'd1;
    end else if (counting && advance) begin
      cycle_count <= cycle_count + 1'b1;
      if (line_done) begin
        counting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      line_cycles <= '0;
      field_count <= '0;
    end else begin
      if (complete) begin
        line_cycles <= cycle_count + 1'b1;
      end
      if (field_start) begin
        field_count <= field_count + 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Status events
  // ------------------------------------------------------------------

  // Each event is held for two core cycles so that exactly one clk_axi
  // edge samples it.
  logic underrun_event;
  logic underrun_event_held;
  logic late_event;
  logic late_event_held;
  logic complete_event;
  logic complete_event_held;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready          <= 1'b0;
      underrun_event      <= 1'b0;
      underrun_event_held <= 1'b0;
      late_event          <= 1'b0;
      late_event_held     <= 1'b0;
      complete_event      <= 1'b0;
      complete_event_held <= 1'b0;
    end else begin
      core_ready          <= 1'b1;
      underrun_event      <= underrun;
      underrun_event_held <= underrun_event;
      late_event          <= late;
      late_event_held     <= late_event;
      complete_event      <= complete;
      complete_event_held <= complete_event;
    end
  end

  assign underrun_flag = underrun_event || underrun_event_held;
  assign late_flag     = late_event || late_event_held;
  assign line_complete = complete_event || complete_event_held;

endmodule
