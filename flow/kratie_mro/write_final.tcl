# final layout as DEF, for sign-off and the picture
read_db $::env(FINAL_DB)
write_def $::env(FINAL_DEF)
