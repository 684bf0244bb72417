# a database padded for far more hold margin than any check asks, so that the
# hold repair fills it with buffers
foreach library $::env(CASE_LIBS) {
  read_liberty $library
}
read_db $::env(CASE_DB)
read_sdc $::env(CASE_SDC)
source $::env(CASE_RC)
# a final database is filled, and the repair finds no room in its rows
remove_fillers
estimate_parasitics -placement
repair_timing -hold -hold_margin 2.0 -max_buffer_percent 100 -warn_on_max_buffer_count -allow_setup_violations
write_db $::env(CASE_OUT)
