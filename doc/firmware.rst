Starting kernels and the model channel
======================================

Firmware brings a lane up from a training burst. The block runs with a cursor-only kernel while the far end sends a known
training sequence, a burst capture stores 256 consecutive words, and firmware fits the starting kernel to the known symbols. The
fit follows the MMSE decision-feedback equalizer of "Decision-Feedback Equalization of Bandwidth-Constrained N-WDM Coherent
Optical Communication Systems", section II (Equalizer structure), where the feed-forward and feedback taps are derived from a
known training sequence. The block then tracks the channel on its own with the adaptation engine and the level histograms.

The reference model in ``model/`` holds the block at word level (``rxeq_model.py``, bit for bit as the interface specification
states it), the starting-kernel computation (``firmware.py``), a model channel (``channel.py``), the tracking run
(``tracking.py``) and the generator of the test vectors (``make_cases.py``). It needs Python 3 with NumPy, and pytest for its
tests.

Bring-up sequence
-----------------

#. Write a cursor-only kernel (cursor coefficient 256, levels -96, -32, 32 and 96 for every previous symbol) to a saved set,
   request a swap to it and set CTRL.SAMPLE_EN.
#. With capture and adaptation off, arm a burst of 256 words (BURST.LENGTH = 255) into one snapshot bank.
#. After EVENTS.BURST_DONE, read the 256 entries through the bank's window.
#. Compute the kernel as below, write it to a saved set and to set 1, and swap to the saved set.

The burst's decisions are made with the cursor-only kernel and are not used by the fit.

The fit
-------

Every burst entry whose previous entry is its history gives eight rows, one per phase. With 66-word blocks sent back to back this
is every entry except the first of each block. A row holds the seven samples around the cursor and the quadratic products,
formed exactly as the equalizer forms them, and the level of the known previous symbol. Its target is the level of the known
symbol itself (-3, -1, 1 or 3).

We solve one least-squares problem over all rows for the taps of each phase, one feedback coefficient and one offset. Least
squares over the burst is the reference's MMSE criterion applied to the finite training sequence, solved directly rather than
through the factorization of the error autocorrelation that the reference uses. The feedback coefficient and the offset are
common to all phases because the level table is common to all phases. With a feedback coefficient per phase, the split of the
first post-cursor between tap c3 and the feedback differed from phase to phase, and one table could not serve them all.

The taps of all phases are scaled by one factor that brings the mean cursor coefficient to 256, then rounded to the 10-bit value
in bits [15:6] of each slot. The feedback coefficient is not stored as such. Firmware runs the rounded kernel over the burst with
the block's own arithmetic and sets L(p, c) to the mean y of the symbols whose previous and current symbols are p and c. The
dependence of the table on p is the one-tap feedback of the reference, and the level shifts caused by the nonlinearity are taken
into the table at the same time. A burst that misses one of the 16 pairs is rejected.

Model channel
-------------

The channel runs at one sample per symbol. Symbols 0 to 3 map to the amplitudes -1, -1/3, 1/3 and 1.

==================  ==========================================================================================
Part                Model
==================  ==========================================================================================
pulse               0.08, 0.22, 1.0 (cursor), 0.42, 0.18, 0.08, 0.03, scaled to a sum of 1
nonlinearity        s + 0.05 s\ :sup:`2` on the scaled signal s
noise               Gaussian, 0.4 code rms at the ADC input
ADC                 6 bits, rounded and clipped to -32 to 31, with a long run of the outer symbol at 24 codes
blocks              each block of 66 words drawn on its own, as a slice sees every eighth block of its lane
seeds               one NumPy generator per seed, so every file and figure is reproducible
==================  ==========================================================================================

The pulse sums to about two cursors, so the cursor alone is at about 12 codes. Putting the cursor itself at 24 codes would clip
the intersymbol interference at the ADC.

Results
-------

``python3 model/firmware.py`` trains on the burst of seed 2 and counts symbol errors through the bit-exact model on 300 blocks
of seed 7.

========================================  =========  =======
Kernel                                    Symbols    Errors
========================================  =========  =======
cursor only, on the training burst        1,984      993
trained, QUAD_TERMS = 2                   153,600    0
trained, QUAD_TERMS = 3                   153,600    0
trained, QUAD_TERMS = 4                   153,600    0
========================================  =========  =======

No error in 153,600 symbols puts the symbol error rate below 2e-5 at 95% confidence. The phase 0 coefficients of the kernel for
QUAD_TERMS = 3 are -7, -54, 257, 14, -48, -1 and 2 for the taps and -22, -1 and 9 for the quadratic terms.

Tracking
--------

``python3 model/tracking.py`` trains a kernel as above, then runs the adaptation engine and the histogram unit for 12 rounds
while the channel drifts. Over the run 0.08 of the pulse moves from the second post-cursor to the first, which keeps the sum of
the pulse and so the best eye that the equalizer can reach. Firmware uses CAPTURE.INDEX = 5, N = 32, ADAPT.MU_SHIFT = 0,
HIST.UPDATES = 511 and HIST.MIN_COUNT = 16. Firmware swaps set 1 in once both ROUNDS.ADAPT and ROUNDS.HIST have moved, because a
swap abandons a histogram bank's processing, which takes longer than an adaptation round at N = 32, and a swap after every
adaptation round would keep the levels from ever updating. At these settings the block reaches that point about 70 blocks after
a swap (the clear after the swap, 32 blocks of counting and about 2,130 cycles of processing). The table's figures come from the
word-level model, whose engines finish at once, so there one round of each engine falls in every 32 blocks. The eye opening is
the smallest gap, over the previous symbol and the three thresholds, between the 99th percentile of y at one level and the 1st
percentile at the next. The same run with the engines off gives the fixed-kernel columns. The table shows every second round and
the last.

