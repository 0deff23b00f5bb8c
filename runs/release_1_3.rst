Release 1.3
===========

Release 1.3 is commit ``c59cb95``: the 1.1 GHz grade of ``grade_1_3.rst``, and the
1.0 GHz product of release 1.2.1 rebuilt unchanged. Everything was built from one clean
clone of the commit, with an empty build folder, by these commands, run in a row from the
clone's root::

    make signoff THREADS=8
    signoff run signoff/cms_tile_1g1.toml --release --out build/signoff/release_cms_tile_1g1
    signoff run signoff/cms_top_1g1.toml --release --out build/signoff/release_cms_top_1g1

Verdicts
--------

``make signoff`` rebuilt release 1.2's tile and top, the 1.2.1 ECO and the grade's tile and
top, with every hand-off view of both grades, signed off all five, ran the project's own
checks of the base, the ECO and the grade, and compared release 1.2's and 1.2.1's layouts
with the clean build of ``8d3b15e``, in 99 minutes::

    PASS handoff                    880 s
    PASS tile-signoff               411 s
    PASS top-signoff               1260 s
    PASS eco-signoff               1417 s
    PASS own-checks                 168 s
    PASS own-checks-eco              59 s
    PASS reference-layouts            8 s
    PASS grade-handoff               16 s
    PASS grade-tile-signoff         365 s
    PASS grade-top-signoff         1284 s
    PASS own-checks-grade            93 s
    11 passed, 0 failed

    SIGNOFF PASS cms_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cms_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS cms_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS cms_tile_1g1: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cms_top_1g1: 30 passed; not applicable: lock, antenna, rebuilt, faults

``record`` passed in all five, so every recorded figure equals the one in
``signoff.csv``. In the grade's top, ``frozen`` found the outline and every pin equal to
those of release 1.2's top that the same run had built, and ``levels`` found the grade's
tile signed off on the same GDS. ``lock`` had no locked files beside the clone and is not
applicable there; the working checkout's ``signoff lock`` passed.

The grade's figures in the clean build::

    cms_tile_1g1: period_ns=0.908 setup_slack_ns=0.037511 hold_slack_ns=0.008681 power_mw=5.1479
                  die_area_um2=2624.9 cell_area_um2=1480.6
    cms_top_1g1:  period_ns=0.908 setup_slack_ns=0.052801 hold_slack_ns=0.003666 power_mw=86.402
                  own_power_mw=12.601 cell_area_um2=3756.7 die_area_um2=56308

The own checks passed: 16 of the base, 7 of the ECO, and 12 of the grade (four-state reset
of both netlists, scan shift through all 25 chains, SLVT 18.27% and 11.02%, the floorplan
with the tile at 59.0% and the top at 54.5%, keep-out wires, repair cells 319 and 1,836,
flat timing at 0.908 ns with all 54 loops positive, the spare check and the
illegal-size bench on the patched RTL).

The release bars, in which nothing may be open, were then applied to the grade's
layouts in the same clone::

    SIGNOFF PASS cms_tile_1g1: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cms_top_1g1: 30 passed; not applicable: lock, antenna, rebuilt, faults

The tile's release run took 5 minutes and the top's 20.

Release 1.2 and 1.2.1 unchanged
-------------------------------

``make reference-check`` passed in the clean build: the tile's and the top's final DEFs
are byte for byte those of the clean build of ``8d3b15e``
(``release_1_2_layouts.sha256``), and all three, the ECO's included, are equal with each
net's pins sorted (``release_1_2_layouts.digest``); the ECO's DEF differs from that build's
in the order of one net's pins, which its derivation sets anew in each run (review item
G2). Both comparisons failed, as they must, on a copy of the tile's DEF with its die
width changed. The 1.0 GHz flat report of this build equals ``flat_accumulators.csv``
line for line.

Identity with the working build
-------------------------------

The clean build's final DEFs and netlists of the grade's tile and top are byte for byte
those of the working build signed off with ``--record`` (``grade_1_3.rst``, layouts of
``2e7dd6c``); the SPEF files differ only in the date line of their header. The grade's
flat timing report of this build is kept as ``flat_accumulators_1g1.csv``, with its
summary in ``flat_timing_1g1.txt``.

CI on clean clones of ``2e7dd6c`` and ``e834c29`` (``.ci/run``, empty home folder) gave
11 passed, 0 failed, about 10 minutes; the later commits change records and documents
alone.
