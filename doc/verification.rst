Verification
============

The top-level testbench (``tb/rxeq_tb.sv`` with the package ``tb/rxeq_tb_pkg.sv``) drives every port of ``rxeq`` and judges
only what the interface specification says is seen at the ports and registers. It was written from the specification and the
reference model's vector files, without reference to the RTL's internals. It runs in Verilator (``--binary --timing``) and
keeps to constructs that the simulator also takes: no DPI, no file writes, no parameter overrides and no references into the
DUT.

Bench structure
---------------

The bench keeps its own scoreboard of the decision path, written from the interface specification: equalizer with
``QUAD_TERMS`` set to the top's default, thresholds, maps and resolver, with the accept rules, block index, history and last
decision, swap, snapshot and burst entries, histogram counts and medians, gradient sums and the kernel update. Every accepted
input word is fed to it as it is sampled at the pins, and every kept word leaves an expected decision word that must appear
exactly nine clk_core edges later with the same ``dec_data`` and ``dec_start``. Between decision words ``dec_valid``,
``dec_start`` and ``dec_data`` must be 0, ``scan_out`` must stay low, and the register port must keep the four-phase rules with
``reg_rdata`` at zero while ``reg_ack`` is low. These checks run in every run, from the middle of the power-up reset on.

Before the DUT is judged, each run replays the reference model's stream through the scoreboard and requires every decision
word of ``stream_decisions.hex`` (or ``stress_decisions.hex``), so the model and the bench agree on the specification. The
``adapt`` and ``hist`` runs compare the scoreboard with the model's gradient bank, working set, histogram bank and level
files in the same way.

Stimulus changes on the falling edge of its clock. clk_core runs at the period given by ``+period_ns`` and clk_reg at 10 ns
with a phase offset that differs between runs. Register accesses go through one driver process, and firmware steps (kernel
window writes, swap with a poll of SWAP_READY, enables) are tasks of the bench. Every run has a watchdog and ends with
``BENCH PASS`` only when no check failed. A failing check prints what was expected and what was seen.

Runs
----

Runs are selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 12 60 14

   * - Run
     - What it drives and checks
     - Findings
   * - ``workload``
     - Firmware bring-up (kernel ``kernel_k0`` written to sets 2 and 1 through the kernel window, swap of set 2, path enabled
       with capture, adaptation and histograms running). 80 back-to-back blocks from ``stream_samples.hex``, every decision
       word against ``stream_decisions.hex`` and the scoreboard. Prints ``FIGURE decisions_per_kcycle``,
       ``FIGURE latency_cycles`` and ``FIGURE cycles``. Then 16 blocks with gaps of 1 to 20 cycles between them, so the
       equalizer gates close and open. STATUS, EVENTS, BLOCKS and both ROUNDS counters at the end.
     - R11, S4
   * - ``gap``
     - 12 blocks with gaps of 1 to 30 cycles inside blocks, including between the warm-up words. Decisions against the file,
       and the longest symbol latency must be 10 plus the longest gap.
     - R11
   * - ``swap``
     - Swap of set 2, then sets 0 and 1 read back. A second request while a swap is pending is refused with SWAP_REFUSED and
       leaves SWAP unchanged; the pending set is taken and copied to sets 0 and 1. A swap of set 1 copies to set 0 alone.
       Sixteen trials send a start word 8 to 23 clk_core cycles after the request rises, so it arrives before the request,
       during the shadow load or after it. Their decisions are held until STATUS shows whether that start took the swap, and
       the whole block must then match that kernel. Then 24 back-to-back blocks with a swap at every second block boundary, alternating between two kernels whose decisions
       differ in about two words of three; every decision compared bit for bit.
     - R3, S3
   * - ``resets``
     - Reset values of every register, unmapped and read-only addresses, gradient bits [31:28], kernel staging without the
       last word. A core reset with the stream idle (``dec_valid`` must stay 0). A register write held through a core reset
       and performed after it, with ``reg_addr`` and ``reg_wdata`` changed right after the request is accepted (the first
       address must take the first data, the second keep its reset value). Words dropped while no set is loaded after a core reset. A core reset in mid-traffic with an
       access raised at its release, then recovery with a swap of a saved set, decisions from zero history. A register reset
       in mid-traffic with the stream untouched and an access raised at its release. A register reset that cuts an access in
       flight, then an access at its release. Two snapshots captured into bank 0, and two entries written over through the
       window, must read back unchanged after a core reset.
     - R5, R7, S6
   * - ``burst``
     - BURST_REFUSED with CAPTURE_EN set. A 256-word burst over four back-to-back blocks; snapshot-window accesses while
       armed and while active complete as fast as a register read, read zero, write nothing and set WINDOW_REFUSED. All 256
       entries read back and compared, and three entries written into bank 0 beforehand must be untouched by the burst into
       bank 1. A burst cancelled after one block: entries before stay, later entries are untouched, no BURST_DONE.
     - R2, S1, S5
   * - ``adapt``
     - Scenario of the model files: set 1 = ``kernel_k0``, CAPTURE.INDEX 5, N = 16, MU_SHIFT 4, blocks 0 to 15. While the
       round runs (ADAPT_BUSY read as 1), both words of a snapshot entry and all eight words of set 1 word 7 are read; the
       kernel word must be wholly old or wholly new. Gradient bank 0 against ``adapt_grad0.hex``, set 1 against
       ``adapt_set1_round1.hex``, the cursor slot, levels and slots 11 to 13 unchanged, TAP_SATURATED as the scoreboard
       says, bank 0 released, and the 32 snapshot entries in both formats. Blocks 16 to 31 then fill bank 1. Its 32
       entries are read back, bank 0 must be unchanged, and the second round (from the set after the first) must give
       gradient bank 1 and set 1 as the scoreboard says, with gradient bank 0 left as the first round wrote it.
     - R4, R6
   * - ``hist``
     - Scenario of the model files: stale counts written into both banks, HIST_EN set before block 20 (HIST_CLEARING seen),
       256 updates per bank, MIN_COUNT 16. The stream stops one update short of a full bank and bank 0 is read whole: counts
       against the scoreboard and one update per four kept words. After the last update, set 1 levels against
       ``hist_levels.hex`` (pairs under MIN_COUNT keep their slot), taps unchanged, and bank 0 cleared by processing.
     - R1, S2
   * - ``saturation``
     - Set 1 with every adaptable tap near +32767 or -32768, MU_SHIFT 0, one round. The new slots follow from the gradient
       sums read back through the register port, and the sums from the snapshots; the run requires slots pushed past both
       ends, and TAP_SATURATED. The saturated set is then swapped in, so y clamps in the decision path.
     - R8
   * - ``stress``
     - 16 blocks of random samples (``stress_samples.hex``) through the random kernel ``kernel_stress.hex``, whose level rows
       lie at the ends of the range or out of order; a 150-word block (index saturates at 127); SAMPLE_EN cleared and set
       again, with words dropped until the next ``smp_start``. Then three level tables on the same taps, each swapped in
       for 8 blocks, in which every hypothesis has its highest threshold once in each of the three places, so that a
       decision of two can come from any two of the three compares. The run fails unless every phase and hypothesis
       met each of these cases at least once.
     - none
   * - ``rounds``
     - One-snapshot rounds (N = 1, MU_SHIFT 4). With ADAPT_EN off, three blocks fill bank 0 and bank 1 and the third is
       skipped with CAPTURE_SKIPPED. Both rounds are then run, bank 0 first, while gradient entries 8k + 6 and 8k + 7
       of both banks (which the engine never writes, and which hold marks) are read at staggered core cycles. Both
       gradient banks and set 1 after the two rounds are compared with the scoreboard. Twenty back-to-back blocks keep
       the engine busy while the mark reads go on. CAPTURE_EN and ADAPT_EN set in one write with both banks full must
       start no round. Last, a swap of a saved set is taken while a 16-snapshot round runs. The round must not count,
       and the next round must write the same gradient bank from the new bank 0 and the swapped-in set, leaving the
       other bank as it was.
     - R6, S3

