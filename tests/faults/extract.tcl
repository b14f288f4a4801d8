# Extract a fault's database to SPEF with the flow's rules, for
# scripts/check_split_nets.py
read_db $::env(FAULT_OUT)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FAULT_SPEF)
