Release 1.8.1 bench: BURST written during a burst
==================================================

A capture unit that takes the burst's length and bank from BURST in every cycle but that of an accepted arm (the
one-line change to ``rtl/rxeq_capture.sv`` in ``speed/faults/burst_fields.patch``) passed every test in CI: no run
told the armed fields from those of a later BURST write. The specification's Burst
capture section wants such a write to change BURST.LENGTH and BURST.BANK and to leave the burst as it was armed.
``speed/4_bench.patch`` adds that test to the ``burst`` run of the 1.8.1 bench (``doc/verification.rst``, Release 1.8.1
bench: BURST written during a burst). No RTL, constraint, flow file or setting changed, and the 1.8.1 layout is that of
``runs/speed-mend.rst`` (picture ``runs/speed-mend.png``).

Runs
----

All on this machine, at commit 34b3d83 (the test and the fault entry) unless named.

* Record: the 1.7 and 1.8.1 layouts built from an empty build folder, one make for each copy side by side, as ``make
  speed-handoff`` builds them, then ``make speed-record``. A first ``make -j2 speed-record`` stopped in both copies'
  flows (the 1.7 floorplan found no synthesized database, the 1.8.1 flow failed at I/O placement), because the parallel
  make reached the copies' flow steps, which run in order only; that attempt was dropped. The DEF files and the final
  netlist are byte-identical to those of the speed-mend runs (1.8.1 DEF ``44f30f2dd2916d82``, netlist
  ``9bde42442715b88f``, 1.7 DEF ``f96c8c12a7b937fb``, SHA-256 prefixes), and the sign-off wrote the same 16 figures
  into ``runs/signoff.csv``, which is unchanged.
* The bench, coverage and mutant checks at 909 ps, the recipe of ``make speed-bench-909`` run by hand, beside the
  layouts.
* The same mutant check at 909 ps on a clone at 8474cca, the commit before the test, to tell the new test's effect
  from this machine's.
* The bench at 833 ps with the fault planted, with the active part's probe (below), and on the clone at 8474cca.
* CI (``make ci``, its 21 steps) on the clone at 8474cca with the fault planted: every step passed (8:47; the three
  steps that start with the model's tests failed first for want of pytest in this shell, which ``.ci/run`` installs, and
  passed once it was installed).
* CI (``.ci/run`` in a clean clone at 4643f96, bare PATH, empty HOME): 21 steps passed in 8:32. In the same clone with
  the fault planted, the ``ci-speed-bench`` step fails on the burst run (``entry 0 of a burst armed before a refused
  arm``).

Record run (``make speed-record``)
----------------------------------

SIGNOFF OPEN, 26 checks passing, bench, coverage, mutants and gatesim open on the swap test's pending rows as before::

  PASS  faults       3 of 3 items passed, 180 s
  SIGNOFF OPEN rxeq_1200 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, record

The fault check's new item::

  burst_fields: caught by bench:run/test=burst,cases=cases: BENCH FAIL: 8 errors in test burst, after: ERROR at
  43180.370 ns: entry 0 of a burst armed before a refused arm: expected c5c4fbe175e7d135, seen cc13df71770b1cfb

On the 1.8.1 RTL the ``burst`` run passes, and so it does in the gate-level runs on the synthesized and final netlists
from all four starts (``synth/test=burst,cases=cases passes from seed1, seed2, seed3, ones``, and the same for
``final``). Its simulated time grew from 42 us to 81 us (watchdog 150 us) and its CPU time from 0.25 s to 0.49 s. The
twelve runs took 34.8 s of CPU together in the record run (resets 19.8 s, framing 8.7 s), against the sign-off's 40 s
for all runs; the speed-mend record on the machine before this one gave 23.0 s.

Active part, seen to fail on its own
------------------------------------

The fault fails the armed part first, and the bench stops at eight errors, so the active part was probed once outside
the sign-off: in the 1.8.1 copy, the armed part's refused arm was written as 0x80000163 (the armed fields, so that the
armed part cannot fail) and the capture unit loaded the length and bank in every cycle of a running burst. The ``burst``
run failed in the active part::

  ERROR at 59780.370 ns: entry 26 of a burst written during its run: expected 66faf02fc408b513, seen 80091b6eecaebb73

The copy was then made again from the committed files. The same running-burst fault with the bench as committed fails
in the armed part (entry 2), since BURST then holds the refused arm's fields while the burst runs.

Bench, coverage and mutants at 909 ps
-------------------------------------

::

  PASS  bench        16 of 16 items passed, 169 s
  PASS  coverage     3 of 3 items passed, 184 s      lines 99.632 % (1084 of 1088), branches 99.314 % (434 of 437)
  PASS  mutants      2 of 2 items passed, 426 s      all 29 of 30 caught, control 19 of 20 caught

The survivors are #20, the ``rxeq_gates.sv`` line 43 mutant of every earlier draw, and #94, ``ev_burst_done`` stuck at
1 in the capture unit's clock request (``capture_busy``, line 281 of the 1.8.1 copy), whose equivalence proof ended
without an answer (its log is empty; the proof runs under a 20 s CPU limit). The clone at 8474cca, without the new test,
gives the same 29 of 30 and 19 of 20 with the same two survivors on this machine, so the new test neither adds nor
removes a survivor. The speed-mend runs on the machine before this one gave 20 of 20 in the control draw; the draw is
the same, and #94 did not survive there. No test for #94 was written: a clock request stuck at 1 keeps the capture
region's clock running, and every register of that region that changes without an enable (the read and window bank
selects, the one-cycle events) is either read only in a cycle whose request is already up or clears itself under that
request, so by this reasoning no port shows it. That reasoning is not a proof.

Not run
-------

* The release run (``make speed-handoff``) was not repeated: the layout, netlists and constraints are those of its run
  at 7bbb246, and the record above covers the changed bench.
* The benches of releases 1.0 to 1.8 were not given the test.