Results
-------

All ten runs pass in the sign-off bench check (Verilator 5.046) against the RTL of commit ``f6f7d24`` (``QUAD_TERMS`` = 4),
together in 4.3 s of simulation, with 22,828 decision words compared. The sign-off coverage check, run earlier with the
first eight runs, gave 98.5% of lines and 97.8% of branches; the misses are the cases listed below as not driven. It has not
been run with the ten runs. The ``gap``, ``resets``, ``adapt`` and ``burst`` runs also passed in the four-state simulator
before the checks described under Mutants were added. The other runs were not run there. The workload run gives:

================================  ========  ============================
Figure                            Value     Goal
================================  ========  ============================
``decisions_per_kcycle``          968       at least 960
``latency_cycles``                10        at most 11
``cycles``                        15,740
================================  ========  ============================

The bench was seen to fail on bad input: with one decision bit flipped in a copy of ``stream_decisions.hex`` the workload stops
on the model check ("reference model and scoreboard disagree at kept word 1000"), and with a shortened ``stream_samples.hex``
every run stops on the missing lines. Two faults put into a copy of the RTL were caught by the runs meant for them: a CAPTURE
reset value of ``0x7E00`` by ``resets``, and a histogram bin offset inverted by ``hist`` (bank 0 entries 5, 6 and 13 wrong).
Neither was caught by ``workload``.

Mutants
~~~~~~~

The sign-off mutant check (default draw) with the ten runs, in the closure sign-off run, catches 29 of 30 mutants over all modules (96.7%,
bar 85%) and 20 of 20 in control logic (100%, bar 70%). Three more were proved equivalent. The same draw gave 28 of 30 and 20 of
20 on commit ``2086ec0`` with the bench as it stood before the check for the held register bus. On commit ``f6f7d24`` it gave 27 of 30 with the ten
runs and 24 of 30 with the nine runs before them. The reset synchronizer survivor of that run went with commit ``2086ec0``,
whose synchronizer flops have no reset left to lose. Each check below was written for a survivor and was seen to fail on its
mutant:

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Mutant
     - Caught by
     - Check
   * - gradient window issued while the engine holds the bank
     - ``rounds``
     - marks in gradient entries 8k + 6 and 8k + 7 read while rounds run
   * - majority term of a phase 7 slicer stuck
     - ``stress``
     - level tables with thresholds out of order on every phase
   * - capture writes for bank 1 also reach bank 0
     - ``burst``
     - bank 0 entries kept through a burst into bank 1 (also caught by ``adapt`` and ``rounds`` in our own reruns)
   * - round kept on a bank that was emptied
     - ``rounds``
     - no round starts when CAPTURE_EN and ADAPT_EN are set in one write
   * - capture write stage set by reset
     - ``resets``
     - snapshot entries kept through a core reset
   * - held register bus taken again on every clk_reg edge while an access waits
     - ``resets``
     - a CAPTURE write held through a core reset, with ``reg_addr`` and ``reg_wdata`` changed to ADAPT on the falling edge
       after the request is accepted. CAPTURE must read the first data and ADAPT its reset value.

The last check needs the core reset. Outside it the core copies the held bus within a few core cycles of the accepting edge,
before the requester can change it, so the mutant has no effect at the ports. On a copy of the RTL with that mutant
(``rxeq_regfront.sv`` line 33) put in by hand, the ``resets`` run stops with CAPTURE read as ``00007f00`` and ADAPT as
``00000003``. The bus is changed only after a request that the first edge sampling ``reg_req`` high accepts, and not after a
request raised right after ``reg_ack`` falls.

A fault put into a copy of the RTL, a round that a swap does not abandon, was caught by ``rounds`` (the round after the swap
wrote the other gradient bank).

One survivor is left, because the specification gives no port behaviour that tells it from the RTL:

* ``rxeq_gates.sv`` line 43, one bit of the stage-valid copy that opens the equalizer gates set by reset, so the pipeline gets
  a few clock edges with no valid word after a core reset. No port effect of such edges is specified, and the check's
  equivalence proof did not finish, so the mutant may change no output at all.

What the bench does not check
-----------------------------

* Swaps are placed at every second block boundary of a back-to-back stream, not at every boundary. A register access takes
  about eight clk_reg cycles, longer than the 66 cycles of a block, so one swap request per block cannot be made at 100 MHz.
  The bench also requires the shadow load to be done when the SWAP write is acknowledged, and fails with a message if a
  request could not be placed inside its block.
* In the swap trials the start words up to 18 cycles after the request left the swap pending and those from 19 on took it,
  for the clk_reg phase of that run. Other phases were not tried.
* A kernel update and a level write that meet on one working-set word are not driven. The ``adapt`` and ``hist`` runs only
  check that each engine leaves the other's slots alone, and that a window read during a round returns one whole word.
* CAPTURE_EN set from 0 while a round runs is not driven. The specification then empties both banks, but says only for a
  swap that a running round is abandoned. ADAPT_EN cleared during a round is driven in ``rounds``, where the bench only
  waits for ADAPT_BUSY to clear.
* Gradient reads during a round are judged for the entries that the engine never writes (8k + 6 and 8k + 7). Reads of the
  entries that a round writes are judged only after the round.
* The specification does not say how soon ``reg_ack`` and ``reg_rdata`` fall after ``rst_reg_n`` is asserted. The bench
  judges them from the fourth clk_reg edge after the pin falls.
