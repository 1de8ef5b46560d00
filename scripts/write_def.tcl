read_db $::env(DEF_DATABASE)
write_def $::env(DEF_FILE)
