# LEF abstract of VIEWS_DB, into VIEWS_OUT.

read_db $::env(VIEWS_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)/fmd.lef
