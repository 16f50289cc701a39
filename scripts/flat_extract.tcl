# Parasitics of a final database

source $::env(OWN_CHECK_SETTINGS)

read_db $database
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
