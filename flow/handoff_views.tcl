# ------------------------------------------------------------------
# handoff_views.tcl
# Abstract LEF and netlist of a txc database
# ------------------------------------------------------------------

read_db $::env(HANDOFF_ODB)

# Every layer that the block uses is obstructed over its whole extent, so
# the chip routes nothing across it. The met5 supply straps stay pins.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# The netlist keeps the filler, tap and diode instances, as the final stage
# writes it and as sign-off read it
write_verilog $::env(HANDOFF_NETLIST)
