Integration notes
=================

``rxeq`` is one receive-equalizer slice, and the chip places 64 of them, eight per lane. Each copy is an L-shaped hard block
with the lane's ADC back end and clock generator in its notch. Samples enter on the notch's west-facing edge, decisions leave on
the south edge toward the lane combiner and the FEC, and the register port, resets and scan ports sit on the west edge. The
ports and registers are specified in the Quimper-RXEQ interface specification, and the views that the top reads are described
in Hand-off views.

Figures below come from the signoff-closure run (commit 1006f6c) and its views. Timing figures are at SS (0.63 V, 100 C) with extracted parasitics
unless a corner is named.

Placement and the notch
-----------------------

The abstract is the 197.64 x 131.76 um bounding box of the L. The notch is its northeast quarter, from (98.82, 65.88) to
(197.64, 131.76), 98.82 x 65.88 um. The top places the lane's ADC back end and clock generator there.

==================  ========================================================================================
Area                What the top may do there
==================  ========================================================================================
L, OVERLAP          no cells, since the L is the block's outline on the OVERLAP layer
L, M1 to M8         no wires, since both rectangles of the L are obstructed on every layer from M1 to M8
L, M9               only connect to the block's supply straps, which the chip's M9 grid continues
notch               the ADC back end and the clock generator, on every layer
==================  ========================================================================================

The ASAP7 technology LEF has its OVERLAP layer commented out. Without that layer, openroad drops every obstruction of the block
with only a warning (ODB-0176), so the top creates it before it reads the abstract::

    odb::dbTechLayer_create [ord::get_db_tech] OVERLAP OVERLAP

The block's GDS carries a die-area rectangle (235/0) over the whole bounding box and the notch's placement blockage as a
rectangle on 31/0, a layer that the kit's DRC does not read. Both cover the notch, so the top drops them when it merges the GDS
if its own checks read those layers.

Ports
-----

Every signal pin is a single 0.024 um wide shape, 0.48 um deep from the outline. Positions give the span along the edge from
the first shape to the last. On the notch's edges the pins stop 0.096 um (two tracks) short of the outline. The abstract leaves a
channel as wide as the pin from each of them to the notch on the pin's layer, so the top's wires reach 0.096 um into the L there
and nowhere else.

====================  ===  ==============================  =====  ===================  =========  ===================
Port                  Dir  Edge                            Layer  Position (um)        Clock      Budget
====================  ===  ==============================  =====  ===================  =========  ===================
``smp_start``         in   notch, west-facing (x 98.82)    M4     y 67.584 to 67.608   clk_core   input delay 350 ps
``smp_valid``         in   notch, west-facing (x 98.82)    M4     y 68.832 to 68.856   clk_core   input delay 350 ps
``smp_data[47:0]``    in   notch, west-facing (x 98.82)    M4     y 70.128 to 130.056  clk_core   input delay 350 ps
``clk_core``          in   notch, south-facing (y 65.88)   M5     x 98.976 to 99.000   clock
``dec_start``         out  south (y 0)                     M5     x 90.336 to 90.360   clk_core   output delay 500 ps
``dec_valid``         out  south (y 0)                     M5     x 91.344 to 91.368   clk_core   output delay 500 ps
``dec_data[15:0]``    out  south (y 0)                     M5     x 92.304 to 107.304  clk_core   output delay 500 ps
``reg_rdata[31:0]``   out  west (x 0)                      M4     y 1.392 to 21.384    clk_reg    output delay 4.0 ns
``reg_ack``           out  west (x 0)                      M4     y 21.984 to 22.008   clk_reg    output delay 4.0 ns
``reg_wdata[31:0]``   in   west (x 0)                      M4     y 22.656 to 42.600   clk_reg    input delay 4.0 ns
``reg_addr[11:0]``    in   west (x 0)                      M4     y 43.200 to 50.328   clk_reg    input delay 4.0 ns
``reg_write``         in   west (x 0)                      M4     y 50.928 to 50.952   clk_reg    input delay 4.0 ns
``reg_req``           in   west (x 0)                      M4     y 51.600 to 51.624   clk_reg    input delay 4.0 ns
``clk_reg``           in   west (x 0)                      M4     y 52.224 to 52.248   clock
``rst_reg_n``         in   west (x 0)                      M4     y 52.896 to 52.920   clk_reg    asynchronous
``rst_core_n``        in   west (x 0)                      M4     y 53.520 to 53.544   clk_core   asynchronous
``scan_en``           in   west (x 0)                      M4     y 54.144 to 54.168   both       0 in func (see Scan)
``scan_in[7:0]``      in   west (x 0)                      M4     y 54.816 to 59.352   both       see Scan
``scan_out[7:0]``     out  west (x 0)                      M4     y 59.952 to 64.488   both       see Scan
====================  ===  ==============================  =====  ===================  =========  ===================

