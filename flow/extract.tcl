source flow/settings.tcl
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 $::env(EXTRACT_RC)
extract_parasitics -ext_model_file $rules.$::env(EXTRACT_RC).calibre
write_spef $::env(EXTRACT_SPEF)
