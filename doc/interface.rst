Quimper-RXEQ interface specification
=====================================

Quimper-RXEQ equalizes one 8-symbol PAM4 word per 1.0 GHz cycle. This document gives everything that can be seen at its ports and
registers, so that the block can be verified from it. The reference model in ``model/`` implements it bit for bit. Where this
document and the model disagree, this document is right and the model is wrong.

Ports
-----

========================  =====  =====  =========  ==========================================================
Port                      Dir    Width  Clock      Function
========================  =====  =====  =========  ==========================================================
``clk_core``              in     1                 core clock, 1.0 GHz
``rst_core_n``            in     1      async      core reset, active low, sampled on clk_core
``smp_data``              in     48     clk_core   sample word, symbol k in bits [6k+5:6k], symbol 0 earliest
``smp_valid``             in     1      clk_core   sample word valid
``smp_start``             in     1      clk_core   first warm-up word of a block (only with ``smp_valid``)
``dec_data``              out    16     clk_core   decision word, decision k in bits [2k+1:2k]; zero while ``dec_valid`` is low
``dec_valid``             out    1      clk_core   decision word valid
``dec_start``             out    1      clk_core   first kept decision word of a block
``clk_reg``               in     1                 management clock, 100 MHz, asynchronous to clk_core
``rst_reg_n``             in     1      async      register-domain reset, active low, sampled on clk_reg
``reg_req``               in     1      clk_reg    four-phase request
``reg_write``             in     1      clk_reg    1 for a write
``reg_addr``              in     12     clk_reg    word address
``reg_wdata``             in     32     clk_reg    write data
``reg_ack``               out    1      clk_reg    four-phase acknowledge
``reg_rdata``             out    32     clk_reg    read data, valid while ``reg_ack`` is high, zero otherwise
``scan_en``               in     1      both       scan shift enable; 0 in functional mode
``scan_in``               in     8      both       scan chain inputs
``scan_out``              out    8      both       scan chain outputs; low while ``scan_en`` is low
========================  =====  =====  =========  ==========================================================

All inputs of a clock are sampled on its rising edge. The reset pins are asynchronous and are sampled by a two-stage synchronizer
in their own domain, so a reset takes effect only while that domain's clock runs (see Resets).

Number formats
--------------

* A sample x is a 6-bit two's complement ADC code, -32 to 31.
* A kernel slot is 16 bits, two's complement. The equalizer uses its top 10 bits, c = slot[15:6], -512 to 511.
* A quadratic product is Q(a, b) = floor(a * b / 32), computed as an arithmetic right shift by 5 of the 12-bit product. Its range
  is -31 to 32.
* ``>>>`` below is an arithmetic shift right (floor). ``sat10(v)`` clamps v to -512..511, ``sat16(v)`` to -32768..32767.

Sample words and symbol numbering
---------------------------------

Only accepted words (see Sample path control) are counted. Accepted word w carries samples x[8w] to x[8w+7], x[8w+k] =
``smp_data[6k+5:6k]``. Its decision word carries the decisions d[8w-2] to d[8w+5]: decision k is d[8w-2+k], the decision for the
symbol whose cursor sample is x[8w-2+k]. Phase k of word w is that symbol. A word's decisions therefore need the six last samples
of the previous accepted word (x[8w-6] to x[8w-1]) and its own eight. The two decisions that a word carries over from the previous
word are the last two symbols of the previous block for the first warm-up word of a block, so the output runs two symbols behind
the input.

``smp_start`` marks the first of the two warm-up words that precede the 64 words of a block. The word with ``smp_start`` has index
0 in its block, and each following accepted word has the next index, which saturates at 127. Words of index 0 and 1 are warm-up
words: they are equalized and sliced, and their decisions are dropped. Words of index 2 and higher are kept, and block word
b = index - 2. ``dec_start`` marks the decision word of block word 0.

