# Quimper-RXEQ

Quimper-RXEQ is one receive-equalizer slice of an 800G PAM4 optical module DSP. Each 1.0 GHz cycle it takes a word of eight
6-bit ADC samples, equalizes every symbol with a Volterra feed-forward equalizer (seven linear taps and four quadratic terms),
and slices it with a one-tap nonlinear DFE unrolled into four speculative PAM4 slicers per phase. Snapshot capture, level
histograms and a sign-error LMS engine keep the kernels and thresholds tracking the channel. The block is flat, in ASAP7, with
seven SRAM macros on an L-shaped outline around the lane's ADC back end and clock generator, and a planned clock trunk from the
notch's inner corner.

![Routed block](runs/signoff-closure.png)

*The routed block of the signoff-closure run: snapshot banks at the north edge, kernel store and gradient banks at the south
edge of the corner region, histogram banks in the east leg, the notch (ADC back end and clock generator) in purple.*

## Releases

| Release | Commit | Run | State |
|---|---|---|---|
| 1.0 | f3642f3 (tag `v1.0` where tags are kept) | signoff-closure: `make handoff` at 1006f6c; repeated at d070651 and, as `make signoff`, at e6196c9 (byte-identical layout) | signed off |
| 1.1, misframed-block report | 3c843a4 (tag `v1.1` where tags are kept) | eco-framing: `make framing-handoff` at 353c961 | signed off: SIGNOFF PASS under the release bars (30 passed) |
| 1.2, 1100 MHz grade of 1.1 | d93bb87 (tag `v1.2` where tags are kept) | grade-signoff: `make grade-handoff` at a283578 | signed off: SIGNOFF PASS under the release bars (30 passed), every own check and view check passing |
| 1.3, spare cells in the 1.2 layout | 7df8adc (tag `v1.3` where tags are kept) | spares-signoff: `make spares-handoff` at c7cdc69 | signed off: SIGNOFF PASS under the release bars (30 passed), every own check and view check passing |
| 1.4, stop at the block boundary, metal-only on 1.3 | e5a74aa (tag `v1.4` where tags are kept) | stop-signoff: `make stop-handoff` at 29657f8 | signed off: SIGNOFF PASS under the release bars (30 passed), every own check and view check passing |
| 1.5, power recovery of the 1100 MHz grade, all layers | 8880dd8 (tag `v1.5` where tags are kept) | power-record (layout of 434dc30); power-signoff: `make power-handoff` at 1597e47 | signed off: SIGNOFF PASS under the release bars (30 passed), 34.87 mW against a goal of 38.0 mW, every own check and view check passing; the review's V3 arrival wording is open (State) |
| 1.6, area recovery: the 1.5 design in an L of 22,899.5 um2 | 9d487ef (tag `v1.6` where tags are kept) | area-record (layout of a831b32); area-signoff: `make area-handoff` at d3ba1fb | signed off: SIGNOFF PASS under the release bars (30 passed), die 22,899.5 um2 against a goal of at most 22,900 um2, start utilization 65.14% (at least 65%), 35.20 mW, every own check and view check passing; V3's arrival wording stays open (State) |
| 1.7, memories of one generator: the 1.6 slice with fakeram7_128x64 halves in the 1.6 slot | 038d157 (tag `v1.7` where tags are kept) | mem-record (layout of 2362baa); mem-signoff: `make mem-handoff` at 29951f8 | not signed off: power, IR and the power goal stay open (SIGNOFF OPEN in the record; SIGNOFF FAIL under the release bars on those three alone, 27 checks passing) because the locked limits keep a fixed power for fakeram_256x64, which 1.7 does not have; measured beside the sign-off, 37.42 mW against a goal of 38.0 mW and IR 1.04%; every own check and view check passing (State) |
| 1.7.1, the 1.7 layout on its mended limits | 85073c0 (tag `v1.7.1` where tags are kept) | mem-record (1.7.1, at a92c1e5 on the 1.7 layout); mem-signoff (1.7.1): `make mem-handoff` at 7179eb4 | signed off: SIGNOFF PASS under the release bars (30 passed), 37.42 mW against a goal of 38.0 mW and IR 1.04% from the sign-off's own checks, every own check and view check passing; the layout, DEF and netlist of 1.7, byte for byte |
| 1.8, 1200 MHz speed grade of 1.7, closed at 833 ps | f3db61e (tag `v1.8` where tags are kept) | speed-record (at f28f3de); speed-signoff: `make speed-handoff` at c4ad3bb | not signed off: SIGNOFF FAIL under the release bars on bench, coverage, mutants and gatesim alone (26 checks passing), because the locked bench's swap test stops on its own plan at 833 ps; every timing, clock, power (40.91 mW against 43.5 mW), IR and layout target met, every own check and view check passing (State) |
| 1.8.1, the core register block's SWAP and reset mends on 1.8 | 9cead9a (tag `v1.8.1` where tags are kept) | speed-mend record on the tree of 7bbb246 (first at 09cfd98); speed-mend release run: `make speed-handoff` at 7bbb246; speed-burst record at 34b3d83 (the bench's BURST test, same layout) | not signed off, as 1.8: SIGNOFF FAIL under the release bars on bench, coverage, mutants and gatesim alone (27 checks passing, the fault check of the two mends among them), because the locked bench's swap test stops on its own plan at 833 ps; every timing, clock, power (41.09 mW against 43.5 mW), IR and layout target met, every own check and view check passing (State) |

Release 1.1 is an ECO on the 1.0 layout. Its RTL, constraint, model and bench changes are patches in `eco/framing/`, applied
to a copy of the sources. The RTL, bench, model, vectors, constraints and flow scripts of release 1.0 are unchanged since
f3642f3, but for an optional spare-cell pattern in the own check scripts (empty for 1.0 to 1.2, whose check output it
leaves unchanged, 76b9a82); the Makefile gains the 1.1 to 1.3 includes, CI steps and that pattern. Since 3c843a4 the 1.1
bench and model patches gained the meeting runs and the specification's read window (6f0e06b), and the reset, CTRL and
synchronizer checks (ec4f668); the 1.1 RTL, constraints and ECO are unchanged. The 1.0, 1.1 and 1.2 files of HEAD still give
their releases' SIGNOFF PASS with their record checks passing (State, below).

Release 1.2 is the function of 1.1, every cycle, on a new layout from synthesis closed at a 909 ps clk_core period, in the
slot of 1.0 (same outline, ports, pins and pin order). Its sources are the 1.1 copy with the grade's own patches in
`grade/` and `tools/grade_synth.patch`; the flow is release 1.0's Makefile and scripts, run in that copy. The sign-off is
the machine's `signoff` command: `signoff/rxeq.toml` for 1.0, `signoff/rxeq_framing.toml` for 1.1,
`signoff/rxeq_1100.toml` for 1.2 and `signoff/rxeq_1100_spares.toml` for 1.3, each including its locked limits.

Release 1.3 is the 1.2 layout with 35 groups of spare cells (840 cells: NAND2, NOR2, inverters, AOI21, OAI21, AO22, XOR2,
buffers, scan flops and ties) in free sites on a staggered 40 x 20 um grid, as the base for metal-only changes. No 1.2 cell
moved. The spares serve no function yet: their inputs are tied inside their groups and their outputs are open, so the
netlist's function, the ports and the timing models are those of 1.2, until a metal-only change wires some of them in
(`runs/spares-trial.rst` shows one). The spare stage runs in the grade's copy on its routed database (`spare/`).

Release 1.4 is a metal revision of 1.3: nine spare cells of two groups and 23 rerouted nets let the sample path finish
the open block when firmware clears CTRL.SAMPLE_EN, and STATUS[9] BOUNDARY_STOP reads 1. Every cell of 1.3, its place and
the fill stay. The RTL, model and bench changes are patches in `eco/stop/` on the grade's copy, from which the sign-off's
equivalence and RTL checks prove the changed layout, and the metal-only stage (`eco/stop_cut.py`, `eco/stop.tcl`) finds
the cut in the 1.3 netlist by function and rewires the nearest spares (`runs/stop-change.rst`).

Release 1.5 is the power recovery of the 1100 MHz grade: a new synthesis and layout (all layers) of the 1.4 function in
the slot of 1.0, with a clock gate (ICGx5, LVT) in each SRAM wrapper, enabled by that macro's chip enable, with
`scan_en` as its test enable. The gates cut the SRAM clock pins from 46.9% of the workload's edges to 1.6% to 19.9%, and
a slice from 42.23 mW to 34.87 mW on the bench's workload at 909 ps (goal: at most 38.0 mW), so the plan's later levers
were not taken. Its sources are the 1.4 copy with `power/rtl.patch` and `power/flow.patch`; the flow hangs each gate on
the net of its tap's tree that brings its SRAM nearest the tap's register mean (`runs/power-tree.rst`). The 1.3 spare
groups are placed again on it by the spare stage. A lockstep comparison of the 1.4 and 1.5 RTL shows the same outputs
on every edge and the same SRAM contents (`runs/power-lockstep.rst`).

Release 1.6 is the area recovery of 1.5: the 1.5 netlist, byte for byte, on a new layout (all layers) in an L of
181.224 x 126.360 um (22,899.5 um2 of die against 26,041 um2), with the notch kept at 98.82 x 65.88 um for the lane's
ADC back end and clock generator. The west leg's width and the south leg's height come from the 1.5 netlist at a
starting utilization of 65% of the L, rounded down to whole sites and rows; the die goal of 22,900 um2 binds, and the
slice starts at 65.14%. Ports, their edges and order are those of 1.0; their positions move with the new outline
(`doc/integration.rst`). Its sources are the 1.5 copy with `area/flow.patch`: the outline, layout scripts that take
the notch's inner corner from its blockage, the floorplan check for 65% with the notch's size and the pin order, and a
balancing step bounded by the unbalanced tree's latest sink (`runs/area-layout.rst`). The 1.3 spare groups are placed
again, 29 on the smaller rows. Every target of the grade is met on the outline alone: netlist area and density caps, the
plan's later levers, were not needed.

