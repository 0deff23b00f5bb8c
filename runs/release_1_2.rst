Releases 1.2 and 1.2.1
======================

Both releases are built by commit ``8d3b15e``. Release 1.2 is its base: both levels
with spare cells, the RTL (frozen at ``4b97e1f``), benches and limits of release 1.1.
Release 1.2.1 is that base with the ECO of ``eco.rst`` on the routed top, and its
hand-off views are the tile of release 1.2 and the top with the ECO. Everything that
chip integration receives was built from one clean clone of the commit, with an empty
build folder, by these commands, run in a row from the clone's root::

    make signoff THREADS=8
    signoff run signoff/cms_tile.toml --release --out build/signoff/release_cms_tile
    signoff run signoff/cms_top.toml --release --out build/signoff/release_cms_top
    signoff run signoff/cms_top_eco.toml --release --out build/signoff/release_cms_top_eco

Verdicts
--------

``make signoff`` rebuilt both levels, the patched RTL and its synthesis, the ECO and the
hand-off views, signed off the tile, the top and the ECO, and ran the project's own
checks of the base and of the ECO, in 54.4 minutes::

    PASS handoff                    576 s
    PASS tile-signoff               316 s
    PASS top-signoff               1081 s
    PASS eco-signoff               1045 s
    PASS own-checks                 167 s
    PASS own-checks-eco              79 s
    6 passed, 0 failed

    SIGNOFF PASS cms_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cms_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS cms_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The handoff step ran beside a CI run of the same commit on another clone, which slowed
it. ``record`` passed in all three runs, so every recorded figure equals the one in
``runs/signoff.csv``, and ``frozen`` found the ECO's pins, outline and clock tree
unchanged from the base's final layout. ``lock`` had no locked files beside the clone
and is not applicable there; the working checkout's runs passed it.

The release bars, in which nothing may be open, were then applied to the same
layouts::

    SIGNOFF PASS cms_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cms_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS cms_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The tile's release run took 6.0 minutes, the top's 20.1 and the ECO's 20.7.

All sixteen own checks of the base passed (four-state reset of the RTL and both
netlists, scan shift through every chain, SLVT share, floorplan, keep-out wires and
their bad copy, repair cells and their bad copy, flat timing with the accumulator
report, the negative cases, the spare check and its bad copy, the illegal-size bench
on the frozen RTL and its negative run), and all seven of the ECO (the illegal-size
bench on the patched copy, the mutants on the patched lines and their negative runs,
the spare check of the ECO's layout, the four-state reset and the scan shift of its
netlist, its SLVT share and its keep-out wires).

The same commit passed CI: ``.ci/run`` on a clean clone, with an empty home folder,
gave 10 passed, 0 failed in 9.0 minutes.

Identity with the working build
-------------------------------

The clean build's final DEF and netlist of each level and of the ECO, the ECO's SPEF and
its list of edits are byte for byte those of the working build that was signed off with
``--record`` (``eco.rst``). The figures of the README and of ``eco.rst`` therefore hold
for the release. The flat timing of the hand-off views (``runs/flat_timing.txt``,
``runs/flat_accumulators.csv``, headed by the commit) comes from this clean build.

Later commits change records, documents, the tool notes and the comments of the
illegal-size bench, whose vectors and verdicts stay the same.
