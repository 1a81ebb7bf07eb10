# LEF abstract and typical SPEF of VIEWS_DB, into VIEWS_OUT.

read_db $::env(VIEWS_DB)

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)/fmd.lef

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEWS_OUT)/fmd_typ.spef
