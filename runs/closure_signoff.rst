Sign-off after shared banks and the new top outline
===================================================

Both levels were signed off again on layouts built from committed files: the tile
from commit ``2b8a67a`` (its inputs unchanged since) and the top from commit
``8b26958``, with the RTL frozen at ``4b97e1f``. The top was built twice from that
commit, in a scratch folder and in the build folder, and the two final DEFs are the
same byte for byte. Each run was ``signoff run signoff/LEVEL.toml -j 8 --record``,
which renewed ``runs/signoff.csv``.

Runs
----

The first top run failed one check::

    FAIL  levels       0 of 1 items passed, 0 s
            fail cms_tile: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL cms_top (not signed off): 28 passed; failed: levels

Building the top's hand-off had merged the tile's GDS again, and no run of the
tile's own had judged that file. Without the tile's passing run the top also counted
no power for the tiles (43.9 mW in all, a drop of 1.43%). The tile was then signed
off on that GDS, and the top run again, as ``make signoff`` orders them::

    SIGNOFF PASS cms_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cms_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile run took 7.4 minutes and the top run 26.4 minutes with eight cores.

Figures
-------

=============================  ===============  ===============
figure                         cms_tile         cms_top
=============================  ===============  ===============
setup slack, SS                +30.4 ps         +37.1 ps
hold slack, FF                 +6.3 ps          +6.2 ps
static drop (VDD, VSS)         0.24%            1.60%, 1.55%
power, workload at TT          4.65 mW          81.1 mW
die area                       2,614.7 um²      57,976 um²
core area                      2,503.2 um²      57,453 um²
cells synthesized              8,564            19,204
own cell area, routed          1,457 um²        4,383 um²
port-register spread, SS       n/a              11 ps
clock slew, TT                 n/a              31.7 ps
bench figures                  latency 7        512, 32, 0
=============================  ===============  ===============

The top's bench figures are ``bench_pass_cycles``, ``bench_pass_cycles_8x8`` and
``bench_mixed_lost_cycles``. The ``goals`` check judged the last against 0 and the
die area against the ceiling of 58,200 um². The top's drop counts the tiles at their
own measured power and 5 mW for each SRAM, an estimate, and the worst point lies in
``u_tile3``. The DRC deck ran on 124 of the top's 616 windows, as the command draws
them, and the SRAMs are black boxes taken as their LEF pins.

Four drawn mutants survived at the top and two in the tile, inside the bars
(``shared_banks.rst`` and ``tb/README.rst``).

Own checks
----------

``make own-checks`` on the same layouts passed all twelve steps in 2.2 minutes: the
four-state reset check on the RTL and both final netlists, the scan shift through
every chain, the SLVT share (tile 13.65% of 9,581 cells, top 2.75% of 30,680), the
floorplan check (top placed at 53.8%), the keep-out wire count and its bad copy,
flat timing with the accumulator report, and the negative cases. Flat timing gave
+27.5 ps setup at SS and +6.0 ps hold at FF for the whole macro, and all 54
accumulator loops positive, the least +48.3 ps setup on the top's unmasked r1*d sum
(``flat_timing.txt``, ``flat_accumulators.csv``, ``flat_comparison.txt``).
