read_db $::env(DB)
write_def $::env(DEF)
