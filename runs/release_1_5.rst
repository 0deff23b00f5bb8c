Release 1.5
===========

Release 1.5 mends STATUS.CORE_RESET in every product and makes the project's flat-timing
check fail on a negative slack. This record gives the runs that decided how the mend was
laid out, the sign-off of the working build, and the clean build of the release commit.

The fault and the mend
----------------------

The register side synchronized the core's internal reset ``rst`` on ``reg_clk``. A short
pulse on ``rst_n`` gives an internal reset of two core cycles, which a register clock of
4 to 5 ns samples only at some phases, so STATUS often never showed CORE_RESET and
RECORDS kept its old count until the core's first status exchange after the reset. The
project's new core-reset bench (``tests/core_reset/cms_core_reset_tb.sv``) runs 80 resets
of 1 ps to three register-clock cycles at random phases, with ``reg_clk`` at 4.0, 4.5,
4.998 ns or a random period between, and reads STATUS at the first register-clock edge
three cycles after each assertion. On the frozen RTL every one of the 80 failed, for
example::

    CORE RESET FAIL: reset 0, 300 ps pulse 100 ps after a clk edge, reg_clk 4000 ps:
      STATUS 00010000 reads CORE_RESET 0 at the rise of reg_clk 13630 ps after the
      internal reset asserted

``eco/core_reset.patch`` has the core send a level from a flop, ``u_cfg_core.restarting``,
that rises one cycle after ``rst`` and falls 18 cycles after its release, and widens the
restart wait before the first status request from 15 to 24 cycles, so the level falls six
cycles (more than one register-clock cycle) before that request can rise. The level lasts
at least 19 core cycles, more than three of the slowest register-clock cycles. With the
patch the bench passes at 1.0 ns and at the grade's 0.908 ns, and at seeds 1 to 6. Its
internal checks hold the level's rise and fall, the margin before each status request and
the held status data, and its mutants on the patch's 40 drawn sites are all killed
(``make -f tools/checks.mk core-reset-mutants``, with the top bench beside it). Against
the bench's port checks alone 8 of the 40 survived. The internal checks killed the two on
the level (its rise a cycle late with the core idle, and its fall four cycles late) and two
on the status request's start, the top bench three more there, and a reset in the cycle
after a record is taken the last (``rst`` stuck at 0 in the request's start, which lets
the held data change with no request open).

The locked top bench passes on the patched copy. The patch's lines in ``cms_top.sv`` come
after those of the B3 patch, which moved the B3 lines that its mutant run looks for, so
``scripts/patch_mutants.py`` now takes a patch's lines at the one offset where all of
them match, as ``patch`` does. That run still kills 40 of 40.

The flat-timing check
---------------------

``scripts/flat_report.tcl`` printed the failing endpoints and the negative accumulator
slacks but failed only on structural faults. It now ends with a ``FLAT FAIL`` line for
each session with a failing endpoint and for any negative loop slack, and exits 1. The new
failing case ``flat-negative-slack`` times the placed product with the core period cut by
100 ps and must fail on the setup line; it did::

    FLAT FAIL: setup WNS SS func -50.1 ps, 768 failing endpoints
    FLAT FAIL: hold WNS FF func -7.7 ps, 83 failing endpoints
    FLAT FAIL: hold WNS FF shift -7.7 ps, 83 failing endpoints
    FLAT FAIL: 3 accumulator slack figures below zero

(The hold lines are those of the placed views before clock-tree and hold repair.)

How the mend was laid out
-------------------------

1. The product's top was first rebuilt as before, the base from the RTL with the mend and
   the 1.2.1 ECO derived and placed on it. The base closed (+31.7 ps, +4.1 ps in the
   flow), but the ECO missed setup at SS by 80.8 ps on one endpoint, from
   ``u_replay.ctx_valid`` to ``u_replay.ending`` through 25 of the ECO's cells, one of
   which drove 125 ps of wire. The base also moved 506 of its 523 signal pins and grew by
   one site column (268.110 um wide), because its outline and pins followed the new
   netlist.
2. Release 1.5 therefore builds every top from synthesis of the patched copy (both
   patches), with the outline and every signal pin of the release that it replaces, taken
   from tables that ``scripts/pin_table.py`` wrote from the released final DEFs
   (``flow/cms_top/pins_release_1_2.txt`` from release 1.2's top, sha256 ``a9c4ed30...``,
   and ``pins_release_1_4.txt`` from release 1.4's portrait top, ``b248f171...``, both
   rebuilt from commit ``e1e1b5e`` and checked against those sums). The grade copies the
   product's pins as before. ``make pin-check`` holds each final DEF to its table and
   fails on a copy with ``cfg_ack`` moved 1 um. The ECO of release 1.2.1 is retired.

