include = "signoff/rxeq_1100.limits.toml"
design = "build/stop/design.json"

[[mode]]
name = "func"
sdc = ["build/stop/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/stop/src/constraints/shift.sdc"]

# The specification gives the scan ports a budget in shift alone. Functional mode times them too, on the clock of
# their chain, against half a core period.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.4545]
output_ns = [0.0, 0.4545]

[files]
synth = "build/stop/src/build/rxeq/synth/rxeq.v"
def = "build/grade/src/build/rxeq/stop/final.def"
gds = "build/grade/src/build/rxeq/stop/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["build/stop/src/tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/stop/src/tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/stop/src/tb/models/fakeram7_64x256.v"]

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


# RELEASE 1.4
# A metal-only change on the routed layout of release 1.3, which the same run rebuilds: spare cells of 1.3 taken into
# use and wires are all that change.
[frozen]
start = "build/grade/src/build/rxeq/spare/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "a metal revision of the 1100 MHz grade: every cell, its place and the fill stay"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change's own nets: 9 spare outputs, 10 nets that gain or lose a pin and the 4 tie nets of the two groups, with a
# margin for nets that the router moves to reach the spare pins.
[[goal]]
figure = "nets_rerouted"
max = 30
