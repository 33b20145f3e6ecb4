Stop at the block boundary: metal-only change
=============================================

Release 1.4 lets the open block finish when firmware clears CTRL.SAMPLE_EN (``doc/plan.rst``, release 1.4). The change is
made on the routed 1.3 layout with nine spare cells and wires alone. ``make grade-stop-final`` builds it in a flow variant
of its own (``eco/stop_cut.py`` on the 1.3 netlist, ``eco/stop.tcl`` on the 1.3 ``6_final.odb``, then the final report and
GDS), and ``make grade-stop-record-data`` gives the figures below. They come from the build at ``a77eea3``.

Cut
---

::

    Cut: remap7731/C gives the same output with either enable, and stays on SAMPLE_EN
    Cut: zero detects of last_index bits 111100 and 000011 on _44411_ and _40744_, last_index[6] inverted on _05546_
    Cut: control read on _09407_ (polarity 1), address nibble 2 on _09427_ (polarity 0), read data bit 9 at u_regs.rdata_core[9]$_DFF_P_
    Cut: SAMPLE_EN net _06638_, pins moved: _44934_/C rebuffer5852/A, pins kept: _47812_/A1 _77590_/A hold8867/A remap7731/C

Of the six loads of the SAMPLE_EN register's output, two reach the input module's acceptance and ``running`` logic and
move to the new enable. The CTRL read data, the register's hold path and its scan hop stay, and so does ``remap7731``,
whose cell already needs a valid start word in the stage-1 registers, where the enable equals SAMPLE_EN.

Spares and nets
---------------

::

    Stop ECO: enable cut takes group spare_g16, 12.2 um from the centre of its pins: spare_g16_nor2_0 spare_g16_nor2_1 spare_g16_nand2_0 spare_g16_nand2_1 spare_g16_inv_0 spare_g16_inv_1 spare_g16_aoi21_0
    Stop ECO: status cut takes group spare_g14, 19.8 um from the centre of its pins: spare_g14_ao22_0 spare_g14_inv_0
    Stop ECO: 23 nets rerouted: _05546_ _06638_ _06643_ _06679_ _06680_ _09407_ _09427_ _10550_ _40744_ _44411_ spare_g14_hi spare_g14_lo spare_g16_hi spare_g16_lo stop_enable_n stop_index_below_65 stop_index_nonzero stop_index_top stop_rdata_status stop_running_open stop_sample_en stop_start_valid stop_status_nibble
    Stop ECO: 0 DRC violations after routing
    Rerouted nets: 14 of 50192 start nets, 14 with changed pins, 0 with the same pins; 9 new nets, 0 removed

The layout comparison (``spare/rerouted.py``, 1.3 DEF against 1.4 DEF) finds exactly the nets that the stage touched: no
other net moved. No cell is added, removed, moved or resized, and the fill stays.

.. image:: stop-change.png

*The 1.4 layout: spare groups in purple, the nine used spares in olive (spare_g14 at the west edge beside the register
front end, spare_g16 in the middle of the corner region).*

Margins before and after
------------------------

The flow's timer, one corner a session, extracted wires, on the 1.3 and the 1.4 layouts (``make grade-stop-margins``). The
changed endpoints are the 48 that a path through a new net reaches: 36 ``u_input.acc_hist`` bits, 7 ``u_input.last_index``
bits, ``running``, ``misframed``, ``u_eq_east.g_word.valid[2]``, ``u_gates.stage_valid[2]`` and ``u_regs.rdata_core[9]``.

=====================================================  =========================  =========================
Figure                                                 1.3                        1.4
=====================================================  =========================  =========================
Worst setup, SS                                        +5.8 ps                    +5.8 ps (same path)
Worst hold, FF                                         +6.3 ps at ``scan_in[0]``  +6.3 ps at ``scan_in[0]``
Changed endpoints, worst setup, SS                     +180.8 ps                  +97.5 ps (``rdata_core[9]``)
Changed endpoints, worst setup on the enable, SS       +190.1 ps                  +107.2 ps (``last_index[4]``)
Changed endpoints, worst hold, FF                      +37.3 ps                   +37.5 ps (``u_gates.stage_valid[2]``)
Changed endpoints, worst hold, SS                      +95.6 ps                   +96.0 ps
=====================================================  =========================  =========================

The sign-off's own figures, from its record run on this layout, are in ``runs/stop-signoff.rst``. The trunk report on
the 1.4 layout gives the 1.3 figures: skew 74.4 ps, insertion 179.4 to 253.8 ps, 94.7% of 6,683 functional clk_core flops
gated.

What failed on the way
----------------------

* The first trial reused the 1.1 logic's INVxp33 on ``last_index[6]`` and moved the start-word pin too. The inverter drove
  the new wire with a 190 ps slew, and ``u_kstore.take_count[2]`` missed setup by 49.8 ps at SS through the start-word
  path. The second trial took the inverter from the spares (-11.4 ps, an AND4 of the 1.1 logic now driving the longer
  wire), and the third kept the start-word pin, which met setup with the margins above.
* A later trial tied the AO22's unused pair to the group's tie-high. The floorplan and scan own checks failed on a tie cell
  driving a used spare, and the AO22 now takes the old read data on both inputs of that pair.

Not checked here
----------------

The change's function rests on the sign-off's equivalence and RTL checks and the bench on the patched copy
(``runs/stop-signoff.rst``). DRC over the changed wires is in ``runs/stop-drc.rst``.
