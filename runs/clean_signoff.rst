Sign-off from a clean checkout
==============================

``make signoff`` was run in a fresh clone of commit ``ccdb59b`` with an empty build
folder. It rebuilt both levels to GDS and the hand-off views, ran the whole sign-off
of the tile and then of the top, and then the project's own checks::

    PASS handoff                    253 s
    SIGNOFF PASS cms_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS own-checks                  90 s
    4 passed, 0 failed

The ``record`` check of each level passed against ``runs/signoff.csv`` (15 figures of
the tile, 17 of the top), and every figure equals the one of the earlier runs in the
working build folder, which had been built with eight threads instead of four:

==============  ===========  ===========  ===========  ==========  ===========
level           setup SS     hold FF      drop         power       utilization
==============  ===========  ===========  ===========  ==========  ===========
cms_tile        +30.4 ps     +6.3 ps      0.24%        4.65 mW     58.9%
cms_top         +51.7 ps     +5.6 ps      1.59%        79.9 mW     56.4%
==============  ===========  ===========  ===========  ==========  ===========

The own checks were the four-state reset check on the RTL and on both final netlists,
the scan shift through every chain of both final netlists, the SLVT share of both
routed layouts, the floorplan check, the count of signal wires below M6 inside the
keep-out and its bad copy, flat timing of the macro with its accumulator report, and
the negative cases of every own check. Twelve passed and none failed.
