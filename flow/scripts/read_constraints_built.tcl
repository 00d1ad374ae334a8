# Constraints of the mode, clock tree built

# The SDC refers the port budgets to the register nearest the mean clock
# arrival once this flag is set, and propagates the clock.
set ::clock_tree_built 1
read_sdc $::env(KVA_SDC)

# Limit fan-out where the level asks for it (flow setting only)
if {[info exists ::env(KVA_MAX_FANOUT)]} {
    set_max_fanout $::env(KVA_MAX_FANOUT) [current_design]
}
