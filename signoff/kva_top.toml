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

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_level", "u_reg_port.ack_level"]
reason = "register handshake levels, each through a two-stage synchronizer into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_wdata", "u_reg_port.access_index", "u_reg_port.access_write"]
reason = "access held on reg_clk from the request until the acknowledge, and taken on clk only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_rdata"]
reason = "read data held on clk until the next access, and taken on reg_clk only once the synchronized acknowledge is high"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
         "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers sit at word addresses with address bits [1:0] ignored, and no register field reaches above bit 22"