Bus bits are in order along the edge. ``smp_data[47]`` (the east leg's symbols) is nearest the inner corner and ``smp_data[0]``
nearest the north edge.
``dec_data[15]`` is at the west end of its group. On the west edge the highest bit of every bus is at the south end
(``reg_rdata[31]`` at y 1.392, ``scan_in[7]`` and ``scan_out[7]`` at the south end of their groups). ``clk_core`` is a vertical
M5 stub that ends 0.096 um below the notch's south-facing edge, 0.156 um east of the inner corner, so the clock generator
reaches it from inside the notch through its channel.

The budgets are the specification's, at 1.0 GHz on clk_core and 100 MHz on clk_reg, with a minimum delay of 0 on every port. In
shift mode every port has 2.0 ns in and out. The reset pins have no budget. Each is sampled only by the first stage of its
domain's synchronizer, and the wire from the pin to that stage is bounded inside the block to one core period.

Clocks and modes
----------------

=======  =========  ==================  ===========================================================
Mode     scan_en    clk_core            clk_reg
=======  =========  ==================  ===========================================================
func     0          1.0 GHz             100 MHz management clock, asynchronous to clk_core
shift    1          100 MHz             the same 100 MHz shift clock as clk_core
=======  =========  ==================  ===========================================================

clk_core comes from the lane clock generator in the notch and arrives at the pin given above, on M5. In functional mode the top
declares clk_core and clk_reg asynchronous. Every path between them is inside the block, through two-stage synchronizers on the
register port, and is signed off there. In shift mode both pins carry one 100 MHz clock, which the shift constraints time as two
clocks of the same period and phase, so the top drives both pins from the same source.

Port budgets count from the mean clock arrival at the block's port registers, not from the pin. The top therefore balances its
clk_core tree so that the ADC back end's launching flops and the lane combiner's capturing flops are clocked at that arrival.
The insertion delays from the ``clk_core`` pin, with the specification's port driver (``BUFx4``) at the pin, are:

==========================================================  ========  =============================================
Figure                                                      Value     Source
==========================================================  ========  =============================================
mean arrival at the 74 clk_core port registers, SS          208.4 ps  sign-off clock check
mean arrival at the clk_core port registers, TT and FF      150.4 ps  sign-off clock check
                                                            118.2 ps
spread of the port registers around their mean, SS          11.4 ps   sign-off clock check
earliest arrival at any of the 6,670 sinks (early, SS)      177.0 ps  trunk report
latest arrival at any sink (late, SS)                       253.0 ps  trunk report
mean arrival over all sinks, late / early, SS               231.0 ps  trunk report
                                                            187.5 ps
mean arrival at the 79 clk_reg port registers, SS           55.0 ps   sign-off clock check
==========================================================  ========  =============================================

The timing models carry the insertion without the port driver, as min and max clock tree paths at ``clk_core`` (153.2 and
197.4 ps at SS for a rising clock with no input slew). A top timer that reads the models needs neither table, since the models'
setup, hold and clock-to-output arcs already count from the ``clk_core`` pin. The arcs at ``dec_*`` include the delay of the
east regional gate (``u_gate_east``), which clocks the decision output register.

The input checks in the models already contain the block's 5% OCV derate (10% on the SRAMs). The clock-to-output arcs, the
``scan_en`` to ``scan_out`` arcs and the clock tree paths contain none. The top therefore applies its cell-delay derate to the
model as to any cell, and no check derate. Hand-off views (Read from the files) gives the evidence, read from the models of the
signoff-pass run, which the same scripts wrote.

Supplies
--------

VDD and VSS are the block's M9 straps, nine per rail, each 1.6 um wide. Straps of one rail repeat every 21.6 um, and each VSS
strap lies 2.6 um west of its VDD strap (a 1.0 um gap).

======  ==============================================  ================================  ================================
Rail    Left edges of the straps (x, um)                Full height (y 1.071 to 130.689)  East leg only (y 1.071 to 64.88)
======  ==============================================  ================================  ================================
VDD     8.28, 29.88, 51.48, 73.08, 94.68 and 116.28,    the first five                    the last four
        137.88, 159.48, 181.08
VSS     5.68, 27.28, 48.88, 70.48, 92.08 and 113.68,    the first five                    the last four
        135.28, 156.88, 178.48
======  ==============================================  ================================  ================================

The chip must feed each strap along its whole length, by continuing the straps with its own M9 or by contacts spread along
them. The block's static IR drop was analysed with each rail ideal over its nine M9 shapes, at the power of the bench's
workload:

======  ===================  =========  ================================
Rail    Block's own drop     Target     Left to the chip
======  ===================  =========  ================================
VDD     0.89% (6.25 mV)      3%         2.11% (14.8 mV of the 0.70 V)
VSS     0.90% (6.28 mV)      3%         2.10% (14.7 mV of the 0.70 V)
======  ===================  =========  ================================

The target is the specification's 3% per rail for block and chip together, because their drops add. The worst drop is at the
histogram bank at the east end of the south edge (``u_hist.u_hist1.u_ram``). The gradient banks, the worst point before their
own grid was added, now drop about 4 mV (pdn-macro-grid run). Fed at one point in the middle of each strap instead, the block
alone dropped 6.61% on VDD and 5.45% on VSS before that change (ir-pins run), so a sparse connection uses up the whole target
inside the block.

The block draws 38.95 mW at TT on the bench's workload, 30.0 mW of it in the SRAMs at the specification's macro powers, so 64
slices draw about 2.5 W. Power and IR drop are estimates, because the SRAMs have no power model.

Resets
------

Each domain has one active-low reset pin, sampled on its own clock by a two-stage synchronizer of plain flops (interface
specification, Resets). Count the first rising edge of the domain's clock after the pin changes as edge 1. The domain's
registers take their reset values at edge 4 after the pin falls, and the domain runs normally from edge 4 after it rises. The
chip must therefore hold a reset pin low for at least three cycles of its domain's clock, with that clock running. A shorter low
pulse is not a defined reset, so the chip drives the pins without glitches. Up to edge 3 the domain works on, so decision words
and register answers can still appear.

==============  =========================================================================================================
Reset alone     What the block does
==============  =========================================================================================================
``rst_core_n``  Control state clears: CTRL (every enable off), STATUS, EVENTS, configuration and counters, history and last
                decision. No kernel set is loaded. SRAM contents and the shadow and active coefficients are kept.
                ``dec_valid`` is 0 and input words are dropped. A register access is held, with ``reg_ack`` low, and is
                performed once the core is out of reset.
``rst_reg_n``   The register front end returns to idle, and ``reg_ack`` and ``reg_rdata`` are 0. The answer of an access in
                flight is dropped, and a write in flight may or may not have been performed. The core runs on.
==============  =========================================================================================================

No port accepts a transfer while the logic behind it is in reset, and the first access after either reset completes normally.
After a core reset the sample path stays off until firmware has swapped a kernel in (see Firmware start-up).

Stream framing
--------------

A block of the sample stream is two warm-up words and 64 kept words. ``smp_start`` accompanies the first warm-up word, and
``dec_start`` marks the first kept decision word. Warm-up words are equalized and sliced, and their decisions are dropped, so
``dec_valid`` is high for kept words only and ``dec_valid``, ``dec_start`` and ``dec_data`` are 0 between decision words.

A word sampled at edge n has its decision word sampled by the receiver at edge n + 9. A decision word carries the two last
symbols of the previous word and the first six of its own, so decisions run two symbols behind samples. The longest symbol
latency is therefore 10 cycles, against the specification's 11. The ADC back end sends the words of a block on consecutive
cycles. A gap inside a block still gives correct decisions, but the two carried-over symbols of the word after it come out late
by the gap.

The chip agrees with the block's neighbours on:

==================  ==========================================================================================================
Neighbour           Agreement
==================  ==========================================================================================================
ADC back end        Each block is sent as two warm-up words (the 16 lane samples just before it) and its 64 words, with
                    ``smp_start`` on the first warm-up word and only with ``smp_valid``. ``smp_data`` holds symbol k in bits
                    [6k+5:6k], symbol 0 earliest.
lane combiner       64 decision words per block, the first marked by ``dec_start``, each carrying decision k in bits
                    [2k+1:2k]. The block's decisions start two symbols before its first kept sample, and its last two
                    symbols come from the slice that holds the next block, in that block's first kept word. The combiner
                    therefore sees a fixed offset of two symbols.
==================  ==========================================================================================================

Misframed blocks (release 1.1)
------------------------------

Release 1.1 counts the blocks whose framing disagrees with the 66-word block of the stream (interface specification, section
"Misframed blocks (release 1.1)"). The lane splitter and each slice must agree on framing, so firmware watches the count:

=========  ===========  =====  ======================================================================================
Address    Name         Type   Use by firmware
=========  ===========  =====  ======================================================================================
0x003      EVENTS       W1C    [8] MISFRAMED: set on each misframed block; firmware may clear it by writing 1 and poll
                               it as a flag
0x00B      FRAMING      RO     [15:0] count of misframed blocks since the last core reset, wrapping at 16 bits
=========  ===========  =====  ======================================================================================

Firmware reads FRAMING periodically and takes the difference from its last read modulo 2^16, so no count is lost to a clear in
flight. Each misframed block is counted once, and the count rises by one a core cycle at most (a start on every word), so firmware
that must tell every count apart reads FRAMING at least every 65,536 core cycles (65 us) while the stream may be misframed. A register-domain reset leaves both
fields; a core reset clears them. Release 1.1 changes nothing at the ports, in the pins, the clocks or the timing budgets of
release 1.0.

1100 MHz grade (release 1.2)
----------------------------

The grade drops into the slot of release 1.0. Its outline, ports, pin positions, pin order and supply straps are those of
1.0, so its abstract has the same footprint, and the grade's sign-off holds the first four against the 1.0 layout. What
changes for the chip top:

==========================================================  ==================  =================  ================================
Item                                                        Release 1.0         Release 1.2        Source
==========================================================  ==================  =================  ================================
clk_core in functional mode                                 1.0 GHz             1.1 GHz (909 ps)   grade's limits
mean arrival at the clk_core port registers, SS             208.4 ps            210.1 ps           sign-off clock check
mean arrival at the clk_core port registers, TT and FF      150.4 / 118.2 ps    151.6 / 119.1 ps   sign-off clock check
spread of the port registers around their mean, SS          11.4 ps             14.5 ps            sign-off clock check
mean arrival at the clk_reg port registers, SS              55.0 ps             57.0 ps            sign-off clock check
power on the bench's workload                               38.95 mW            42.18 mW           sign-off power check
==========================================================  ==================  =================  ================================

The port budgets in picoseconds are those of 1.0 (350 ps on the samples, 500 ps on the decisions), so the top's own share of
each path is 91 ps shorter. The top balances its clk_core tree to the grade's port arrival, 1.7 ps later at SS than 1.0's,
and takes the grade's own timing models, netlist, SPEF and SDC from ``make grade-views``, which the same scripts write
as those of 1.0. The register port, the scan port and shift mode are unchanged. A top that holds both grades must read the
views of the one it places, since the models of the two differ in every arc.

Scan
----

Every flop is a scan flop in one of eight chains. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, and no chain crosses a
clock. The kit's scan flops have only an inverted output, and the traced polarity of each chain follows its length.

=====  ========  =====  ============
Chain  Clock     Flops  Output
=====  ========  =====  ============
0      clk_core  951    inverted
1      clk_core  952    not inverted
2      clk_core  951    inverted
3      clk_core  954    not inverted
4      clk_core  951    inverted
5      clk_core  952    not inverted
6      clk_core  952    not inverted
7      clk_reg   84     not inverted
=====  ========  =====  ============

The chains hold all 6,747 flops of the block, the two reset synchronizers included. In release 1.1 the 20 new registers join
chain 3, which then holds 974 flops and stays not inverted, so the block holds 6,767. Chains are stitched by location after
placement, so their lengths and polarities belong to this layout and must be read again from a new one.

The chip drives the scan ports as follows:

* In functional mode ``scan_en`` is a static 0. Sign-off and the equivalence check hold it there, and ``scan_out`` is then low.
* In shift mode ``scan_en`` is 1, both clock pins carry the 100 MHz shift clock, and ``rst_core_n`` and ``rst_reg_n`` are held
  high. Every regional clock gate then passes its clock, through its test enable.
* ``scan_in`` and ``scan_out`` have the specification's shift budget of 2.0 ns in and out, on the clock of their chain. The
  block's least hold slack is at ``scan_in[0]`` (+2.6 ps at FF, into the head of chain 0), so the top must keep the minimum
  input delay of 0 from the mean clock arrival on these pins as on the others.
* ``scan_en`` is held constant in each signed-off mode, so its own switching is timed only by the layout's constraints and the
  timing models. At SS it must be stable from 515 to 626 ps before and up to 85 ps after each clk_core edge at the pin, and
  from 239 to 336 ps before each clk_reg edge, depending on the slews. A 100 MHz clock leaves wide margin for this, and
  ``scan_en`` reaches every scan flop and clock gate through a buffer tree inside the block.

Capture mode has no constraints of its own, and neither capture timing nor test coverage is checked.

Firmware start-up
-----------------

After a core reset no kernel is loaded and the sample path is off. Firmware writes a kernel into a saved set through the kernel
window, requests a swap to it and sets CTRL.SAMPLE_EN, and the block starts with the next ``smp_start`` word. For training,
firmware captures a burst with capture and adaptation off, computes the starting kernel as "Starting kernels and the model
channel" describes, writes it to a saved set and swaps it in. Tracking then runs with capture, adaptation and
histograms enabled, and firmware swaps in the working set (set 1) when the tracked kernel is to become active.

Not checked
-----------

* Placement, routing and timing of a top against these views, since no top exists yet. The abstract check shows an open
  path from every notch-edge pin to the notch, but no top router has used one.
* The block's IR drop with the chip's actual connection to the straps. Only the two bounding cases were analysed.
* Capture mode and test coverage (see Scan).

Spare cells (release 1.3)
-------------------------

Release 1.3 is the 1.2 layout with 35 spare groups in free sites, as the base for metal-only changes. Nothing changes at
the ports: outline, ports, pin positions, pin order, supply straps and the abstract's footprint are those of 1.2 (and 1.0),
and the sign-off holds them to the 1.2 layout. The spares serve no function. Their inputs are tied inside their groups and
their outputs are open, so the netlist's function and the timing models' arcs are those of 1.2, and the top reads the
views of 1.3 like those of 1.2. The 70 spare flops are sinks of the clock tree and move the mean arrival at the clk_core
port registers by 0.2 ps at SS (210.06 to 210.25 ps); their 840 cells add 0.05 mW to the power on the bench's workload.
A metal-only change later keeps the base layers of this release and changes wires and vias only.

Stop at the block boundary (release 1.4)
----------------------------------------

Release 1.4 is a metal revision of the 1.3 layout. Nine of its spare cells are taken into use and 23 nets are routed
again, and every other cell, its place and the fill stay. Nothing changes at the ports: outline, ports, pin positions, pin
order, supply straps and the abstract's footprint are those of 1.3, and the base layers are those of 1.3 as well, which
the sign-off's frozen check holds against the 1.3 layout. No spare flop is used and no clock net changes, so the clock
tree is that of 1.3. The netlist and the parasitics differ at the changed nets, so the top takes the hand-off views that
``make stop-views`` writes from the 1.4 layout with the scripts of 1.0, timing models included.

For firmware the change is in how the sample path stops (interface specification, "Stop at the block boundary (release
1.4)"):

=========  ===========  =====  ======================================================================================
Address    Name         Type   Use by firmware
=========  ===========  =====  ======================================================================================
0x001      CTRL         RW     [0] SAMPLE_EN: clearing it lets the open block finish, and the path then stops
0x002      STATUS       RO     [3] RUNNING: stays 1 while the path is stopping; [9] BOUNDARY_STOP: reads 1 from
                               release 1.4 on (reset value 0x200)
=========  ===========  =====  ======================================================================================

* When SAMPLE_EN is cleared in mid-block, the path takes the rest of the block and stops after its index 65, so the lane
  combiner gets all 64 decision words after the last ``dec_start`` and the FEC loses no frame. A start word that reaches
  the path while it is stopping is dropped and ends the stop.
* Firmware that serves slices of several releases reads BOUNDARY_STOP to tell a slice that stops at the block boundary
  from one that stops at once. Firmware that compares STATUS with the values of 1.3 must mask bit 9.
* Firmware need not wait for RUNNING to clear before a swap or a burst. Either can be asked for right after SAMPLE_EN is
  cleared, and it waits for the first ``smp_start`` word accepted after SAMPLE_EN is set again.
* If the stream stalls while the path is stopping, RUNNING stays 1 until the rest of the block or a start word arrives.
  This is not a fault, and a core reset to clear it would also clear CTRL and FRAMING and leave no kernel set loaded.
* Setting SAMPLE_EN again while the path is stopping keeps the open block going, with no word lost.

While SAMPLE_EN stays 1, decisions, latency, throughput and every cycle are those of release 1.3.

Release 1.5
-----------

Release 1.5 is a new synthesis and layout of the 1.4 function with a clock gate in front of each SRAM, in the slot of
1.0. Outline, ports, pin positions, pin order, supply pins and the abstract's footprint are those of 1.0, which the
sign-off's frozen check holds against the 1.0 layout, so the top places 1.5 where it placed 1.0 to 1.4. Every register,
port and cycle behaves as in 1.4, STATUS[9] included, and firmware needs no change.

What changes for the top:

=========================================  ====================  ====================  ===============================
Figure                                     1.4                   1.5                   Source
=========================================  ====================  ====================  ===============================
Power of a slice on the workload           42.23 mW              34.87 mW              sign-off power (estimates)
Power of the chip's 64 slices              2.70 W                2.23 W                64 times the above
Mean clk_core port register arrival, SS    210.3 ps              214.6 ps              sign-off clock check
Same at TT and FF                          151.7 ps, 119.2 ps    154.7 ps, 121.3 ps    sign-off clock check
Mean clk_reg port register arrival, SS     57.2 ps               60.6 ps               sign-off clock check
Static IR drop at that power               0.98%                 0.79%                 sign-off IR check
=========================================  ====================  ====================  ===============================

Port budgets count from the mean clock arrival at the port registers, so a top balanced to 1.4's arrival sees 1.5's
clk_core port registers 4.3 ps later at SS (3.0 ps at TT, 2.1 ps at FF). The top takes the hand-off views that
``make power-views`` writes from the 1.5 layout with the scripts of 1.0, timing models included, and balances to their
latencies. The power grid, its straps and the supply pins are those of the grade, and the lower current only eases the
top's grid.

Release 1.6
-----------

Release 1.6 is the 1.5 design in a smaller L: a new layout on every layer of the 1.5 netlist, in a die of 181.224 x
126.360 um (22,899.5 um2) against 197.64 x 131.76 um (26,041 um2) for 1.0 to 1.5. The notch keeps its 98.82 x 65.88 um
at the northeast corner, so the lane's ADC back end and clock generator stand beside the slice as before; its inner
corner moves from (98.82, 65.88) to (82.404, 60.48) in the block's coordinates. Ports, their directions, edges and
order are those of 1.0, which the sign-off's frozen check holds against the 1.0 layout rebuilt in the same run. Every
register, port and cycle behaves as in 1.5, and firmware needs no change.

The chip top places 1.6 in a slot of its own. Pin positions (area-signoff run, from the 1.6 layout's DEF; layers as in
1.0):

===================================  ======  ==========================================  ==========================================
Ports                                Layer   1.6 (um)                                    1.0 to 1.5 (um)
===================================  ======  ==========================================  ==========================================
``smp_start``, ``smp_valid``,        M4      notch's west-facing edge, x 81.828 to       x 98.244 to 98.724, y 67.584 to 130.056
``smp_data[47:0]``                           82.308, y 63.792 to 124.680
``clk_core``                         M5      notch's south-facing edge at its inner      x 98.976 to 99.000, y 65.304 to 65.784
                                             corner, x 82.560 to 82.584, y 59.904 to
                                             60.384
``dec_start``, ``dec_valid``,        M5      south edge, x 73.920 to 90.888              x 90.336 to 107.304
``dec_data[15:0]``
``reg_rdata``, ``reg_ack``,          M4      west edge, y 1.392 to 48.480                y 1.392 to 52.920
``reg_wdata``, ``reg_addr``,
``reg_write``, ``reg_req``,
``clk_reg``, ``rst_reg_n``
``rst_core_n``, ``scan_en``,         M4      west edge, y 49.104 to 59.112               y 53.520 to 64.488
``scan_in[7:0]``, ``scan_out[7:0]``
===================================  ======  ==========================================  ==========================================

Each group keeps its edge and its order along the edge; the pitches are those of 1.0, and every sample pin stays in the
die's upper half, as in 1.0. The supply pins are M9 straps of 1.6 um at the grid's pitch of 21.6 um: VDD with left edges
at x 8.28, 29.88, 51.48 and 73.08 over the full height (y 1.071 to 125.289) and at 94.68, 116.28, 137.88 and 159.48 in
the east leg only (y 1.071 to 59.48); VSS at 5.68, 27.28, 48.88 and 70.48 over the full height and at 92.08, 113.68,
135.28, 156.88 and 178.48 in the east leg only.

What changes for the top, against 1.5 (area-record run, the same figures as the area-signoff run):

=========================================  ====================  ====================  ===============================
Figure                                     1.5                   1.6                   Source
=========================================  ====================  ====================  ===============================
Die, footprint                             26,041 um2            22,899.5 um2          sign-off figures
Power of a slice on the workload           34.87 mW              35.20 mW              sign-off power (estimates)
Power of the chip's 64 slices              2.23 W                2.25 W                64 times the above
Mean clk_core port register arrival, SS    214.6 ps              227.8 ps              sign-off clock check
Same at TT and FF                          154.7 ps, 121.3 ps    164.3 ps, 128.9 ps    sign-off clock check
Mean clk_reg port register arrival, SS     60.6 ps               64.1 ps               sign-off clock check
Decision output setup, SS                  +159.4 ps             +156.6 ps             sign-off slack check
Static IR drop at that power (VDD, VSS)    0.79%, 0.79%          0.94%, 0.58%          sign-off IR check
=========================================  ====================  ====================  ===============================

Port budgets count from the mean clock arrival at the port registers, so a top balanced to 1.5's arrival sees 1.6's
clk_core port registers 13.2 ps later at SS (9.6 ps at TT, 7.6 ps at FF) and must balance to 1.6's own latencies. The
top takes the abstract (the new L and pins), the SS, TT and FF timing models, SPEF, netlist and SDC that ``make
area-views`` writes from the 1.6 layout with the scripts of 1.0; the abstract's obstruction covers the L only, so the
notch is free on every layer as before. The models of 1.5 and 1.6 differ in every arc, and a top that holds both must
read the views of the one it places.

The timing models' port arcs at SS, as ``python3 area/port_timing.py`` reads them from the models of the rebuild of 1.5
at HEAD (``make power-views``) and of the area-signoff run (``make area-views``); each figure is the largest entry of
any table of that kind in the group, so it holds at the tables' largest slew and load:

====================================  ===========  =====================  =====================
Arc                                   Clock        1.5 (ps)               1.6 (ps)
====================================  ===========  =====================  =====================
``smp_*`` setup                       clk_core     120.7                  113.8
``smp_*`` hold                        clk_core     108.9                  121.6
``dec_*`` clock to output             clk_core     688.7                  715.9
``reg_*`` setup                       clk_reg      470.0 (``reg_req``)    667.5 (``reg_req``)
``reg_*`` hold                        clk_reg      40.5                   31.3
``reg_*`` clock to output             clk_reg      584.8                  575.0
``scan_*`` setup (``scan_en``)        clk_core     585.5                  560.1
``scan_*`` hold                       clk_core     189.0                  188.5
``scan_*`` clock to output            clk_core     762.0                  792.0
====================================  ===========  =====================  =====================

The sample inputs need 6.9 ps less setup and 12.7 ps more hold, and the decisions leave up to 27.2 ps later at the
largest load, against the specification's budgets of 350 and 500 ps, which the 1.6 layout meets with +271.4 ps (flow
timer, ``make area-margins``) and +156.6 ps (sign-off) at SS.
``reg_req`` needs 197.5 ps more setup, inside a clk_reg period of 10 ns and the register port's 4.0 ns budget; its
path in the smaller L was not traced further. The VDD drop, 0.94% of 3%, peaks at histogram bank 1 by the east edge, 12 um
east of the last VDD strap (x 159.48); the sign-off's IR check feeds every strap as an ideal supply, as for 1.0 to 1.5,
so the top's grid must reach the short east-leg straps as well as the full-height ones.

