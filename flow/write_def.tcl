# DEF of a stage's database: DEF_DB to DEF_OUT.
read_db $::env(DEF_DB)
write_def $::env(DEF_OUT)