* Not driven at all: a swap during a burst, HIST_SKIPPED, counts saturating at 65535,
  and scan shift (``scan_en`` stays 0; the scan shift simulation is one of the project's own checks).
* A write to BURST during an armed or active burst with other LENGTH or BANK fields is not driven either. The release
  1.8.1 bench drives it (Release 1.8.1 bench: BURST written during a burst, below).
* The interface specification does not say how soon ``dec_valid`` falls after ``rst_core_n`` is asserted. The bench accepts
  decision words in flight for three clk_core edges after the pin falls, provided they are correct, and requires
  ``dec_valid`` low from then on.

Release 1.1 runs
----------------

Release 1.1 counts misframed blocks in FRAMING and flags them in EVENTS.MISFRAMED, as the interface specification
describes under "Misframed blocks (release 1.1)". The release 1.0 bench above stays as it is and still runs on the 1.0
RTL. The 1.1 bench, model and vectors are patches in ``eco/framing/`` (``bench.patch`` for ``tb/`` and the bench runs in
``design.json``, ``model.patch`` for ``model/`` and ``tests/cases/``), which ``make framing-src`` applies to the copy in
``build/framing/src``. The bench was written from the specification alone. It judges the RTL change at the ports and
registers, without reference to its source.

Scoreboard in every run
~~~~~~~~~~~~~~~~~~~~~~~

The scoreboard keeps FRAMING.COUNT and EVENTS.MISFRAMED by the specification's rule. A block is open while the path
runs. A start word that closes it with its last index below 65 counts it, and so does a word without a start that would
take index 66. A core reset or a cleared SAMPLE_EN ends the block without a verdict. The count of the word sampled at
edge n is placed at edge n + 2, and the bench logs that edge.

Every run ends with a read of FRAMING and of EVENTS, after the stream has drained. FRAMING[31:16] and EVENTS[31:9]
must read 0. Release 1.0 runs that happen to send misframed blocks therefore expect them. Only ``stress`` does, with its
150-word block, which must be counted exactly once. The ``resets`` run reads FRAMING as 0 after power-up and after a
write of all ones, and its check of an unmapped address moved from 0x00B to 0x00C.

The read window
~~~~~~~~~~~~~~~

A read of FRAMING or EVENTS is judged exactly, outside one free edge. The bench numbers clk_core edges itself. Edge c of
an access is the first clk_core edge after the clk_reg edge that accepts it, which the bench's port monitor finds from
``reg_req``, ``reg_ack`` and ``rst_reg_n`` as the specification's register port protocol defines acceptance. Counts
placed at edge c + 2 or earlier must be in the value read, counts from edge c + 4 on must not, and a count at edge c + 3
may go either way. No run places clk_reg and clk_core edges at the same time, and the monitor fails the run if one
does, because edge c would then be undefined.

EVENTS.MISFRAMED is judged the same way, and the last write of EVENTS[8] is taken to act at edge c + 3 or c + 4 of its
own access. A count on the edge at which the clear acts leaves MISFRAMED set. The bench allows every value that these
choices give.

To place a count on a chosen edge, the bench raises the access at a known falling clk_reg edge, computes edge c from
the two clocks' phases before the request rises, and drives the deciding word so that it is sampled two edges before
the target. After the access it checks that the monitor saw the same edge c and that the count fell where it was aimed.

A write to CTRL takes effect at the same edges as a write to EVENTS, c + 3 or c + 4. A write that clears SAMPLE_EN
must drop its first word at one of them, and one that sets it must take its first start word at one of them, with
every earlier word under the old value.

The simulator has no metastable state, and no run places a clk_reg edge on a clk_core edge, so the request
synchronizer resolves the same way for every access of a run. Each access that meets a count or a word on its late
edge shows which way: a FRAMING read with a count at c + 3, a clear of MISFRAMED with a count at c + 3, and a CTRL
write with words at the pins. The bench fails the run when two of them disagree. This is the check that ties the
count edge down. A bench that places and logs every count one edge late sees the DUT's reads and clears as late,
which each window allows, while the CTRL write, which acts on sample words and not on counts, shows the
synchronizer on time.

Reset edges
~~~~~~~~~~~

The 1.1 bench judges both resets at the edges of the specification's section on resets. Edge 1 is the first rising
edge of the domain's clock after the pin changes, and the state after edge 4 after the pin falls is the reset state
until edge 4 after it rises. The monitors sample the ports on the rising edge, where a port shows the state after the
edge before, so they count the edges of each pin themselves and judge every sample from edge 5 after the fall to edge
4 after the rise:

* ``dec_valid``, ``dec_start`` and ``dec_data`` must be 0 there. A decision word sampled up to edge 4 after
  ``rst_core_n`` falls was launched by edge 3, and is compared with the scoreboard if it appears.
* ``reg_ack`` and ``reg_rdata`` must be 0 there after ``rst_reg_n`` falls.
* Words sampled at edges 1 to 3 after ``rst_core_n`` falls still enter the scoreboard, and their counts stay in the
  read window up to edge 3. The scoreboard takes the core reset at edge 4, and a count on that edge is lost.

A FRAMING read that meets a core reset may be answered before the reset only with a value that stands after edge 3 or
earlier, by the read window. Otherwise it is held. It must then not be answered before edge 4 after ``rst_core_n``
rises, and it returns 0. A request that a register reset meets is either answered before the reset acts, and judged
like any read, or accepted again by edge 4 after ``rst_reg_n`` rises, and judged with the edge c of that acceptance.

The release 1.0 bench accepts decision words and register answers sampled up to edge 5 after their pin falls, one
edge later than the specification. The first 1.1 bench judged register answers at the specification's edge, and
decision words as the 1.0 bench did.

Vectors from the model
~~~~~~~~~~~~~~~~~~~~~~

``model/make_cases.py`` writes the scenario of each step run as a list of steps, ``framing_steps.hex``,
``framing_resets_steps.hex`` and ``framing_meetings_steps.hex``, with the kept decision words of each in the matching
``_decisions.hex`` file. The steps are defined in the generator (``FRAMING_STEPS``, ``FRAMING_RESET_STEPS``,
``FRAMING_MEETING_STEPS``), and every line carries the model's FRAMING.COUNT and flags after its step:

==========  =============================================================
Bits        Field
==========  =============================================================
[47:40]     operation, its place in ``FRAMING_OPS``
[39:20]     argument
[19:4]      FRAMING.COUNT after the step
[0]         EVENTS.MISFRAMED after the step
[1]         MISFRAMED may be either value
[2]         COUNT may be one lower, because a CTRL write may act one edge later
==========  =============================================================

The last line is an ``end`` step whose argument is the number of kept decision words, so that a cut file fails the run.
Words take the samples of ``stream_samples.hex`` in order, whatever their own start flags. The model holds the
specification's edges of an access (``READ_EDGES``, ``EVENTS_WRITE_EDGES``) and gives the outcomes they allow
(``read_includes_count``, ``clear_leaves_misframed``). The operations are:

* ``block`` n, a start word and n - 1 words without one. ``words`` n, words without a start. ``starts`` n, one-word
  blocks back to back.
* ``stop`` and ``run``, a CTRL write that clears or sets SAMPLE_EN while the stream pauses.
* ``swap`` s, a swap request of set s (set 3 holds ``kernel_k0`` with its taps scaled by 3/4 and its quadratic terms
  negated, the kernel of the ``swap`` run), after SWAP_BUSY has cleared.
* ``core_reset``, a core reset with the stream paused after the last decision word has left. A FRAMING read is raised
  while the pin is low and must complete after the reset with the step's count.
* ``register_reset`` n, a register-domain reset alone with n one-word blocks sent while ``rst_reg_n`` is low. A FRAMING
  read is raised as the pin rises, so that the first edge out of reset accepts it.
* ``clear``, a write of 0xFF to EVENTS, which must leave MISFRAMED, then a write of 0x100.
* ``write`` v, a write of v to FRAMING. ``read``, a read of FRAMING and EVENTS.
* ``race`` n, n reads of FRAMING, trial t with the count of one start word at edge c + t - 3.
* ``clear_race`` e, a write of 0x100 to EVENTS with the count of one start word at edge c + e, then a read of FRAMING and
  EVENTS.
* ``read_reset`` k, a FRAMING read whose ``rst_reg_n`` falls after clk_reg edge k of the access (0 is the accepting
  edge), one start word while the pin is low, and a FRAMING read accepted by the first edge out of reset.
* ``core_reset_live`` n, n start words, then a core reset while start words go on at the pins for 64 more core edges,
  through the reset and its release. The first access after the reset reads FRAMING, raised so that its edge c is edge
  4 after ``rst_core_n`` rises.
* ``stop_live`` n, a block whose first n words reach the pins by edge c of a CTRL write that clears SAMPLE_EN, and 48
  words of it after edge c. ``run_live``, a CTRL write that sets SAMPLE_EN with 48 words without a start at the pins
  from edge c - 7.
* ``core_reset_read`` k, eight start words, then a core reset with start words at the pins for 40 more core edges, so
  that a count falls on every edge. A FRAMING read is raised so that its edge c is edge k after ``rst_core_n`` falls.
* ``read_reset_held`` k, a FRAMING read whose request stays high through a register reset, with 200 start words at the
  pins around it. The pin falls after clk_reg edge k - 2 of the access, where edge 0 first samples ``reg_req`` high.
* ``run_starts``, a CTRL write that sets SAMPLE_EN with 48 start words at the pins from edge c - 7. The file takes
  the words from edge c + 3 and sets flag [2].

A CTRL write takes effect at edge c + 3 or c + 4. For a stop with words at the pins the model writes the block as if
every word to the end of the window were taken, and sets flag [2] where that
changes the count. The bench finds from the decision words where the DUT stopped, requires every earlier word taken and
every later one dropped, and then judges the count from the words taken. It carries the difference into the later
lines of the file, and removes the cut words from the count of decision words.

Before the DUT is judged, each run replays its steps through a scoreboard of its own and requires the file's count,
flags and kept decision words at every step. During the run the live scoreboard must agree with the file after every
step, every decision word is compared with the scoreboard at its edge, and the number of decision words must match the
``end`` step. ``model/test_model.py`` checks the rule on short, exact, long and cut blocks, the W1C and wrap behaviour,
the access edges, the steps' counts and flags against a count taken from block lengths alone, and the outcome of each
meeting step.

Runs
~~~~

The sign-off allows twelve bench runs, and release 1.0 uses ten. The two step lists of the first 1.1 bench therefore
share the ``framing`` run, with a core reset between them, and the meetings have a run of their own.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it drives and checks
   * - ``framing``
     - First the ``framing`` steps: FRAMING and EVENTS at reset, two exact blocks, then short blocks of 1, 2, 3, 10,
       64 and 65 words, each closed by the next start (six counted), and two exact blocks (not counted). CLEAR of
       MISFRAMED. Long blocks of 67, 100 and 200 words, each counted once at its 67th word and not again by the start
       that closes it. The 200-word block runs on past index 127 with every word kept. Writes of 0 and 0xFFFFF to
       FRAMING change nothing. SAMPLE_EN cleared 30 words into a block and set again, with words dropped while it is
       clear and after it is set again, and cleared at the last word of an exact block and of a 65-word block (neither
       judged) and after a counted 70-word block (counted once). A swap of set 3 taken by the start that closes a
       40-word block, and of set 2 by the start that closes a counted 80-word block, with every decision word against
       the kernel in use. Twelve reads with a count at edges c - 3 to c + 8. Count 24.
       Then, after a core reset, the ``framing_resets`` steps: four words without a start before the first block, so
       the first accepted word is a start and closes nothing. A core reset 30 words into a block after two counts,
       whose held FRAMING read returns 0, and after which the first start opens a block and closes none. A core reset
       after a counted 90-word block clears the count. A register-domain reset alone with one count before it, three
       counts while ``rst_reg_n`` is low and two after it. Last, a core reset and 65,535 start words back to back,
       which count to 0xFFFE, then one start word to 0xFFFF, one more to 0x0000 with FRAMING[31:16] still 0 and two
       more to 0x0002, with a read after each.
   * - ``framing_meetings``
     - Six clears of MISFRAMED with a count at edges c + 1 to c + 6 of the EVENTS write. Six FRAMING reads cut by a
       register-domain reset that falls after clk_reg edge 0 to 5 of the read, each with a count while the pin is low:
       an answer that arrives before the reset acts is judged like any read, FRAMING and MISFRAMED are kept, and the
       first access after the reset returns the count. SAMPLE_EN cleared while a block streams, with the block at its
       10th word at edge c, at its 62nd to 65th word, so that the word which makes it long falls at edges c + 2 to c + 5,
       and at its 70th word, after that word. Each is followed by SAMPLE_EN set again while words without a start
       stream, and by a block that must open and close none. A core reset with start words at the pins on every core
       edge around edge 4 after ``rst_core_n`` falls, through the reset and its release. The read accepted with edge c at
       edge 4 after the release returns FRAMING and EVENTS as 0, BLOCKS and STATUS read 0, and no decision word
       appears. The first start after a swap and SAMPLE_EN opens a block and closes none. Eight FRAMING reads with a
       count at edges c - 3 to c + 4. Seven core resets, each with a start word on every core edge, whose edges 0 to 6
       after ``rst_core_n`` falls are edge c of a FRAMING read. Six FRAMING reads with the request held high through a
       register reset that falls two clk_reg edges before the accepting edge to three edges after it, with a count on
       every core edge. SAMPLE_EN set with a start word on every core edge from c - 7, after an idle stop and after a
       stop in mid-block. At the end, every access that met a count or a word on its late edge must show the
       synchronizer resolving the same way.

Outcomes of the meetings
~~~~~~~~~~~~~~~~~~~~~~~~

The DUT gave these outcomes in ``signoff run signoff/rxeq_framing.toml --only bench -j 4 --out build/so-bench``.
Every one lies inside what the specification allows, and the bench fails the run on any other.

========================================  ==============================================================
Meeting                                   Outcome
========================================  ==============================================================
FRAMING read, count at c - 3 to c + 2     in the value read
FRAMING read, count at c + 3              free edge, the read returned the old count
FRAMING read, count at c + 4 to c + 8     not in the value read
EVENTS[8] clear, count at c + 1 or c + 2  MISFRAMED read 0
EVENTS[8] clear, count at c + 3           MISFRAMED read 1 (free edge)
EVENTS[8] clear, count at c + 4 to c + 6  MISFRAMED read 1
register reset after edge 0 to 2          answer dropped, first access after the reset exact
register reset after edge 3 to 5          answered before the reset acted, value exact
SAMPLE_EN cleared                         first word dropped at edge c + 3 in all seven trials
SAMPLE_EN set, start word on every edge   first word taken at edge c + 3 in both trials
long block, 67th word at c + 2            taken and counted
long block, 67th word at c + 3 to c + 5   dropped, block not judged
core reset with start words               FRAMING, EVENTS, BLOCKS and STATUS 0 after it
core reset at edges 0 to 6 of a read      held in all seven, read 0 after the core left reset
held read, register reset at edge -2, -1  accepted again at edge 4 after the reset, value exact
held read, register reset at edge 0 to 3  answered before the reset acted, value exact
========================================  ==============================================================

In both step runs every access that showed the synchronizer found it resolving on time.

Seed 2 survivors
~~~~~~~~~~~~~~~~

The seed 2 draw of the mutant check is a review draw and not the sign-off's. On the first 1.1 bench seven of its
mutants in release 1.0 logic survived. We added a test for each where one follows from the specification:

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - Mutant
     - Result
     - Test or reason
   * - ``rxeq_hist.sv`` line 410, bank select of a window write to histogram bank 0 inverted
     - caught by ``hist``
     - entries written into both banks through the window are read back before HIST_EN is set
   * - ``rxeq_hist.sv`` line 395, bank select of the histogram write address inverted (control)
     - caught by ``hist``
     - bank 1, which counting reaches after bank 0 fills, is read back (its 32 updates and every sixteenth entry)
   * - ``rxeq_regs.sv`` line 334, BURST.LENGTH written by every access whose address ends in 6 (control)
     - caught by ``burst``
     - BURST is read again after a read of it and a read of 0x016 with 0xA5 on ``reg_wdata``
   * - ``rxeq_pkg.sv`` line 85, one partial-product select of a quadratic term in phase 1 of one equalizer inverted
     - survives
     - ``stress`` now also runs its 16 blocks through the stress kernel with every quadratic coefficient bit inverted,
       so each bit is seen at 0 and at 1 in every phase. No decision changed. The mutant moves y by a few codes in one
       phase, and only a sample near a threshold shows it.
   * - ``rxeq_adapt_datapath.sv`` line 93, bit 0 of one quadratic product in the adaptation datapath stuck at 0
     - survives
     - ``saturation`` now runs a second round over 16 blocks of random samples of the whole range, with the captured
       word and its history at -32, 31 and both in turn, and compares gradient bank 1 with the scoreboard. No sum
       changed. Bit 0 of a product moves the accumulator by one, which changes the error sign only where y lands
       next to the level.
   * - ``rxeq_sync.sv`` line 15, reset of the acknowledge synchronizer lost
     - survives, no port effect
     - The synchronizer samples the core's acknowledge on every clk_reg edge. The core lowers the acknowledge a few
       clk_core cycles after the front end's reset clears the request, and the reset pin stays low for at least three
       clk_reg cycles, so the synchronizer holds zeros before the front end leaves reset. The ``framing_meetings``
       reads cut by a register reset at every clk_reg edge of the access pass with it.
   * - ``rxeq_regs.sv`` line 189, the core's copy of the register address taken in every state (control)
     - survives, no port effect
     - The front end changes the held address only at an accepting edge. It accepts a new request only after it has
       seen ``reg_req`` low and dropped ``reg_ack``, by which time the core has returned to idle. The other change is a
       register reset, where the specification drops a read's answer and leaves a write in flight free. ``resets`` now
       cuts a write of ADAPT by a register reset after each of five clk_reg edges and reads every other RW register
       unchanged. Every write was performed before the reset acted.

Results
~~~~~~~

The bench, coverage and default-draw mutant figures below come from ``signoff run signoff/rxeq_framing.toml --only
bench,coverage,mutants -j 4 --out build/so-mut`` on the patched copy (Verilator 5.046), with the bench of the reset,
CTRL and synchronizer checks. The seed 2 rows are from ``signoff run signoff/rxeq_framing.toml --only
lock,design,bench,coverage,mutants --seed 2 -j 6 --out build/signoff-framing-mutants-s2`` on the same bench, run at
``ef261bd``. They equal the figures of the first 1.1 bench with the seed 2 tests (``--seed 2 --out build/so-mut2``),
and the survivors are the four that Seed 2 survivors lists (``rxeq_pkg.sv`` line 85, ``rxeq_adapt_datapath.sv`` line 93,
``rxeq_sync.sv`` line 15 and ``rxeq_regs.sv`` line 189). The simulation times are
those of ``signoff run signoff/rxeq_framing.toml --only bench -j 4 --out build/so-bench``, where all twelve runs pass
in 7.9 s of simulation together (the budget is 40 s). The times vary with the load of the machine.

======================  ==========  ======================  ===================
Run                     Result      Simulation time (s)     FRAMING at the end
======================  ==========  ======================  ===================
``workload``            pass        0.49                    0
``gap``                 pass        0.11                    0
``swap``                pass        0.40                    0
``resets``              pass        0.19                    0
``burst``               pass        0.15                    0
``adapt``               pass        0.27                    0
``hist``                pass        0.32                    0
``saturation``          pass        0.25                    0
``stress``              pass        0.34                    1
``rounds``              pass        0.44                    0
``framing``             pass        4.58                    2
``framing_meetings``    pass        0.35                    1276
======================  ==========  ======================  ===================

The wrap of the count takes most of ``framing``, because the equalizer runs on every accepted word.

==============================  ===============================  ====================
Check                           Result                           Bar
==============================  ===============================  ====================
coverage, lines                 99.6% (1059 of 1063)             90%
coverage, branches              99.3% (419 of 422)               90%
mutants, all modules            29 of 30 (96.7%), 2 equivalent   85%
mutants, control logic          20 of 20 (100%)                  70%
mutants, all modules, seed 2    27 of 30 (90%), 2 set aside      85%
mutants, control logic, seed 2  19 of 20 (95%)                   70%
==============================  ===============================  ====================

The uncovered points are ``rxeq_hist.sv`` lines 205 to 208, 245 and 286. The full-range round of ``saturation``
covers the three adaptation points that release 1.0 left. The survivor of the default draw is the ``rxeq_gates.sv``
line 43 mutant described under Mutants. The mutant report names ``framing_meetings`` as the run that caught four
mutants of the default draw. On the first 1.1 bench the seed 2 draw gave 26 of 30 and 17 of 20.

``python3 -m pytest -q -p no:cacheprovider build/framing/src/model/test_model.py`` passes its 30 tests in about 10 s.

Each new check was seen to fail on a bad input:

======================================================  ==============================================================
Bad input                                               What failed
======================================================  ==============================================================
model rule with ``index <= 65`` for a short block       three model tests, the generated files among them
one count in ``framing_steps.hex`` lowered by one       ``test_framing_steps_from_block_lengths``
``framing_steps.hex`` cut to 30 lines                   ``framing``: line 29 missing or malformed, and no end step
``framing_decisions.hex`` cut to 1000 lines             ``framing``: 999 lines, the end step gives 1474
scoreboard rule with ``index < 64`` for a short block   ``framing``: model and scoreboard disagree after step 9
scoreboard without the long-block rule                  ``stress``: FRAMING at the end of the run read 1, expected 0
read window one edge late (value through c + 3)         ``framing``: count at edge c + 3, read ``00000012``, expected
                                                        ``0013``
bench logging each count one edge early                 ``framing``: the same read, and "no count at edge" for every
                                                        trial
clear of EVENTS[8] taken at c + 4 or c + 5              ``framing_meetings``: clear with a count at c + 3, EVENTS read
                                                        ``00000102``, expected MISFRAMED 0
bench with a count delay of three edges throughout      ``framing_meetings``: "the request synchronizer resolved on time
                                                        for 9 accesses (first: CTRL write that clears SAMPLE_EN) and
                                                        late for 2 (first: EVENTS clear, count at edge c + 3)"
bench judging both resets one edge early                ``resets``: "dec_valid 1 dec_start 0 dec_data e46c after core
                                                        edge 3 since rst_core_n fell"; ``framing_meetings``: "reg_ack 1
                                                        reg_rdata f after clk_reg edge 3 since rst_reg_n fell"
DUT with ``rst_core_n`` delayed by one clk_core edge    ``resets``: "dec_valid 1 dec_start 0 dec_data a1dd after core
                                                        edge 4 since rst_core_n fell"
DUT with ``rst_core_n`` delayed by 16 clk_core edges    ``framing_meetings``: read with edge c at edge 2 of a core reset,
                                                        "answered before the core was out of reset at edge 19359: read
                                                        0000001e, expected no answer"
DUT with ``rst_reg_n`` delayed by one clk_reg edge      ``framing_meetings``: held read with the reset at edge -2, read
                                                        ``00000070``, expected ``0066`` or ``0067``, and "reg_ack 1
                                                        reg_rdata e4 after clk_reg edge 4 since rst_reg_n fell"
CTRL write taken to act at c + 4 or c + 5               ``framing_meetings``: every stop, "the first dropped at edge
                                                        15799, expected edge c + 4 (15800) or the one after", and the
                                                        start words "the first at edge 22839, expected edge c + 4"
CTRL write taken to act at c + 2 or c + 3               ``framing_meetings``: "the request synchronizer resolved on
                                                        time for 1 accesses ... and late for 10"
======================================================  ==============================================================

The first six rows were seen on the first 1.1 bench. The last seven were seen on throw-away copies of the bench,
built with the sign-off's simulator command line. The count delay, the early reset windows and the one-edge pin
delays ran all twelve runs, and the others ``framing_meetings`` alone. A delayed reset pin stands for a DUT whose
reset acts late, and is put between the bench and the DUT's pin by registers in the copy. The first 1.1 bench passed
all twelve runs with either one-edge delay, and it passed the count delay of three edges, as recorded before.

What the 1.1 runs do not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The free edges were seen one way only: a read with a count at c + 3 returned the old count, a clear with a count
  at c + 3 left MISFRAMED set, and every CTRL write acted at c + 3. The other outcome, which a late synchronizer would
  give, did not occur in simulation, and the agreement check would fail a run in which it did for some accesses only.
* The register reset cuts reads and writes at each clk_reg edge of an access, but every write was performed before the
  reset acted, so a write that is not performed was never seen.
* Every FRAMING read that met a core reset at edges 0 to 6 was held, so a read answered before a core reset with the
  value of the read window was never seen. Reads whose edge c comes earlier than edge 0 are not driven.
* Decision words across a core reset are judged in the ``resets`` run, where the stream is a file of back-to-back
  blocks. The core resets of ``framing_meetings`` stream start words, which give no decision word.
* The release 1.0 bench, which still runs on the 1.0 RTL, keeps its own windows, which accept decision words and
  register answers sampled up to edge 5 after the pin falls.

Release 1.2 runs
----------------

The 1100 MHz grade has the function of release 1.1 in every cycle, so its bench is the 1.1 bench unchanged, run on the
grade's copy (``signoff/rxeq_1100.toml``). The grade's design description sets clk_core to 0.909 ns, and the sign-off
passes that period to every run. The simulator rounds each half period to the bench's 1 ps precision, so clk_core runs at
0.910 ns there, and the bench plans the edges of its meeting trials with the period that it sees between two clk_core
edges. Planned from the nominal 0.909 ns, a read accepted 30 ns later landed one edge off, and the ``framing`` run failed
with a bench error ("FRAMING read planned with edge c 17611, accepted with 17610") before that change.

All twelve runs pass at 0.909 ns (``signoff run signoff/rxeq_1100.toml --only lock,design,bench -j 4``, commit
``6f0e06b``). The workload run gives 968 decision words per 1000 cycles and a symbol latency of exactly 10 cycles, which
the grade's goal requires. Its cycle count is 16,583, against 15,740 at 1.0 ns, because each register access of the
workload takes more core cycles at the faster clock.

Release 1.4 runs
----------------

Release 1.4 lets the open block finish when CTRL.SAMPLE_EN is cleared, and reads STATUS[9] BOUNDARY_STOP as 1, as the
interface specification describes under "Stop at the block boundary (release 1.4)". The 1.1 bench stays as it is on the
1.1 to 1.3 copies. The 1.4 bench, model and vectors are patches in ``eco/stop/`` (``bench.patch`` for ``tb/``,
``model.patch`` for ``model/`` and ``tests/cases/``), which ``make stop-src`` applies to a copy of the grade's sources in
``build/stop/src``. The bench judges the change at the ports and registers, from the specification alone.

The sign-off allows twelve bench runs, and 1.1 uses them all, so ``design.json`` is not changed. The new ``stop`` step list
runs in ``framing`` after the two 1.1 lists, and no plusarg was added.

Model and vectors
~~~~~~~~~~~~~~~~~

``rxeq_model.py`` gets the stopping state, the stop rule (``stop_at_boundary``) and a STATUS read with BOUNDARY_STOP.
``make_cases.py`` gets the ``stop`` list (``STOP_STEPS``, 192 steps) and these operations:

* ``status`` and ``events``, a read of STATUS or EVENTS, judged in full against the model's value.
* ``idle_start`` n, n idle cycles with ``smp_start`` 1 and ``smp_valid`` 0.
* ``burst`` n, a burst of n words armed into bank 1. ``burst_check``, a read of 13 of its entries (the first 4, the last 4
  and every sixteenth).
* ``stop_blocks`` i, blocks sent back to back with index i at edge c + 2 of the CTRL write that clears SAMPLE_EN.
* ``reset_words`` n, a register-domain reset with n words sent while ``rst_reg_n`` is low.
* ``running_race`` n, n STATUS reads whose edge c meets the word of index 65 that ends a stop.

Lists with CTRL writes under live words (``framing_meetings`` and ``stop``) get a second set of files, ``_late``, for a
synchronizer that resolves at c + 4. Every list also gets a ``_blocks.hex`` file with the number of decision words after
each ``dec_start``. The expected values of the ``framing`` and ``framing_meetings`` lists are generated again under the 1.4
rule, and every file of ``tests/cases/`` is regenerated with the generator's header line. ``test_model.py`` has 45 tests,
twelve of them new or rewritten for 1.4, and its independent count (``framing_counts``) follows the 1.4 rule.
``python3 -m pytest -q -p no:cacheprovider build/stop/src/model/test_model.py`` passes all 45.

What the stop list drives
~~~~~~~~~~~~~~~~~~~~~~~~~

* Stops with the stream paused around the write: between blocks, at index 0, 1, 30, 64 and 65, and in a long block (index
  69).
* Stops with words at the pins through the write. ``stop_blocks`` sends back-to-back blocks with index 0, 1, 30, 64 and 65
  at edge c + 2. ``stop_live`` sends one block without a start from index 29, 63 and 69 at edge c. Each is judged against
  the write acting at c + 3 and at c + 4, and the decision words must match one of them.
* A start word while stopping, which is dropped, takes no swap and starts no burst.
* Idle cycles with a start flag, before and in the middle of the rest of a stopping block (review finding U1).
* SAMPLE_EN set again while stopping. The block goes on and is judged when it closes (well framed, long or short).
  SAMPLE_EN is also set again after a stop at index 65 and after a stop in a long block, where the words are dropped (U2).
* A swap and an 80-word burst asked for while stopping, with the stream paused, and STATUS and EVENTS read after every
  stage. The start word that ends the stop takes neither, and the first start after SAMPLE_EN is set again takes both. A
  second group sets SAMPLE_EN again before the boundary, and the closing start takes the swap (U3).
* A quiet core reset and a register-domain reset while stopping.
* A RUNNING race of seven trials that places the index-65 word from edge c + 4 down to c - 2 of a STATUS read.

Checks
~~~~~~

* Each of the 31 STATUS reads of the list is checked in full against the model, BOUNDARY_STOP included.
* A pin-level monitor compares every decision word with the next line of the model's decision file, on top of the
  scoreboard, and the words after each ``dec_start`` are counted against ``_blocks.hex``.
* FRAMING.COUNT and MISFRAMED are checked after every step.
* The ``stop`` steps and the 1.1 steps ``stop_live`` and ``run_live`` judge the write at c + 3 and at c + 4 against the
  scoreboard. The flag [2] allowance and the removal of cut words described for the 1.1 bench are replaced by the exact
  ``_late`` files. A ``clear`` step now also requires EVENTS[7:0] to read 0.
* The STATUS values expected in ``resets``, ``workload`` and the core reset with words include BOUNDARY_STOP (reset value
  0x200).

In the race, RUNNING read 1 for a word at edge c + 1 or later and 0 for a word at edge c or earlier, so it cleared at edge
n + 2, inside the three edges that the specification allows.

Results
~~~~~~~

``signoff run signoff/rxeq_1100_stop.toml --only lock,design,bench -j 4 --out build/signoff-stop-bench-b20`` passes the
lock and design checks and all 16 bench items, with every one of the twelve runs giving ``BENCH PASS`` at 0.909 ns. The
twelve runs take 10.29 s of simulation together, and ``framing`` takes 119 us of simulated time and 5.7 s of wall time. The
workload gives 968 decision words per 1000 cycles and a symbol latency of 10 cycles, as in release 1.2.

The mutant runs below also ran coverage: 99.6% of lines (1059 of 1063) and 99.3% of branches (419 of 422), with the same
uncovered points in ``rxeq_hist.sv`` as in release 1.1.

A DUT that stops at once
~~~~~~~~~~~~~~~~~~~~~~~~

The 1.3 RTL stops the path at once. Built with the 1.4 bench and the sign-off's simulator command line, in a scratch
folder, four runs failed:

======================  ==================================================================================================
Run                     First failure
======================  ==================================================================================================
``workload``            ``STATUS: expected 00000209 under mask 0000021f, read 00000149``
``resets``              ``STATUS reset: expected 00000200 ..., read 00000000``
``framing``             ``missing decision word 04e9 due at edge 15076``, at the 1.1 list's stop at index 29 followed by 10
                        words
``framing_meetings``    ``OP_STOP_LIVE 10``: no decision word for the word sampled at edge 17350 with the write at c + 3
                        or at c + 4, and the same for ``OP_RUN_LIVE``
======================  ==================================================================================================

To see every new check fail, the stop list alone was run on the 1.3 RTL with a scratch copy of the bench that allows
100,000 errors instead of 8. It gave 695 errors:

=====================================  ======  ========================================
Check                                  Errors  First failing step
=====================================  ======  ========================================
STATUS against the model               31      step 0 (``006`` read for ``206``)
decision words against the scoreboard  608     step 13
RUNNING race                           7       step 53, RUNNING read 0 at every edge
FRAMING read                           8       step 88
burst entries                          1       step 130
EVENTS read                            3       step 141
live stop at c + 3 and c + 4           5       step 161
count and MISFRAMED against the file   28      step 164
decisions against the file             1       word 256
words after ``dec_start``              3       65 ``dec_start`` words against 69
=====================================  ======  ========================================

The EVENTS check after the start word that ends a stop does not fail on this DUT, because 1.3 drops that word as well. It
fails on the mutant without the start term below (``register 003 after stop step 121 (OP_EVENTS 0): expected 00000000
..., read 00000102``), where the burst entries fail too.

The model was tried the same way. A model that stops at once fails 8 tests against the committed vectors
(``test_stop_finishes_the_block`` at index 0, 1, 30 and 64, ``test_sample_en_set_again_while_stopping``,
``test_swap_asked_while_stopping_waits_for_a_start``, ``test_resets_while_stopping`` and ``test_generated_files_match``),
and 11 with the vectors generated from it. A model that accepts the start word while stopping fails
``test_start_word_ends_a_stop_and_takes_nothing`` and ``test_unjudged_block_ends``. A scoreboard that stops at once fails
the agreement replay before the DUT is judged (``reference model and scoreboard disagree on STATUS at stop step 12: file
209, scoreboard 201``).

Hand mutants of the changed lines, each a copy of the patched RTL with one edit, run through the whole bench:

==========================================================  ================================================
Mutant                                                      Runs that fail
==========================================================  ================================================
start term dropped from the enable                          ``framing``
start read from the pin register alone (finding U1)         ``framing`` (STATUS read ``00000201`` for ``00000209``)
``last_index < 66``                                         ``framing``, ``framing_meetings``
``last_index < 64``                                         ``framing``, ``framing_meetings``
BOUNDARY_STOP read as 0                                     ``framing``, ``framing_meetings``, ``resets``, ``workload``
==========================================================  ================================================

Mutants
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 22 12 20

   * - Command
     - All modules
     - Control
     - Survivors
   * - ``signoff run signoff/rxeq_1100_stop.toml --only lock,design,bench,coverage,mutants -j 8 --out
       build/signoff-stop-mutants``
     - 29 of 30 (96.7%), 2 equivalent
     - 20 of 20
     - #19
   * - the same with ``--seed 2 --out build/signoff-stop-mutants-s2``
     - 27 of 30 (90%), 2 set aside
     - 19 of 20
     - #7, #8, #19, #98

The survivor of the default draw is the ``rxeq_gates.sv`` line 43 mutant described under Mutants, as in 1.3. The seed 2
survivors are the four that the 1.1 section lists with their tests and reasons (``rxeq_pkg.sv`` line 85,
``rxeq_adapt_datapath.sv`` line 93, ``rxeq_sync.sv`` line 15, and ``rxeq_regs.sv`` line 191, which is line 189 there,
moved by the two lines of the patch). None of them is in 1.4 logic, and no new test was written for them.

The patch changes ``rxeq_input.sv`` lines 40 to 49, 51, 57, 64 and 65 and ``rxeq_regs.sv`` lines 78, 79, 280 and 281. The
default draw put #108 on ``rxeq_input.sv`` line 48 (``last_index < 7'd65`` stuck at 1 in the enable), caught by
``framing_meetings``. The seed 2 draw put #17 on line 51 (``start_pin & (kernel_valid | swap_ready)`` stuck at 1 in
``acc_valid``), caught by ``resets``. No drawn mutant landed on the BOUNDARY_STOP lines, which the hand mutant above covers.

