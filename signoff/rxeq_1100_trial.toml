include = "signoff/rxeq_1100.limits.toml"
design = "build/grade/design.json"

[[mode]]
name = "func"
sdc = ["build/grade/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/grade/src/constraints/shift.sdc"]

# The specification gives the scan ports a budget in shift alone. Functional mode times them too, on the clock of
# their chain, against half a core period.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.4545]
output_ns = [0.0, 0.4545]

[files]
synth = "build/grade/src/build/rxeq/synth/rxeq.v"
def = "build/grade/src/build/rxeq/spare/trial/final.def"
gds = "build/grade/src/build/rxeq/spare/trial/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["build/grade/src/tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/grade/src/tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/grade/src/tb/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; scan_out is rewired from its tie cell to the gated chain end"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfront.req_held*"]
to = ["u_regs.u_req_sync.stage1_q*"]
reason = "the register request, a level held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_core*"]
to = ["u_regfront.u_ack_sync.stage1_q*"]
reason = "the register acknowledge, a level held until the request drops"

[[crossing]]
scheme = "qualified"
from = ["u_regfront.write_held*", "u_regfront.addr_held*", "u_regfront.wdata_held*"]
reason = "held from the request until the acknowledge; the core captures it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_core*"]
reason = "held from the answer until the request drops; the front end captures it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "outside reset pins, asynchronous to both clocks, each sampled by a two-stage reset synchronizer of plain flops in its own domain"


# METAL-ONLY TRIAL ON RELEASE 1.3
# Not a release. A spare gate and a spare flop are rewired into a new register by metal alone, so every cell, its place
# and the fill must equal those of the spare layout. Judged with --only frozen,routing,slack,clocks,crossings.
[frozen]
start = "build/grade/src/build/rxeq/spare/final.def"
keep = ["ports", "pins", "outline", "base_layers"]
reason = "a metal-only change uses the spare cells already in the base layers"
