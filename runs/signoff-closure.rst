Closure sign-off: full scan, bank grid, ECO stage, frozen outline
=================================================================

``make handoff SIGNOFF_ARGS=--record`` at commit 1006f6c, in a clean clone with an empty build folder: every stage from
synthesis to GDS, the ECO stage, the whole sign-off in both modes with the frozen outline as a goal, the project's own checks,
then the hand-off views and their checks. It took 19 minutes on this machine at the pinned thread counts. The run carries the
hand-off review's fixes (``doc/design_review.rst``, H1 to H5): reset synchronizers of plain flops in the scan chains, a macro
grid over each gradient bank, the ECO stage, pin paths through the abstract with ``clk_core`` under the notch's edge, and the
outline as fixed numbers.

Sign-off verdict::

    PASS  lock, placement, size, structure, grid, design, crossings, equiv, macros, bench, electrical, parasitics,
          corners, slack, lvs, coverage, routing, rtl, gatesim, drc, power, mutants, constrained, clocks, sdc,
          exceptions, ir, goals
    N/A   frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rxeq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    drop/VDD 0.89314 % (at most 3), 6.25 mV at u_hist.u_hist1.u_ram (188.2, 22.272)
    drop/VSS 0.89757 % (at most 3), 6.28 mV at u_hist.u_hist1.u_ram (188.2, 21.888)
    goals: die_area_um2 26041 (at most 26050)
    mutants: 29 of 30 caught (3 others proved equivalent); control 20 of 20

The record check is not applicable in a ``--record`` run, which writes the figures instead of comparing them; the next run is
compared with this one.

The ECO stage found nothing to repair by its own timer, so the final stage took the router's database unchanged::

    ECO before: setup WNS +34.1 ps, TNS 0.0 ps, hold WNS +0.4 ps, TNS 0.0 ps, 0 slew, 0 cap, 0 fanout violations
    ECO: nothing to repair, 5_route.odb is 5_3_fillcell.odb unchanged

The project's own steps of ``make signoff`` all passed (``0 failed``), each bad case failing as it must::

    Trunk report: all met
      all                           177.0      253.0     76.0   insertion met (limit 350 ps), skew met (limit 80 ps)
      Mean arrival over 6670 sinks: 187.5 ps early, 231.0 ps late, the port driver included.
      clk_core flops behind a regional gate: 6331 of 6663, 95.0% (limit 90%)   met
    floorplan check: all pass            (die 197.640 x 131.760 um, utilization of the L 54.0% at the start, 59.2% placed)
    6747 scan flops, 0 plain flops outside the chains
    SCAN SHIFT PASS: 8 chains over 1082 cycles
    XSIM PASS: dec_valid, dec_start, scan_out and reg_ack known from 100 ns to 867 ns
    SLVT share of final.def: 0 of 44178 standard cells, 0.00% (limit 25%)
    Utilization of the L: 59.2% (final.def; the floorplan starts at 54%)

The views of the same layout passed their checks, and the four bad copies failed theirs::

    PASS abstract: rxeq 197.640 x 131.760 um, 170 of 170 ports, 51 pins reached through open paths, outline and
         obstructions on M1 M2 M3 M4 M5 M6 M7 M8 OVERLAP
    PASS SS / FF / TT: SPEF annotates every loaded net; the model has all 168 ports with arcs

Before and after
----------------