What the 1.4 runs do not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* No run was late. Every access that showed the synchronizer found it resolving at c + 3, as in 1.1. The ``_late`` files
  of ``framing_meetings`` and ``stop`` are checked against the scoreboard's replay and against ``framing_counts``, but
  never against a DUT, and the bench's path that switches to them has not run.
* The specification bounds the edge at which RUNNING clears (within three core edges of n) and does not fix it. The race
  covers only a stop ended by the word of index 65. A stop ended by a start word, or at edge e, has RUNNING checked only
  with the stream idle.
* The core reset while stopping is quiet, after a drain, with no words in flight. The register-domain reset has words at
  the pins. A CTRL write cut by a register-domain reset while stopping is not driven, and the specification leaves its
  outcome free.
* The burst check reads 13 of the 80 entries.
* A swap or burst asked for while stopping is driven only by quiet register steps, never with words at the pins during
  the SWAP or BURST write.
* ``framing_counts`` gives the same counts for a model that stops at once on ``framing_meetings``, so it cannot tell the
  two rules apart there. The decision files do.
* The sign-off's gate-level runs were not part of these runs.

The bench holds to these choices of the specification: the start word that ends a stop does not count in BLOCKS, clearing
SAMPLE_EN while the path waits for a start changes nothing, a register-domain reset lets the stop go on, and a block that a
start word ends while stopping gives only its kept words and is not judged. With back-to-back blocks and index 65 at edge
c + 2, a write acting at c + 4 lets the next start word open one more block, which runs to its index 65.