=====  =======  ======  =====  ==========  ============  =========
Round  Symbols  Errors  Eye    Level span  Fixed errors  Fixed eye
=====  =======  ======  =====  ==========  ============  =========
0      16,384   0       17     86          0             17
2      16,384   0       17     88          0             17
4      16,384   0       16     84          0             16
6      16,384   0       16     88          0             15
8      16,384   0       15     88          0             13
10     16,384   0       15     88          5             13
11     16,384   0       16     88          24            12
=====  =======  ======  =====  ==========  ============  =========

The cursor slot of every phase keeps its firmware value through all rounds, and the level span (L(p, 3) - L(p, 0), averaged
over p) stays within 3 of its start, so levels and taps do not shrink together (review finding R4). The adapted phase 0 taps move
from -48 to -37 on the second post-cursor and from 14 to 18 on the first, while the fixed kernel's eye closes from 17 to 12 and
its errors start.

At the reset values (N = 128, MU_SHIFT = 8) a round moves a slot by at most 4096 >> 8 = 16, a quarter of one step of the
10-bit coefficient. Firmware therefore lowers MU_SHIFT while it tracks.

Test vectors
------------

``python3 model/make_cases.py`` writes the files below into ``tests/cases/``. Each file starts with a comment line, which
``$readmemh`` skips. The active kernel is the one given, swapped in before the first word, and history and last decision start
at zero as after a core reset. Values are hexadecimal, one per line.

================================  =====  =====================================================================================
File                              Lines  Content
================================  =====  =====================================================================================
stream_samples.hex                5,280  80 blocks of 66 words of the model channel (seed 1), 13 digits: ``smp_start``, then
                                         ``smp_data``
kernel_k0.hex                     8      kernel store words of phases 0 to 7 (64 digits), trained on 256 words of seed 2,
                                         QUAD_TERMS = 3
stream_decisions.hex              5,120  ``dec_data`` of every kept word of stream_samples with kernel_k0
kernel_k0_q2.hex, _q4.hex         8      the same for QUAD_TERMS = 2 and 4
stream_decisions_q2.hex, _q4      5,120  decisions with those kernels and QUAD_TERMS
adapt_grad0.hex                   64     gradient bank 0 after round 0 (7 digits), zero at entries 8k+6 and 8k+7, which the
                                         engine never writes
adapt_set1_round1.hex             8      set 1 after round 0
hist_bank0.hex                    256    histogram bank 0 when full, before processing (16 digits)
hist_levels.hex                   16     level of each pair i = 0 to 15 in set 1 after processing (10 bits, 3 digits)
kernel_stress.hex                 8      a kernel with random values in every slot
stress_samples.hex                1,056  16 blocks of random words (seed 3), same format as stream_samples
stress_decisions.hex, _q2, _q4    1,024  decisions of stress_samples with kernel_stress for QUAD_TERMS = 3, 2 and 4
================================  =====  =====================================================================================

Scenario "adapt" has set 1 equal to kernel_k0, CAPTURE.INDEX = 5, N = 16 and MU_SHIFT = 4. Its snapshots are block word 5 of
blocks 0 to 15 of stream_samples, in bank 0, and round 0 writes gradient bank 0.

Scenario "hist" has HIST.UPDATES = 255 and HIST.MIN_COUNT = 16, and counting starts with the first kept word of block 20. Because
the block clears both banks before it counts, a bench must hold the stream after block 19 until STATUS.HIST_CLEARING is 0. Pairs
with fewer than 16 updates keep the level of kernel_k0. Processing clears bank 0 as it reads it, so the full bank can only be read
back in a run with a larger HIST.UPDATES, after the word that gives the 256th update (block word 60 of block 35, word 2,372 of the
stream counted from 0).

With kernel_k0 every decision of the stream is right, so the three stream_decisions files are equal and do not test the
arithmetic closely. The stress files do. Their kernel has random low bits and unused slots, the levels of one previous symbol at
the ends of the 10-bit range and those of another out of order. A change of y by one code flips 126 of the 8,448 stress decisions,
163 values of y saturate, and the three QUAD_TERMS settings give different decisions (``python3 -m pytest -s model/test_model.py``).

Checks
------

``python3 -m pytest model/test_model.py`` runs 21 tests in about 20 s:

* hand-worked cases from the interface specification: a saturation of y and of a slot, the quadratic product at -32 times -32,
  a threshold tie, a median tie, a count at 65535, the histogram's MIN_COUNT, the accept logic, a swap at a start word,
  snapshot, burst and gradient entries
* the error rate of the trained kernel and the tracking run above, with the cursor slots compared bit for bit
* the adapt and hist scenarios and stream_decisions rebuilt from the vector files alone, through the plain functions
* every vector file against a fresh generation, and the reach of the stress vectors.

We saw the file comparison fail on one changed decision word and on one changed level, and the tracking and adaptation tests
fail on a model that also adapts the cursor, each time before restoring the file or the model.

Limits of the model
-------------------

The model works at word level. An engine finishes inside the word that fills its bank, histogram clearing and the writes of a
swap take no time, and register windows, access timing, the register-domain reset and scan are not modelled. The model therefore
never drops a histogram update or abandons a round because an engine is still busy, and a bench must leave the engines the time
that the block needs before it compares with the model.