Release 1.7
-----------

Release 1.7 is the 1.6 slice with every SRAM from the kit's fakeram7 generator: each of the four 256-word by 64-bit banks
(snapshot banks 0 and 1, histogram banks 0 and 1) is two fakeram7_128x64 halves split by depth, so the slice holds
eleven macros. It drops into the slot of 1.6: the same die (181.224 x 126.360 um), notch, ports, pin shapes, pin
positions and pin order, which the sign-off's frozen check holds against the 1.6 layout rebuilt in the same run, and
the same supply straps. Every register, port and cycle behaves as in 1.6, and firmware needs no change. The chip top
takes new timing models and a new memory list.

The memory list of the slice (mem-record run, from the 1.7 layout's DEF):

====================================  ===============  ======================  =============
Instance                              Macro            Place (um)              Orientation
====================================  ===============  ======================  =============
``u_capture.u_snap0.u_ram_low``       fakeram7_128x64  (1.080, 103.680)        FN
``u_capture.u_snap0.u_ram_high``      fakeram7_128x64  (29.356, 103.680)       N
``u_capture.u_snap1.u_ram_low``       fakeram7_128x64  (1.080, 79.920)         FN
``u_capture.u_snap1.u_ram_high``      fakeram7_128x64  (29.356, 79.920)        N
``u_hist.u_hist0.u_ram_low``          fakeram7_128x64  (101.708, 1.104)        FN
``u_hist.u_hist0.u_ram_high``         fakeram7_128x64  (124.206, 1.104)        N
``u_hist.u_hist1.u_ram_low``          fakeram7_128x64  (140.926, 1.104)        FN
``u_hist.u_hist1.u_ram_high``         fakeram7_128x64  (163.424, 1.104)        N
``u_kstore.u_store.u_ram``            fakeram7_64x256  (16.080, 1.104)         FN
``u_adapt.u_grad0.u_ram``             fakeram7_64x28   (65.330, 1.104)         N
``u_adapt.u_grad1.u_ram``             fakeram7_64x28   (65.330, 11.424)        N
====================================  ===============  ======================  =============

What changes for the top, against 1.6 (mem-record run; power and IR from the sign-off of release 1.7.1, the same layout
on the mended limits):

=========================================  ====================  ====================  ===============================
Figure                                     1.6                   1.7                   Source
=========================================  ====================  ====================  ===============================
Macros                                     7 (four 256x64)       11 (eight 128x64)     layout
Power of a slice on the workload           35.20 mW              37.42 mW              power check (estimates; 1.7 from
                                                                                       the 1.7.1 sign-off)
Of which fixed SRAM power                  23.10 mW              25.50 mW              the specification's figures
Power of the chip's 64 slices              2.25 W                2.39 W                64 times the above
Static IR drop (VDD, VSS)                  0.94%, 0.58%          1.04%, 0.68%          IR check (1.7 from the 1.7.1
                                                                                       sign-off)
Mean clk_core port register arrival, SS    227.8 ps              222.9 ps              sign-off clock check
Same at TT and FF                          164.3 ps, 128.9 ps    160.9 ps, 126.4 ps    sign-off clock check
Mean clk_reg port register arrival, SS     64.1 ps               60.5 ps               sign-off clock check
Decision output setup, SS                  +156.6 ps             +132.2 ps             sign-off slack check
=========================================  ====================  ====================  ===============================

A top balanced to 1.6's arrivals sees 1.7's clk_core port registers 4.9 ps earlier at SS (3.4 ps at TT, 2.5 ps at FF).
The VDD drop peaks at histogram bank 1's upper half by the east edge, where 1.6's peaked at that bank, and the top's
grid must reach the short east-leg straps as for 1.6. The abstract that ``make mem-views`` writes keeps 1.6's outline
and pins; its obstructions follow the new macros.

The timing models' port arcs at SS, as ``python3 area/port_timing.py`` reads them from the mem-record layout's model
(``make mem-views``), against the 1.6 figures above (largest entry of any table of that kind in the group):

====================================  ===========  =====================  =====================
Arc                                   Clock        1.6 (ps)               1.7 (ps)
====================================  ===========  =====================  =====================
``smp_*`` setup                       clk_core     113.8                  74.0
``smp_*`` hold                        clk_core     121.6                  132.6
``dec_*`` clock to output             clk_core     715.9                  735.1
``reg_*`` setup                       clk_reg      667.5 (``reg_req``)    400.3 (``reg_req``)
``reg_*`` hold                        clk_reg      31.3                   32.7
``reg_*`` clock to output             clk_reg      575.0                  586.2
``scan_*`` setup (``scan_en``)        clk_core     560.1                  606.0
``scan_*`` hold                       clk_core     188.5                  201.5
``scan_*`` clock to output            clk_core     792.0                  790.8
====================================  ===========  =====================  =====================

The decisions leave up to 19.2 ps later at the largest load and the sample inputs need 11.0 ps more hold, against the
specification's budgets of 500 and 350 ps, which the sign-off meets. A top that holds 1.6 and 1.7 slices reads the
views of the one it places, since every arc differs.

Release 1.8
-----------

Release 1.8 is the 1.7 slice at 1.2 GHz: clk_core at 833 ps, the function of 1.7 in every cycle (symbol latency exactly
10), the same outline, ports, pin shapes and pin order, and new timing models. At 1.2 GHz a slice carries 9.31 GBd of
kept symbols, so six slices carry a lane of 53.125 GBd with 5.1% margin, and the chip needs 48 slices instead of the 56
of the 1.1 GHz grade. The lane combiner aligns the slices by the same symbol latency. Every budget at the ports stays:
sample inputs 350 ps and decision outputs 500 ps on clk_core, the register port 4.0 ns on clk_reg, shift at 100 MHz on
both clocks.

What changes for the top, against 1.7 (speed-record run; 1.7 from the 1.7.1 sign-off):

=========================================  ====================  ====================  ===============================
Figure                                     1.7                   1.8                   Source
=========================================  ====================  ====================  ===============================
clk_core period                            909 ps                833 ps                constraints
Slices a lane, slices in the chip          7, 56                 6, 48                 word rate of the grade
Power of a slice on the workload           37.42 mW              40.91 mW              power check (estimates)
Of which fixed SRAM power                  25.50 mW              28.40 mW              the specification's figures,
                                                                                       scaled to 1.2 GHz
Power of a lane at its load                253.8 mW              242.2 mW              fixed SRAM power and leakage of
                                                                                       each slice, the rest at 88.9% or
                                                                                       95.1% of its cycles (plan)
Power of the chip's slices                 2.10 W (56)           1.96 W (48)           slices times the power above
Static IR drop (VDD, VSS)                  1.04%, 0.68%          1.16%, 0.75%          IR check
Mean clk_core port register arrival, SS    222.9 ps              212.9 ps              sign-off clock check
Same at TT and FF                          160.9 ps, 126.4 ps    153.6 ps, 120.9 ps    sign-off clock check
Mean clk_reg port register arrival, SS     60.5 ps               59.0 ps               sign-off clock check
Decision output setup, SS                  +132.2 ps             +98.8 ps              sign-off slack check
=========================================  ====================  ====================  ===============================

A top balanced to 1.7's arrivals sees 1.8's clk_core port registers 10.0 ps earlier at SS (7.3 ps at TT, 5.5 ps at FF).
The VDD drop peaks at histogram bank 1's upper half by the east edge, as in 1.7. The abstract that ``make speed-views``
writes keeps 1.7's outline and pins.

The timing models are characterized on the 1.8 constraints at 833 ps. Their port arcs at SS (``python3
area/port_timing.py`` on the models of ``make speed-views``, largest entry of any table of that kind in the group):

====================================  ===========  =====================  =====================
Arc                                   Clock        1.7 (ps)               1.8 (ps)
====================================  ===========  =====================  =====================
``smp_*`` setup                       clk_core     74.0                   88.5
``smp_*`` hold                        clk_core     132.6                  125.4
``dec_*`` clock to output             clk_core     735.1                  616.4
``reg_*`` setup                       clk_reg      400.3 (``reg_req``)    543.7 (``reg_req``)
``reg_*`` hold                        clk_reg      32.7                   38.8
``reg_*`` clock to output             clk_reg      586.2                  582.4
``scan_*`` setup (``scan_en``)        clk_core     606.0                  550.6
``scan_*`` hold                       clk_core     201.5                  174.8
``scan_*`` clock to output            clk_core     790.8                  815.2
====================================  ===========  =====================  =====================

Every arc differs, so a top that holds 1.7 and 1.8 slices reads the views of the one it places.

Release 1.8.1
-------------

Release 1.8.1 is release 1.8 with the core register block's two mends, on a new layout in the same slot: the same
outline, ports, pin shapes and pin order, the same budgets at the ports, and new timing models. A top sees one change
of behaviour at the register port: an access whose answer a core reset withdraws is either taken with that answer or
performed again once the core is out of reset, no earlier than 30 core edges after edge 4 of the reset, so after a
short reset ``reg_ack`` can rise up to 30 core edges later than in 1.8 (specification, Resets). A SWAP request is
refused or taken as a whole.

What changes against 1.8 (speed-mend record run):

=========================================  ====================  ====================  ===============================
Figure                                     1.8                   1.8.1                 Source
=========================================  ====================  ====================  ===============================
Power of a slice on the workload           40.91 mW              41.09 mW              power check (estimates)
Static IR drop (VDD, VSS)                  1.16%, 0.75%          1.16%, 0.76%          IR check
Mean clk_core port register arrival, SS    212.9 ps              213.8 ps              sign-off clock check
Same at TT and FF                          153.6 ps, 120.9 ps    154.2 ps, 121.2 ps    sign-off clock check
Mean clk_reg port register arrival, SS     59.0 ps               64.4 ps               sign-off clock check
Decision output setup, SS                  +98.8 ps              +106.2 ps             sign-off slack check
=========================================  ====================  ====================  ===============================

Port arcs of the 1.8.1 models at SS (``python3 area/port_timing.py`` on the models of ``make speed-views``, largest
entry of any table of that kind in the group):

====================================  ===========  =====================  =====================
Arc                                   Clock        1.8 (ps)               1.8.1 (ps)
====================================  ===========  =====================  =====================
``smp_*`` setup                       clk_core     88.5                   101.1
``smp_*`` hold                        clk_core     125.4                  114.5
``dec_*`` clock to output             clk_core     616.4                  619.3
``reg_*`` setup                       clk_reg      543.7 (``reg_req``)    516.5 (``reg_req``)
``reg_*`` hold                        clk_reg      38.8                   42.4
``reg_*`` clock to output             clk_reg      582.4                  597.6
``scan_*`` setup (``scan_en``)        clk_core     550.6                  561.3
``scan_*`` hold                       clk_core     174.8                  156.9
``scan_*`` clock to output            clk_core     815.2                  810.4
====================================  ===========  =====================  =====================

A top that held 1.8 slices reads the 1.8.1 views in their place.
