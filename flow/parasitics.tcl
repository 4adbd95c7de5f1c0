set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(HANDOFF_DB)

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(HANDOFF_OUT)
