Release 1.6: DRC draws
======================

The sign-off's DRC runs the kit's deck on 50 of the 1.6 die's 247 windows (its report: ``the deck ran on 50 of the die's
247 windows; --seed draws others``), and ``--seed`` draws others. Release 1.6 is a new layout on every layer, so every
window holds new wires. Besides the default draw of the record and release runs (area-record, area-signoff), eight seeded
draws ran on the same layout in the working tree's build (the layout of ``a831b32``, byte-identical to the release
run's), each with ``signoff run signoff/rxeq_1100_area.toml --only drc --seed N -j 4 --out build/so16-drc-N``, two at a
time beside the sign-offs and rebuilds of that afternoon. Every draw gave ``PASS  drc  3 of 3 items passed`` (18 to 28
minutes each on the loaded machine).

The dies of 1.0 to 1.5 have 280 windows, a grid of 20 x 14; the 1.6 die has 247. ``grade/drc_cover.py``, which places
window files on the 20 x 14 grid, put six window files of the 1.6 draws on windows it had already placed.
``python3 area/drc_cover.py LAYOUT_DEF DRC_FOLDER...`` takes the grid from the die instead, as whole windows of at most
10 um on each side (19 x 13 for 1.6, 20 x 14 for the 197.64 x 131.76 um die), and stops unless each draw's report names
that many windows and as many window files as it drew; given the 1.5 layout's DEF with a 1.6 draw it stops (``the report
names 247 windows, the grid of 20 x 14 has 280``). On 19 x 13 no window file of the nine draws fell on a window already
placed in its draw. Each file is placed by the middle of its small shapes, as before:

===============================  =======  ==============  ===============  =====================
Draw                             Result   Window files    Windows placed   Covered so far (247)
===============================  =======  ==============  ===============  =====================
default draw (release run)       PASS     50              48               48
seed 1                           PASS     50              50               82
seed 2                           PASS     50              50               101
seed 3                           PASS     50              50               110
seed 4                           PASS     50              50               116
seed 5                           PASS     50              50               126
seed 6                           PASS     50              49               131
seed 7                           PASS     50              49               137
seed 8                           PASS     50              47               139
===============================  =======  ==============  ===============  =====================

The record run's default draw placed the same windows as the release run's. The nine draws covered 139 of the 247
windows (# below, north up). The 60 windows wholly inside the notch (columns 10 to 19 of the top six lines) hold no
layout, and no file was placed there. Window files with too few small shapes to be placed (31 small shapes each, a window
over the notch or an SRAM) are not counted, so some windows over the SRAMs may have been drawn and not counted. The last
four draws added 23 windows between them, and seed 8 two.

::

    ..##.###...........
    ..#######..........
    ..#..####..........
    ..#..####..........
    #########..........
    #########..........
    #########..#####.#.
    ###################
    ##...#########.##..
    ###.#####.####.##..
    ###..########...#..
    ###..#########..#..
    ##...#########.##..

Not checked: DRC over the 48 windows outside the notch that no draw was seen to cover, most of them over the SRAMs (the
snapshot banks at the north edge, the kernel store and the histogram banks at the south edge). The window files stay in the build folder and are not committed; the markers in each draw's list are
of the rules that the check accepts.
