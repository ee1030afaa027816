# ------------------------------------------------------------------
# image_def.tcl
# Placed txc without taps, fill or wires, for its picture
# ------------------------------------------------------------------

read_db $::env(IMAGE_ODB)

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
        odb::dbInst_destroy $inst
    }
}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

write_def $::env(IMAGE_DEF)