Release 1.7 takes every SRAM from the kit's fakeram7 generator, which has no 256x64: each of the four 256-word banks of
1.6 (two snapshot banks, two histogram banks) is two fakeram7_128x64 halves split by depth behind the same wrapper ports,
eleven macros in all, on a new layout (all layers) in the slot of 1.6: the same outline, ports, pin shapes and pin order.
Each half has its own chip enable and clock gate, and the read data come through a multiplexer on a half-select register
that loads only with the chip enable, so a bank behaves at its ports as the single macro did; a lockstep comparison
with 1.6 shows the same outputs on every edge, the same read data at every bank and the same SRAM contents
(`runs/mem-lockstep.rst`). The halves of a bank face each other across a pin channel sized from the nets that leave it,
the histogram halves side by side from the east core edge, the snapshot banks one above the other in the north leg
(`runs/mem-layout.rst`). The split adds 2.4 mW of fixed SRAM power; region enables for capture and adaptation that
follow activity, instead of CAPTURE_EN and ADAPT_EN, bring the slice back to 37.42 mW (`runs/mem-power.rst`). Its
sources are the 1.6 copy with `mem/*.patch`.

Release 1.8 is the 1200 MHz speed grade of 1.7: the 1.7 RTL, byte for byte, on a new layout closed at an 833 ps
clk_core period in the slot of 1.7, so that six slices carry a lane and the chip needs 48 slices instead of 56. Its
sources are the 1.7 copy with `speed/1_period.patch`, which sets the period in the constraints and the design
description; the flow and its settings are those of 1.7. Synthesis, placement, the tree and repair at 833 ps met every
timing target on the first layout (setup +13.1 ps, FF hold +7.5 ps), at 40.91 mW against a goal of 43.5 mW, so no
SLVT cell, moved stage, SRAM gate change or useful skew was needed (`runs/speed-layout.rst`). A lockstep comparison
with 1.7 also compares the resolver's decisions of every word, including the words that the output stage drops, on
swaps between kernels that differ in every coefficient group (`runs/speed-lockstep.rst`).

