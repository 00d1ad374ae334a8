# IMPOST-KVA top-level sign-off
include = "signoff/kva_top.limits.toml"
design = "designs/kva_top.json"
# drc and lvs read the flat top with eight partitions
patience = 4

[vars]
views = "build/flow/kva_part/views"

[files]
synth = "build/flow/kva_top/results/asap7/kva_top/base/1_2_yosys.v"
odb = "build/flow/kva_top/results/asap7/kva_top/base/6_final.odb"
gds = "build/flow/kva_top/results/asap7/kva_top/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "kva_part"
lef = "$views/kva_part.lef"
gds = "build/flow/kva_part/results/asap7/kva_part/base/6_final.gds"
lib = { slow = "$views/kva_part_slow.lib", typical = "$views/kva_part_typical.lib", fast = "$views/kva_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/kva_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kva_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each passed as data through a two-stage synchronizer in its own domain"
