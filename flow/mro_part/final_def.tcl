# final layout as DEF
# The M6 band obstructions guide only the partition's own router, and leave the DEF as
# they leave the flow's.
read_db $::env(DEF_DB)
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(DEF_OUT)