Release 1.8.1 is release 1.8 with two faults of the core register block mended, which every earlier release carries:
a SWAP request decoded in the last cycle of a swap's copy was accepted but loaded the previous set, and a core reset
between the core's acknowledge and its capture in clk_reg reran the access, so a read could return 0 and a write be
performed twice. The register block now takes SWAP.SET in the cycle and on the state on which the kernel store accepts
or refuses the request, and a core reset that withdraws an answer holds the access for 30 core edges, so that it is
either taken with its answer or performed again after the reset. Its sources are the 1.8 copy with
`speed/2_bench.patch` (the bench's tests of both faults) and `speed/3_rtl.patch` (the mend); the flow, settings and
constraints are those of 1.8, on a new layout (every layer) in the same slot (`runs/speed-mend.rst`). No ECO was made,
so no ECO or metal-change script belongs to this release. Since its release commit, `speed/4_bench.patch` adds the
bench's test of a write to BURST during an armed or active burst, which must leave the burst's length and bank as armed
(`runs/speed-burst.rst`); the RTL and layout of 1.8.1 are unchanged.

## Targets and results

Release 1.0 figures come from the signoff-closure run (`runs/signoff-closure.rst`), release 1.1 figures from the eco-framing
runs (`runs/eco-framing.rst`), release 1.2 figures from the grade-signoff runs (`runs/grade-signoff.rst`; the record at
0781553 and the release run at a283578 gave the same figures), release 1.3 figures from the spares runs
(`runs/spares-stage.rst`, `runs/spares-signoff.rst`; the record at 627d03c and the release run at c7cdc69 gave the same
figures), release 1.4 figures from the stop runs (`runs/stop-change.rst`, `runs/stop-signoff.rst`; the record with the
layout of a77eea3 and the release run at 29657f8 gave the same figures on byte-identical DEF files), release 1.5 figures
from the power runs (`runs/power-signoff.rst`; the record with the layout of 434dc30 and the release run at 1597e47 gave
the same figures on byte-identical DEF files), release 1.6 figures from the area runs (`runs/area-layout.rst`,
`runs/area-signoff.rst`; the record with the layout of a831b32 and the release run at d3ba1fb gave the same figures on
byte-identical DEF files), release 1.7 figures from the mem runs (`runs/mem-layout.rst`, `runs/mem-power.rst`,
`runs/mem-signoff.rst`; the record with the layout of 2362baa and the release run at 29951f8 gave the same figures on byte-identical DEF files; power and IR from the 1.7.1 runs on the same layout), release 1.8 figures from the speed runs (`runs/speed-layout.rst`, `runs/speed-signoff.rst`; the record at f28f3de and the release run at c4ad3bb gave the same figures on byte-identical DEF files), release 1.8.1 figures from the speed-mend runs (`runs/speed-mend.rst`; the records at 09cfd98 and on the tree of 7bbb246 and the release run at 7bbb246 gave the same figures on byte-identical DEF files). The 1.2 targets are those of 1.0 but the clk_core period of 909 ps, a symbol latency of exactly 10 cycles and the
SRAM power for IR scaled to the clock; 1.3, 1.4, 1.5, 1.6 and 1.7 keep those of 1.2, but that 1.6 and 1.7 start at 65% or more
of the smaller L. The 1.8 targets are those of 1.7 at a clk_core period of 833 ps, with the fixed SRAM powers scaled to
1.2 GHz and a power goal of at most 43.5 mW; 1.8.1 keeps those of 1.8.

| Target (specification) | Limit | 1.0 | 1.1 | 1.2 | 1.3 | 1.4 | 1.5 | 1.6 | 1.7 | 1.8 | 1.8.1 |
|---|---|---|---|---|---|---|---|---|---|---| --- |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty, at the release's clock | slack >= 0 | +43.3 ps (func), +671 ps (shift) | +43.3 ps (func), +632 ps (shift) | +17.3 ps (func, at 1.1 GHz), +679 ps (shift) | +18.1 ps (func, at 1.1 GHz), +679 ps (shift) | +18.1 ps (func, at 1.1 GHz), +679 ps (shift) | +23.1 ps (func, at 1.1 GHz), +647.6 ps (shift) | +34.1 ps (func, at 1.1 GHz), +595.6 ps (shift) | +25.7 ps (func, at 1.1 GHz), +556.6 ps (shift) | +13.1 ps (func, at 1.2 GHz), +693.9 ps (shift) | +7.7 ps (func, at 1.2 GHz), +633.9 ps (shift) |
| Hold at SS and FF, 10 ps uncertainty | slack >= 0 | +2.6 ps (FF, both modes, at `scan_in[0]`) | +2.7 ps (FF, both modes, at `scan_in[0]`) | +9.4 ps (FF, both modes, at `scan_in[0]`) | +8.5 ps (FF, both modes, at `scan_in[0]`) | +8.9 ps (FF, both modes, at `scan_in[0]`) | +8.8 ps (FF, both modes, at `reg_addr[11]`) | +8.8 ps (FF, both modes, at `reg_wdata[23]`) | +6.6 ps (FF, both modes, at `scan_in[5]`) | +7.5 ps (FF, both modes, at a scan input) | +8.6 ps (FF, both modes, at a scan input) |
| Sample input delay 350 ps, decision output delay 500 ps, register port 4.0 ns | in the SDC | sign-off sdc and slack pass | sign-off sdc and slack pass | sign-off sdc and slack pass; decision outputs +151.4 ps | sign-off sdc and slack pass; decision outputs +151.4 ps | sign-off sdc and slack pass; decision outputs +151.4 ps | sign-off sdc and slack pass; decision outputs +159.4 ps | sign-off sdc and slack pass; decision outputs +156.6 ps | sign-off sdc and slack pass; decision outputs +132.2 ps | sign-off sdc and slack pass; decision outputs +98.8 ps | sign-off sdc and slack pass; decision outputs +106.2 ps |
| Throughput | >= 960 decision words per 1000 cycles | 968 | 968 | 968 (8.8 GBd at 1.1 GHz) | 968 | 968 | 968 | 968 | 968 | 968 (9.31 GBd of kept symbols at 1.2 GHz) | 968 |
| Sample pin to decision pin latency | <= 11 cycles | 10 | 10 | 10 (exactly 10, a goal of the grade) | 10 (exactly 10) | 10 (exactly 10) | 10 (exactly 10) | 10 (exactly 10) | 10 (exactly 10) | 10 (exactly 10) | 10 (exactly 10) |
| clk_core insertion delay, SRAM clock pins included | <= 350 ps | 177.0 to 253.0 ps | 177.0 to 253.0 ps | 179.4 to 253.7 ps | 179.4 to 253.8 ps | 179.4 to 253.8 ps | 180.6 to 251.6 ps | 190.4 to 263.1 ps | 189.5 to 256.4 ps (eleven SRAM clock pins) | 180.6 to 245.7 ps (eleven SRAM clock pins) | 178.5 to 253.3 ps (eleven SRAM clock pins) |
| clk_core skew | <= 80 ps | 76.0 ps (trunk report, derates included); 28.1 ps by sign-off's path measure | 76.0 ps; 28.1 ps | 74.3 ps; 26.3 ps | 74.4 ps; 26.5 ps | 74.4 ps; 26.5 ps | 71.0 ps; 23.3 ps | 72.7 ps; 26.6 ps | 66.9 ps; 18.9 ps | 65.1 ps; sign-off clock check passes | 74.8 ps; sign-off clock check passes |
| Clock arrival at every regional gate | <= 140 ps | 30.5 to 31.2 ps | 30.5 to 31.2 ps | 30.4 to 31.1 ps | 30.5 to 31.2 ps | 30.5 to 31.2 ps | 30.3 to 31.0 ps | 30.8 to 31.3 ps | 30.6 to 31.3 ps | 30.9 to 31.6 ps | 30.9 to 31.4 ps |
| Gate enables at each gate's own arrival | slack >= 0 | setup +142.6 ps, hold +346.2 ps (worst) | setup +130.0 ps, hold +347.9 ps (worst) | setup +74.9 ps, hold +328.0 ps (worst) | setup +74.7 ps, hold +329.8 ps (worst) | setup +74.7 ps, hold +329.8 ps (worst) | regional setup +87.0 ps, hold +345.5 ps; SRAM gates setup +102.4 ps, hold +223.2 ps (worst) | regional setup +147.7 ps, hold +337.6 ps; SRAM gates setup +169.3 ps, hold +228.8 ps (worst) | regional setup +116.5 ps, hold +393.2 ps; SRAM gates setup +50.1 ps, hold +249.8 ps (worst) | regional setup +87.0 ps, hold +377.3 ps; SRAM gates setup +25.3 ps, hold +230.7 ps (worst) | regional setup +67.7 ps, hold +345.6 ps; SRAM gates setup +7.4 ps, hold +253.1 ps (worst) |
| clk_core flops behind a regional gate | >= 90% | 95.0% (6,331 of 6,663) | 94.7% (6,331 of 6,683) | 94.7% (6,331 of 6,683) | 94.7% (6,331 of 6,683; the 70 spare flops apart) | 94.7% (as 1.3) | 94.7% (6,331 of 6,683; the 70 spare flops apart) | 94.7% (6,331 of 6,683; the 58 spare flops apart) | 94.7% (6,337 of 6,690; the 62 spare flops apart) | 94.7% (6,337 of 6,690; the 62 spare flops apart) | 94.6% (6,337 of 6,699; the 62 spare flops apart) |
| Full scan | every flop in a chain | 6,747 of 6,747 flops in 8 chains; shift simulation passes | 6,767 of 6,767; shift simulation passes | 6,767 of 6,767; shift simulation passes | 6,767 of 6,767; the 70 spare flops stay outside the chains by design | 6,767 of 6,767; no spare flop used | 6,767 of 6,767; shift simulation passes; the 70 spare flops stay outside the chains | 6,767 of 6,767; shift simulation passes; the 58 spare flops stay outside the chains | 6,774 of 6,774; shift simulation passes; the 62 spare flops stay outside the chains | 6,774 of 6,774; shift simulation passes; the 62 spare flops stay outside the chains | 6,783 of 6,783; shift simulation passes; the 62 spare flops stay outside the chains |
| SLVT share of cells | <= 25% | 0.00% | 0.00% | 0.00% | 0.00% | 0.00% | 0.00% | 0.00% | 0.00% | 0.00% | 0.00% |
| Starting utilization | 54% | 54.0% of the L-shaped core, outline frozen at 197.64 x 131.76 um | 54.1% (patched netlist), same outline | 54.4% (synthesis with the area goal), same outline | 54.4% (the 1.2 netlist), same outline | 54.4% (the 1.2 netlist), same outline | 54.4% (the 1.5 netlist), same outline | 65.14% of the smaller L (at least 65%, the one target 1.6 sets anew), outline 181.224 x 126.36 um | 65.80% of the 1.6 L (at least 65%), outline of 1.6 | 66.44% of the 1.7 L (at least 65%), outline of 1.7 | 66.45% of the 1.7 L (at least 65%), outline of 1.7 |
| Static IR drop per rail, fed at the M9 supply pins | <= 3% | VDD 0.89%, VSS 0.90% | VDD 0.89%, VSS 0.90% | VDD 0.97%, VSS 0.98% (SRAM power scaled to 1.1 GHz) | VDD 0.97%, VSS 0.98% | VDD 0.97%, VSS 0.98% | VDD 0.79%, VSS 0.79% | VDD 0.94%, VSS 0.58% | VDD 1.04%, VSS 0.68% (1.7.1 sign-off; measured beside the 1.7 sign-off before) | VDD 1.16%, VSS 0.75% | VDD 1.16%, VSS 0.76% |
| DRC, LVS, routing | clean | pass, no marker beyond a stock block's | pass, no marker beyond a stock block's | pass, no marker beyond a stock block's | pass, no marker beyond a stock block's | pass, no marker beyond a stock block's; every changed-wire window drawn | pass, no marker beyond a stock block's; seeded draws in `runs/power-drc.rst` | pass, no marker beyond a stock block's; seeded draws in `runs/area-drc.rst` | pass, no marker beyond a stock block's; seeded draws in `runs/mem-drc.rst` | pass, no marker beyond a stock block's; seeded draws in `runs/speed-drc.rst` | pass, no marker beyond a stock block's; seeded draws in `runs/speed-mend.rst` |
| Size | about 50,000 cells (estimate) | 44,178 placed (38,913 synthesized) at QUAD_TERMS = 4, the nearest of 2 to 4 | 44,334 placed | 45,084 placed (39,967 synthesized) | 45,924 placed: 45,084 of 1.2 and 840 spare cells | 45,924 placed, the cells of 1.3; 9 spares in use | 46,176 placed: 45,336 and 840 spare cells (39,898 synthesized) | 47,231 placed: 46,535 and 696 spare cells (39,898 synthesized, the 1.5 netlist) | 47,578 placed: 46,834 and 744 spare cells (40,021 synthesized) | 49,327 placed: 48,583 and 744 spare cells (40,921 synthesized at 833 ps) | 49,150 placed: 48,406 and 744 spare cells (41,034 synthesized at 833 ps) |

The 1.1 ECO's own targets, goals in `signoff/rxeq_framing.toml`:

| Target | Limit | Measured |
|---|---|---|
| Start cells moved | 0 | 0 |
| Start cells removed | 0 | 0 |
| Cells added | <= 200 (the patch's 156 and repair buffers) | 156 (20 registers, 102 logic, 33 at the read-data cut, 1 leaf buffer) |
| Ports, pins, pin order, outline, placement, clock tree against 1.0 | unchanged but the listed new registers and leaf buffer | frozen check passes; 249 nets rerouted |

The 1.3 spare stage's own targets, goals in `signoff/rxeq_1100_spares.toml` and the spare report:

| Target | Limit | Measured |
|---|---|---|
| Start cells moved, removed | 0 | 0, 0 |
| Cells added | <= 888 (35 planned groups of 24, and two more) | 840 |
| Ports, pins, pin order, outline, placement, clock tree against 1.2 | unchanged but the 70 spare flops as new sinks | frozen check passes; 126 nets with new wires and 70 new tie nets |
| Distance from each control block to a spare of each kind | <= 20 um | 17.09 um at worst (core register block to AOI21/OAI21) |
| Rows of the L from a group | <= 20 um planned, 22 um placed | 20.00 um planned, 20.42 um placed |

The 1.4 change's own targets, goals in `signoff/rxeq_1100_stop.toml`:

| Target | Limit | Measured |
|---|---|---|
| Cells added, removed, moved, resized | 0 | 0, 0, 0, 0 |
| Nets rerouted | <= 30 (the change's 23 and a margin) | 23: 9 new, 14 with changed pins, no other net moved |
| Ports, pins, pin order, outline, base layers against 1.3 | unchanged | frozen check passes |
| Spares used | spare cells only, no spare flop, no clock net | 9: 7 of `spare_g16` (enable), 2 of `spare_g14` (STATUS[9]) |
| Changed endpoints (48) | slack >= 0 | setup +97.5 ps at SS, hold +37.5 ps at FF (flow timer) |
| DRC windows with changed wires | each drawn once | 17 of 17 in five draws |

The 1.5 power recovery's own targets, goals in `signoff/rxeq_1100_power.toml` and the review's rows V1 to V4:

| Target | Limit | Measured |
|---|---|---|
| Power on the bench's workload at 909 ps (estimate) | <= 38.0 mW | 34.87 mW (sign-off power check; 42.23 mW in 1.4) |
| Function | that of 1.4 in every cycle | lockstep comparison: 0 mismatches on the bench's 12 runs and 2 random seeds of 4 million cycles; fails on a late enable (`runs/power-lockstep.rst`) |
| Ports, pins, pin order, outline against 1.0 | unchanged | frozen check passes |
| Every SRAM gate enable at its own gate's arrival | slack >= 0 | setup +102.4 ps, hold +223.2 ps at worst (trunk report) |
| Thin margins of 1.4 (V1) | not spent | setup +23.1 ps (+18.1), skew 71.0 ps (74.4), worst regional enable +87.0 ps (+74.7); FF hold +8.8 ps against +8.9 ps, on a clk_reg port input that the gates do not reach |
| Ungated tree, enable launchers and port registers (V3) | no later than in 1.4 | missed: 1 to 11 ps later (`runs/power-tree.rst`); open, see State |
| Local gate enables (V2), histogram region enable (V4) | load OR reset term; 1.4 enable | no local gate added; the histogram region keeps its 1.4 enable |
| Spare groups of 1.3 | same grid and kinds | 35 groups, 840 cells, centres at most 2.5 um from their points (stage limit 3 um for 1.5, 2 um before) |
| DRC windows seen drawn | recorded | 154 of 280 in eleven draws, every draw passing (`runs/power-drc.rst`) |

The 1.6 area recovery's own targets, goals in `signoff/rxeq_1100_area.toml` and the review's rows W1 to W4:

| Target | Limit | Measured |
|---|---|---|
| Die area | <= 22,900 um2 | 22,899.5 um2 (181.224 x 126.360 um; 26,041 um2 in 1.0 to 1.5) |
| Starting utilization of the L (W1) | >= 65% | 65.14% (`make area-outline`; the floorplan check reads 65.1% on the routed layout, and fails its bad copy) |
| Notch (W2) | 98.82 x 65.88 um at the northeast corner | 98.82 x 65.88 um, inner corner at (82.404, 60.48) um (floorplan check) |
| Outline rounding (W3) | legs rounded down to whole sites and rows | west leg 1,526 sites (82.404 um; 1,531 at 65% would exceed the die goal), south leg 224 rows (60.48 um), 15.12 um of rows above the histogram banks' keep-outs (at least 15 um) |
| Ports and pin order against 1.0 | unchanged | frozen check passes (ports, pin order) |
| Power on the bench's workload at 909 ps (estimate) | <= 38.0 mW | 35.20 mW (34.87 mW in 1.5) |
| Margins of 1.5 | recorded before and after | setup +34.1 ps (+23.1), FF hold +8.8 ps (+8.8), skew 72.7 ps (71.0), worst regional enable +147.7 ps (+87.0), worst SRAM gate enable +169.3 ps (+102.4) |
| Spare groups (W4) | same grid pitch and kinds, count from the grid | 29 groups, 696 cells; centres at most 1.9 um from their points by the stage's measure (limit 2 um), group 05 at 2.21 um by the spare report's |
| SRAM gates' test enable | each SRAM clock pin pulses in shift with its chip enable low | passes on all 7; fails on a copy with one gate's SE tied low (`make area-sram-gate-test`, `area-sram-gate-test-bad`) |
| DRC windows seen drawn | recorded | 139 of 247 in nine draws, every draw passing; 48 outside the notch not seen drawn (`runs/area-drc.rst`) |

The 1.7 derivative's own targets, goals in `signoff/rxeq_1100_mem.toml` and the review's rows X1 to X3:

| Target | Limit | Measured |
|---|---|---|
| Power on the bench's workload at 909 ps (estimate) | <= 38.0 mW | 37.42 mW (sign-off power check of 1.7.1 on the 1.7 layout; the same figure measured beside the 1.7 sign-off; 38.18 mW by the stage estimate of the first 1.7 layout) |
| Function | that of 1.6 in every cycle | lockstep comparison: 0 mismatches at the ports, the banks' read data and the SRAMs on the bench's 12 runs and 2 random seeds of 4 million cycles; fails on a select that loads on every edge (`runs/mem-lockstep.rst`) |
| Ports, pins, pin order, outline against 1.6 | unchanged | frozen check passes (ports, pins, pin order, outline) |
| Histogram halves (X1) | side by side, clear of the output registers, 15 um of rows above | side by side from x 101.708 um, keep-out 4.95 um clear of the output registers' region, 35.37 um of rows above; floorplan check passes and fails its bad copy with one half moved away |
| Partner skew and read-to-write slack (X2) | listed; recorded before and after | both gates of each bank on one net, 9.6 to 15.1 ps below it (trunk report); read and write slack of every bank in `runs/mem-signoff.rst` |
| Macro names in constraints and checks (X3) | in the 1.7 copy alone | 1.7 copy's derates, floorplan check, outline and own checks name fakeram7_128x64; 1.0 to 1.6 rebuild byte-identical |
| Starting utilization of the L | >= 65% | 65.80% (`make mem-outline`) |
| Margins of 1.6 | recorded before and after | setup +25.7 ps (+34.1), FF hold +6.6 ps (+8.8), skew 66.9 ps (72.7), worst regional enable +116.5 ps (+147.7), worst SRAM gate enable +50.1 ps (+169.3) |
| Spare groups | 1.3 pitch, count from the grid, move at most 2 um or recorded | 31 groups, 744 cells; group 04 2.4 um from its point in the adaptation rows (stage limit 3 um for 1.7, `runs/mem-layout.rst`) |
| SRAM gates' test enable | each SRAM clock pin pulses in shift with its chip enable low | passes on all 11; fails on a copy with one gate's SE tied low |
| Repair buffers | recorded | 7,154 (7,228 in 1.6) |
| DRC windows seen drawn | recorded | 137 of 247 in ten draws, every draw passing; 50 outside the notch not seen drawn (`runs/mem-drc.rst`) |

The 1.8 grade's own targets, goals in `signoff/rxeq_1200.toml` and the review's rows Y1 to Y5:

| Target | Limit | Measured |
|---|---|---|
| clk_core period | 833 ps | setup +13.1 ps (func, SS), hold +7.5 ps (FF); the first 833 ps layout, no lever taken (`runs/speed-layout.rst`) |
| Power on the bench's workload at 833 ps (estimate, Y4) | <= 43.5 mW | 40.91 mW (37.42 mW for 1.7 at 909 ps); 35.2 pJ a decision word (35.1 pJ) |
| Function (Y1) | that of 1.7 in every cycle | lockstep comparison: 0 mismatches at the ports, the banks' read data, the resolver's decisions of every word and the SRAMs on the bench's 12 runs and 2 random seeds of 4 million cycles with swaps between kernels that differ in every group; fails on a late register and on a late quadratic copy, the latter only in dropped decision words (`runs/speed-lockstep.rst`) |
| Ports, pins, pin order, outline against 1.7 | unchanged | frozen check passes (ports, pins, pin order, outline) |
| Skew room and SRAM gate enables (Y2) | shared, recorded | no gate hung later and no useful skew: 0 ps of the room spent by either; every SRAM gate enable meets setup at its own gate (+25.3 ps at worst); partner skew 8.5 to 14.1 ps |
| Hold by mode after each SLVT or skew step (Y3) | reported at FF in both modes | +7.5 ps in func and in shift (no such step) |
| SLVT leakage from the placed cell types (Y5) | recorded | 0 SLVT cells; 0.040 mW for all 49,327 standard cells at TT, about 0.18 mW more at a 25% SLVT share |
| Starting utilization of the L | >= 65% | 66.44% (`make speed-outline`) |
| Margins of 1.7 | recorded before and after | setup +13.1 ps (+25.7), FF hold +7.5 ps (+6.6), decision outputs +98.8 ps (+132.2), skew 65.1 ps (66.9), worst regional enable +87.0 ps (+116.5), worst SRAM gate enable +25.3 ps (+50.1) |
| Spare groups | 1.3 pitch, count and any move past 2 um stated | 31 groups, 744 cells; group 04 2.27 um and group 00 2.18 um from their points (stage limit 3 um, `runs/speed-layout.rst`) |
| SRAM gates' test enable | each SRAM clock pin pulses in shift with its chip enable low | passes on all 11; fails on a copy with one gate's SE tied low |
| Bench at 833 ps | every test passes | 11 of 12; the swap test stops on its own plan (its SWAP write does not fit inside one block at 833 ps) and, with it, the coverage, mutant and gate-level runs: pending, see State |
| DRC windows seen drawn | recorded | 137 of 247 in ten draws, every draw passing; 50 outside the notch not seen drawn (`runs/speed-drc.rst`) |

The 1.8.1 mend's own targets, the bench's new tests and the fault check of `signoff/rxeq_1200.toml` (record run):

| Target | Limit | Measured |
|---|---|---|
| SWAP request decoded on every core edge around the end of a copy | refused, or the requested kernel in use with SWAP.SET reading its set | 17 of 17 cases (8 refused, 9 took set 5); on the 1.8 RTL one case took the old set with no refusal |
| Reads of a gradient, kernel and snapshot entry against a core reset from the request to past the answer, 3 to 40 edges long | every answer equal to the entry | 1,862 of 1,862 cases in each window (every start edge with every length); on the 1.8 RTL 35, 36 and 35 returned 0 |
| Writes against the same resets | one answered before the reset not performed again after it | 1,862 of 1,862 cases; on the 1.8 RTL 230 performed twice or not at all |
| The tests fail on the RTL they mend | sign-off fault check | passes: the gap and resets runs fail on the copy without `speed/3_rtl.patch` |
| A write to BURST during an armed burst (a refused arm) and during an active burst, with other LENGTH and BANK | BURST reads the written fields; the burst keeps its armed length and bank | passes in the burst run at 833 ps and 909 ps and on both netlists; the sign-off's fault check passes: the burst run fails on a capture unit that takes the fields from BURST in every cycle but that of an accepted arm (`runs/speed-burst.rst`, record at 34b3d83) |
| Ports, pins, pin order, outline against 1.7 | unchanged | frozen check passes (ports, pins, pin order, outline) |
| Margins of 1.8 | recorded before and after | setup +7.7 ps (+13.1), FF hold +8.6 ps (+7.5), decision outputs +106.2 ps (+98.8), skew 74.8 ps (65.1), worst regional enable +67.7 ps (+87.0), worst SRAM gate enable +7.4 ps (+25.3); causes not traced (`runs/speed-mend.rst`) |
| Spare groups | 1.3 pitch, count and any move past 2 um stated | 31 groups, 744 cells; group 21 4.1 um from its point among the north coefficient registers (stage limit 4.5 um for this release); every row within 20.62 um of a group (limit 22 um) |
| Bench at 833 ps | every test passes | 11 of 12 runs, the new tests among them; the swap test stops on its own plan as in 1.8: pending, see State |
| Bench, coverage and mutants at 909 ps (`make speed-bench-909`) | recorded | 12 of 12 runs, 99.6% of lines and 99.3% of branches, 29 of 30 and 20 of 20 mutants (speed-mend); on this machine at 34b3d83, and at 8474cca before the BURST test, 29 of 30 and 19 of 20: control mutant #94, a clock request stuck at 1, survives with an undecided proof (`runs/speed-burst.rst`) |
| DRC windows seen drawn | recorded | 140 of 247 in nine draws, every draw passing; 47 outside the notch not seen drawn (`runs/speed-mend.rst`) |

Power on the bench's workload is 38.95 mW (1.0), 39.02 mW (1.1), 42.18 mW (1.2 at 1.1 GHz, no SLVT cell) 42.23 mW (1.3), 42.23 mW (1.4), 34.87 mW (1.5, with the SRAM gates; goal at most 38.0 mW) and 35.20 mW (1.6, in the smaller L). The power
report gives the macros 30.00 mW of 1.0's figure: the specification's SRAM power, which adds up to 21 mW (four 256-word
SRAMs at 4 mW, the kernel store at 3 mW, two gradient banks at 1 mW), on top of the 9.0 mW that the SRAMs' Liberty views
give them, so the SRAMs are counted twice over in it (23.1 and 9.5 mW of 1.2's 32.57 mW). Power and IR drop are estimates,
since the macros have typical-only timing views and no power model.
The corrected size estimate of the block is about 45,000 placed cells at QUAD_TERMS = 4 (design plan).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | design plan (`plan.rst`), interface specification (`interface.rst`), integration notes, trunk plan, firmware note, verification, design review, own checks, hand-off views, release note |
| `rtl/` | SystemVerilog, one module per file, top `rxeq` |
| `tb/` | self-checking testbench and the SRAM simulation models |
| `model/` | bit-exact reference model, model channel, firmware kernel fit, vector generator |
| `tests/cases/` | vectors written by the model, a bad floorplan case |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's SDC |
| `flow/` | floorplan, pins, regions, macros, power grid, gates, scan, clock trunk, routing and view scripts for the OpenROAD flow |
| `eco/` | release 1.1: the patches (`eco/framing/`), the ECO script on the 1.0 layout, its make include, picture and reports; release 1.4: the patches (`eco/stop/`), the cut finder and metal-only stage on the 1.3 layout, margins, picture and make include |
| `grade/` | release 1.2: the grade's constraint patch, its design setting, its make include, and the class, margin and DRC-window reports |
| `power/` | release 1.5: the RTL and flow patches, the make includes, the lockstep comparison (`power/lockstep/`), the power breakdown, arrival and stage power scripts |
| `area/` | release 1.6: the flow patch, the make includes, the outline derivation, the floorplan check's bad copy, the density report, and the SRAM gate test-enable test (`area/sram_gate/`) |
| `mem/` | release 1.7: the RTL and flow patches, the make includes, the outline check, the floorplan check's bad copy, the frozen start, the read and write slack script, and the lockstep comparison with 1.6 (`mem/lockstep/`) |
| `speed/` | releases 1.8 and 1.8.1: the period patch (1.8), the bench's tests of the register block's mends and the mend itself (1.8.1), the bench's test of a BURST write during a burst (`speed/4_bench.patch`), the make includes, the class, leakage and read-and-write scripts, the lockstep comparison with 1.7 (`speed/lockstep/`), and the fault patches of the sign-off's fault check (`speed/faults/`) |
| `signoff/` | sign-off configurations (`rxeq.toml` for 1.0, `rxeq_framing.toml` for 1.1, `rxeq_1100.toml` for 1.2, `rxeq_1100_spares.toml` for 1.3, `rxeq_1100_stop.toml` for 1.4, `rxeq_1100_power.toml` for 1.5, `rxeq_1100_area.toml` for 1.6, `rxeq_1100_mem.toml` for 1.7 and 1.7.1, `rxeq_1200.toml` for 1.8 and 1.8.1), locked limits, the pending list (`signoff/pending`), the project's own checks |
| `tools/` | the tool layer: synthesis script, tool names, wrappers and tool notes (`tools/README.rst`) |
| `runs/` | run table, run records, `signoff.csv` |

## Building and testing

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys,
Verilator, KLayout and the ASAP7 kit, and the synthesis, place-and-route, simulation and equivalence tools that
`tools/README.rst` names.

- `make synth`, `make place`, `make cts grt route eco final`: the flow, in `build/rxeq/`. `eco` repairs the routed database
  where a check fails and reroutes the touched nets (`runs/eco-stage.rst`).
- `make views`: GDS, abstract LEF, timing models and SPEF per corner, netlist and SDC for the chip top (`doc/views.rst`).
- `make trunk-report`, `make own-checks`, `make check-floorplan`: the project's own checks (`doc/own_checks.rst`).
- `make signoff`: every stage from an empty build folder, then the whole sign-off and the own checks.
- `make handoff`: `make signoff`, then the views of that same layout and their checks. This one command builds the whole
  hand-off set from a clean checkout; it took 19 minutes on this machine (signoff-closure run).

- `make framing-handoff`: release 1.1 from an empty build folder: the 1.0 layout, the ECO on it (`make framing-final`), the
  sign-off under the release bars on `signoff/rxeq_framing.toml`, every own check on the ECO layout (`make framing-checks`)
  and the ECO layout's views with their checks (`make framing-views`). `make framing-record` renews the 1.1 record. The
  build, checks and views took 6 minutes and the sign-off about 12 on this machine (eco-framing runs).

- `make grade-handoff`: release 1.2 from an empty build folder: the 1.0 layout (for the frozen table) and the grade's layout
  side by side, the sign-off under the release bars on `signoff/rxeq_1100.toml`, every own check on the grade's layout
  (`make grade-checks`) and its views with their checks (`make grade-views`). It took 12 minutes on this machine
  (grade-signoff run). `make grade-record` renews the grade's record. Any target of the flow runs on the grade as
  `make grade-TARGET` (for example `make grade-place`, `make grade-final`, `make grade-trunk-report`), and `make
  grade-classes-place`, `make grade-classes-final` and `make grade-margins` give the reports of `runs/grade-placement.rst`.

- `make spares-handoff`: release 1.3 from an empty build folder: the 1.2 layout and the spare stage on it (`make
  grade-spare-final`), the sign-off under the release bars on `signoff/rxeq_1100_spares.toml`, the run record's data
  (`make grade-spare-record-data`: rerouted nets, margins of 1.2 and 1.3), every own check of 1.2 on the 1.3 layout with
  the spare cells taken by name, the spare report and the bad cases of the spare rules (`make spares-checks`), and the views
  with their checks (`make spares-views`). It took 20 minutes on this machine (spares-signoff run). `make
  spares-record` renews the 1.3 record, and `make spares-trial` builds and judges the metal-only trial
  (`runs/spares-trial.rst`), which is not released.

- `make stop-handoff`: release 1.4 from an empty build folder: the 1.2 layout, the 1.3 spares on it and the metal-only
  change on that (`make grade-stop-final`) beside the synthesis of the patched copy (`make stop-synth`), the sign-off under
  the release bars on `signoff/rxeq_1100_stop.toml`, the run record's data (`make grade-stop-record-data`: cut, spares,
  rerouted nets, margins of 1.3 and 1.4 at every changed endpoint), every own check on the 1.4 layout with the used spares
  named, the spare report and the bad cases (`make stop-checks`), and the views with their checks (`make stop-views`). It
  took 28 minutes on this machine (stop-signoff run). `make stop-record` renews the 1.4 record.

- `make power-handoff`: release 1.5 from an empty build folder: the 1.0 layout (for the frozen table) beside the 1.5
  flow in its copy (synthesis to the spare stage, `make power-layout`), the sign-off under the release bars on
  `signoff/rxeq_1100_power.toml`, the margins and arrivals (`make power-margins`), the power breakdown by kind, SRAM,
  gate and unit (`make power-breakdown`), every own check with the spare report and its bad cases (`make power-checks`),
  and the views with their checks (`make power-views`). It took 35 minutes on this machine (power-signoff run). `make
  power-record` renews the 1.5 record; `make power-lockstep` and `make power-lockstep-bad` run the lockstep comparison
  and its fail-once case; `make stop-arrivals`, `make power-tap-arrivals` and `make stop-tap-arrivals` give the arrivals
  of V3; `make stage-power STAGE_DEF=...` gives the flow's power estimate of a stage's layout on the workload
  (`runs/power-tree.rst`). Any target of the 1.5 flow runs as `make power-TARGET` (for example `make power-cts`).

- `make area-handoff`: release 1.6 from an empty build folder: the 1.0 layout (for the frozen table) beside the 1.6
  flow in its copy (synthesis to the spare stage, `make area-layout`), the sign-off under the release bars on
  `signoff/rxeq_1100_area.toml`, the margins and arrivals (`make area-margins`), the power breakdown (`make
  area-breakdown`), every own check with the spare report and the 1.6 checks (`make area-checks`: the outline, the
  floorplan check's bad copy, the SRAM gate test and its tied copy among them), and the views with their checks (`make
  area-views`). It took 36 minutes on this machine (area-signoff run). `make area-record` renews the 1.6 record; `make
  area-outline` derives the outline from the 1.5 netlist; `make area-tap-arrivals` gives the tap arrivals; `python3
  area/density.py LAYOUT.def LEF...` the standard-cell density by zone. Any target of the 1.6 flow runs as `make area-TARGET` (for example `make
  area-place`).

- `make mem-handoff`: release 1.7 from an empty build folder: the 1.6 layout (for the frozen table) beside the 1.7 flow
  in its copy (synthesis to the spare stage, `make mem-layout`), the sign-off under the release bars on
  `signoff/rxeq_1100_mem.toml`, the margins and arrivals (`make mem-margins`), the power breakdown from the sign-off's
  folder (`make mem-breakdown`), every own check with the spare report and the 1.7 checks (`make mem-checks`: the outline, the floorplan check's bad
  copy, the SRAM gate test over eleven SRAMs and its tied copy among them), and the views with their checks (`make
  mem-views`). It took 33 minutes on this machine (mem-signoff run of 1.7.1). `make mem-record` renews the 1.7
  record; `make mem-trace` traces the kernel store's read to its write and every SRAM gate's enable on the 1.6 and 1.7
  layouts in the flow's timer and on the sign-off's parasitics; `make mem-read-write` gives every bank's read and
  write slack on the 1.6 and 1.7 layouts; `make mem-lockstep` and `make mem-lockstep-bad` run the lockstep comparison
  with 1.6 and its fault cases. Any target of the 1.7 flow runs as `make mem-TARGET` (for example `make mem-place`).

- `make speed-handoff`: release 1.8.1 (release 1.8 with the register block's mends) from an empty build folder: the
  1.7 layout (for the frozen table) beside the 1.8.1 flow in its copy (synthesis to the spare stage, `make speed-layout`), the sign-off under the release bars on
  `signoff/rxeq_1200.toml`, the margins and arrivals (`make speed-margins`), the power breakdown (`make
  speed-breakdown`), every own check with the spare report and the 1.8 checks (`make speed-checks`: the outline, the
  floorplan check's bad copy, the SRAM gate test over eleven SRAMs and its tied copy among them), and the views at 833
  ps with their checks (`make speed-views`). It took 23 minutes on this machine beside CI for 1.8.1 (speed-mend release
  run; 42 minutes for 1.8). `make speed-record` renews the record; `make speed-bench-909` runs the copy's bench, coverage and mutant
  check at 909 ps, where the bench's swap test can place its request; `make speed-classes SPEED_STAGE=...` ranks the failing endpoints of a stage by
  class with the stages on either side; `make speed-read-write` gives every bank's read and write slack on the 1.7 and
  1.8 layouts; `make speed-leakage` the standard-cell leakage by threshold voltage; `make speed-lockstep` and `make
  speed-lockstep-bad` run the lockstep comparison with 1.7 and its fault cases. Any target of the 1.8 flow runs as
  `make speed-TARGET` (for example `make speed-place`).

The test command is `make ci` (run by `.ci/run`; 8 minutes 32 seconds on this machine for its 21 steps in a clean clone at 4643f96, with a bare PATH and an empty HOME; 7 minutes 40 seconds at 7bbb246 on the machine before). Its 21 steps run in nine groups side by side, each group
in its own copy of the sources under `build/ci` with its own build folder, one group for every two cores, and each step
keeps its log in `build/ci/logs`; a failing step fails the run, and the last lines list every step's result and time.
The steps: the model's tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement
with its stage checks, equivalence of that netlist with the RTL, `signoff run --early`, the floorplan check and its bad
case, the own checks, and for release 1.1 the patched model's tests and `signoff run --only lock,design,bench` on the
patched copy, and for release 1.2 the grade's flow through global placement with its stage checks, the equivalence of
that netlist with the grade's RTL, `signoff run --early` and `signoff run --only lock,design` on
`signoff/rxeq_1100.toml`, and for release 1.3 `signoff run --only lock,design` on `signoff/rxeq_1100_spares.toml`, and
for release 1.4 the patched model's tests, `signoff run --only lock,design,bench` on the 1.4 copy and `signoff run
--only lock,design` on `signoff/rxeq_1100_stop.toml`, and for release 1.5 its flow through global placement, the
equivalence of that netlist with the 1.5 RTL, `signoff run --early` on it, `signoff run --only lock,design,bench` on
`signoff/rxeq_1100_power.toml` and the short lockstep comparison, and for release 1.6 the outline, its flow through
global placement with the floorplan check, the equivalence of that netlist with the RTL, `signoff run --early` on the
placed layout and `signoff run --only lock,design,bench` on `signoff/rxeq_1100_area.toml`, and for release 1.7 the same
on `signoff/rxeq_1100_mem.toml` with the 1.7 outline check, and the short lockstep comparison with 1.6, and for
release 1.8.1 the same on `signoff/rxeq_1200.toml` with the outline check on the 1.8.1 netlist, and the short lockstep
comparison of 1.7 with release 1.8's sources (six bench runs, the swap run among them, and a short random run with
swaps). The 1.8.1 bench step gives SIGNOFF PARTIAL with the swap test open on its pending row.

## State

Figures in this README come from the runs it names: 1.0 from signoff-closure (commit 1006f6c), 1.1 from eco-framing (commits
4298c17 and 353c961), 1.2 from grade-signoff (commits 0781553 and a283578), 1.3 from spares-stage and spares-signoff
(commits 627d03c and c7cdc69), 1.4 from stop-change, stop-signoff and stop-drc (the layout of a77eea3 and the release run at
29657f8), 1.5 from power-breakdown, power-tree, power-record, power-signoff, power-lockstep and power-drc (the layout of
434dc30 and the release run at 1597e47), 1.6 from area-layout, area-record, area-signoff and area-drc (the layout of
a831b32 and the release run at d3ba1fb), 1.7 from mem-layout, mem-power, mem-lockstep, mem-record, mem-signoff and
mem-drc (the layout of 2362baa and the release run at 29951f8), 1.7.1 from the 1.7.1 record and release runs in
mem-signoff (a92c1e5 and 7179eb4), 1.8 from speed-layout, speed-record, speed-signoff, speed-lockstep and speed-drc
(the record at f28f3de and the release run at c4ad3bb), 1.8.1 from speed-mend (the record on the tree of 7bbb246
and the release run at 7bbb246) and, for the bench's BURST test, speed-burst (the record at 34b3d83). `doc/release.rst` describes the eleven releases. RTL was frozen at commit 5723790 and
changed once after that, at 2086ec0, for the hand-off review's full-scan finding (`doc/design_review.rst`, H1). Release 1.1
changes RTL only through the patch `eco/framing/rtl.patch`, releases 1.2 and 1.3 not at all, release 1.4 only through
`eco/stop/rtl.patch`, for the plan's release 1.4 section and the design review's rows U1 to U3, and release 1.5 only
through `power/rtl.patch`, for the plan's release 1.5 section (the SRAM gates) and the review's rows V1 to V4. Release
1.6 changes no RTL: its netlist is that of 1.5, byte for byte. Release 1.7 changes RTL only through `mem/rtl.patch`
(the split banks, for the plan's release 1.7 section) and `mem/rtl_power.patch` (the activity-following capture and
adaptation enables, for the power goal that the split put out of reach: 38.18 mW by the stage estimate of the first
1.7 layout), each proved against 1.6 by the lockstep comparison. Release 1.8 changes no RTL. Release 1.8.1 changes RTL
only through `speed/3_rtl.patch`, for two faults of the core register block that the bench's new tests
(`speed/2_bench.patch`, committed first) showed failing on the 1.8 RTL.

Release 1.7: the record run (`make mem-record` at 653242d on the layout of 2362baa) gave SIGNOFF OPEN, 26 checks
passing and power, IR and the power goal open, and the release run (`make mem-handoff` in a clean clone at 29951f8)
gave SIGNOFF FAIL under the release bars on the same three items alone, 27 checks passing (record among them). The three open items stop on one line of the locked limits of 1.7, `macro_mw.fakeram_256x64 = 4.4`, kept
from the limits of 1.6: 1.7 has no fakeram_256x64, and the power check refuses a fixed power for a macro that the
layout lacks ("fakeram_256x64 must be a macro of the layout, with a power above zero"). The lock cannot be mended here,
so the items stand in `signoff/pending`, and the same power and IR checks on the locked limits without that one line
stand in for them (`make mem-power-measure`): 37.42 mW against the goal of 38.0 mW, which the project's stage power
estimate of the same layout repeats, and IR 1.04% (VDD) and 0.68% (VSS). Every own check and view check of 1.7 passed
in the release run. A first release run at 6ac35a8 failed one further step, the power breakdown, which read the
sign-off's missing power figure; the hand-off now measures first and reads the measurement (29951f8).

Release 1.7.1 is that layout signed off. The locked limits of 1.7 now name only the macros that 1.7 has, so the
pending rows and the stand-in measurement are gone. The record run (`make mem-record` at a92c1e5, on the 1.7 layout of
the build folder) gave SIGNOFF PASS with 29 checks and wrote the power row into `runs/signoff.csv` (7179eb4), and the
release run (`make mem-handoff` in a clean clone at 7179eb4) gave SIGNOFF PASS under the release bars, 30 checks, with
every own check and view check passing: 37.42 mW and IR 1.04% (VDD) and 0.68% (VSS) from the sign-off's own checks,
the figures measured beside the 1.7 sign-off. The clone's 1.7 DEF and netlist are byte-identical to 1.7's. Two traces on
this layout (`make mem-trace`, `runs/mem-signoff.rst`) take apart the snapshot halves' thin SRAM gate enable margin
(+50.1 ps: the split's half select and AND, hold buffers on the launching counter's output, and the gate's long clock
wire) and show that 1.7's read and write table was timed without wires, which alone made the flow's timer rank the
kernel store's read-to-write path between 1.6 and 1.7 the other way round from the sign-off; with extracted wires the
two agree (1.7 +20.2 ps in the flow's timer, +25.2 ps in the sign-off). That table's figures do not stand.

Release 1.8: the layout of the 1.7 RTL at 833 ps met every timing, clock, power, IR and layout target of the grade on
the first run, with no lever of the plan taken (`runs/speed-layout.rst`). The record run (`make speed-record` at
f28f3de) passed 25 checks, and failed bench, coverage, mutants and the gate-level runs on one cause: the bench's swap
test stops on its own plan at 833 ps ("the request cannot be placed"), because its SWAP register write, requested four
core cycles into a 66-word block, must end before the next block starts, and the register port's handshake through its
synchronizers at 100 MHz takes longer than the 62 core cycles that are left at this period (they last 56.4 ns at
909 ps, 51.6 ns at 833 ps). The bench stays as it is for this grade, so these four items stand in `signoff/pending`
and the sign-off under the release bars fails on them; the same test passes on the identical RTL at 909 ps, and the
lockstep comparison with 1.7 and the sign-off's equivalence check cover the function. The release run (`make
speed-handoff` in a clean clone at c4ad3bb) gave SIGNOFF FAIL under the release bars on those four items alone, 26
checks passing (record among them), with every own check and view check passing and the record's DEF and netlist
rebuilt byte for byte. Release 1.8 is therefore not signed off; SIGNOFF PASS for it waits on a bench whose swap test
can place its request at 833 ps.

Release 1.8.1: the mended RTL on the 1.8 flow, a new layout on every layer, met every timing, clock, power, IR and
layout target (`runs/speed-mend.rst`). The record run (`make speed-record` on the tree of 7bbb246; a first at 09cfd98 gave the same) gave SIGNOFF OPEN, 26 checks
passing, the sign-off's fault check among them (the gap and resets runs fail on the 1.8 RTL), and bench, coverage,
mutants and the gate-level runs open on the swap test's pending rows, as for 1.8. The release run (`make
speed-handoff` in a clean clone at 7bbb246, 23 minutes) rebuilt the record's DEF and netlist byte for byte (DEF
`44f30f2dd2916d82`, netlist `9bde42442715b88f` by SHA-256 prefix; the 1.7 DEF `f96c8c12a7b937fb` as before) and gave
SIGNOFF FAIL under the release bars on bench, coverage, mutants and gatesim alone, 27 checks passing (fault check and
record among them), with the margins, the power breakdown, every own check and the views with their checks passing.
Release 1.8.1 is therefore not signed off either, on the same four items alone; SIGNOFF PASS waits, as for 1.8, on a
bench whose swap test can place its request at 833 ps.

Since 1.8.1's release commit, `speed/4_bench.patch` adds to the burst run the test of a write to BURST during an armed
burst (a refused arm) and during an active burst, with other LENGTH and BANK fields, and `signoff/rxeq_1200.toml` lists
the capture unit that passed every earlier test, one that takes those fields from BURST in every cycle but that of an
accepted arm, as a third fault. The record run (`make speed-record` at 34b3d83, on a new machine, layouts built from an
empty build folder) gave SIGNOFF OPEN with 26 checks passing, the fault check's three items among them, on
byte-identical 1.7 and 1.8.1 DEF files and netlist and the same 16 recorded figures; the burst run passes at 833 ps, on
both netlists from all four starts, and at 909 ps (`runs/speed-burst.rst`). The release run was not repeated. The
benches of 1.0 to 1.8 lack the test; those of 1.0 and 1.1 are locked.

Since 1.8, `speed/` holds the bench's tests and the mend, `signoff/rxeq_1200.toml` the two faults of the fault check,
the lockstep comparison of 1.7 and 1.8 builds its 1.8 side from release 1.8's own sources, and the spare stage of the
1.8 copy allows 4.5 um; no file of the 1.0 to 1.7 layouts changed.

Since 1.7, the Makefile includes `speed/speed.mk`, CI runs the 1.8 steps in two more groups, and `mem/mem.mk` gained
the 1.7.1 trace and lost the stand-in measurement; no file of the 1.0 to 1.7 layouts changed. In a clone at c950ca5,
whose files of 1.0 to 1.7 are those of HEAD, `make area-src`, `make stop-synth`, `make final`, `make framing-final`,
`make grade-stop-final`, `make power-layout`, `make area-layout` and `make mem-layout` rebuilt 1.0 to 1.7 from an empty
build folder, and `signoff run` gave 1.7.1's, 1.6's, 1.5's, 1.4's, 1.3's, 1.2's and 1.1's SIGNOFF PASS under the release
bars (30 checks each, lock and record passing) and 1.0's SIGNOFF PASS (29 checks, lock and record passing), one sign-off at a time, with every own check of each
passing. The DEF files and netlists of 1.0 to 1.7 are byte-identical to those of the earlier rebuilds
(`runs/speed-signoff.rst`).

Since 1.6, the Makefile includes `mem/mem.mk`, CI runs the 1.7 steps in two more groups, one group for every two
cores, and the 1.6 sign-off record's Not checked list gives the 1.6 die's DRC windows; no file of 1.0 to 1.6 changed.
In a clone at 0c71c1f, whose files of 1.0 to 1.6 are those of HEAD, `make area-src`, `make stop-synth`, `make
final`, `make framing-final`, `make power-layout`, `make grade-stop-final` and `make area-layout` rebuilt 1.0 to 1.6,
and `signoff run` gave 1.6's, 1.5's, 1.4's, 1.3's, 1.2's and 1.1's SIGNOFF PASS under the release bars (30 checks
each, lock and record passing) and 1.0's SIGNOFF PASS (29 checks, record passing), one sign-off at a time, with every
own check of each passing (`make area-checks`, `make power-checks`, `make stop-checks`, `make spares-checks`, `make
grade-checks`, `make framing-checks`, and 1.0's trunk report, floorplan check and own checks with their bad cases). The
DEF files and netlists of 1.0 to 1.6 are byte-identical to those of the 1.6 release's rebuilds; the hashes are in
`runs/mem-signoff.rst`.

Since 1.5, the Makefile includes `area/area.mk` and CI runs its steps side by side through `.ci/steps.py`; no file of
1.0 to 1.5 changed. In a clone at a831b32, `make final`, `make framing-final`, `make
grade-stop-final` and `make power-layout` rebuilt 1.0 to 1.5, and `signoff run` gave 1.5's, 1.4's, 1.3's, 1.2's and
1.1's SIGNOFF PASS under the release bars (30 checks each, lock and record passing) and 1.0's SIGNOFF PASS (29 checks,
record passing), with every own check of each passing (`make power-margins`, `make power-checks`, `make power-views`,
`make grade-stop-record-data`, `make stop-checks`, `make stop-views`, `make spares-checks`, `make grade-checks`, `make
framing-checks`, and 1.0's trunk report, floorplan check and own checks with their bad cases). The first 1.4 run failed its size, equivalence, gate
simulation and record checks for want of the 1.4 copy's synthesized netlist, which `make stop-handoff` builds with `make
stop-synth`; after `make stop-synth` in the same clone it passed. The DEF files and
netlists of 1.0 to 1.4 are byte-identical to those of the 1.5 release's rebuilds, and those of 1.5 to those that a clean
clone at 8880dd8, the 1.5 release commit, built on the same machine; the GDS files were not compared. The hashes are in
`runs/area-signoff.rst`.

Since 1.4, the Makefile includes `power/power.mk` and CI runs the 1.5 step; no file of 1.0 to 1.4 changed. In a clean
clone at 1597e47, `make grade-stop-final`, `make final` and `make framing-final` rebuilt 1.0 to 1.4, and `signoff run`
gave 1.4's, 1.3's, 1.2's and 1.1's SIGNOFF PASS under the release bars (30 checks each, record passing) and 1.0's SIGNOFF
PASS (29 checks, record passing), with every own check of each passing (`make grade-stop-record-data`, `make
stop-checks`, `make stop-views`, `make spares-checks`, `make grade-checks`, `make framing-checks`, and 1.0's trunk report,
floorplan check and own checks with their bad cases). The DEF files and netlists of 1.0, 1.1, 1.2, 1.3 and 1.4 are byte-identical to those that a clean clone at e5a74aa, the
1.4 release commit, built on the same machine, and their GDS files differ only in the time stamps of the library and
cell records (compared with those records zeroed). The hashes are in `runs/power-signoff.rst`.

Since 1.2, the own check scripts take an optional spare-cell pattern, empty for 1.0 to 1.2, whose check output on the 1.2
layout is unchanged by it, and the 1.1 bench and model patches judge both resets and CTRL writes at the specification's
edges (the specification now gives the CTRL edge) with a check that fails a bench whose counts are one edge late
(`doc/verification.rst`). In a clean clone at 627d03c, with these files, `signoff run` gave 1.2's SIGNOFF PASS under the
release bars (30 checks, record passing), 1.1's SIGNOFF PASS under the release bars (30 checks, record passing) and 1.0's
SIGNOFF PASS (29 checks, record passing), and every own check of the three passed. The 1.0, 1.1 and 1.2 DEF files of that
clone are byte-identical to those of the earlier builds and releases.

Since 1.3, the spare report takes the spares that a metal-only change uses (`--used`), the floorplan check of the spare
rules gets `SPARE_USED` too, and the DRC window script compares the last net of a DEF without its semicolon; their output
on the 1.3 layout is unchanged. In clean clones, `signoff run` gave at 58c64e8 1.0's SIGNOFF PASS
(29 checks, record passing) and 1.1's SIGNOFF PASS under the release bars (30 checks, record passing), and at 29657f8, the
1.4 release run's clone, 1.3's SIGNOFF PASS under the release bars (30 checks, record passing) with every own check of 1.3
passing (`make spares-checks`), and 1.2's SIGNOFF PASS under the release bars (30 checks, record passing). A first 1.2 run
there failed its frozen check for want of the 1.0 layout, which `make stop-handoff` does not build; `make final` built it
in the same clone. The files of 1.0 to 1.3 at those commits are those of HEAD. The 1.0 and 1.1 DEF files are byte-identical
to those of the earlier builds and releases, the 1.2 DEF to the build that 1.3 started from, and the 1.3 layout as the
sign-off reads it back to that of the 1.3 record run. The own checks of 1.0 to 1.2 were not run again, since none of their
scripts changed.

Closed: specification and reference model, full-size RTL, testbench (ten runs for 1.0 and twelve for 1.1 to 1.5; coverage
99.6% of lines and 99.3% of branches on 1.1; 29 of 30 and 20 of 20 mutants caught, and 27 of 30 and 19 of 20 in the seed 2
draw), full scan, floorplan with the frozen outline, power grid, trunk, routing, ECO stage, GDS, hand-off views, integration
notes, the whole sign-off of 1.0 in func and shift mode, the misframed-block report as an ECO with its [frozen] table and
goals, the 1100 MHz grade on its own layout with its [frozen] table against 1.0, the spare cells of 1.3 in the 1.2 layout
with their [frozen] table against 1.2 and a metal-only trial on them, the stop at the block boundary of 1.4 as a metal-only
change on 1.3 with its [frozen] table (base layers) and goals, its bench (U1 to U3) and DRC over every window with a changed
wire, the power recovery of 1.5 (34.87 mW against a goal of 38.0 mW) on a new layout with its [frozen] table against 1.0,
the SRAM gates with their enables timed at each gate, the spare groups placed again, the lockstep comparison with 1.4 and
its fail-once run, review rows V1, V2 and V4, the area recovery of 1.6 (die 22,899.5 um2 against a goal of at most
22,900 um2, starting utilization 65.14% against at least 65%, 35.20 mW) on a new layout in a smaller L with its [frozen]
table (ports, pin order) against 1.0, the outline derived from the 1.5 netlist, the floorplan check of 1.6 and its bad
copy, the spare groups placed again on the new rows, the test of the SRAM gates' test enable and its tied copy, CI with
its steps side by side, review rows W1 to W4, the derivative of 1.7 with memories of one generator (eleven macros on a
new layout in the slot of 1.6, with its [frozen] table against 1.6 for ports, pins, pin order and outline, the lockstep
comparison with 1.6 and its two fault cases, the floorplan check of 1.7 and its bad copy, both gates of each bank on one
net with the partner skew listed, the read and write slack of every bank, the SRAM gate test over eleven SRAMs, the
activity-following capture and adaptation enables, review rows X1 to X3), 1.7.1 (1.7's power and IR signed off on its
mended limits), the 1200 MHz grade of 1.8 on its own layout, the core register block's two mends of 1.8.1 with their
tests and the sign-off's fault check, and every target in the tables above but the V3 row and the bench items at 833 ps.
`signoff/pending` holds four rows, all of `rxeq_1200` (releases 1.8 and 1.8.1): bench, coverage, mutants and the
gate-level runs, which the bench's swap test stops at 833 ps (State, releases 1.8 and 1.8.1).

Open, and written down where they stand:

- Releases 1.8 and 1.8.1: bench, coverage, mutants and the gate-level runs are open in the sign-off
  (`signoff/pending`), because the locked bench's swap test stops on its own plan at 833 ps; under the release bars the
  sign-off therefore ends in SIGNOFF FAIL on those four items alone. At 909 ps the 1.8.1 RTL and bench pass every run,
  99.6% of lines and 99.3% of branches, 29 of 30 and 20 of 20 mutants (`make speed-bench-909`, speed-mend runs); on
  this machine, with or without the BURST test, 29 of 30 and 19 of 20.
- Control mutant #94 of the 1.8.1 draw at 909 ps (`ev_burst_done` stuck at 1 in the capture unit's clock request)
  survives on this machine: its equivalence proof gives no answer, and it was not a survivor in the speed-mend runs. No
  test was written for it, since by reasoning, not proof, a clock request stuck at 1 shows at no port
  (`runs/speed-burst.rst`).
- Release 1.8.1's thinner margins, though met: setup +7.7 ps on a snapshot SRAM's chip enable (+13.1 ps in 1.8), skew
  74.8 ps of 80 (65.1 ps), the snapshot bank 1 upper half's SRAM gate enable +7.4 ps (+25.3 ps), worst regional enable
  +67.7 ps (+87.0 ps); causes not traced. Spare group 21 stands 4.1 um from its point (stage limit 4.5 um for 1.8.1).
  The HOLD state's 30 core edges suit clk_core up to about 1.4 GHz. A repeated SRAM write cannot be seen at the
  ports. No lockstep comparison of 1.8 and 1.8.1 was run.
- Releases 1.0 to 1.8 carry the two faults of the core register block that 1.8.1 mends, and keep their layouts.
- Release 1.7's thinnest margins, though met: the snapshot halves' SRAM gate enables (+50.1 ps of setup, against
  +169.3 ps for the worst SRAM gate of 1.6), FF hold +6.6 ps at `scan_in[5]` (+8.8 ps in 1.6), setup +25.7 ps on the
  kernel store's read to its own write (+34.1 ps), and the decision outputs +132.2 ps (+156.6 ps). The flow's timer
  ranks the kernel store's path between 1.6 and 1.7 the other way round (+97.6 against +72.7 ps); not traced. Spare
  group 04 stands 2.4 um from its point in the adaptation rows (stage limit 3 um for 1.7).

- Size: 44,178 placed cells (1.0) against the specification's estimate of about 50,000; QUAD_TERMS = 4 is the largest allowed
  value and the design is not padded.
- Thin margins, though met: in 1.0 and 1.1 the trunk report's skew (76.0 of 80 ps, at gradient bank 0's clock pin) and hold
  at `scan_in[0]` (+2.6 ps at FF in 1.0, +2.7 ps in 1.1; `runs/signoff-closure.rst` gives their causes). In 1.2 the same
  two stand at 74.3 ps and +9.4 ps, and setup at 1.1 GHz keeps +17.3 ps on the east equalizer's stored sum; in 1.3 at
  74.4 ps, +8.5 ps and +18.1 ps (`runs/spares-signoff.rst` gives the causes of the changes); in 1.4 at 74.4 ps, +8.9 ps
  and +18.1 ps (the hold path is unchanged and the 0.4 ps was not traced, `runs/stop-signoff.rst`); in 1.5 at
  71.0 ps, +8.8 ps (on `reg_addr[11]`, a clk_reg port input that the SRAM gates do not reach, 0.1 ps under 1.4's) and
  +23.1 ps (`runs/power-signoff.rst`); in 1.6 at 72.7 ps (its latest sink a spare flop on a kernel-store leaf), +8.8
  ps (on `reg_wdata[23]`, a clk_reg port input) and +34.1 ps (`runs/area-signoff.rst`).
- Release 1.5, V3 of the design review: the ungated flops, the enable launchers and the port registers arrive 1 to 11
  ps later than in 1.4 (SS, extracted; latest and mean 250.9 and 242.0 ps for the launchers against 244.7 and 234.3),
  because the balancing step left two taps 15 to 19 ps later than in 1.4 on the new placement. The margins that V3
  protects came out wider (worst regional enable +87.0 ps against +74.7 ps; `dec_*` and `smp_*` budgets +107.5 and
  +280.9 ps against +97.4 and +263.1 ps by the flow's timer). Run D, whose balancing keeps every tap below its target,
  met V3 for three of the four groups but missed the `dec_*` registers by 1.7 ps and spent 3.0 ps of setup and 2.8 ps of
  FF hold, so it was not taken (`runs/power-tree.rst`). What limits it: the balancing aims every tap at the latest tap's
  mean, not at a given arrival.
- Release 1.6 carries V3: its tree arrives 4 to 20 ps later than 1.5's at the same registers (latest and mean 261.4 and
  246.4 ps for the enable launchers, 251.9 and 248.5 ps for the ungated flops), with insertion and the port registers'
  mean arrival about 10 to 13 ps later; the cause was measured, not traced. The margins that V3 protects are wider than
  1.5's (worst regional enable +147.7 ps, `dec_*` budget +128.1 ps) but the `smp_*` input budget, +271.4 ps against
  +280.9 ps (`runs/area-signoff.rst`). What limits it is as for 1.5: the balancing aims every tap at the latest tap, not at
  a given arrival; no attempt was made in 1.6 to move the arrivals.
- Releases 1.5 and 1.6: the sign-off's mutant draw sets aside both mutants on the SRAM gates' test enable (`scan_en`
  stuck at 0 at the SE pin) as scan-mode-only logic, and the SRAMs are in no scan chain. Since 1.6, `make
  area-sram-gate-test` judges that pin: it simulates the routed netlist in shift and checks that each SRAM clock pin
  pulses in every cycle with its chip enable low, and fails on a copy with one gate's SE tied low. It passes on the 1.6
  netlist and, given `SRAM_GATE_NETLIST`, on the 1.5 spare netlist of the rebuild at HEAD. It runs without timing and
  with the LVT cells mapped to their RVT models, so it judges the gates' logic only. A gate enable set
  more often than needed changes only the power, which the bench and the lockstep comparison cannot see; the power
  check and the SRAM clock shares do. The lockstep comparison's other limits are listed in `runs/power-lockstep.rst`.
- CI: `.ci/run` on a clean clone of fcdd7b5 (bare PATH, empty HOME, the machine otherwise idle) passed its 15 steps
  in 10 minutes 50 seconds, within the about 20 minutes that release 1.6 asks (34 minutes for the 13 steps of 1.5, one
  after another). The steps run in five groups side by side; the longest are the 1.5 step (9:04), the bench and
  mutants of 1.0 (7:59), the grade's step (7:34) and the 1.6 step (7:18). A first run at d3ba1fb, beside a sign-off and
  two DRC draws, passed in 11:44. Every step keeps its log, and a failing step fails the run.
- Release 1.5's spare stage allows a group centre 3 um from its grid point (2 um for 1.3): the group beside the notch's
  inner corner, among the regional gates and the root's buffers, moved 2.5 um on the 1.5 layout. The 1.5 power figures,
  like the earlier ones, rest on the SRAMs' typical views and the specification's fixed SRAM power, and are estimates.
- Release 1.6's spare stage keeps the default limit of 2 um on a group centre's move by its own measure (1.9 um at
  worst, group 05); the spare report, which takes the centroid of the cells' centres, puts group 05 2.21 um from its
  point. Why group 05 moved further than the others was not traced. The 1.6 power figure (35.20 mW, 0.33 mW above 1.5's)
  rests on the same estimates as 1.5's; its 8.6% more routed wire than 1.5 was measured, not traced net by net.
- Release 1.2 closed with the flow's own sizing (LVT share 35.4% against 23.3%). The plan's placement, wire, SLVT and
  restructuring levers were not needed and not tried.
- One mutant survivor stays in the default draw, for behaviour the specification does not define, and four in the seed 2
  draw: two without a test that catches them, two shown to have no effect at the ports (`doc/verification.rst`).
- The 1.1 bench's check that ties the count edge down assumes that the request synchronizer resolves the same way for every
  access of a run, which holds in the simulator (no metastable state, no clock edges placed together) but not on silicon,
  where the specification lets each access take either edge. The 1.0 bench accepts decision words and register answers up to
  one edge later than the specification's Resets section; 1.0's bench is frozen and the 1.1 bench judges the exact edges.
  The seed 2 mutant draw on the new 1.1 bench (run at ef261bd) and on the 1.4 bench caught 27 of 30 and 19 of 20, with
  the four survivors of the earlier draw.
- Release 1.4's bench: the expected files for a CTRL write that takes effect at edge c + 4 were compared with no DUT, since
  the simulator's synchronizer always resolves at c + 3; RUNNING's clear after a stop is held to the specification's bound
  of three edges, not an exact edge; the core reset while stopping has no words in flight, a CTRL write cut by a register
  reset while stopping is not driven, and the burst check reads 13 of 80 entries (`doc/verification.rst`).
- Release 1.3 has 35 spare groups where the plan estimated about 24: the grid's 20 um diamonds leave the L's edges, the
  strips beside the SRAMs and the notch's edge uncovered without the extra groups. The groups between the snapshot banks have
  their spare flops on a leaf whose nearest register is 26 um away. Only one metal-only change was tried (a spare XOR2 and a
  spare flop on the flop's own leaf); an AO22 into the register answer, a clock move and a change at clk_reg were not.
- The bench swaps kernels at every second block boundary: one register access takes longer than a 66-cycle block.
- The resolver and output registers keep hard placement regions through the flow, and the core register block sits above the
  kernel store rather than against the west edge.
- Not checked: the DRC deck over every window (it samples 56 of 280). For 1.1, 29 draws covered 36 of the 37 windows that hold
  the ECO; the last, crossed by one new net, was never drawn (`runs/eco-framing.rst`). For 1.2, 13 draws covered 156 of the
  280 windows, and 54 outside the notch were not seen drawn (`runs/grade-signoff.rst`). For 1.3, 32 draws covered 40 of
the 42 windows that hold spare cells; the draws favour the middle of the L, and two windows beside the SRAMs (half of
`spare_g27` and all of `spare_g02`) were not seen drawn in the 18 draws after the last new one, nor among the windows of 15
more seeds screened during 1.4 (`runs/spares-signoff.rst`).
For 1.4, five draws covered all 17 windows that hold a changed wire (`runs/stop-drc.rst`). For 1.5, a new layout on every layer, eleven draws covered 154 of the 280 windows,
and 56 outside the notch were not seen drawn (`runs/power-drc.rst`). For 1.6, a new layout on every layer, nine draws covered 139 of the 247 windows of its smaller die, and 48 outside the notch were not seen drawn
(`runs/area-drc.rst`). For 1.7, a new layout on every layer in the same die, ten draws covered 137 of the 247 windows,
and 50 outside the notch, most over the SRAMs, were not seen drawn (`runs/mem-drc.rst`). Also not checked: capture mode and test coverage, the RTL compare points that rest on random
  simulation (316 in the closure run and in the 1.1 record run, 118 in the repeat at d070651, 120 in the 1.2 runs: the count
  varies between runs), the point-fed IR case since the bank grid, and any top-level use of the views.