==============================================  ==========================  ==========================
Figure                                          signoff-pass (1db28fa)      this run (1006f6c)
==============================================  ==========================  ==========================
Setup slack, func, SS                           +38.7 ps                    +43.3 ps
Setup slack, shift, SS                          +725 ps                     +671 ps
Hold slack, FF (both modes)                     +8.1 ps                     +2.6 ps
clk_core insertion (trunk report)               208.0 to 274.1 ps           177.0 to 253.0 ps
clk_core skew (trunk report, limit 80 ps)       66.2 ps                     76.0 ps
Clock skew by sign-off's path measure           17.5 ps                     28.1 ps
Regional gate arrival                           30.4 to 31.1 ps             30.5 to 31.2 ps
Worst gate enable setup / hold                  +114.1 / +372.3 ps          +142.6 / +346.2 ps
Static IR drop, VDD / VSS                       2.04% / 1.71%               0.89% / 0.90%
Worst IR point                                  gradient bank 0             histogram bank 1
Power on the workload                           39.0 mW                     38.95 mW
Scan flops / plain flops                        6,743 / 4                   6,747 / 0
Synthesized cells                               38,917                      38,913
Placed standard cells                           44,576                      44,178
Utilization of the L, routed                    59.5%                       59.2%
Signal wire length                              360,796 um                  361,537 um
Mutants caught, all / control                   27 of 30 / 20 of 20         29 of 30 / 20 of 20
DRC rule classes that stock blocks break        13                          14
==============================================  ==========================  ==========================

What the run shows
------------------

Full scan (H1). Every flop is a scan flop in a chain: chains 0 to 6 hold 951 to 954 flops on clk_core and chain 7 holds 84
on clk_reg, two more than before, the register-domain synchronizer. The crossings check finds both reset pins reaching only
their synchronizers' first stages in functional mode. Shift mode only shifts the chains and is no longer searched for
crossings, so the shift-mode reset entry was removed after a preview run failed on it (commit 5697bf9). The gate-level runs
of the bench, the resets run included, pass from every start state.

Gradient banks (H2). The banks' own grid takes the drop there from 14.2 to about 4 mV, and the worst point moves to the
histogram bank at the east end, whose grid is unchanged. The block now takes under a third of the 3% target, so the chip keeps
about 2.1% (``runs/pdn-macro-grid.rst``).

Clock skew. The trunk report's skew grew from 66.2 to 76.0 ps and leaves 4 ps to the 80 ps target. Its extremes are the
gradient bank's clock pin (253.0 ps, late) and an east-leg slicer flop (177.0 ps, early). The bank's clock pin is fed from a
leaf buffer 10.3 um away, and its wire now crosses the bank's M6 and M7 straps. The tap balancing evens out the taps' means,
not the extremes, so this margin is the first to watch if the floorplan changes.

Hold. The worst hold path is ``scan_in[0]`` to the head of chain 0 (``u_output.dec_start``, SI), +2.6 ps at FF on top of the
10 ps hold uncertainty, in both modes. It rests on the port's minimum input delay of 0 from the mean clock arrival, which the
integration notes give the top as its budget. The ECO stage read this layout at +0.4 ps and did not repair, since it repairs
only what fails.

Repeat at the release content
-----------------------------

``make handoff`` (without ``--record``) in a clean clone at commit d070651, whose changes since 1006f6c are documents, run
records, comments and the CI script, repeated the run in 15 minutes::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rxeq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared all 18 figures with ``runs/signoff.csv`` of this run. The routed DEF, the final netlist, the
abstract, the netlist view and the SS timing model are byte-identical to this run's, and every own check and view check
passed again.

What failed or went unchecked
-----------------------------

* A preview run of the same design at commit cf22372 failed the crossings check on the shift-mode reset entry, as above.
  Nothing else failed.
* The DRC deck ran on its default draw of 56 of the 280 windows. The extra stock rule class against signoff-pass is GATE.S.1,
  which the check does not judge. The new bank straps are covered by the router's whole-die check and by the DRC draws that
  ``runs/pdn-macro-grid.rst`` records, not by every window.
* Power and IR rest on the specification's macro powers and on typical-only SRAM timing views, so they are estimates.
* The RTL comparison rests on 20,000 random cycles for 316 of 20,937 compare points (the adaptation accumulators) in this
  run. The count varies between runs of the same layout: the repeat at d070651 left 118.
* No top-level timing, placement or routing against the views was run, since no top exists.
