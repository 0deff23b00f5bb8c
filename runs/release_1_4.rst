Release 1.4
===========

Release 1.4 is commit ``973c961``: the portrait derivative of ``portrait_1_4.rst``, with the
1.0 GHz product of release 1.2.1 and the 1.1 GHz grade of release 1.3 rebuilt unchanged.
Everything was built from one clean clone of the commit, with an empty build folder, by
these commands, run in a row from the clone's root::

    make signoff THREADS=8
    signoff run signoff/cms_top_portrait.toml --release --out build/signoff/release_cms_top_portrait

Verdicts
--------

``make signoff`` rebuilt release 1.2's tile and top, the 1.2.1 ECO, the grade's tile and top
and the derivative's top, with every hand-off view of all three, signed off all six, ran the
project's own checks of each, and compared the released layouts with the clean builds of
``8d3b15e`` and ``c59cb95``, in 123 minutes::

    PASS handoff                   1183 s
    PASS tile-signoff               408 s
    PASS top-signoff               1380 s
    PASS eco-signoff               1418 s
    PASS own-checks                 141 s
    PASS own-checks-eco              66 s
    PASS reference-layouts            9 s
    PASS grade-handoff               16 s
    PASS grade-tile-signoff         334 s
    PASS grade-top-signoff         1207 s
    PASS own-checks-grade            78 s
    PASS portrait-handoff            12 s
    PASS portrait-signoff          1027 s
    PASS own-checks-portrait        104 s
    14 passed, 0 failed

    SIGNOFF PASS cms_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cms_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS cms_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS cms_tile_1g1: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cms_top_1g1: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS cms_top_portrait: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``record`` passed in all six, so every recorded figure equals the one in ``signoff.csv``.
In the derivative, ``levels`` found release 1.2's tile signed off on the same GDS in the same
run. ``lock`` had no locked files beside the clone and is not applicable there; the working
checkout's ``signoff lock`` passed. The derivative's figures in the clean build::

    cms_top_portrait: period_ns=1 setup_slack_ns=0.036787 hold_slack_ns=0.004012 power_mw=79.848
                      own_power_mw=11.235 cell_area_um2=3776.2 die_area_um2=56523

The own checks passed: 16 of the base, 7 of the ECO, 12 of the grade and 10 of the
derivative (four-state reset of its routed netlist, scan shift through all 23 chains, SLVT
6.49%, the floorplan check with its load-pin case, keep-out wires with the negative case,
1,020 repair cells, flat timing with all 54 loops positive, the spare check against the
stored plan with its moved-group case, and the illegal-size bench on the patched RTL).

The release bars, in which nothing may be open, were then applied to the derivative's
layout in the same clone::

    SIGNOFF PASS cms_top_portrait: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The release run took 21 minutes. (A run of the release bars on the same layout in the
working checkout, where ``lock`` compares the locked files, passed 30 checks.)

Released layouts unchanged
--------------------------

``make reference-check`` passed in the clean build: release 1.2's tile and top are byte for
byte those of the clean build of ``8d3b15e`` (``release_1_2_layouts.sha256``), all three of
release 1.2 and 1.2.1 are equal with each net's pins sorted (``release_1_2_layouts.digest``),
and the grade's tile and top are byte for byte those of the clean build of ``c59cb95``
(``release_1_3_layouts.sha256``). The comparisons failed, as they must, on a copy of the
tile's DEF and on a copy of the grade's top DEF with the die width changed.

Identity with the working build
-------------------------------

The derivative's final DEF of the clean build is byte for byte that of attempt B in the
working tree (sha256 ``b248f171...``), on which ``portrait_1_4.rst`` records its figures, and
its flat report equals the working build's line for line.

CI
--

``.ci/run`` on a clean clone of ``973c961``, with an empty HOME, passed its 13 steps in about
13 minutes, among them the derivative's lock, design and bench checks (47 s) and its floorplan
stage with the floorplan check, the load-pin case and the early checks (81 s).
