# Constraints of the mode

# Read the committed SDC again: the stage files that write_sdc leaves behind
# lose set_timing_derate, and repair must see the derates.
read_sdc $::env(KVA_SDC)

# Limit fan-out where the level asks for it. This is a flow setting only: the
# SDC that sign-off reads has no fan-out limit.
if {[info exists ::env(KVA_MAX_FANOUT)]} {
    set_max_fanout $::env(KVA_MAX_FANOUT) [current_design]
}
