# ------------------------------------------------------------------
# eco_extract.tcl
# Extraction of a routed txc database at one corner, for an ECO round
# ------------------------------------------------------------------

# The kit's extraction rules for the corner (max for ss, nom for tt, min
# for ff) and the kit's resistance of each cut, which its technology LEF
# leaves out. The flow's own rules read about a tenth below these, and a
# repair on them left the slew and setup misses that the kit's rules show.
read_db $::env(ECO_INPUT)
foreach {layer ohms} $::env(EXTRACT_CUT_OHMS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES_DIR)/rules.openrcx.sky130A.$::env(ECO_RULES).calibre
write_spef $::env(ECO_SPEF)
