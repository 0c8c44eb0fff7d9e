read_db $::env(REPORT_ODB)

# The kit has one set of extraction rules, so model 0 serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPORT_SPEF)
