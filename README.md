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

Release 1.1 is an ECO on the 1.0 layout. Its RTL, constraint, model and bench changes are patches in `eco/framing/`, applied
to a copy of the sources. The RTL, bench, model, vectors, constraints and flow scripts of release 1.0 are unchanged since
f3642f3; the Makefile only gains the 1.1 and 1.2 includes and CI steps. Since 3c843a4 the 1.1 bench and model patches gained
the meeting runs and the specification's read window (6f0e06b); the 1.1 RTL, constraints and ECO are unchanged. `make
signoff` and `make framing-handoff`, on the 1.0 and 1.1 files of HEAD, still give 1.0's and 1.1's SIGNOFF PASS with their
record checks passing (State, below).

Release 1.2 is the function of 1.1, every cycle, on a new layout from synthesis closed at a 909 ps clk_core period, in the
slot of 1.0 (same outline, ports, pins and pin order). Its sources are the 1.1 copy with the grade's own patches in
`grade/` and `tools/grade_synth.patch`; the flow is release 1.0's Makefile and scripts, run in that copy. The sign-off is
the machine's `signoff` command: `signoff/rxeq.toml` for 1.0, `signoff/rxeq_framing.toml` for 1.1 and
`signoff/rxeq_1100.toml` for 1.2, each including its locked limits.

## Targets and results

Release 1.0 figures come from the signoff-closure run (`runs/signoff-closure.rst`), release 1.1 figures from the eco-framing
runs (`runs/eco-framing.rst`), release 1.2 figures from the grade-signoff runs (`runs/grade-signoff.rst`; the record at
0781553 and the release run at a283578 gave the same figures). The 1.2 targets are those of 1.0 but the clk_core period of
909 ps, a symbol latency of exactly 10 cycles and the SRAM power for IR scaled to the clock.

| Target (specification) | Limit | 1.0 | 1.1 | 1.2 |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty, at the release's clock | slack >= 0 | +43.3 ps (func), +671 ps (shift) | +43.3 ps (func), +632 ps (shift) | +17.3 ps (func, at 1.1 GHz), +679 ps (shift) |
| Hold at SS and FF, 10 ps uncertainty | slack >= 0 | +2.6 ps (FF, both modes, at `scan_in[0]`) | +2.7 ps (FF, both modes, at `scan_in[0]`) | +9.4 ps (FF, both modes, at `scan_in[0]`) |
| Sample input delay 350 ps, decision output delay 500 ps, register port 4.0 ns | in the SDC | sign-off sdc and slack pass | sign-off sdc and slack pass | sign-off sdc and slack pass; decision outputs +151.4 ps |
| Throughput | >= 960 decision words per 1000 cycles | 968 | 968 | 968 (8.8 GBd at 1.1 GHz) |
| Sample pin to decision pin latency | <= 11 cycles | 10 | 10 | 10 (exactly 10, a goal of the grade) |
| clk_core insertion delay, SRAM clock pins included | <= 350 ps | 177.0 to 253.0 ps | 177.0 to 253.0 ps | 179.4 to 253.7 ps |
| clk_core skew | <= 80 ps | 76.0 ps (trunk report, derates included); 28.1 ps by sign-off's path measure | 76.0 ps; 28.1 ps | 74.3 ps; 26.3 ps |
| Clock arrival at every regional gate | <= 140 ps | 30.5 to 31.2 ps | 30.5 to 31.2 ps | 30.4 to 31.1 ps |
| Gate enables at each gate's own arrival | slack >= 0 | setup +142.6 ps, hold +346.2 ps (worst) | setup +130.0 ps, hold +347.9 ps (worst) | setup +74.9 ps, hold +328.0 ps (worst) |
| clk_core flops behind a regional gate | >= 90% | 95.0% (6,331 of 6,663) | 94.7% (6,331 of 6,683) | 94.7% (6,331 of 6,683) |
| Full scan | every flop in a chain | 6,747 of 6,747 flops in 8 chains; shift simulation passes | 6,767 of 6,767; shift simulation passes | 6,767 of 6,767; shift simulation passes |
| SLVT share of cells | <= 25% | 0.00% | 0.00% | 0.00% |
| Starting utilization | 54% | 54.0% of the L-shaped core, outline frozen at 197.64 x 131.76 um | 54.1% (patched netlist), same outline | 54.4% (synthesis with the area goal), same outline |
| Static IR drop per rail, fed at the M9 supply pins | <= 3% | VDD 0.89%, VSS 0.90% | VDD 0.89%, VSS 0.90% | VDD 0.97%, VSS 0.98% (SRAM power scaled to 1.1 GHz) |
| DRC, LVS, routing | clean | pass, no marker beyond a stock block's | pass, no marker beyond a stock block's | pass, no marker beyond a stock block's |
| Size | about 50,000 cells (estimate) | 44,178 placed (38,913 synthesized) at QUAD_TERMS = 4, the nearest of 2 to 4 | 44,334 placed | 45,084 placed (39,967 synthesized) |

The 1.1 ECO's own targets, goals in `signoff/rxeq_framing.toml`:

| Target | Limit | Measured |
|---|---|---|
| Start cells moved | 0 | 0 |
| Start cells removed | 0 | 0 |
| Cells added | <= 200 (the patch's 156 and repair buffers) | 156 (20 registers, 102 logic, 33 at the read-data cut, 1 leaf buffer) |
| Ports, pins, pin order, outline, placement, clock tree against 1.0 | unchanged but the listed new registers and leaf buffer | frozen check passes; 249 nets rerouted |

Power on the bench's workload is 38.95 mW (1.0), 39.02 mW (1.1) and 42.18 mW (1.2 at 1.1 GHz, no SLVT cell). The power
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
| `eco/` | release 1.1: the patches (`eco/framing/`), the ECO script on the 1.0 layout, its make include, picture and reports |
| `grade/` | release 1.2: the grade's constraint patch, its design setting, its make include, and the class, margin and DRC-window reports |
| `signoff/` | sign-off configurations (`rxeq.toml` for 1.0, `rxeq_framing.toml` for 1.1, `rxeq_1100.toml` for 1.2), locked limits, the project's own checks |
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

The test command is `make ci` (run by `.ci/run`, about 11 minutes on this machine): the model's tests, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through global placement with its stage checks, equivalence of that netlist with
the RTL, `signoff run --early`, the floorplan check and its bad case, the own checks, and for release 1.1 the patched
model's tests and `signoff run --only lock,design,bench` on the patched copy, and for release 1.2 the grade's flow through
global placement with its stage checks, the equivalence of that netlist with the grade's RTL, `signoff run --early` and
`signoff run --only lock,design` on `signoff/rxeq_1100.toml`.

## State

Figures in this README come from the runs it names: 1.0 from signoff-closure (commit 1006f6c), 1.1 from eco-framing (commits
4298c17 and 353c961), 1.2 from grade-signoff (commits 0781553 and a283578). `doc/release.rst` describes the three releases.
RTL was frozen at commit 5723790 and changed once after that, at 2086ec0, for the hand-off review's full-scan finding
(`doc/design_review.rst`, H1). Release 1.1 changes RTL only through the patch `eco/framing/rtl.patch`, and release 1.2 not
at all.

At a283578, with every file of releases 1.0 and 1.1 as released, `make signoff` gave 1.0's SIGNOFF PASS (29 checks, record
passing, 0 own checks failed; clean clone at 6f0e06b, whose 1.0 and 1.1 files are those of a283578) and `make
framing-handoff` gave 1.1's SIGNOFF PASS under the release bars (30 checks, record passing, 0 own and view checks failed).
Both DEF files came out byte-identical to the earlier builds; the GDS files have the same size and differ only in the time
stamps of their records (1,224 bytes each).

Closed: specification and reference model, full-size RTL, testbench (ten runs for 1.0 and twelve for 1.1 and 1.2; coverage
99.6% of lines and 99.3% of branches on 1.1; 29 of 30 and 20 of 20 mutants caught, and 27 of 30 and 19 of 20 in the seed 2
draw), full scan, floorplan with the frozen outline, power grid, trunk, routing, ECO stage, GDS, hand-off views, integration
notes, the whole sign-off of 1.0 in func and shift mode, the misframed-block report as an ECO with its [frozen] table and
goals, the 1100 MHz grade on its own layout with its [frozen] table against 1.0, and every target in the tables above.
`signoff/pending` has no row: nothing is pending.

Open, and written down where they stand:

- Size: 44,178 placed cells (1.0) against the specification's estimate of about 50,000; QUAD_TERMS = 4 is the largest allowed
  value and the design is not padded.
- Thin margins, though met: in 1.0 and 1.1 the trunk report's skew (76.0 of 80 ps, at gradient bank 0's clock pin) and hold
  at `scan_in[0]` (+2.6 ps at FF in 1.0, +2.7 ps in 1.1; `runs/signoff-closure.rst` gives their causes). In 1.2 the same
  two stand at 74.3 ps and +9.4 ps, and setup at 1.1 GHz keeps +17.3 ps on the east equalizer's stored sum.
- Release 1.2 closed with the flow's own sizing (LVT share 35.4% against 23.3%). The plan's placement, wire, SLVT and
  restructuring levers were not needed and not tried.
- One mutant survivor stays in the default draw, for behaviour the specification does not define, and four in the seed 2
  draw: two without a test that catches them, two shown to have no effect at the ports (`doc/verification.rst`).
- The specification gives the edge at which a register write takes effect for EVENTS only; the bench takes a CTRL write
  (SAMPLE_EN) from the decision words. A 1.1 bench that shifts the placing and the logging of a count together by one edge
  passes its window checks (`doc/verification.rst`).
- The bench swaps kernels at every second block boundary: one register access takes longer than a 66-cycle block.
- The resolver and output registers keep hard placement regions through the flow, and the core register block sits above the
  kernel store rather than against the west edge.
- Not checked: the DRC deck over every window (it samples 56 of 280). For 1.1, 29 draws covered 36 of the 37 windows that hold
  the ECO; the last, crossed by one new net, was never drawn (`runs/eco-framing.rst`). For 1.2, 13 draws covered 156 of the
  280 windows, and 54 outside the notch were not seen drawn (`runs/grade-signoff.rst`). Also not checked: capture mode and test coverage, the RTL compare points that rest on random
  simulation (316 in the closure run and in the 1.1 record run, 118 in the repeat at d070651, 120 in the 1.2 runs: the count
  varies between runs), the point-fed IR case since the bank grid, and any top-level use of the views.