The history (the previous accepted word's samples) and the last decision d[8w-3] carry from one accepted word to the next, across
gaps and blocks. A core reset sets both to zero.

Equalizer
---------

For each symbol j (the cursor), with seven taps c0..c6 and quadratic coefficients g0..g3 taken from the active kernel of the
symbol's phase::

    acc = c0*x[j+2] + c1*x[j+1] + c2*x[j] + c3*x[j-1] + c4*x[j-2] + c5*x[j-3] + c6*x[j-4]
        + sum over q < QUAD_TERMS of g_q * R_q
    y   = sat10(acc >>> 6)

Tap c2 is the cursor, c0 and c1 are pre-cursor taps, c3 to c6 post-cursor taps. The quadratic regressors R_q are:

=====  =================  ============================
q      R_q                present for QUAD_TERMS
=====  =================  ============================
0      Q(x[j], x[j])      2, 3, 4
1      Q(x[j], x[j-1])    2, 3, 4
2      Q(x[j], x[j+1])    3, 4
3      Q(x[j-1], x[j+1])  4
=====  =================  ============================

``QUAD_TERMS`` is an RTL parameter of the top, 2 to 4. The value that is built is stated in the README.

Slicer and resolver
-------------------

The level table L(p, c) has 16 entries, indexed by i = 4p + c for the previous decision p and the current decision c, each a 10-bit
value: the top 10 bits, [15:6], of its slot. For each hypothesis p the three thresholds are::

    T(p, k) = (L(p, k) + L(p, k+1)) >>> 1        for k = 0, 1, 2   (11-bit sum)

and the decision under hypothesis p is the number of thresholds that y reaches::

    f(p) = [y >= T(p,0)] + [y >= T(p,1)] + [y >= T(p,2)]

The decision of symbol j is d[j] = f_j(d[j-1]), where f_j is the map of symbol j. For phase 0 of a word, d[j-1] is the last
decision of the previous accepted word. The resolver evaluates all eight maps in one cycle, so decisions do not depend on timing.

Kernel store and kernel sets
----------------------------

The kernel store holds eight sets of eight 256-bit words, address = 8 * set + phase. A word holds sixteen 16-bit slots, slot s in
bits [16s+15:16s]:

========  ==============================================
Slot      Content
========  ==============================================
0 to 6    linear taps c0 to c6 (c2 is the cursor)
7 to 10   quadratic coefficients g0 to g3
11 to 13  unused, kept as written
14        level L(2*phase): i = 2 * phase
15        level L(2*phase + 1)
========  ==============================================

Quadratic slots at q >= ``QUAD_TERMS`` are stored and not used. Set 0 is the active set, set 1 the working set that the adaptation
engine and the histogram unit update, and sets 2 to 7 are saved sets.

The equalizer, the slicers and the resolver use the active registers, which are loaded only by a swap. The active registers are not
reset; a core reset leaves them as they are, and they are not used until a swap is taken after the reset.

Swap
~~~~

A write to SWAP with bit 31 set asks for a swap to set S = SWAP[2:0].

1. If a swap is in progress (STATUS.SWAP_BUSY after edge c + 3 of the write, or c + 4 where the synchronizer resolves late,
   edge c as in Misframed blocks), the request is refused: nothing changes, SWAP.SET included, and EVENTS.SWAP_REFUSED is set.
   Otherwise SWAP.SET takes S.
2. Otherwise the kernel store controller reads the eight words of set S into the shadow registers, then sets STATUS.SWAP_READY.
3. The next accepted word that carries ``smp_start`` takes the swap. That word and every later word use the new kernel (taps,
   quadratic coefficients and level table); every earlier word uses the old one. The active registers equal the shadow registers
   from then on. EVENTS.SWAP_TAKEN is set and STATUS.KERNEL_VALID becomes 1.
4. The controller then copies the eight words of set S, whole, to set 0 (if S is not 0) and to set 1 (if S is 2 to 7), so that set 0
   equals the active kernel and adaptation continues from a saved set once it is swapped in. The kernel store grants the
   engines no access, read or write, while a swap is in progress, so an engine round that starts then waits whole, reading no
   level and writing no gradient entry until the swap ends. A register write can still change set S, and the copy takes set S
   as it then stands, so firmware does not write set S while STATUS.SWAP_BUSY is 1.
5. Every swap taken discards the data gathered under the old kernel: snapshot banks are emptied (their contents stay readable), an
   adaptation round in progress is abandoned between phases (a phase update that the kernel store has accepted is completed), and
   the histogram unit clears both banks and starts counting again. STATUS.SWAP_BUSY clears when the writes of step 4 are done.

After a core reset no set is loaded. Firmware must request a swap before the sample path runs. Because a core reset during step 4
can leave set 0 or set 1 partly written, firmware swaps in a saved set after a core reset unless it knows that no swap was in
progress.

Sample path control
-------------------

An input word is accepted when ``smp_valid`` is 1, CTRL.SAMPLE_EN is 1 and either the path is running, or the word carries
``smp_start`` and a kernel is available (STATUS.KERNEL_VALID or STATUS.SWAP_READY). An accepted ``smp_start`` word sets the path
running. Clearing CTRL.SAMPLE_EN stops the path: words are dropped until the next ``smp_start`` word after it is set again.
Up to release 1.3 the path stops at once. From release 1.4 it first takes the rest of the open block, as given in Stop at the
block boundary. Dropped words do not enter the history, the block count or any unit. A swap is taken only by an accepted
``smp_start`` word.

Misframed blocks (release 1.1)
------------------------------

Release 1.0 equalizes a block of any length without telling firmware: an early ``smp_start`` word simply opens a new block, and a
missing one lets the index run on to its saturation at 127. Release 1.1 counts such blocks. Decisions, latency, throughput, ports,
clocks and memories are the same as in release 1.0 for every input.

A block is open while the path is running, from an accepted ``smp_start`` word until the next accepted ``smp_start`` word, a core
reset, or the path stopping after CTRL.SAMPLE_EN is cleared. A well-framed block holds exactly 66 accepted words, index 0 to
65. A block is misframed when

* an accepted ``smp_start`` word closes it while its last word had an index below 65 (a short block), or
* an accepted word without ``smp_start`` would take index 66 (a long block: the start that was due did not come).

Each misframed block is counted once, at the first of these events, so a long block that a start later closes is not counted
again. A block that ends by a core reset or by the path stopping is not judged. The first accepted ``smp_start`` word after a core
reset, or after the path starts again, opens a block and closes none.

Each misframed block sets EVENTS.MISFRAMED and adds one to FRAMING.COUNT at clock edge n + 2, where n is the edge that sampled
the deciding word at the sample pins. FRAMING.COUNT wraps from 0xFFFF to 0. It is read-only and is cleared only by
a core reset, so firmware takes the difference between two reads and loses no block to a clear in flight. A register-domain reset
alone leaves both FRAMING and EVENTS.MISFRAMED as they are.

A register access reaches the core through the request's two-stage synchronizer. Let edge c be the first clk_core edge after
the clk_reg edge that accepts the access. A read of FRAMING or EVENTS returns the register as it stands after core edge c + 2,
or after edge c + 3 where the synchronizer resolves a cycle late. Every count placed at edge c + 2 or earlier is therefore in
the value read and every count from edge c + 4 on is not, while a count at edge c + 3 is in a free order with the read. A write
to EVENTS takes effect at edge c + 3, or at c + 4 where the synchronizer resolves late. A count placed at the edge at which a
write of EVENTS[8] takes effect leaves MISFRAMED set, because a new event wins over its clear. So a count at edge c + 4 or
later always leaves MISFRAMED set, one at edge c + 2 or earlier is always cleared, and one at c + 3 may go either way.

A write to CTRL takes effect at the same edge as a write to EVENTS, c + 3, or c + 4 where the synchronizer resolves late.
An input word sampled at that edge or later is accepted or dropped under the new SAMPLE_EN, and every earlier word under
the old one. Capture and counting decide on a word as it leaves the pipeline, so the other enables reach back to earlier
words. After CAPTURE_EN is set, words sampled at edge c - 4 or later are captured, and after it is cleared no word sampled
at c - 5 or later is. After HIST_EN is cleared, no update is made for a word sampled at c - 7 or later. Each of these edges
is one later where the synchronizer resolves late.

=========  ===========  =====  ===========  =====================================================================
Address    Name         Type   Reset        Fields
=========  ===========  =====  ===========  =====================================================================
0x003      EVENTS       W1C    0x0          [8] MISFRAMED, added to the bits of release 1.0
0x00B      FRAMING      RO     0x0          [15:0] COUNT of misframed blocks (wraps); [31:16] read 0
=========  ===========  =====  ===========  =====================================================================

In release 1.0, EVENTS[8] and the address 0x00B read zero, as every unmapped bit does.

Stop at the block boundary (release 1.4)
----------------------------------------

Up to release 1.3, clearing CTRL.SAMPLE_EN stops the sample path at once, so the open block ends short and the lane combiner
gets fewer than 64 decision words after its last ``dec_start``. The FEC counts that as a lost frame every time firmware stops a
slice. Release 1.4 lets the open block finish first. While SAMPLE_EN stays 1, decisions, latency, throughput, ports, clocks,
memories and every cycle are those of release 1.3.

The path is stopping while it is running and SAMPLE_EN is 0. Let edge e be the edge at which the write that clears SAMPLE_EN
takes effect, c + 3 or c + 4 as for every CTRL write. Words sampled before edge e are accepted as with SAMPLE_EN set. From
edge e a stopping path

* accepts a word with ``smp_valid`` 1 and ``smp_start`` 0 only while the open block's last accepted index is below 65, so it
  takes the rest of a well-framed block and nothing beyond it,
* stops at the edge after its last accepted index reaches 65 or more, which is at edge e itself when the write finds the path
  between blocks (last index 65) or in a long block,
* stops at the edge after a word with both ``smp_valid`` and ``smp_start`` 1, which it does not accept.

A word that is not accepted is dropped as before. The start word that ends a stop therefore takes no swap, starts no burst,
does not count in BLOCKS and closes no block. A cycle with ``smp_start`` 1 and ``smp_valid`` 0 is idle: it neither ends a
stop nor is accepted. Idle cycles do not end a stop either, so a stopping path whose stream pauses waits, still running, for
the rest of its block or for a start word.

=====================================  =====================================  =========================================
Last accepted index before edge e      Words accepted from edge e             The path stops
=====================================  =====================================  =========================================
0 to 64                                without ``smp_start``, up to index 65  after index 65, or at a start word
65 or more                             none                                   at edge e
path not running                       none                                   nothing changes
=====================================  =====================================  =========================================

For example, with blocks sent back to back and the word of index 30 sampled at edge c + 2, words of index 31 to 65 are
accepted at edges c + 3 to c + 37, and the start word of the next block at edge c + 38 is dropped and stops the path. With
index 65 at edge c + 2, the start word at c + 3 is dropped and the path stops. Where the synchronizer resolves late (edge
e = c + 4) that start word is accepted instead and opens a block, which then runs to its index 65.

Other events while the path is stopping:

* SAMPLE_EN set again leaves the path running from the edge at which that write takes effect. No word is lost and no block
  opens: the next word without ``smp_start`` takes the next index, and a start word closes the block as usual. Set after the
  path has stopped, SAMPLE_EN works as in release 1.3, and words are dropped until the next start word.
* A swap requested or a burst armed waits, as in release 1.3, for the first ``smp_start`` word accepted after SAMPLE_EN is
  set again. Firmware need not wait for RUNNING to clear before asking for either.
* A core reset stops the path at once, at edge 4 of the reset, and CTRL returns to 0 (see Resets).
* A register-domain reset leaves the stop going on, because the path and CTRL are in the core. A CTRL write cut by it may or
  may not be performed.
* Clearing SAMPLE_EN again changes nothing, and neither does clearing it while the path waits for a start word.

STATUS.RUNNING stays 1 while the path is stopping and clears when it stops. It only reports the state. RUNNING takes its new
value within three core edges of edge n, the edge that sampled the word of index 65 or the start word that ends the stop (n is
edge e for a stop at edge e). A read sees it as it sees FRAMING, so a read whose edge c is n - 3 or earlier returns RUNNING 1,
and one whose edge c is n + 1 or later returns 0.

Misframed blocks are judged as in release 1.1, and a stop never counts one. A block that a stop ends at index 65 is well
framed, and the lane gets exactly 64 decision words after its ``dec_start``. A block that a start word ends while the path is
stopping ends by the path stopping, so it is not judged, and it gives only the decision words of its kept words. A block that
was already long when SAMPLE_EN was cleared was counted at its word of index 66. When SAMPLE_EN is set again while the path is
stopping, the block stays open and is judged when it closes.

=========  ===========  =====  ===========  =====================================================================
Address    Name         Type   Reset        Fields
=========  ===========  =====  ===========  =====================================================================
0x002      STATUS       RO     0x200        [9] BOUNDARY_STOP, 1, added to the bits of release 1.0
=========  ===========  =====  ===========  =====================================================================

BOUNDARY_STOP is a constant. It reads 0 up to release 1.3, so firmware can tell a slice that stops at the block boundary
from one that stops at once.

Decision output
---------------

Each accepted word gives one decision word, in order, a fixed number of cycles after the word was at the sample pins: a word
sampled at clock edge n has its decision word sampled by the receiver at edge n + 9. The longest symbol latency, of the two
carried-over symbols of a word sent right after the previous one, is therefore 10 cycles, within the specification's 11. ``dec_valid`` is 1 for kept words only. Between decision words ``dec_valid``,
``dec_start`` and ``dec_data`` are 0. Gaps at the input appear as gaps at the output.

A gap inside a block gives correct decisions. The two carried-over symbols of the word after the gap are late by the length of the
gap.

Snapshot capture
----------------

Per-block capture (CTRL.CAPTURE_EN = 1). Once per block, the accepted word with block word b = CAPTURE.INDEX is captured into the
filling snapshot bank as snapshot s, in two entries:

========  ========================================================================================
Entry     Bits
========  ========================================================================================
2s        [47:0] the word's samples as received; [63:48] its decision word (d[8w-2] in [49:48])
2s + 1    [35:0] x[8w-6] to x[8w-1], x[8w-6+i] in bits [6i+5:6i]; [37:36] d[8w-3]; [63:38] zero
========  ========================================================================================

When the filling bank holds CAPTURE.SNAPSHOTS + 1 snapshots, it is full and goes to the adaptation engine, and capture moves to the
other bank if that one is empty. Otherwise capture skips blocks and sets EVENTS.CAPTURE_SKIPPED until a bank is empty. After a core
reset, after a swap and whenever CTRL.CAPTURE_EN is set from 0, both banks are empty and bank 0 fills first.

Burst capture. A write to BURST with bit 31 set arms a burst of BURST.LENGTH + 1 words (1 to 256) into bank BURST.BANK. It is
refused, with EVENTS.BURST_REFUSED, while CTRL.CAPTURE_EN or CTRL.ADAPT_EN is 1 or a burst is active. The burst starts with the
first accepted ``smp_start`` word sampled at edge c - 4 of the arming write or later (c - 3 where the synchronizer resolves
late, edge c as in Misframed blocks), which can be a word accepted before the write reached the core, and stores each accepted
word, warm-up words included, as one entry: entry i holds [47:0] the samples and [63:48] the decision word of the i-th word.
With 66-word blocks sent back to back, entries 0, 66, 132 and 198 are ``smp_start`` words, and the entry before each of them is
not its history. A swap taken during a burst does not affect it. When the last word is stored, STATUS.BURST_ACTIVE clears and
EVENTS.BURST_DONE is set. A write to BURST with bit 30 set cancels an armed or active burst. The entries already stored stay,
and the words accepted but not yet stored are dropped, so a burst whose last word is among them ends without EVENTS.BURST_DONE.
Every write to BURST writes LENGTH and BANK, a refused arm and a cancel included, while an armed or active burst keeps the
length and bank it was armed with.

While a burst is armed or active, a register access to either snapshot window completes at once: reads return zero, writes are
ignored, and EVENTS.WINDOW_REFUSED is set. This keeps the register port free when the sample stream stops during a burst.

Adaptation engine
-----------------

With CTRL.ADAPT_EN = 1 the engine takes each full snapshot bank in turn, and runs one round on it. N = CAPTURE.SNAPSHOTS + 1,
read when the round starts. A bank is full at the capture that brings it to CAPTURE.SNAPSHOTS + 1 snapshots or more, so
firmware changes CAPTURE.SNAPSHOTS only while both snapshot banks are empty.

1. It reads the eight words of the working set (set 1) for the level table L1 and, per phase, the taps and quadratic coefficients
   of that phase (top 10 bits, as in the equalizer).
2. For each phase k from 0 to 7 and each snapshot s from 0 to N-1 it forms the symbol j = 8w - 2 + k of the snapshot's word w
   from entries 2s and 2s+1, computes y with the working kernel exactly as the equalizer does, and the error
   e = y - L1(d[j-1], d[j]) (11 bits). sgn = +1 if e > 0, -1 if e < 0, and 0 if e = 0. For each term it accumulates
   G_t += sgn * r_t, with regressors r_0..r_6 = x[j+2], x[j+1], x[j], x[j-1], x[j-2], x[j-3], x[j-4] and r_{7+q} = R_q. Each G_t
   is 14 bits and cannot overflow (N <= 128 and \|r\| <= 32). Terms at q >= QUAD_TERMS, and term 11, are 0.
3. At the end of each phase it writes the six gradient entries of the phase to gradient bank (ROUNDS.ADAPT mod 2, read at the
   start of the round), entry 8*k + u for pair u = 0..5, with G_{2u} in bits [13:0] and G_{2u+1} in bits [27:14]. Entries
   8*k + 6 and 8*k + 7 are not written. An abandoned round does not count, so the next round uses the same bank.
4. After phase 7 it updates the working set, phase by phase: for each term t other than the cursor (t = 2), slot t of set 1
   word k becomes sat16(slot - (G_t >>> ADAPT.MU_SHIFT)); the cursor slot, the unused quadratic slots, slots 11 to 13 and the
   levels stay. A saturation sets EVENTS.TAP_SATURATED. Each phase update is one read and one write of the kernel store.
5. The bank is emptied, ROUNDS.ADAPT increments, and the engine takes the next full bank.

A round is abandoned between phases, and does not count, whenever its bank is emptied under it: by a swap taken, or by
CTRL.CAPTURE_EN set from 0. Clearing CTRL.ADAPT_EN also abandons it and leaves the bank full. A phase update that the kernel store
has accepted is completed.

Histograms and levels
---------------------

Setting CTRL.HIST_EN from 0 (and every swap taken while it is 1) clears both histogram banks; STATUS.HIST_CLEARING is 1 meanwhile.
Counting then starts in bank 0 at the edge at which HIST_CLEARING falls, with the first kept word that leaves the pipeline from
that edge on. That word was sampled up to nine edges earlier, so words sampled while HIST_CLEARING still reads 1 can be counted.
Counting uses kept words only, in order. Every fourth kept word after counting starts (the 1st, 5th, 9th, and so on) gives one
update, for the phase p of a counter that starts at 0 and steps by one (mod 8) with every update, taken or dropped.
The update takes y and the decisions d[j-1], d[j] of that word's phase p, the bin b = clamp((y >>> 3) + 32, 0, 63), and the pair
i = 4 * d[j-1] + d[j]. Entry 16 * i + (b >> 2) of the counting bank holds four 16-bit counts, bin b in bits [16*(b mod 4)+15 :
16*(b mod 4)]; that count increments and saturates at 65535.

After HIST.UPDATES + 1 updates the counting bank is full. Counting moves to the other bank if it is clear; otherwise updates are
dropped, and EVENTS.HIST_SKIPPED is set, until it is. The full bank is processed pair by pair: its total n_i is summed, the median
bin m_i is the lowest bin whose running count c satisfies 2 * c >= n_i, and each entry is cleared after it is read. For each pair
with n_i >= HIST.MIN_COUNT the new level is L(i) = 8 * (m_i - 32) + 4; other pairs keep their level. The levels are written into
set 1 (slots 14 and 15 of word i / 2, each as the 10-bit level in bits [15:6] and zero in [5:0]), one read and one write per word.
ROUNDS.HIST increments, and the bank is clear again.

Register map
------------

Addresses are word addresses. Unmapped addresses read zero and ignore writes. "W1C" bits are cleared by writing 1.

=========  ===========  =====  ===========  =====================================================================
Address    Name         Type   Reset        Fields
=========  ===========  =====  ===========  =====================================================================
0x000      ID           RO     0x52584551   identity
0x001      CTRL         RW     0x0          [0] SAMPLE_EN, [1] CAPTURE_EN, [2] ADAPT_EN, [3] HIST_EN
0x002      STATUS       RO     0x200        [0] KERNEL_VALID, [1] SWAP_BUSY, [2] SWAP_READY, [3] RUNNING, [4] BURST_ACTIVE
                                            (armed or active), [5] HIST_CLEARING, [6] ADAPT_BUSY, [7] SNAP_FULL0,
                                            [8] SNAP_FULL1, [9] BOUNDARY_STOP (from release 1.4; earlier releases
                                            read 0 and reset to 0x0)
0x003      EVENTS       W1C    0x0          [0] SWAP_REFUSED, [1] SWAP_TAKEN, [2] TAP_SATURATED, [3] WINDOW_REFUSED,
                                            [4] BURST_REFUSED, [5] BURST_DONE, [6] CAPTURE_SKIPPED, [7] HIST_SKIPPED
0x004      SWAP         RW     0x0          [2:0] SET; a write with [31] set requests a swap ([31] reads 0)
0x005      CAPTURE      RW     0x7F00       [5:0] INDEX, [14:8] SNAPSHOTS (N - 1)
0x006      BURST        RW     0x0          [7:0] LENGTH (words - 1), [8] BANK; a write with [31] arms, with [30] cancels
                                            (both read 0)
0x007      ADAPT        RW     0x8          [3:0] MU_SHIFT
0x008      HIST         RW     0x10FFFF     [15:0] UPDATES (per bank - 1), [23:16] MIN_COUNT
0x009      ROUNDS       RO     0x0          [15:0] ADAPT rounds done, [31:16] HIST level updates done (both wrap)
0x00A      BLOCKS       RO     0x0          accepted ``smp_start`` words (wraps)
0x400      SNAP0        RW                  snapshot bank 0, 256 entries of 64 bits, two words each
0x600      SNAP1        RW                  snapshot bank 1
0x800      HIST0        RW                  histogram bank 0, 256 entries of 64 bits, two words each
0xA00      HIST1        RW                  histogram bank 1
0xC00      GRAD0        RW                  gradient bank 0, 64 entries of 28 bits, one word each ([31:28] read 0)
0xC40      GRAD1        RW                  gradient bank 1
0xE00      KERNEL       RW                  kernel store, 64 words of 256 bits, eight words each
=========  ===========  =====  ===========  =====================================================================

All status and event bits, counters and configuration fields are cleared to their reset values by a core reset.

Memory windows
~~~~~~~~~~~~~~

A window entry of n 32-bit words (n = 2 for snapshot and histogram banks, 8 for the kernel store) is at base + n * entry + k, word
k holding bits [32k+31:32k]. A write to word k < n-1 goes to a staging register. A write to word n-1 writes the whole entry, the
staging words with this one, to the memory. A read of word 0 reads the whole entry from the memory into a read latch and returns
its word 0; a read of word k > 0 returns word k of the latch and does not read the memory. So both halves of an entry are always
consistent, provided firmware reads word 0 first and writes the last word last. Gradient entries are one word and need neither.
A gradient read also loads the read latch: word 1 becomes zero, and words 2 to 7 keep the last kernel entry read. A read of
word k > 0 that does not follow a read of word 0 of its own entry returns that latch word.

A register access to a memory waits for the next cycle that the memory's engine leaves free. Every engine leaves at least one
cycle in four free, so an access waits a few core cycles at most. Where a register write and an engine update meet on one entry,
they take effect in the order in which they reach the memory, and that order is free. Firmware should write the working set,
the histogram banks, the gradient banks and the filling snapshot bank only while their engines are disabled.

Register port protocol
----------------------

The register port is a four-phase handshake on clk_reg. The requester drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and
raises ``reg_req``, holds them until ``reg_ack`` rises, then drops ``reg_req``; the block drops ``reg_ack`` after it sees
``reg_req`` low. The block takes ``reg_write``, ``reg_addr`` and ``reg_wdata`` once, on the clk_reg edge at which it accepts the
request, and a later change on them has no effect on that access. That edge is the first one outside a register-domain reset
that samples ``reg_req`` high with ``reg_ack`` low, and no earlier than the third edge after the one at which ``reg_ack`` rose
for the previous access. Read data is valid while ``reg_ack`` is high. The request crosses to clk_core through a two-stage
synchronizer, the core performs the access, and the acknowledge returns through a second one: an access to a register takes
about 4 clk_reg cycles plus 4 clk_core cycles.

Resets
------

Both resets are synchronous inside the block. Counting the first rising edge of the domain's clock after a reset pin changes as
edge 1, the domain's registers take their reset values at edge 4 after the pin falls and hold them while the pin stays low, and
the domain runs normally from edge 4 after the pin rises. A reset pin must therefore stay low for at least three cycles of its
domain's clock, and the clock must run while it is low. Up to edge 3 the domain works on as before, so decision words and
register answers can still appear until then.

Core reset alone (``rst_core_n`` low). The core's control state is cleared: CTRL (every enable off), STATUS, EVENTS,
configuration registers and counters take their reset values; history and last decision are zero; no set is loaded; snapshot
banks are empty, the adaptation engine idle, the histogram banks need clearing before use. SRAM contents, the shadow and the
active coefficient registers are kept. ``dec_valid`` is 0. Input words are dropped. A register access is held: ``reg_ack`` stays
low until the core is out of reset, and the access is then performed. An access that the core answered by edge 3 keeps that
answer where its acknowledge has already reached the register front end, and ``reg_ack`` can then rise after a short reset.
Otherwise it is held in the same way, and performed again once the core is out of reset and no earlier than 30 core edges
after edge 4, by which time a front end that caught the acknowledge has taken the answer. The read data are always those of the
access that is answered, and a write answered at the port is not performed again.

Register-domain reset alone (``rst_reg_n`` low). The register front end returns to idle, and ``reg_ack`` and ``reg_rdata`` are 0.
The core drops the answer of an access in flight; a write in flight may or may not have been performed. The core is otherwise
unaffected.

No port accepts a transfer while the logic behind it is in reset. The first access after either reset ends completes normally.

Scan
----

In shift mode (``scan_en`` = 1) both clocks run at 100 MHz, every clock gate passes its clock and the eight chains shift: chains 0
to 6 on clk_core and chain 7 on clk_reg. ``scan_out`` is low while ``scan_en`` is low.