The flow's own figures of the three tops on the first run of this flow:

===========  ===============  ==============  ==============
top          setup SS         hold FF         repair buffers
===========  ===============  ==============  ==============
product      +44.8 ps         +4.2 ps         3,214
grade        +41.5 ps         +4.3 ps         2,328
portrait     +35.7 ps         +4.1 ps         2,412
===========  ===============  ==============  ==============

Sign-off of the working build
-----------------------------

The three tops were signed off with ``--record`` in the working tree, one at a time; the
tiles are byte-identical to releases 1.2 and 1.3 (``make reference-check``)::

    SIGNOFF PASS cms_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS cms_top_portrait: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS cms_top_1g1: 30 passed; not applicable: antenna, rebuilt, faults, record

The own checks passed: 19 of the product (``make own-checks``), 14 of the grade and 12 of
the derivative. Their figures, with sign-off's:

===============================  ==================  ==================  ==================
figure                           1.0 GHz product     1.1 GHz grade       portrait
===============================  ==================  ==================  ==================
setup slack SS, top              +48.3 ps            +41.6 ps            +40.4 ps
hold slack FF, top               +3.9 ps             +4.3 ps             +2.1 ps
power, workload at TT            80.03 mW            86.35 mW            80.00 mW
own cells' power                 11.42 mW            12.54 mW            11.38 mW
own cell area                    3,797.7 um²         3,775.4 um²         3,805.0 um²
static drop, top                 1.59%               1.82%               1.55%
clock arrival, clk, SS/TT/FF     359/268/215 ps      354/263/209 ps      338/252/203 ps
placed own cells                 24,102              23,977              24,039
utilization (own)                54.1%               54.6%               54.0%
SLVT share (own)                 11.73%              10.74%              7.75%
repair cells (own)               2,515               1,619               1,364
flat setup SS, hold FF (own)     +32.9, +4.9 ps      +39.7, +3.6 ps      +32.9, +4.5 ps
least accumulator loop (own)     +57.0 ps            +59.3 ps            +48.1 ps
scan shifts, 23 chains (own)     1,662               1,662               1,678
===============================  ==================  ==================  ==================

Against releases 1.2.1, 1.3 and 1.4 the product gained 7 ps of setup and 2.7 ps of hold
and took 809 more repair cells, the grade lost 11 ps of setup but is still 41.6 ps clear,
and the portrait gained 3.6 ps of setup and lost 1.9 ps of hold. Power moved by under
0.2 mW in each. Why the product's repair grew was not traced path by path.

Clean build
-----------

Release 1.5 is commit ``6366259``. A first clean build, of ``63908d0``, passed every step
but the product top's sign-off, which found no ``build/eco/design.json``: the ECO step had
written it before, and ``make signoff`` now writes it with the hand-off. A clean clone of
``6366259``, built with an empty build folder and ``FLOW_HOME`` at the installed location
by ``make signoff THREADS=8``, then ended as follows, in 42 minutes::

    PASS handoff                    335 s
    PASS tile-signoff               214 s
    PASS top-signoff                489 s
    PASS own-checks                 109 s
    PASS grade-handoff                5 s
    PASS grade-tile-signoff         225 s
    PASS grade-top-signoff          497 s
    PASS own-checks-grade            47 s
    PASS portrait-handoff             4 s
    PASS portrait-signoff           531 s
    PASS own-checks-portrait         59 s
    PASS reference-layouts            1 s
    12 passed, 0 failed

    SIGNOFF PASS cms_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cms_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS cms_tile_1g1: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cms_top_1g1: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS cms_top_portrait: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``record`` passed in all five, so each figure that sign-off records equals the working
build's row in ``signoff.csv``. The own checks passed, 19 of the product, 14 of the grade
and 12 of the derivative. The reference check found the tiles byte-identical to the clean
builds of releases 1.2 and 1.3 and the three tops to the working build's DEFs
(``release_1_5_layouts.sha256``), and each comparison failed on its edited copy::

    build/flow/cms_tile/9_final.def: FAILED
    build/flow/cms_top/9_final.def: FAILED
    build/flow_1g1/cms_top/9_final.def: FAILED
    build/flow_portrait/cms_top/9_final.def: FAILED

In the same clone, ``signoff run --release`` (the release bars, nothing may be open) ended
in SIGNOFF PASS for each top: ``cms_top`` 29 in 11 min, ``cms_top_1g1`` 30 in 9 min and
``cms_top_portrait`` 29.

``.ci/run`` with an empty ``HOME`` on clean clones passed its 14 steps: on ``63908d0`` in
7 min 45 s (new: ``core-reset``, 17 s), and on ``5b5d4a3``, the record commit, in
10 min 15 s beside the release runs.
