Release 1.8.1: the register block's mends, laid out and signed off
==================================================================

Release 1.8.1 is release 1.8 with two faults of the core register block mended: a SWAP request decoded in the last
cycle of a swap's copy was accepted but loaded the previous set, and a core reset between the core's acknowledge and
its capture in clk_reg reran the access, so that a memory read returned 0 and a write was performed twice. Both faults
are in the RTL of every release from 1.0 to 1.8. The mend is ``speed/3_rtl.patch`` on the 1.8 copy, the bench's tests
of it are ``speed/2_bench.patch``, and the flow, settings and constraints are those of 1.8.

The two faults
--------------

*SWAP at the end of a copy.* The register block wrote SWAP.SET in the request's decode cycle unless STATUS.SWAP_BUSY
was set, and sent ``swap_req`` one edge later. The kernel store judged the request on its own swap state in the next
cycle and loaded the set from SWAP.SET. When the copy ended on the edge between the two, the register block saw the
swap busy and kept the old SET, the kernel store saw it idle, accepted the request and loaded that old set, and no
refusal was raised. The register block now sends the requested set with the request (``swap_req_set``), the kernel
store loads it from there, and SWAP.SET takes it only when ``swap_req`` meets an idle kernel store, in the same cycle
and on the same state. A SWAP write without bit 31 still writes SET at once.

We looked for the same cause in every other command of the register block. BURST arms and cancels are judged by the
capture unit alone (LENGTH and BANK are written on every BURST write, and an armed burst keeps its own copy), EVENTS
clears, CTRL and the configuration registers by the register block alone, and each memory window access by the unit
that answers it. None is judged twice.

*Core reset after the answer.* The core reset cleared the request synchronizer, the access state and ``ack_core``, but
not ``req_held`` in clk_reg. Where the acknowledge synchronizer had already caught ``ack_core``, the front end completed
and sampled ``rdata_core`` while the core, out of a short reset, took the same request again and loaded ``rdata_core``
with ``local_rdata`` in its decode cycle (0 for a memory read). The request synchronizer is now outside the core reset,
and a reset that withdraws an answer moves the access to a new HOLD state for 30 core edges: enough at 1.2 GHz for a
front end that caught the acknowledge to take the answer and drop the request (two clk_reg periods and the two-stage
synchronizer, about 27 core edges at 833 ps). If the request has dropped by then, the access ends; if it is still held,
it runs again once the core is out of reset. An answered access is thus either taken with the data of its answer or
performed again after the reset, never both.

The first mend kept ``ack_core`` high and the access in ANSWER through the reset. On the copy with it, the locked
bench's framing_meetings run failed at 833 ps::

  ERROR at 18610.890 ns: after framing_meetings step 49 (OP_CORE_RESET_READ 0): FRAMING read with edge c at edge 0 of
  a core reset, answered  after the core was out of reset at edge 22296: read 00000024, expected 0

A FRAMING read answered at the last edge before a 31-edge reset took effect reached the port three clk_reg edges later,
after the reset had ended, with the count from before it; the specification's Resets rule, which that run judges,
wants an access answered after the reset to have been performed after it. With the HOLD state the answer is withdrawn,
the front end did not catch it, and the read runs again after the reset and returns 0. That first mend's layout was not
kept.

Tests
-----

The new tests are written from the specification and run in two of the bench's twelve runs (details in
``doc/verification.rst``). On the mended copy, in the record run's bench::

  SWAP request at the end of a copy: 17 cases run, 17 passed (8 refused, 9 took set 5; edge c 38 to 54 core edges after the start word)
  read of gradient entry C05 with a core reset: 1862 cases run, 1862 passed (reset after edges 0 to 48 of the request, 38 lengths from 3 to 40 edges)
  read of kernel entry 51, word 0 with a core reset: 1862 cases run, 1862 passed (reset after edges 0 to 48 of the request, 38 lengths from 3 to 40 edges)
  read of snapshot bank 1 entry 77, word 0 with a core reset: 1862 cases run, 1862 passed (reset after edges 0 to 48 of the request, 38 lengths from 3 to 40 edges)
  write of ADAPT with a core reset: 1862 cases run, 1862 passed (874 answered before the reset; reset after edges 0 to 48 of the request, 38 lengths from 3 to 40 edges)

