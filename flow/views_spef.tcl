# Parasitics of the routed block at the kit's nominal rules, scaled to the RC corners by flow/views_spef.py

source flow/common.tcl
read_db $::env(VIEWS_DB)

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)
