Stop at the block boundary: sign-off of release 1.4
===================================================

The 1.4 layout of ``runs/stop-change.rst`` was signed off on ``signoff/rxeq_1100_stop.toml``, first with ``make
stop-record`` (SIGNOFF PASS, 29 checks, the record written to ``runs/signoff.csv``) on the layout built at ``a77eea3``, then
under the release bars by ``make stop-handoff`` in a clean clone at ``29657f8``. That target rebuilt the 1.2 layout, the
1.3 spares on it and the change on that from an empty build folder, synthesized the patched RTL, and ran the sign-off, the
record's data, every own check and the views.

Runs before the release run
---------------------------

* A partial sign-off of the first layout (``--only`` the logic, layout and timing checks, ``--out
  build/signoff-stop-layout1``) passed frozen, equiv, rtl, routing and slack. Its goals check failed only on the bench
  figures, which the partial run did not measure.
* The own checks then failed five steps on one fault: the AO22's unused pair sat on its group's tie-high, and the floorplan
  and scan checks refuse a tie cell that drives a used spare. The change now takes the old read data on both inputs of
  that pair (``runs/stop-change.rst``), and every own check passed.
* The first release run stopped within a minute: the synthesis of the patched copy ran beside the layout through a second
  run of the top Makefile, and both renewed the same source hash. The synthesis now runs with the copy's own Makefile
  (``29657f8``).

The release run
---------------

``make stop-handoff`` in a clean clone at ``29657f8`` took 28 minutes, with a 1.1 sign-off running in another clone for
part of it. Lines of its sign-off (``signoff run signoff/rxeq_1100_stop.toml --release``):

::

    PASS  frozen       5 of 5 items passed, 244 s
    PASS  bench        16 of 16 items passed, 286 s
    PASS  equiv        6 of 6 items passed, 288 s
    PASS  slack        36 of 36 items passed, 324 s
    PASS  clocks       16 of 16 items passed, 895 s
    PASS  routing      6 of 6 items passed, 949 s
    PASS  gatesim      24 of 24 items passed, 984 s
    PASS  rtl          7 of 7 items passed, 1003 s
            note: not a full proof: 316 of 20997 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 1057 s
            note: the deck ran on 56 of the die's 280 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1115 s
            note: survivor 19 (all): build/stop/src/rtl/rxeq_gates.sv:43: bit 5 of a constant inverted in 'stage_valid <= '0;'
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_decisions_per_kcycle=968 bench_latency_cycles=10 synth_cells=39738 cell_area_um2=6774.3 power_mw=42.234
      period_ns=0.909 setup_slack_ns=0.018053 hold_slack_ns=0.008934
    SIGNOFF PASS rxeq_1100_stop: 30 passed; not applicable: antenna, rebuilt, levels, faults

The goals: 0 cells added, removed, moved or resized, and 23 nets rerouted (at most 30). Every own check on the 1.4 layout
passed (``make stop-checks``, 0 failed): trunk report, floorplan and scan checks with the nine used spares in
``SPARE_USED``, shift simulation of all eight chains, four-state reset, SLVT share, utilization, each with its bad case, the
spare report with the used spares and their groups (``Used spares: 9, from groups 14 (ao22_0 inv_0), 16 (aoi21_0 inv_0
inv_1 nand2_0 nand2_1 nor2_0 nor2_1)``), the report's bad cases (a group taken out, the used spares left unnamed), and the
unchained and driven spare copies. The views were written from the 1.4 layout and passed their checks and bad cases.

The layout of the release run is the one of the record and of ``runs/stop-change.rst``: the 1.3 and 1.4 DEF files of the
clone are byte-identical to those built at ``a77eea3``, and the two 1.4 GDS files differ only in the time stamps of their
library and structure records (205 records). The layout picture is ``runs/stop-change.png``.

Figures
-------

==========================================  ======================================  ======================================
Figure                                      1.3 (spares-signoff)                    1.4 (stop-signoff)
==========================================  ======================================  ======================================
Setup slack, func, SS                       +18.1 ps                                +18.1 ps
Hold slack, FF, at ``scan_in[0]``           +8.5 ps                                 +8.9 ps
clk_core insertion, skew (trunk report)     179.4 to 253.8 ps, 74.4 ps              179.4 to 253.8 ps, 74.4 ps
Worst gate enable setup, hold               +74.7 ps, +329.8 ps                     +74.7 ps, +329.8 ps
Worst clock slew                            32.1 ps                                 32.1 ps
Static IR drop                              0.97% / 0.98%                           0.98% (worst rail)
Power on the workload                       42.23 mW                                42.23 mW
Cells                                       45,924 placed                           45,924 placed (9 spares in use)
==========================================  ======================================  ======================================

Hold at ``scan_in[0]`` is the path from the port to ``u_output.dec_start`` in both layouts, and none of its cells or nets
changed. Its slack moved by 0.4 ps. The mean clock arrival at the port registers, from which the port budgets count, moved
by 0.003 ps at FF on clk_core. The cause of the 0.4 ps was not traced.

Not checked
-----------

* DRC samples windows. The default draw and four seeded draws covered every window that holds a changed wire
  (``runs/stop-drc.rst``).
* The RTL compare points that rest on random simulation (316 here), as in the earlier releases.
