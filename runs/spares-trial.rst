Spares: metal-only trial
========================

Before release 1.3, a scratch copy of its layout took one spare gate and one spare flop into use by metal alone, to show
what the next metal-only change must do. The trial is not released. ``make spares-trial`` builds it in a flow variant of
its own (``spare/trial.tcl`` on the 1.3 ``6_final.odb``, then the final report and GDS) and judges it. The figures come from
that trial on the 1.3 layout of ``627d03c`` (the record run's layout).

The change
----------

Group ``spare_g24``, the group beside the core register block, becomes a new status bit of that block: its XOR2 takes the
parity of two registers of the spare flop's own leaf (``clknet_leaf_1_clk_tap_root_north``, ungated clk_core), and the
spare flop holds it. The flop joins scan chain 4 after ``u_regs.burst_length[0]``, a register of the same leaf 1.6 um away,
and drives the scan input of that register's old successor, ``u_regs.snapshots[5]``. The flop's scan enable moves from its
tie to the predecessor's scan-enable net.

::

    Trial: spare_g24_xor2_0 and spare_g24_dff_0 on clknet_leaf_1_clk_tap_root_north; chain hop u_regs.burst_length\[0\]$_DFFE_PP_ -> u_regs.snapshots\[5\]$_DFFE_PP_, predecessor 1.6 um from the spare flop
    Trial route: 7 nets rewired (_00089_, _00090_, net3183, spare_g24_hi, spare_g24_lo, trial_parity, trial_scan_hop), 0 DRC violations

No cell is added, moved or resized, and the fill stays. Only the seven nets that lost or gained a pin lose their wires, and
global and detailed routing run incrementally on them.

Checks
------

``signoff/rxeq_1100_trial.toml`` includes the grade's locked limits, and its ``[frozen]`` table keeps ports, pins, outline
and base layers against the 1.3 layout. ``signoff run signoff/rxeq_1100_trial.toml --only
frozen,routing,slack,clocks,crossings``:

::

    PASS  frozen       4 of 4 items passed, 138 s          (base_layers: 0 changes; nets_rerouted = 7)
    PASS  routing      6 of 6 items passed, 423 s
    PASS  slack        36 of 36 items passed, 440 s
    PASS  clocks       16 of 16 items passed, 634 s
    PASS  crossings    7 of 7 items passed, 70 s           (a run of its own, --out build/signoff-spares-trial-crossings)
    figures: wire_length_um=3.7137e+05 period_ns=0.909 setup_slack_ns=0.018053 hold_slack_ns=0.00854

With ``SPARE_USED`` naming the two spares taken into use, they count as functional cells in the own checks. The trunk
report met every target (skew 74.4 ps, 6,331 of 6,684 functional clk_core flops behind a gate, 69 spare flops apart), and
the shift simulation passed all eight chains, chain 4 with 957 flops where it had 956.

The new register's margins (``make grade-spare-trial-margins``, flow timer, extracted wires):

=================================================  =================  =================
Endpoint                                           Hold, FF           Setup, SS
=================================================  =================  =================
``spare_g24_dff_0/SI`` (from the predecessor)      +33.3 ps           +725.0 ps (func)
``spare_g24_dff_0/D`` (the parity)                 +44.3 ps           +664.7 ps (func)
``u_regs.snapshots[5]/SI`` (from the spare flop)   +20.1 ps           +759.8 ps (func)
=================================================  =================  =================

Both modes give the same hold figures. The router reached every pin, with no violation left after its passes. One 0.9 um
piece of a net with a non-default rule was written as taper at a pin, as in the 1.2 route and the spare stage.

For the next metal-only change
------------------------------

* Take the predecessor of a new scan hop from the spare flop's own leaf, as here: with both ends on one leaf, hold at FF
  kept 20 ps or more without a buffer, which the frozen base layers would forbid.
* Name the spares taken into use in ``SPARE_USED`` for the own checks, since their outputs now drive nets.
* Rewire only the nets whose pins change and keep the fill: the frozen check then compares base layers alone, and the seven
  nets rerouted here in under a minute.
* A fix far from a group's leaf needs the spare flop's clock pin moved to another leaf, which reroutes that leaf; run the
  trunk report again, since a spare at the end of a long stub moves its leaf's arrival.
* Not tried: a change that needs an AO22 into the register answer, a clock move to another leaf, or a change across the
  clk_reg boundary.
