Power of release 1.4 by kind, SRAM and unit
============================================

Release 1.5 must bring the slice from 42.23 mW to at most 38.0 mW on the bench's workload at 909 ps. Before changing
anything we split the 1.4 figure by kind, SRAM, clock gate and unit. The figures are those of the 1.4 sign-off record run
(``make stop-record`` at ``d0b32e8``, layout of ``a77eea3``), read from the sign-off's own folder by
``make power-breakdown POWER_SIGNOFF=build/signoff/rxeq_1100_stop`` (``power/breakdown.py``). The SRAMs have typical
timing views only, and the specification's fixed SRAM power is added on top, so every figure here is an estimate.

By kind
-------

::

  kind                                               mW   share
  clock network                                   1.737    4.1%
  sequential                                      3.705    8.8%
  combinational                                   4.220   10.0%
  macros, fixed power of the specification       23.100   54.7%
  macros, their timing views                      9.472   22.4%
  total                                          42.234
  of which leakage                                0.923

The fixed SRAM power (4.4, 3.3 and 1.1 mW a macro) is not a lever. The part that the design controls is the rest, 19.1 mW,
and the goal needs 4.2 mW of it. Leakage is almost all the SRAMs' own (0.129 mW each, 0.90 mW for the seven), so threshold
recovery on the standard cells has almost nothing to take.

SRAMs and clock gates
---------------------

::

  SRAM                       macro            clock runs  view (mW)   fixed  at toggles at full rate
  u_adapt.u_grad0.u_ram      fakeram7_64x28        46.9%      1.515    1.10       1.385        2.956
  u_adapt.u_grad1.u_ram      fakeram7_64x28        46.9%      1.515    1.10       1.385        2.956
  u_capture.u_snap0.u_ram    fakeram_256x64        46.9%      1.519    4.40       1.385        2.956
  u_capture.u_snap1.u_ram    fakeram_256x64        46.9%      1.519    4.40       1.385        2.956
  u_hist.u_hist0.u_ram       fakeram_256x64        46.9%      1.525    4.40       1.385        2.956
  u_hist.u_hist1.u_ram       fakeram_256x64        46.9%      1.518    4.40       1.385        2.956
  u_kstore.u_store.u_ram     fakeram7_64x256        7.6%      0.361    3.30       0.226        2.956

  clock gate                           clock runs
  u_gates.u_gate_adapt.u_icg                46.9%
  u_gates.u_gate_capture.u_icg              46.9%
  u_gates.u_gate_east.u_icg                 38.9%
  u_gates.u_gate_hist.u_icg                 46.9%
  u_gates.u_gate_kstore.u_icg                7.6%
  u_gates.u_gate_north.u_icg                38.7%

"Clock runs" is the share of clk_core edges that the simulated workload puts on the pin. The capture, histogram and
adaptation regions run while their CTRL bits are set, 46.9% of the workload, and each of their SRAMs sees every one of
those edges. The SRAM views charge 1.345 pJ on each clock edge, whatever the chip enable, so 8.54 of the 9.47 mW of the
views is clock pin power.

A gated clock net is charged by its simulated toggles, not at the clock rate. The kernel store's SRAM sits behind the
kernel-store gate, whose clock runs 7.6% of the workload, and its view is charged 0.226 mW, which is 1.345 pJ at the pin's
simulated 1.68e8 transitions a second. At clk_core's rate it would be 2.956 mW. The other six SRAMs are charged 1.385 mW
each, 1.345 pJ at 1.03e9 transitions a second, the rate of their regional gates. So every gating lever shows its gain in
the sign-off figure.

By unit
-------

::

  unit (instance names)                  cells       mW SRAM views
  u_adapt                                 1299    3.851      3.030
  u_hist                                   271    3.228      3.043
  unnamed logic                          32583    3.198      0.000
  u_capture                                156    3.131      3.038
  clock tree buffers                       337    1.729      0.000
  repair and port buffers                 5383    1.022      0.000
  u_eq_east                                851    0.773      0.000
  u_eq_north                               618    0.582      0.000
  u_output                                 407    0.368      0.000
  u_kstore                                  46    0.366      0.361
  u_regs                                   685    0.359      0.000
  u_input                                   95    0.153      0.000
  u_coef_north                            1163    0.115      0.000
  u_coef_east                             1003    0.099      0.000

Synthesis keeps the names of registers and macros only, so a unit's row is its registers and SRAMs, and the combinational
logic and repair buffers have rows of their own. Without their SRAMs the capture, histogram and adaptation units hold
0.09, 0.19 and 0.82 mW of registers.

Levers, ranked
--------------

We set the SRAM access shares of the workload against this table. The lockstep comparison counts, on the bench's workload
run, the cycles in which each SRAM's chip enable is set (``make power-lockstep``): 5.2% for each snapshot bank, 19.9% and
8.2% for the histogram banks, 1.7% for each gradient bank and 1.6% for the kernel store. Clocked only then, the seven
clock pins draw about 1.29 mW in place of 8.54 mW.

=====================================  ============================  ===============================================
Lever                                  Power it can reach            Estimate of the gain
=====================================  ============================  ===============================================
1. SRAM clock gates                    8.54 mW of SRAM clock pins    about 7.2 mW, less the gates' own clock power
2. Capture and adaptation enables      0.9 mW of their registers,    well under 1 mW
   that follow activity                and their leaves
3. Local gates on wide rare registers  0.21 mW in the coefficient    under 0.2 mW
                                       banks, in a region that runs
                                       7.6% of the time
4. Lighter gated tree                  1.73 mW of clock buffers      a few tenths of a mW
5. Size and threshold recovery         0.02 mW of cell leakage, and  a few tenths of a mW
                                       internal power of sizes
=====================================  ============================  ===============================================

The SRAM gates alone are expected to cover the 4.2 mW that the goal needs, with about 3 mW to spare. Levers 2 to 5 would
each spend some of the thin margins (the worst gate enable +74.7 ps, setup +18.1 ps, FF hold +8.9 ps, 5.6 ps of skew),
so they are taken only if the measured figure after the SRAM gates still misses the goal.
