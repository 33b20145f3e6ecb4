Grade: sign-off at 1100 MHz
===========================

The grade's layout of ``runs/grade-placement.rst`` (run 4, synthesis with the area goal) was signed off on
``signoff/rxeq_1100.toml``, first with ``make grade-record`` at ``0781553`` (SIGNOFF PASS, 29 checks, the record written to
``runs/signoff.csv``), then under the release bars by ``make grade-handoff`` in a clean clone at ``a283578``, which also
rebuilt the 1.0 layout for the frozen table and ran every own check and the views on the grade's layout.

.. image:: grade-signoff.png

*The grade's routed layout: the same floorplan, macros, notch and trunk as release 1.0, with its own placement.*

Runs before the release run
---------------------------

The first whole sign-off of the grade (run 2's layout, ``--out build/so-1100-a``) passed every check but three:

::

    FAIL  power        3 of 4 items passed, 350 s
            fail period/clk_core: the workload test=workload,cases=cases runs clk_core at 1 ns, and the mode func
            signs it off at 0.909 ns; pass the bench that period in power.workload
    ERROR ir           0 of 1 items passed, 350 s
    ERROR record       0 of 1 items passed, 0 s

The copy's design description still gave clk_core 1.0 ns, which the sign-off passes to every bench run. The grade now sets
0.909 ns there (``grade/grade_design.py``), so every run and the workload run at the grade's period, and power (42.15 mW)
and IR passed. The record was then written by ``make grade-record`` (SIGNOFF PASS, 29 checks). At 0.909 ns the 1.1 bench's
``framing`` run failed with a bench error, which the bench's own edge planning caused (``doc/verification.rst``, Release
1.2 runs). The first release run then failed the floorplan check at 54.6% starting utilization, which led to the area goal
of synthesis (``runs/grade-placement.rst``, run 4), a new record at ``0781553`` and the release run below.

The release run
---------------

``make grade-handoff`` in a clean clone at ``a283578`` took 13.6 minutes. Lines of its sign-off (``signoff run
signoff/rxeq_1100.toml --release``):

::

    PASS  bench        16 of 16 items passed, 86 s
    PASS  slack        36 of 36 items passed, 125 s
    PASS  frozen       4 of 4 items passed, 133 s
    PASS  clocks       16 of 16 items passed, 284 s
    PASS  power        4 of 4 items passed, 357 s
    PASS  drc          3 of 3 items passed, 409 s
    PASS  ir           2 of 2 items passed, 417 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_decisions_per_kcycle=968 bench_latency_cycles=10 bench_cycles=16583 synth_cells=39967
    ... power_mw=42.181 period_ns=0.909 setup_slack_ns=0.017323 hold_slack_ns=0.009353 ...
    SIGNOFF PASS rxeq_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check on the grade's layout then passed (trunk report and its bad case, the floorplan check at 54.4% and its bad
case, scan shift through all eight chains, the four-state check, SLVT share 0.00%, utilization 59.6% placed, each with its
bad case), and the views were written with every view check passing (``0 failed``). The grade's layout and the 1.0 layout
that the run rebuilt for the frozen table are byte-identical (DEF) to those of ``make grade-final`` and ``make final`` in the
working tree.

Figures
-------

===========================================  ===============================  ===============================
Figure                                       1.0 (signoff-closure)            1.2 (grade-signoff)
===========================================  ===============================  ===============================
clk_core period, func                        1000 ps                          909 ps
Setup slack, func, SS                        +43.3 ps                         +17.3 ps
Setup slack, shift, SS                       +670.5 ps                        +679.2 ps
Hold slack, FF (both modes)                  +2.6 ps at ``scan_in[0]``        +9.4 ps at ``scan_in[0]``
Decision output setup, SS                    +235.8 ps at ``dec_data[10]``    +151.4 ps at ``dec_valid``
Port register arrival, clk_core, SS / FF     208.4 / 118.2 ps                 210.1 / 119.1 ps
clk_core insertion, skew (trunk report)      177.0 to 253.0 ps, 76.0 ps       179.4 to 253.7 ps, 74.3 ps
Worst gate enable setup                      +142.6 ps (kernel store gate)    +74.9 ps (adaptation gate)
clk_core flops behind a gate                 95.0%                            94.7%
SLVT share                                   0.00%                            0.00%
Standard cells, LVT share                    44,178, 23.3%                    45,084, 35.4%
Starting utilization of the L                54.0%                            54.4%
Static IR drop, VDD / VSS                    0.89% / 0.90%                    0.97% / 0.98%
Power on the workload                        38.95 mW at 1.0 GHz              42.18 mW at 1.1 GHz
Symbol latency, throughput                   10 cycles, 968 per 1000          10 cycles, 968 per 1000
===========================================  ===============================  ===============================

Sign-off's worst setup path is the east adjacent-product class of the placement record, ``u_eq_east.adjacent[5]`` to
``u_eq_east.g_phase[0].u_filter.u_sum.stored[8]``. The worst hold path is the one of 1.0, ``scan_in[0]`` to the scan input
of ``u_output.dec_start``, the head of chain 0, now +9.4 ps at FF. Of 1.0's two thin margins, hold at ``scan_in[0]`` gained
6.8 ps and the skew gained 1.7 ps, with the latest sink still gradient bank 0's clock pin (253.7 ps).

Power
-----

Power on the bench's workload, run at 909 ps (the grade's design description sets the period, and the sign-off takes the
workload at it), with parasitics extracted, at TT:

=====================  =================  =================
Part                   1.0 (1.0 GHz)      1.2 (1.1 GHz)
=====================  =================  =================
internal               13.35 mW           14.21 mW
switching              3.68 mW            3.94 mW
leakage                0.92 mW            0.92 mW
macros                 30.00 mW           32.57 mW
total                  38.95 mW           42.18 mW
=====================  =================  =================

The grade uses no SLVT cell, so its leakage has no SLVT part. The LVT share rose from 23.3% to 35.4% and leakage stayed at
0.92 mW, because leakage at TT is small beside the rest. The macro line is the specification's SRAM power (21 mW at
1.0 GHz, 23.1 mW at the grade's 4.4, 3.3 and 1.1 mW) added to what the SRAMs' Liberty views give them (9.0 and 9.5 mW). So
the SRAMs are counted twice over in that line, and the figures are estimates, as sign-off notes.

DRC draws
---------

The sign-off's DRC samples 56 of the die's 280 windows a run. Besides the release run's draw, twelve draws of ``signoff run
signoff/rxeq_1100.toml --only drc --seed N --out build/so-drc-N`` (N = 1 to 12) ran on the release run's layout, and every
one passed with no marker beyond a stock block's. ``python3 grade/drc_cover.py`` places each window file on the 20 x 14 grid
of the die by its small shapes. The 13 draws covered 156 of the 280 windows (# below, north up). The 70 windows of the
notch (the northeast quarter) hold no layout. Of the 54 others that no draw placed, some lie over SRAMs, whose windows
hold too few small shapes to be placed by this count, so they may have been drawn and not counted.

::

    ..#..#####..........
    ..##.####...........
    ..########..........
    ..#..#####..........
    ..########..........
    ..########..........
    .#########..........
    ##########.########.
    ###################.
    ##...#############..
    ##..######.#######..
    ##..###########.##..
    #....##.#######..#..
    #...###.#######..#..

What was not checked
--------------------

* DRC over the 54 windows outside the notch that no draw was seen to cover.
* The SRAM paths and power rest on typical-only timing views and the specification's SRAM power: estimates.
* The kernel store's read into its own write data keeps +36.8 ps at SS by the flow's timer, on the typical view.
