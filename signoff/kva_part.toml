# IMPOST-KVA partition sign-off
include = "signoff/kva_part.limits.toml"
design = "designs/kva_part.json"

[files]
synth = "build/flow/kva_part/results/asap7/kva_part/base/1_2_yosys.v"
odb = "build/flow/kva_part/results/asap7/kva_part/base/6_final.odb"
gds = "build/flow/kva_part/results/asap7/kva_part/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/kva_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kva_part_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Port budgets of the partition, rebudgeted from flat timing in the port budgets document
[[timing.port]]
name = ["bc_data*", "bc_addr*", "bc_valid", "bc_sel"]
modes = ["func"]
input_ns = [0.01, 0.80]

[[timing.port]]
name = "rd_data*"
modes = ["func"]
input_ns = [-0.01, 0.40]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = ["rd_valid", "rd_tag*", "req_ready", "po_ready"]
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["req_valid", "po_valid", "part_busy"]
modes = ["func"]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["req_data*", "po_data*", "po_last", "part_err"]
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Partition bench that takes the accumulator to the guard, beyond the top-level bench's run time
[[extra_bench]]
top = "kva_part_guard_tb"
files = ["tests/part/kva_part_guard_tb.sv"]
plusargs = ["+test=guard"]
