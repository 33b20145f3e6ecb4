include = "signoff/rxeq.limits.toml"
design = "build/framing/design.json"

[[mode]]
name = "func"
sdc = ["build/framing/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/framing/src/constraints/shift.sdc"]

# The specification gives the scan ports a budget in shift alone. Functional mode times them too, on the clock of
# their chain, against half a core period.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[files]
synth = "build/framing/synth/rxeq.v"
def = "build/framing/final.def"
gds = "build/framing/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["build/framing/src/tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/framing/src/tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/framing/src/tb/models/fakeram7_64x256.v"]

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


# RELEASE 1.1
# The ECO keeps the 1.0 layout. Every cell that it adds is new, so placement counts only start cells; the clock tree
# gains the new registers and their leaf buffer.
[frozen]
start = "build/rxeq/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.framing*", "u_regs.framing_answer*", "u_regs.events_answer*", "u_regs.event_misframed*", "u_input.misframed*", "clkbuf_leaf_framing"]
reason = "the misframed-block count, its answer flags and event, and the misframed pulse are new registers on a new leaf buffer of the ungated clk_core tree"

# The ECO's own targets: no start cell moves or goes, and the cells that it adds are the patch's own 156 (20 registers,
# 102 cells of their logic, 33 of the read-data cut and one leaf buffer) with room for about two repair buffers a new
# register.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 200
