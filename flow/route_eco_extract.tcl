read_db $::env(ROUTE_ECO_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ROUTE_ECO_SPEF)
