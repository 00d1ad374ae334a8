# Parasitics of a routed level for its ECO

# Extraction runs in a session of its own: in the partition ECO's session the router
# afterwards met 632,866 markers on unchanged wires (run part-eco-1).
source [file join [file dirname [info script]] kva_libs.tcl]
read_db $::env(KVA_ECO_IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(KVA_ECO_SPEF)
puts "Wrote $::env(KVA_ECO_SPEF)"
