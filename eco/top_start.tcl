# the top's release DEF as an OpenROAD database: the start of the top's
# frozen check, which must be another file than the final DEF
foreach lef $::env(START_LEFS) {
  read_lef $lef
}
read_def $::env(START_DEF)
write_db $::env(START_DATABASE)
