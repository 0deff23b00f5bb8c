Release 1.0
===========

Release 1.0 is commit ``823ff45``. Everything that chip integration receives was
built from one clean checkout of it, with an empty build folder, by these commands,
run in a row from the clone's root::

    make signoff
    signoff run signoff/cms_tile.toml --release --out build/signoff/release_cms_tile
    signoff run signoff/cms_top.toml --release --out build/signoff/release_cms_top

Verdicts
--------

``make signoff`` rebuilt both levels to GDS and the hand-off views, signed off the
tile and then the top, and ran the project's own checks, in 30.9 minutes::

    PASS handoff                    232 s
    PASS tile-signoff               337 s
    PASS top-signoff               1183 s
    PASS own-checks                  99 s
    4 passed, 0 failed

    SIGNOFF PASS cms_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cms_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The release bars, in which nothing may be open, were then applied to the same
layouts::

    SIGNOFF PASS cms_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cms_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The tile's release run took 5.5 minutes and the top's 17.4 minutes. ``lock`` had no
locked limits to compare beside the clone and is not applicable there; the working
checkout's release run of the tile, where it could compare them, passed it too.

All twelve own checks passed: the four-state reset check on the RTL and both final
netlists, the scan shift through every chain of both netlists, the SLVT share of
both layouts, the floorplan check, the keep-out wire count and its bad copy, flat
timing with the accumulator report, and the negative cases of every own check.

Figures
-------

Every figure that the sign-off command recorded equals the one in
``runs/signoff.csv`` (its ``record`` check passed at both levels) and the README's
table of targets:

=============================  ===============  ===============
figure                         cms_tile         cms_top
=============================  ===============  ===============
setup slack, SS                +30.4 ps         +37.1 ps
hold slack, FF                 +6.3 ps          +6.2 ps
power, workload at TT          4.65 mW          81.1 mW
die area                       2,614.7 um²      57,976 um²
core area                      2,503.2 um²      57,452 um²
cells synthesized              8,564            19,204
own cell area, routed          1,457 um²        4,383 um²
bench figures                  latency 7        512, 32, 0
flat setup, hold               n/a              +27.5 ps, +6.0 ps
least accumulator loop         n/a              +48.3 ps
=============================  ===============  ===============

The flat figures are those of the hand-off's ``flat_accumulators.csv``, which names
commit ``823ff45`` in its first line and equals ``runs/flat_accumulators.csv`` row
for row.

What the clean run did differently
----------------------------------

The clean run built with the default of four threads for the layout and the
sign-off command's default cores, where the working build had used eight. The final
DEF, netlist and SPEF of both levels, the Liberty views and the SDC files are the
same byte for byte as those of the working build. The merged GDS files differ only
in the dates that each library and structure header carries: with those left out,
their records are the same. Nothing else differed.
