Release 1.8 lockstep comparison with 1.7
========================================

``make speed-lockstep`` runs the 1.7 and 1.8 RTL side by side (renamed copies of the 1.7 and 1.8 sources, 1.8 driving
the ports) and compares, on every edge of both clocks, every output, at every core edge each bank's read data and the
resolver's decision word, its valid flag and its loop register, and at the end the contents of all eleven SRAMs
(``speed/lockstep/rxeq_lockstep.sv``). The resolver's words are compared whether or not they reach the ports, so the
two warm-up words of a block and a swap's start word, which the output stage drops, are compared too.

The random harness is 1.5's with one change (``speed/lockstep/rxeq_lockstep_tb.sv``): kernel sets 3 to 7 move every
linear tap, every quadratic term and both level slots of every phase of set 2 by one to five steps, up in odd sets and
down in even ones, so any two of sets 2 to 7 differ in every coefficient group and a group copied a stage early or
late changes the start word's decisions. The bench's runs use 833 ps but for the swap test, which cannot place its
register write inside a block at that period (``runs/speed-signoff.rst``) and runs at 909 ps; the random runs swap at
833 ps.

=====================================  ==============  ==============  =====================================================
Run                                    clk_core        Result          Notes
=====================================  ==============  ==============  =====================================================
bench runs (12, the bench's tests)     10,600 to       0 mismatches    each run also passes the bench's own checks
                                       136,487 each
random, seed 1, 4 million cycles       4,090,378       0 mismatches    1,714 swaps, 940 bursts, 16 core and 8 register
                                                                       resets; 2,965,358 decision words compared,
                                                                       2,874,463 of them at the ports
random, seed 2, 4 million cycles       4,088,464       0 mismatches    1,638 swaps, 895 bursts, 12 core and 15 register
                                                                       resets; 2,980,584 decision words compared
=====================================  ==============  ==============  =====================================================

The SRAM clock edges of every macro are the same in both (for example 503,150 of 4,090,378 cycles at histogram bank
0's low half in seed 1).

Seen to fail
------------

``make speed-lockstep-bad`` runs the short random run against two faulty copies of the 1.8 RTL and passes only when the
comparison fails on each with a mismatch whose values have no unknown bit:

* ``late_register``: the phase filters' output register takes its value a cycle late. It fails at once and everywhere
  (332,788 mismatches at the ports, 406,298 in the banks' read data and 362,573 in the resolver).
* ``late_copy``: the quadratic coefficients are copied one stage after the word that first uses them (the case of
  review row Y1). A known power-up set of quadratic coefficients stands in that copy, as silicon has one, so the first
  swap after power-up meets known values. It fails on 2 mismatches, both in the resolver's decision word of a swap's
  start word (at 114,824 and 139,142 ns), and none at the ports or in the banks: the comparison of dropped words is what
  catches it.

No coefficient use or register moved in 1.8, whose RTL is that of 1.7; the comparison shows the same function on the
grade's clock and guards the levers that would move them.
