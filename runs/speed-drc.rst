Release 1.8: DRC draws
======================

The sign-off's DRC runs the kit's deck on 50 of the die's 247 windows, and ``--seed`` draws others. Release 1.8 is a new
layout on every layer in the 1.7 die. Besides the default draw of the record and release runs (speed-record,
speed-signoff), eight seeded draws ran on the record's layout in the working tree's build (byte-identical to the
release run's), each with ``signoff run signoff/rxeq_1200.toml --only drc --seed N -j 4 --out build/so18-drc-N``, two at
a time beside the release run, CI and the rebuild of the earlier releases. Every draw gave ``PASS  drc  3 of 3 items
passed`` (28 to 40 minutes each on the loaded machine).

``python3 area/drc_cover.py build/speed/src/build/rxeq/spare/final.def FOLDER...`` places each draw's window files on
the die's 19 x 13 grid by the middle of their small shapes:

===============================  =======  ==============  ===============  =====================
Draw                             Result   Window files    Windows placed   Covered so far (247)
===============================  =======  ==============  ===============  =====================
default draw (release run)       PASS     50              48               48
default draw (record run)        PASS     50              48               48
seed 1                           PASS     50              50               80
seed 2                           PASS     50              50               96
seed 3                           PASS     50              50               105
seed 4                           PASS     50              50               114
seed 5                           PASS     50              50               122
seed 6                           PASS     50              49               127
seed 7                           PASS     50              49               134
seed 8                           PASS     50              47               137
===============================  =======  ==============  ===============  =====================

The ten draws covered 137 of the 247 windows (# below, north up), as on 1.7's layout. The 60 windows wholly inside the
notch hold no layout; of the others, 50 were not seen drawn, most of them over the SRAMs, where window files have too
few small shapes to be placed and are not counted.

::

    ..##.###...........
    ..#.#####..........
    ..#..####..........
    ..#..####..........
    ..#######..........
    #########..........
    #########..#######.
    ###################
    ##...#########.###.
    ###.###############
    ###..########..####
    ###..######........
    ##...######.#......

Not checked: DRC over the 50 windows outside the notch that no draw was seen to cover. The window files stay in the
build folder and are not committed.
