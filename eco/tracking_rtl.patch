--- a/rtl/txc.sv
+++ b/rtl/txc.sv
@@ -133,6 +133,7 @@
   logic [9:0]  active_lines;
   logic [8:0]  h_offset;
   logic [8:0]  v_offset;
+  logic [3:0]  tracking;
   logic [31:0] config_style_color [16];
   logic        core_ready;
   logic        synced;
@@ -169,6 +170,7 @@
     .active_lines  (active_lines),
     .h_offset      (h_offset),
     .v_offset      (v_offset),
+    .tracking      (tracking),
     .style_color   (config_style_color),
     .core_ready    (core_ready),
     .synced        (synced),
@@ -193,6 +195,7 @@
   logic        line_draw;
   logic [4:0]  line_row;
   logic [8:0]  line_h_offset;
+  logic [3:0]  line_tracking;
   logic        pixel_zero;
   logic        underrun;
   logic [3:0]  line_vphase;
@@ -251,12 +254,14 @@
     .config_active_lines (active_lines),
     .config_h_offset     (h_offset),
     .config_v_offset     (v_offset),
+    .config_tracking     (tracking),
     .config_style_color  (config_style_color),
     .synced              (synced),
     .line_start          (line_start),
     .line_draw           (line_draw),
     .line_row            (line_row),
     .line_h_offset       (line_h_offset),
+    .line_tracking       (line_tracking),
     .pixel_zero          (pixel_zero),
     .underrun            (underrun),
     .line_done           (line_done),
@@ -390,6 +395,7 @@
     .line_draw           (line_draw),
     .line_row            (line_row),
     .line_h_offset       (line_h_offset),
+    .line_tracking       (line_tracking),
     .list_empty          (list_empty),
     .head_tile           (head_tile),
     .head_style          (head_style),
--- a/rtl/txc_axi_regs.sv
+++ b/rtl/txc_axi_regs.sv
@@ -35,6 +35,7 @@
   output logic [9:0]        active_lines,
   output logic [8:0]        h_offset,
   output logic [8:0]        v_offset,
+  output logic [3:0]        tracking,
   output logic [31:0]       style_color [16],
 
   // status from the core
@@ -55,6 +56,7 @@
   localparam logic [5:0] ADDRESS_ACTIVE_LINES    = 6'h02;
   localparam logic [5:0] ADDRESS_H_OFFSET        = 6'h03;
   localparam logic [5:0] ADDRESS_V_OFFSET        = 6'h04;
+  localparam logic [5:0] ADDRESS_TRACKING        = 6'h05;
   localparam logic [5:0] ADDRESS_STATUS          = 6'h06;
   localparam logic [5:0] ADDRESS_LINE_CYCLES     = 6'h07;
   localparam logic [5:0] ADDRESS_LINE_CYCLES_MAX = 6'h08;
@@ -134,6 +136,7 @@
   logic write_active_lines;
   logic write_h_offset;
   logic write_v_offset;
+  logic write_tracking;
   logic write_status;
   logic write_line_cycles_max;
   logic write_style;
@@ -142,6 +145,7 @@
   assign write_active_lines    = write && (write_address == ADDRESS_ACTIVE_LINES);
   assign write_h_offset        = write && (write_address == ADDRESS_H_OFFSET);
   assign write_v_offset        = write && (write_address == ADDRESS_V_OFFSET);
