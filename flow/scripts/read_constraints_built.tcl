# Constraints of the mode, clock tree built

# The SDC refers the port budgets to the register nearest the mean clock
# arrival once this flag is set, and propagates the clock.
set ::clock_tree_built 1
read_sdc $::env(KVA_SDC)
