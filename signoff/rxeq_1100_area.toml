include = "signoff/rxeq_1100_area.limits.toml"
design = "build/area/design.json"

[[mode]]
name = "func"
sdc = ["build/area/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/area/src/constraints/shift.sdc"]

# The specification gives the scan ports a budget in shift alone. Functional mode times them too, on the clock of
# their chain, against half a core period.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.4545]
output_ns = [0.0, 0.4545]

[files]
synth = "build/area/src/build/rxeq/synth/rxeq.v"
def = "build/area/src/build/rxeq/spare/final.def"
gds = "build/area/src/build/rxeq/spare/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["build/area/src/tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/area/src/tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/area/src/tb/models/fakeram7_64x256.v"]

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


# RELEASE 1.6
# The 1.5 netlist in a smaller L with the same notch, in a new slot of the chip top. Ports, and the edge and order of
# every pin, stay those of the release 1.0 layout that the same run rebuilds; pin positions and the outline are new.
[frozen]
start = "build/rxeq/final.def"
keep = ["ports", "pin_order"]
reason = "release 1.6 keeps the chip top's netlist and bus order, in a smaller slot with new pin positions"