+  assign write_tracking        = write && (write_address == ADDRESS_TRACKING);
   assign write_status          = write && (write_address == ADDRESS_STATUS);
   assign write_line_cycles_max = write && (write_address == ADDRESS_LINE_CYCLES_MAX);
   assign write_style           = write && (write_address[5:4] == 2'b01);
@@ -154,6 +158,7 @@
       active_lines <= 10'd540;
       h_offset     <= '0;
       v_offset     <= '0;
+      tracking     <= '0;
     end else begin
       if (write_control && write_strobe[0]) begin
         key_enable <= write_data[0];
@@ -180,6 +185,9 @@
       if (write_v_offset && write_strobe[1]) begin
         v_offset[8] <= write_data[8];
       end
+      if (write_tracking && write_strobe[0]) begin
+        tracking <= write_data[3:0];
+      end
     end
   end
 
@@ -278,6 +286,7 @@
         ADDRESS_ACTIVE_LINES:    read_value = {22'd0, active_lines};
         ADDRESS_H_OFFSET:        read_value = {23'd0, h_offset};
         ADDRESS_V_OFFSET:        read_value = {23'd0, v_offset};
+        ADDRESS_TRACKING:        read_value = {28'd0, tracking};
         ADDRESS_STATUS:          read_value = {22'd0, running, synced, 6'd0, late_sticky, underrun_sticky};
         ADDRESS_LINE_CYCLES:     read_value = {20'd0, line_cycles};
         ADDRESS_LINE_CYCLES_MAX: read_value = {20'd0, line_cycles_max};
--- a/rtl/txc_control.sv
+++ b/rtl/txc_control.sv
@@ -20,6 +20,7 @@
   input  logic [9:0]        config_active_lines,
   input  logic [8:0]        config_h_offset,
   input  logic [8:0]        config_v_offset,
+  input  logic [3:0]        config_tracking,
   input  logic [31:0]       config_style_color [16],
 
   // field sync from the load stream
@@ -30,6 +31,7 @@
   output logic              line_draw,
   output logic [4:0]        line_row,
   output logic [8:0]        line_h_offset,
+  output logic [3:0]        line_tracking,
   input  logic              pixel_zero,
   input  logic              underrun,
 
@@ -149,6 +151,7 @@
       shadow_active_lines <= '0;
       shadow_h_offset     <= '0;
       shadow_v_offset     <= '0;
+      line_tracking       <= '0;
       for (int index = 0; index < 16; index++) begin
         style_color[index] <= '0;
       end
@@ -159,6 +162,7 @@
       shadow_active_lines <= config_active_lines;
       shadow_h_offset     <= config_h_offset;
       shadow_v_offset     <= config_v_offset;
+      line_tracking       <= config_tracking;
       for (int index = 0; index < 16; index++) begin
         style_color[index] <= config_style_color[index];
       end
--- a/rtl/txc_walker.sv
+++ b/rtl/txc_walker.sv
@@ -13,6 +13,7 @@
   input  logic       line_draw,
   input  logic [4:0] line_row,
   input  logic [8:0] line_h_offset,
+  input  logic [3:0] line_tracking,
 
   // descriptor list
   input  logic       list_empty,
@@ -82,6 +83,7 @@
   logic [4:0]  next_tile;
   logic [1:0]  next_style;
   logic [8:0]  next_extra;
+  logic [8:0]  next_tracked_extra;
   logic        second_valid;
   logic        second_eol;
   logic [4:0]  second_tile;
@@ -170,7 +172,7 @@
       if (!glyph_end) begin
         remaining <= remaining - 10'd16;
       end else if (next_glyph) begin
-        remaining       <= remaining + {1'b0, next_extra};
+        remaining       <= remaining + {1'b0, next_tracked_extra};
         current_visible <= 1'b1;
       end else begin
         walking         <= 1'b0;
@@ -300,6 +302,30 @@
     end
   end
 
+  // ------------------------------------------------------------------
+  // Tracking
+  // ------------------------------------------------------------------
+
+  // The next glyph's tracked extra is formed again in every cycle from its
+  // untracked extra, so that a glyph prefetched before the field strobe
+  // still takes the tracking shadowed at that strobe.
+  logic [8:0] next_extra_following;
+  logic [6:0] tracked_whole;
+
+  assign next_extra_following = load_next ? second_extra : next_extra;
+  assign tracked_whole        = {2'b00, next_extra_following[8:4]} + {{3{line_tracking[3]}}, line_tracking};
+
+  // tracked advance held within 16 to 511
+  always_ff @(posedge clk) begin
+    if (tracked_whole[6]) begin
+      next_tracked_extra <= 9'd0;
+    end else if (tracked_whole[5:0] >= 6'd31) begin
+      next_tracked_extra <= 9'd495;
+    end else begin
+      next_tracked_extra <= {tracked_whole[4:0], next_extra_following[3:0]};
+    end
+  end
+
   // ------------------------------------------------------------------
   // Discard count
   // ------------------------------------------------------------------
