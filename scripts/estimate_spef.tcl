foreach library $::env(SPEF_LIBS) {
  read_liberty $library
}
read_db $::env(SPEF_DB)
source $::env(SPEF_RC)

# no constraints are read, so clock and constant nets are estimated as well
file mkdir [file dirname $::env(SPEF_OUT)]
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
