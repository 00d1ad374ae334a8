# Parasitics of a final database at one corner

# The platform's extraction rules hold a single model, so every corner gets
# model 0 and the same values. A corner still runs in a session of its own,
# with only its own Liberty loaded.
source [file join [file dirname [info script]] kva_libs.tcl]
read_db $::env(KVA_ODB)

# extract and write
define_process_corner -ext_model_index 0 $::env(KVA_CORNER)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(KVA_SPEF)
puts "Wrote $::env(KVA_SPEF)"
