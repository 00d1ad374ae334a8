# IMPOST-KVA partition sign-off
include = "signoff/kva_part.limits.toml"
design = "designs/kva_part.json"

[files]
synth = "build/flow/kva_part/results/1_synth.v"
odb = "build/flow/kva_part/results/6_final.odb"
gds = "build/flow/kva_part/results/6_final.gds"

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