Release 1.5 proof of function
-----------------------------

Release 1.5 changes the function of no register, port or cycle: it adds a clock gate in front of each SRAM, enabled by
that macro's chip enable, and passes ``scan_en`` to the gates. The bench, its patches and its vectors are those of 1.4
and stay as they are. The sign-off's bench check runs its twelve runs on the 1.5 copy, and its equivalence check proves
the 1.5 netlist against the 1.5 RTL (``runs/power-signoff.rst``).

What 1.5 adds is a lockstep comparison of the 1.4 and 1.5 RTL in one simulation (``make power-lockstep``,
``power/lockstep/``): every output port of both copies compared at both edges of both clocks, and every SRAM entry at
the end, on the bench's twelve runs and on two random seeds of four million core cycles of the project's own harness
(register traffic, CTRL bits changed in mid-traffic, a reset of each domain alone in mid-traffic, the review's V2
sequence and histograms across kernel swaps for V4). It gave 0 mismatches in every run, and it fails as required on a
copy whose kernel-store gate takes its enable one cycle late (``make power-lockstep-bad``). CI runs its short form.
``runs/power-lockstep.rst`` gives the runs and what the comparison does not show: scan shift, some ``reg_rdata`` bits in
some bench runs, faults common to both releases, and an enable set more often than needed, which changes only the power.

