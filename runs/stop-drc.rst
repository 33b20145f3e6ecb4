Stop at the block boundary: DRC draws
=====================================

The sign-off's DRC runs the kit's deck on 56 of the die's 280 windows of a 20 x 14 grid, and ``--seed`` draws others. The
1.4 change moved wires in 17 windows: those of the 23 rerouted nets, listed by ``eco/drc_windows.py`` from the 1.3 and 1.4
DEF files. The release run's draw held 5 of them, so four more draws were run on the 1.4 layout built at ``a77eea3``, each
with ``signoff run signoff/rxeq_1100_stop.toml --only drc --seed N -j 4`` and its own ``--out``. Its GDS differs from the
release run's only in the records' time stamps (``runs/stop-signoff.rst``).

The seeds were chosen from the windows that the same seeds had drawn on the 1.3 layout (``runs/spares-signoff.rst``), since
a seed draws the same windows on both: seed 5 drew the same 8 changed-wire windows on 1.4 as on 1.3.

===============================  =======  ======================  ========================
Draw                             Result   Changed-wire windows    Covered so far (of 17)
===============================  =======  ======================  ========================
default draw (release run)       PASS     5                       5
seed 5                           PASS     8                       11
seed 12                          PASS     10                      14
seed 14                          PASS     7                       16
seed 4                           PASS     6                       17
===============================  =======  ======================  ========================

::

    ECO: 0 cells added, 23 nets with other wires, in 17 windows:
      0,5 0,6 1,5 1,6 1,7 2,5 2,6 3,6 4,6 5,6 6,5 6,6 7,5 7,6 8,5 8,6 9,5
    ECO windows not drawn: none

Every window that holds a changed wire has been seen drawn, in five draws, and every draw passed with only the markers of
rules that stock blocks break too. The five draws covered 131 of the 280 windows in all.

The first listing counted 18 windows: the last net of the DEF's NETS section keeps its closing semicolon, which made
``spare_g34_lo`` look rerouted and added window 8,13. The script now compares nets without it (``ff86c1d``).
