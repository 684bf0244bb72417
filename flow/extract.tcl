source [file join [file dirname [info script]] common.tcl]

read_lefs
read_def $::env(EXTRACT_DEF)

# the technology's own cut resistances, which the platform's estimate settings overwrite
foreach {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(EXTRACT_SPEF)
