# IMPOST-KVA top level, from the specification
kind = "block"
kit = "asap7"
cells = 34000                  # twice the 17,000-cell estimate

[limits]
ir_drop_pct = 2.0              # the top's share of 3% per rail

[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# read beats
[[timing.port]]
name = ["pc*_rd_data*", "pc*_rd_valid", "pc*_rd_tag*"]
modes = ["func"]
input_ns = [0.0, 0.45]

# read requests
[[timing.port]]
name = ["pc*_req_data*", "pc*_req_valid", "pc*_req_ready"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# query and result
[[timing.port]]
name = ["q_data*", "q_valid", "q_ready", "res_data*", "res_valid", "res_ready"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# register port
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan, and any port that shift mode times
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput: cycles per token-head times lanes, 8 x 32 or 16 x 16
[[goal]]
figure = "lane_cycles_per_token_head"
value = "bench_token_head_cycles * bench_lanes"
max = 256.0
