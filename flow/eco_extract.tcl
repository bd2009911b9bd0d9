# Parasitics of a routed database for the ECO stage, in a session of its own, since extraction
# drops the router's patches from the wires that it reads and the database must keep them

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/rename_nets.tcl

set_thread_count $::env(NUM_THREADS)
read_db $::env(ECO_DB)
rename_nets_apart
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
