include = "signoff/rxeq_1200.limits.toml"
design = "build/speed/design.json"

[[mode]]
name = "func"
sdc = ["build/speed/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/speed/src/constraints/shift.sdc"]

# The specification gives the scan ports a budget in shift alone. Functional mode times them too, on the clock of
# their chain, against half a core period (416.5 ps at 833 ps).
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.4165]
output_ns = [0.0, 0.4165]

[files]
synth = "build/speed/src/build/rxeq/synth/rxeq.v"
def = "build/speed/src/build/rxeq/spare/final.def"
gds = "build/speed/src/build/rxeq/spare/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["build/speed/src/tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/speed/src/tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/speed/src/tb/models/fakeram7_64x256.v"]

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


# RELEASE 1.8
# The 1.7 slice at an 833 ps clk_core period, in the slot of 1.7: ports, pin shapes, the edge and order of every pin,
# and the outline stay those of the release 1.7 layout that the same run rebuilds.
[frozen]
start = "build/mem/src/build/rxeq/spare/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.8 drops into the slot of 1.7 in the chip top, with new timing models and an 833 ps clock"


# RELEASE 1.8.1
# The bench's tests of a SWAP request at the end of a copy (gap run) and of a core reset against register accesses
# (resets run) must fail on the RTL of 1.8, which the copy holds when it is made without speed/3_rtl.patch.
[[fault]]
name = "unmended_swap"
patch = "speed/faults/unmended.patch"
build = "make speed-src"
fails = "bench:run/test=gap,cases=cases"

[[fault]]
name = "unmended_reset"
patch = "speed/faults/unmended.patch"
build = "make speed-src"
fails = "bench:run/test=resets,cases=cases"

# The bench's test of a write to BURST during an armed or active burst (burst run) must fail when the capture unit
# takes the burst's length and bank from the register in every cycle but that of an accepted arm.
[[fault]]
name = "burst_fields"
patch = "speed/faults/burst_fields.patch"
build = "make speed-src"
fails = "bench:run/test=burst,cases=cases"
