# IMPOST-KVA partition, from the specification
kind = "block"
kit = "asap7"
cells = 52000                  # twice the 26,000-cell estimate

[limits]
ir_drop_pct = 1.0              # the partition's share of 3% per rail
typical_view_derate_percent = 50   # typical-only SRAM views, scaled as the kit's cells slow from TT to SS

[routing]
top_layer = "M5"

[power]
macro_mw.fakeram7_64x256 = 3.0 # estimate from the specification
macro_mw.fakeram7_128x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# outline at RTL freeze: die 190.512 x 99.36 um, core 187.92 x 97.2 um, 53% utilization
[[goal]]
figure = "die_area_um2"
min = 18900.0
max = 18930.0
