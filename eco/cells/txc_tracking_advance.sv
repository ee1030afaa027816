// ------------------------------------------------------------------
// txc_tracking_advance.sv
// Tracked advance of the next glyph
// ------------------------------------------------------------------

// The next glyph's untracked extra is the D input of the base database's
// next_extra register, its hold multiplexer already applied
module txc_tracking_advance (
  input  logic [8:0] next_extra_following,
  input  logic [3:0] line_tracking,
  output logic [8:0] next_tracked_extra_next
);

  logic [6:0] tracked_whole;

  assign tracked_whole = {2'b00, next_extra_following[8:4]} + {{3{line_tracking[3]}}, line_tracking};

  // tracked advance held within 16 to 511
  always_comb begin
    if (tracked_whole[6]) begin
      next_tracked_extra_next = 9'd0;
    end else if (tracked_whole[5:0] >= 6'd31) begin
      next_tracked_extra_next = 9'd495;
    end else begin
      next_tracked_extra_next = {tracked_whole[4:0], next_extra_following[3:0]};
    end
  end

endmodule