The sign-off's mutant check drew two mutants on the changed lines, ``scan_en`` stuck at 0 at the SE pin of two SRAM
gates, and set both aside by its rule for scan-mode-only logic, so no test judges the gates' test enable; it drew a
third in a changed wrapper (the kernel store's write enable stuck at 0), which the bench caught.

Release 1.8 proof of function
-----------------------------

Release 1.8 runs the RTL of 1.7 unchanged at an 833 ps clk_core period; its bench, patches, models and vectors are those
of 1.7 and stay as they are. The bench's swap test cannot run at this period: its back-to-back round writes SWAP four
core cycles into a 66-word block and stops unless the write ends before the next block starts, and the register port's
handshake through its synchronizers takes longer than those 62 core cycles at 833 ps (and at 900 and 905 ps). The
sign-off's bench, coverage, mutant and gate-level runs, which all include that test, stay open on their pending rows;
the other eleven tests pass on the RTL and both netlists, the same swap test passes on the same RTL at 909 ps, and the
sign-off's equivalence check proves both netlists against the RTL (``runs/speed-signoff.rst``).

The lockstep comparison of 1.7 and 1.8 (``make speed-lockstep``, ``speed/lockstep/``) compares the ports, the banks'
read data and the SRAM contents as for 1.7, and also the resolver's decision word and loop register at every core edge,
so the warm-up words and a swap's start word, which never reach the ports, are judged too. Its random harness swaps
between kernel sets that differ in every linear tap, quadratic term and level. It gave 0 mismatches on the bench's
twelve runs and two random seeds of four million core cycles, and fails on a copy whose filter output register is a
cycle late and on one whose quadratic coefficients are copied a stage late, the second with two mismatches in dropped
decision words alone (``runs/speed-lockstep.rst``). CI runs its short form.

Release 1.8.1 runs
------------------

Release 1.8.1 adds two tests to the bench, in ``speed/2_bench.patch``, written from the specification's Swap and Resets
sections. The locked bench files and patches stay as they are; the bench still has twelve runs, and the tests go into
the gap and resets runs. In the record run the resets run took 13.4 s of CPU and the twelve runs 23.0 s; most of it is
the equalizer's filters, which the reset's gate enables clock through every reset edge of the sweep.

* gap run, a SWAP request at the end of a copy. Sets 3 and 5 hold kernels that give different decisions. A swap to set 3
  is taken by a start word, and a write of SWAP = 0x80000005 is planned so that its edge c comes 38 to 54 core edges
  after that word, which puts its decode on every core edge around the end of the copy into sets 0 and 1. Each case
  must end either refused (EVENTS.SWAP_REFUSED, no SWAP_READY, SWAP.SET 3, and the next block decided with set 3) or
  taken (SWAP_READY, SWAP.SET 5, and the next block decided with set 5 from its start word on). The kernel in use is
  judged at the decision outputs against the bench's own equalizer for each kernel. A run that never sees both outcomes
  is a bench error. A SWAP write without bit 31 must change SET alone.
* resets run, a core reset against register accesses. Gradient entry 0xC05, kernel entry 51 and snapshot bank 1 entry
  77 are written, and reads of the gradient entry and of word 0 of the other two meet a core reset whose pin falls after
  every core edge from the rise of ``reg_req`` to six edges past the answer, with every length from 3 to 40 edges for
  each start (1,862 cases a window at 833 ps). Every answer must equal the entry, and ``reg_ack`` and ``reg_rdata`` must
  hold while the requester keeps ``reg_req`` high one more clk_reg period. Writes of ADAPT meet the same resets (1,862
  cases): ADAPT shows whether a write was performed after the reset, because the reset clears it. A write whose
  ``reg_ack`` rose two clk_reg edges after edge 4 of the reset or earlier was answered before the reset and must leave
  ADAPT at its reset value; a later one must have been performed once, after the reset.

Both tests fail on the 1.8 RTL. The sign-off configuration lists that RTL as two faults (``speed/faults/unmended.patch``
makes the copy without ``speed/3_rtl.patch``) that the gap and resets runs must catch, and the sign-off's fault check
passed in the 1.8.1 record run: one of 17 swap cases took the old set without a refusal, 35, 36 and 35 of 1,862 reads
returned 0, and 230 of 1,862 writes were performed twice or not at all (``runs/speed-mend.rst``). On the mended RTL every
case passes, at 833 ps in the sign-off and at 909 ps in ``make speed-bench-909``, where the bench's swap test runs too.

What these tests do not check:

* A repeated SRAM write, which leaves the same entry and cannot be told from one at the ports.
* A different synchronizer depth. The write check dates the core's answer two clk_reg edges before ``reg_ack``, as the
  specification's two-stage synchronizer gives.
* A faster core clock. The HOLD state's 30 core edges cover two clk_reg periods and the synchronizer at clk_core up to
  about 1.4 GHz.

Release 1.8.1 bench: BURST written during a burst
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification's Burst capture section has every write to BURST write LENGTH and BANK, a refused arm and a cancel
included, while an armed or active burst keeps the length and bank it was armed with. A capture unit that took the
burst's length and bank from BURST in every cycle but that of an accepted arm passed every test: no earlier run tells
the armed fields from those of a later BURST write (the ``burst`` run's cancel writes other fields, but ends the
burst). ``speed/4_bench.patch`` adds that test to the end of the ``burst`` run of the 1.8.1 bench; the bench keeps its
twelve runs.

* Armed. A burst of 100 words into bank 1 is armed, and before its start word a write of BURST = 0x80000027 (an arm of
  40 words into bank 0) must be refused: EVENTS.BURST_REFUSED set, STATUS.BURST_ACTIVE still set, and BURST reading
  0x027. Two blocks follow. The burst must end with BURST_DONE, entries 0 to 99 of bank 1 must equal the words as the
  scoreboard stored them, and marks written beforehand in bank 1 entry 100 and bank 0 entries 0, 39 and 40 must stay.
* Active. A burst of 200 words into bank 0 is armed, and 20 core cycles into its first block a write of BURST =
  0x000001EF (bank 1, 240 words, neither arming nor cancelling) is made while the burst stores its first blocks; the
  bench stops with a bench error unless the write ends while the scoreboard's burst is active with fewer than 150
  entries stored. Four blocks follow. The burst must end with BURST_DONE and no BURST_REFUSED, BURST must read 0x1EF,
  entries 0 to 199 of bank 0 must equal the scoreboard's, and marks in bank 0 entry 200 and bank 1 entries 150, 200 and
  239 must stay.

The sign-off configuration of 1.8.1 lists that capture unit as a fault (``speed/faults/burst_fields.patch``, the one-line
change to ``rtl/rxeq_capture.sv``) that the ``burst`` run must catch; in the record run the fault check passed with the
armed part failing first (entry 0 of the 100-word burst read from bank 1 differs, since the burst went into bank 0).
The active part was seen to fail on its own once, outside the sign-off: with the armed part's refused arm written with
the armed fields (so that it cannot fail) and a capture unit that loads the length and bank in every cycle of a running
burst, the ``burst`` run failed at entry 26 of the 200-word burst. On the 1.8.1 RTL the ``burst`` run passes on the RTL
at 833 ps, on the synthesized and final netlists from all four starts, and at 909 ps (``runs/speed-burst.rst``).

What this test does not check:

* A cancel's fields: the cancel in the ``burst`` run writes LENGTH 0 and BANK 0, and BURST is not read after it.
* A BURST write during a burst whose length differs and whose bank is the same, or the reverse; the test changes both.
* Releases 1.0 to 1.8 keep their benches, which lack this test; the release 1.0 bench and the release 1.1 bench patch
  are the specification's locked files.