and on the 1.8 RTL, in the sign-off's fault check of the same record run (the copy made without ``speed/3_rtl.patch``,
``speed/faults/unmended.patch``), each fails::

  SWAP request at the end of a copy: 1 of 17 cases neither refused nor took set 5, first lead 46: SWAP_REFUSED 0, STATUS 20f, SWAP 00000003, 0 decision words against set 3 and 64 against set 5 differ
  read of gradient entry C05 with a core reset: 35 of 1862 answers differ from the entry 00abcdef, first reset after edge 14 for 19 edges read 00000000
  read of kernel entry 51, word 0 with a core reset: 36 of 1862 answers differ from the entry c0de0033, first reset after edge 14 for 19 edges read 00000000
  read of snapshot bank 1 entry 77, word 0 with a core reset: 35 of 1862 answers differ from the entry 2468ace1, first reset after edge 14 for 19 edges read 00000000
  write of ADAPT with a core reset: 230 of 1862 cases performed twice or not at all, first reset after edge 26 for 3 edges, answered before it, ADAPT 00000002

The failing reads lie on a diagonal, a reset starting 14 to 20 edges after the request and ending about 33 edges after
it, where the front end catches the acknowledge just before the reset withdraws it. The first form of the resets test
took six lengths for each start edge (294 cases a window) and caught 9, 6 and 6 of these reads and 58 of 245 writes on
the 1.8 RTL; it was widened to every length from 3 to 40, as the tests were asked for, before the final record and
release runs. The resets run then takes 13.4 s of CPU and the bench 23.0 s (record run). The bench's other ten runs
are unchanged and pass; its swap run still stops on its own plan at 833 ps, as in 1.8. ``make speed-bench-909`` runs
the same copy's bench, coverage and mutant check at 909 ps, where that test places its request: 16 of 16 bench items,
99.63% of lines and 99.31% of branches, 29 of 30 and 20 of 20 mutants caught.

Layout
------

``make speed-layout``: synthesis to the spare stage in the 1.8 copy, the flow and settings of 1.8, on a netlist of
41,034 cells (40,921 in 1.8). The flow's timer gave setup +0.4 ps and hold +8.2 ps after the repair on the routed
layout, with nothing left to repair. The spare stage placed group 21 4.1 um from its point, among the north copy's
coefficient registers (the core register block sits 70 um away, at the west edge), above the 3 um that 1.7 and 1.8
allowed; the stage's limit is 4.5 um for this release. The rule that the limit guards holds: the spare report puts
every row sample within 20.62 um of a group centre (limit 22 um).

.. image:: speed-mend.png

Record run (speed-record)
-------------------------

``make speed-record`` on the working tree of ``7bbb246`` (its widened reset tests not yet committed), on that layout
and the 1.7 layout of the same build folder. It took 10 minutes::

  PASS  frozen       4 of 4 items passed, 149 s
  PASS  slack        36 of 36 items passed, 144 s
  PASS  lvs          7 of 7 items passed, 215 s
  PASS  routing      6 of 6 items passed, 317 s
  PASS  clocks       16 of 16 items passed, 331 s
  PASS  power        4 of 4 items passed, 400 s
  PASS  ir           2 of 2 items passed, 440 s
  PASS  drc          3 of 3 items passed, 413 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       2 of 2 items passed, 111 s
  OPEN  bench        15 of 16 items passed, 104 s
  OPEN  gatesim      22 of 24 items passed, 357 s
  figures: ... synth_cells=41034 ... power_mw=41.093 period_ns=0.833 setup_slack_ns=0.007668 hold_slack_ns=0.008618
  SIGNOFF OPEN rxeq_1200 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, record

A first record run at ``09cfd98``, with the first form of the reset tests, gave the same verdict and the same figures,
which it wrote to ``runs/signoff.csv``; the second left that file unchanged.

Every check of the layout passes, and the four open items are 1.8's, on the bench's swap test at 833 ps.

Release run (speed-handoff)
---------------------------

``make speed-handoff`` in a clean clone at ``7bbb246`` (beside the project's folder, so that the lock check runs), from
an empty build folder, beside ``.ci/run`` on another clone. It took 23 minutes. A first release run at ``637f5fd``,
with the first form of the reset tests, gave the same verdict on the same DEF and netlist in 24 minutes. The 1.7 and 1.8.1 layouts are
byte-identical to the record's (1.7 DEF ``f96c8c12a7b937fb`` as in every earlier rebuild, 1.8.1 DEF
``44f30f2dd2916d82`` and netlist ``9bde42442715b88f``, SHA-256 prefixes)::

  FAIL  bench        15 of 16 items passed, 145 s
  PASS  slack        36 of 36 items passed, 191 s
  PASS  frozen       4 of 4 items passed, 216 s
  FAIL  gatesim      22 of 24 items passed, 463 s
  PASS  faults       2 of 2 items passed, 117 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL rxeq_1200 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels

