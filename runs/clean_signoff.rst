Sign-off from a clean checkout
==============================

Shared banks and the new top outline
------------------------------------

``make signoff`` was run in a fresh clone of commit ``423dc8a`` with an empty build
folder. It rebuilt both levels to GDS and the hand-off views, ran the whole sign-off
of the tile and then of the top, and then the project's own checks, in 27.5 minutes::

    PASS handoff                    191 s
    PASS tile-signoff               273 s
    PASS top-signoff               1089 s
    PASS own-checks                  97 s
    4 passed, 0 failed

    SIGNOFF PASS cms_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cms_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The ``record`` check of each level passed against ``runs/signoff.csv``, renewed by the
runs of ``closure_signoff.rst`` (13 figures of the tile, 16 of the top). ``lock``
had nothing to compare in the clone's location and is not applicable there. The
final DEFs of both levels are the same byte for byte as those of the working build
folder, and the flat timing report and the accumulator table equal the committed
ones. All twelve own checks passed.

First landing
-------------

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
