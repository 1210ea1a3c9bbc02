read_db $::env(FCP_DB)
write_def $::env(FCP_DEF)
