# Database to DEF

read_db $::env(DEF_FROM)
write_def $::env(DEF_TO)
