Release 1.5: DRC draws
======================

The sign-off's DRC runs the kit's deck on 56 of the die's 280 windows of a 20 x 14 grid, and ``--seed`` draws others.
Release 1.5 is a new layout on every layer, so every window holds new wires. Besides the release run's draw (power-signoff
run, ``make power-handoff`` in a clean clone at ``1597e47``), ten seeded draws ran on the same layout in the same clone,
each with ``signoff run signoff/rxeq_1100_power.toml --only drc --seed N -j 4 --out build/so15-drc-N``, two at a time
beside the rebuilds of 1.0 to 1.4. Two more, seeds 6 and 12, were started and stopped unfinished to free the machine for
the CI run; they are not counted. Every finished draw gave ``PASS  drc  3 of 3 items passed`` (25 to 37 minutes each on
the loaded machine).

``python3 grade/drc_cover.py`` places each window file on the grid by its small shapes:

===============================  =======  ===============  =====================
Draw                             Result   Windows placed   Covered so far (280)
===============================  =======  ===============  =====================
default draw (release run)       PASS     54               54
seed 1                           PASS     55               86
seed 2                           PASS     55               106
seed 3                           PASS     56               118
seed 4                           PASS     56               128
seed 5                           PASS     56               131
seed 7                           PASS     55               139
seed 8                           PASS     53               145
seed 9                           PASS     54               149
seed 10                          PASS     55               154
seed 11                          PASS     56               154
===============================  =======  ===============  =====================

The eleven draws covered 154 of the 280 windows (# below, north up); the grade's thirteen covered 156
(``runs/grade-signoff.rst``). The 70 windows of the notch (the northeast quarter) hold no layout. Window files with too
few small shapes to be placed (a window over the notch or an SRAM) are not counted, so some windows over the SRAMs may
have been drawn and not counted. The last three draws added 9 windows between them, and seed 11 none.

::

    ..#..###.#..........
    ...#.####...........
    ..########..........
    ..#..#####..........
    ..########..........
    ..########..........
    ##########..........
    .#########.########.
    .###################
    .#...#############..
    ##..##############..
    ##..###########.##..
    .#...##.#######..#..
    #...###.#######..#..

Not checked: DRC over the 56 windows outside the notch that no draw was seen to cover, among them the west column of
the corner region and the strips beside the SRAMs. The window files stay in the clone's build folder and are not
committed; the markers in each draw's list are of the rules that the check accepts.
