# Constraints of the mode

# Read the committed SDC again: the stage files that write_sdc leaves behind
# lose set_timing_derate, and repair must see the derates.
read_sdc $::env(KVA_SDC)
