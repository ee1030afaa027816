// ------------------------------------------------------------------
// txc_tracking_shadow.sv
// Shadow copy of TRACKING at the field strobe
// ------------------------------------------------------------------

module txc_tracking_shadow (
  input  logic       strobe_pending,
  input  logic       busy,
  input  logic       field_synced,
  input  logic [3:0] config_tracking,
  input  logic [3:0] line_tracking,
  output logic [3:0] line_tracking_next
);

  logic field_start;

  assign field_start        = strobe_pending && !busy && field_synced;
  assign line_tracking_next = field_start ? config_tracking : line_tracking;

endmodule