Under the release bars the pending rows count as failures, so the verdict is FAIL on the four items of the swap test
alone, as for 1.8. Every other step passed: ``speed-margins``, ``speed-breakdown``, ``speed-checks`` (``0 failed``) and
``speed-views``.

Margins of 1.8
--------------

==========================================  ==========================================  ==========================================
Figure                                      1.8 (speed-record)                          1.8.1 (speed-record)
==========================================  ==========================================  ==========================================
Setup, func, SS (sign-off)                  +13.1 ps, east equalizer sum                +7.7 ps, ``u_adapt.read_count[2]`` to the
                                                                                        chip enable of snapshot bank 0's high half
Hold, FF (sign-off), func and shift         +7.5 ps at a scan input                     +8.6 ps, ``u_capture.burst_count[6]`` to
                                                                                        ``u_regs.latch_word[44]/SI``
Decision output setup, SS (sign-off)        +98.8 ps at ``dec_data[12]``                +106.2 ps at ``dec_data[11]``
Setup, shift, SS (sign-off)                 +693.9 ps                                   +633.9 ps
clk_core insertion, skew (trunk report)     180.6 to 245.7 ps, 65.1 ps                  178.5 to 253.3 ps, 74.8 ps
Worst regional gate enable setup            +87.0 ps                                    +67.7 ps (kernel store gate)
Worst SRAM gate enable setup                +25.3 ps (snapshot bank 0, low half)        +7.4 ps (snapshot bank 1, high half)
clk_core flops behind a regional gate       6,337 of 6,690                              6,337 of 6,699 (94.6%)
Power, IR drop VDD and VSS                  40.91 mW, 1.16%, 0.75%                      41.09 mW, 1.16%, 0.76%
Start utilization of the L                  66.44%                                      66.45%
==========================================  ==========================================  ==========================================

Every target is met, with less room than 1.8 left on setup, skew and the SRAM gate enables. The changed logic is
about 110 cells in the core register block at the west edge; the margins moved with a placement that differs
everywhere, not on paths through that block. Their causes were not traced path by path: the worst setup path is a
read address of the adaptation engine into a snapshot SRAM's chip enable, the latest sink is the histogram bank's
spare flop, and the thinnest SRAM gate enable is again a snapshot bank's (bank 0's low half in 1.7 and 1.8).
The flow's timer (``make speed-margins``) gives setup +0.5 ps on the same SRAM chip enable, ``smp_*`` +219.6 ps,
``dec_*`` +63.0 ps and FF hold +8.2 ps.

Power by kind (``make speed-breakdown``, bench workload, TT): clock network 1.649 mW, sequential 3.402, combinational
4.865, the specification's fixed SRAM power 28.400 and the SRAMs' views 2.777, 41.093 mW in all (goal 43.5 mW).

DRC draws
---------

Besides the default draw of the record run, seeds 1 to 8 ran on the record's layout (``signoff run
signoff/rxeq_1200.toml --only drc --seed N -j 4``), two or three at a time: every draw passed. By ``area/drc_cover.py``
on the layout's DEF the default draw placed 48 windows, and the nine draws 140 of the 247 (1.8: 137); the 60 windows
wholly inside the notch hold no layout, and 47 outside it were not seen drawn, most over the SRAMs::

    ..##.###...........
    ..#.#####..........
    ..#..####..........
    ..#..####..........
    ..#######..........
    #########..........
    ##########.#######.
    ###################
    ##...#########.###.
    ###.###############
    ###..#########.####
    ###..######........
    ##...######.##.....

Own checks and views
--------------------

``make speed-margins``, ``make speed-checks`` (0 failed: the trunk report and its bad case, floorplan check, scan
shift, four-state run, SLVT count, utilization script, spare rules and report, outline, the floorplan check's bad
copy and the SRAM gate test over eleven SRAMs with its tied copy) and ``make speed-views`` (GDS, abstract, SS, FF and
TT models with their bad copies failing) passed on the record's layout in the working tree and again in the release
run. CI (``.ci/run`` on a clean clone at ``7bbb246``, bare PATH, empty HOME) passed its 21 steps in 7 minutes 40
seconds (9 minutes 13 seconds at ``c7056ab`` with the first form of the tests); its 1.8.1 bench step gives SIGNOFF PARTIAL with the swap test open on its pending row, and the new tests pass
there.

Not checked
-----------

* The lockstep comparison stays that of 1.7 and 1.8 (``runs/speed-lockstep.rst``); 1.8.1 differs from 1.8 by design in
  the mended cases, and no comparison of the two was run.
* The causes of the smaller setup, skew and SRAM gate enable margins, as above.
* DRC over the 47 windows outside the notch that no draw was seen to cover.
