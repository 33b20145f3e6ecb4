Release 1.5 lockstep comparison with 1.4
=========================================

``make power-lockstep`` runs the 1.4 RTL (the grade's copy with the 1.4 patches) and the 1.5 RTL (that copy with
``power/rtl.patch``) in one simulation. ``power/lockstep/rename.py`` gives every module of each copy a suffix, and the
wrapper ``power/lockstep/rxeq_lockstep.sv``, named ``rxeq``, drives both from the same ports and puts 1.5's outputs on
its own. At both edges of both clocks it compares every output port of the two copies (``dec_data``, ``dec_valid``,
``dec_start``, ``reg_ack``, ``reg_rdata``, ``scan_out``) on the values sampled before the edge, with ``!==``, so an
unknown bit on one side only is a mismatch. At the end it compares every entry of the seven SRAM models. It counts each
SRAM's clock edges in both copies and the output bits never seen at both levels. A run passes only on exit status 0, its
own closing line, ``0 port mismatches, 0 SRAM entry mismatches`` and a count of compared cycles above zero
(``power/lockstep.mk``).

Two sets of stimulus drive it:

* The locked bench (``tb/rxeq_tb.sv`` of the 1.5 copy, which is the 1.4 bench with its patches) runs its twelve runs
  against the wrapper at the grade's period, 0.909 ns, with its own scoreboard judging 1.5's outputs as well.
* The project's random harness (``power/lockstep/rxeq_lockstep_tb.sv``) runs four million core cycles per seed: the
  model's framed sample stream with misframed blocks; register traffic at random (reads of the sixteen registers and of
  SRAM entries through the indirect windows, CTRL written with random bits in mid-traffic, SWAP, BURST, EVENTS,
  CAPTURE, ADAPT and HIST written, random words to random registers, SRAM entries and kernel words written); core and
  register resets, each alone, in mid-traffic; and two fixed sequences per seed: the review's V2 case (configuration fields written, a core reset alone,
  then only SWAP and CTRL written, twice) and its V4 case (histograms running across six kernel swaps).

Runs
----

In the release run's clone at ``1597e47``, after ``make power-handoff`` (power-signoff run):

==========================  ==========  ===================  ================  ================================
Run                         Time        clk_core cycles      clk_reg cycles    Result
==========================  ==========  ===================  ================  ================================
bench ``workload``          2 s         16,715               1,521             0 mismatches, bench passes
bench ``gap``               1 s         9,792                891               0 mismatches, bench passes
bench ``swap``              1 s         54,396               4,950             0 mismatches, bench passes
bench ``resets``            2 s         35,825               3,260             0 mismatches, bench passes
bench ``burst``             2 s         46,275               4,211             0 mismatches, bench passes
bench ``adapt``             2 s         43,242               3,935             0 mismatches, bench passes
bench ``hist``              2 s         63,077               5,740             0 mismatches, bench passes
bench ``saturation``        2 s         27,880               2,537             0 mismatches, bench passes
bench ``stress``            2 s         30,583               2,783             0 mismatches, bench passes
bench ``rounds``            3 s         53,319               4,852             0 mismatches, bench passes
bench ``framing``           6 s         131,143              11,934            0 mismatches, bench passes
bench ``framing_meetings``  2 s         25,946               2,361             0 mismatches, bench passes
random seed 1               154 s       4,087,696            371,980           0 mismatches
random seed 2               156 s       4,084,974            371,733           0 mismatches
==========================  ==========  ===================  ================  ================================

The random seeds, from their logs::

  HARNESS 3253503 words in 49847 blocks (4797 misframed), 26683 reads, 17822 writes, longest handshake 15 clk_reg
  HARNESS 16 core resets, 8 register resets, 1828 swaps and 1002 bursts requested at random
  HARNESS at least 1430 adaptation rounds and 71 histogram level updates seen in ROUNDS
  LOCKSTEP SRAM u_hist.u_hist0 clocked in 906761 of 4087696 core cycles (22.2%), 1.4: 2046531 (50.1%)
  LOCKSTEP SRAM u_kstore.u_store clocked in 119036 of 4087696 core cycles (2.9%), 1.4: 490602 (12.0%)
  LOCKSTEP 0 port mismatches, 0 SRAM entry mismatches

  HARNESS 3243656 words in 49652 blocks (4702 misframed), 26711 reads, 17940 writes, longest handshake 15 clk_reg
  HARNESS 12 core resets, 15 register resets, 1727 swaps and 947 bursts requested at random
  HARNESS at least 1460 adaptation rounds and 55 histogram level updates seen in ROUNDS
  LOCKSTEP 0 port mismatches, 0 SRAM entry mismatches

On the bench's ``workload`` run the SRAM clock pins of 1.5 run in 5.2% (snapshot banks), 19.9% and 8.2% (histogram
banks), 1.7% (gradient banks) and 1.6% (kernel store) of the core cycles, against 46.9% and 7.7% in 1.4: the shares that
the sign-off's power check finds from the gate-level activity (``runs/power-signoff.rst``).

Fail once
---------

``make power-lockstep-bad`` builds a copy of the 1.5 RTL with ``power/lockstep/late_enable.patch``: the kernel store's
gate takes its chip enable through a flop, one cycle late. The short random run (seed 7, 150,000 cycles) then fails as it
must, on a mismatch:

::

  ERROR: power/lockstep/rxeq_lockstep.sv:96: LOCKSTEP MISMATCH at 23495.290 ns on dec_data (clk_core falling): 1.4 00004dbc, 1.5 0000xxxx
  LOCKSTEP 344601 port mismatches, 578 SRAM entry mismatches
  ERROR: power/lockstep/rxeq_lockstep.sv:214: LOCKSTEP FAIL: 1.4 and 1.5 differ
  The comparison failed on the late SRAM enable, as it must

CI runs the short form (``make power-lockstep-short``: six bench runs and the 150,000-cycle seed).

What it does not show
---------------------

* Scan: ``scan_en`` stays 0 in every run, so the gates' test enable is not exercised, and ``scan_out`` never toggles
  (8 of 8 bits never seen at both levels). The sign-off's equivalence check also compares with ``scan_en`` at 0, and its
  mutants at the gates' SE pins were set aside (``runs/power-signoff.rst``).
* In some bench runs part of ``reg_rdata`` is never seen at both levels (14 of 32 bits in ``workload``, 17 in ``gap``,
  16 in ``stress``, 3 in ``swap``); the random seeds toggle all 32.
* The first four core cycles of every run, before the reset, have unknown decision outputs in both copies; ``!==``
  counts them equal.
* It is a differential check: a fault present in both 1.4 and 1.5 is not seen, and the function of 1.4 itself rests on
  the 1.4 bench and sign-off.
* V2 cannot fail in 1.5, which adds no local gate; its sequence is in place for such a gate.
* A gate enable that is set more often than needed changes no output, only the power; the SRAM clock shares above, and
  the sign-off's power figure, show it.
* The simulation uses the kit's behavioural cell models for the clock gate cells; one fault model (a late enable) is
  shown to be caught.
