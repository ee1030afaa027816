# ------------------------------------------------------------------
# image_def.tcl
# Placed txc without tap cells, for its picture
# ------------------------------------------------------------------

read_db $::env(BUILD_DIR)/detail_place.odb

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        odb::dbInst_destroy $inst
    }
}

write_def $::env(IMAGE_DEF)
