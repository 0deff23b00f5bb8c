Release 1.1
===========

Release 1.1 is commit ``8490093``: the RTL (frozen at ``4b97e1f``), benches and limits
of release 1.0, laid out by the flow of ``recovery.rst``. Everything that chip
integration receives was built from one clean clone of it, with an empty build
folder, by these commands, run in a row from the clone's root::

    make signoff THREADS=8
    signoff run signoff/cms_tile.toml --release --out build/signoff/release_cms_tile
    signoff run signoff/cms_top.toml --release --out build/signoff/release_cms_top

Verdicts
--------

``make signoff`` rebuilt both levels to GDS and the hand-off views, signed off the
tile and then the top, and ran the project's own checks, in 31.7 minutes::

    PASS handoff                    251 s
    PASS tile-signoff               354 s
    PASS top-signoff               1176 s
    PASS own-checks                 120 s
    4 passed, 0 failed

    SIGNOFF PASS cms_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cms_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The release bars, in which nothing may be open, were then applied to the same
layouts::

    SIGNOFF PASS cms_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cms_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The tile's release run took 6.5 minutes and the top's 19.6 minutes. ``lock`` had no
locked limits to compare beside the clone and is not applicable there; the working
checkout's runs, where it could compare them, passed it (``recovery.rst``).

All fourteen own checks passed: the four-state reset check on the RTL and both final
netlists, the scan shift through every chain of both netlists, the SLVT share of both
layouts, the floorplan check, the keep-out wire count and its bad copy, the count of
repair cells and its bad copy, flat timing with the accumulator report, and the
negative cases of every own check.

The same commit passed CI: ``.ci/run`` on a clean clone, with an empty home folder,
gave 8 passed, 0 failed in 9.5 minutes.

Figures
-------

Every figure that the sign-off command recorded equals the one in
``runs/signoff.csv`` (its ``record`` check passed at both levels) and the README's
tables:

=============================  ===============  ===============
figure                         cms_tile         cms_top
=============================  ===============  ===============
setup slack, SS                +35.9 ps         +38.3 ps
hold slack, FF                 +8.3 ps          +4.3 ps
power, workload at TT          4.605 mW         79.36 mW
own cells' power               n/a              11.02 mW
die area                       2,567.4 um²      55,740.1 um²
core area                      2,456.6 um²      55,227.1 um²
cells synthesized              8,521            18,574
own cell area, routed          1,426.7 um²      3,629.4 um²
repair cells (own check)       232              1,614
bench figures                  latency 7        512, 32, 0
flat setup, hold               n/a              +28.8 ps, +4.2 ps
least accumulator loop         n/a              +51.9 ps
=============================  ===============  ===============

The flat figures are those of the hand-off's ``flat_accumulators.csv``, which names
commit ``8490093`` in its first line and equals ``runs/flat_accumulators.csv`` row for
row.

What the clean run did differently
----------------------------------

Nothing that reaches a view. The clean run built with eight layout threads, as the
working build had. The final DEF, netlist and SPEF of both levels, the Liberty and LEF
views and the SDC files are the same byte for byte as those of the working build from
which ``recovery.rst`` took its figures. The merged GDS files differ only in the dates
that each library and structure header carries: with those left out, their records
are the same.
