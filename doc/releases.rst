====================
Melfort-CMS releases
====================

The compound mask search unit is released as a hard macro in ASAP7, a top level
``cms_top`` with four SRAMs and eight copies of the scoring tile ``cms_tile``, in two
speed grades with the same outline, pins and function, and as a portrait derivative of the
top. Each release is built from one clean clone of its commit with ``make signoff`` and an
empty build folder, and its record in ``runs/`` names that build. A later change keeps to these rules:

* The RTL stays frozen at ``4b97e1f``. An RTL change is a patch in ``eco/``, which
  make applies to a copy (``make eco-rtl``). Release 1.2.1 laid its patch out as an ECO
  on the routed top, with a sign-off configuration of its own. From release 1.5 on
  every top is built from synthesis of the patched copy and keeps the outline and the
  signal pins of the release that it replaces, so that it drops into its place.
* The limits in ``signoff/*.limits.toml`` and the locked benches and vectors stay
  unchanged. A bench fault is listed in ``tb/pending``, not mended.
* A release keeps its flow. Each release builds from its own commit with
  ``make signoff`` from an empty build folder, and ``make reference-check`` holds the
  layouts that a later commit still builds to the clean build of their release commit:
  the tiles of releases 1.2 and 1.3 (``runs/release_1_2_layouts.sha256``,
  ``runs/release_1_3_layouts.sha256``) and the tops of release 1.5
  (``runs/release_1_5_layouts.sha256``).
* A flow change that a speed grade or a derivative needs is a setting of its own
  (``flow/grade_1g1.mk`` and ``flow/LEVEL/grade_1g1.tcl``, ``flow/portrait.mk`` and
  ``flow/cms_top/portrait*.tcl``). With none set every setting keeps the product's value.


Release 1.5, core reset in STATUS
=================================

Release 1.5 is commit ``6366259``. It mends two faults in every product and changes no
specification target.

* STATUS.CORE_RESET missed many core resets of two or three core cycles, because the
  register side synchronized the core's internal reset itself, and RECORDS then kept
  its old count until the core's first status exchange after the reset. The core now
  sends a reset level from a flop that lasts until 18 core cycles after the release,
  six cycles before its first status request (interface specification, section Core
  reset alone, and specification, section Crossings). The mend is
  ``eco/core_reset.patch``, applied after the B3 patch to the copy of the frozen RTL.
  The project's core-reset bench (``tb/README.rst``) fails on every one of its 80
  resets on the frozen RTL and passes on the patched copy at both grades' periods.
* The project's flat-timing check failed only on structural faults. It now fails on a
  failing endpoint in any flat session or a negative accumulator loop, and its new
  failing case cuts the core period by 100 ps.

Every top is built from synthesis of the patched copy, around the unchanged tiles of
releases 1.2 and 1.3, and keeps the outline and the signal pins of the release that it
replaces (``flow/cms_top/pins_release_1_2.txt`` for the product and the grade,
``pins_release_1_4.txt`` for the portrait derivative), so each is a drop-in for it. The
1.0 GHz product's top therefore carries no ECO, and the placement ECO of release 1.2.1
is retired. Its scripts stay in the tree, outside the build and CI, and run at commit
``e1e1b5e``. It is built with ``make signoff`` at the release commit from an empty
build folder, and the clean build ended in SIGNOFF PASS for all five sign-off runs with
every own check passing (``runs/release_1_5.rst``). The figures are in the README's
table. The tops against releases 1.2.1, 1.3 and 1.4:

=============================  ==================  ==================  ==================
figure                         1.0 GHz, 1.2.1      1.1 GHz, 1.3        portrait, 1.4
                               to 1.5              to 1.5              to 1.5
=============================  ==================  ==================  ==================
setup slack, SS                +41.0, +48.3 ps     +52.8, +41.6 ps     +36.8, +40.4 ps
hold slack, FF                 +1.2, +3.9 ps       +3.7, +4.3 ps       +4.0, +2.1 ps
power, workload at TT          79.97, 80.03 mW     86.40, 86.35 mW     79.85, 80.00 mW
own cells' power               11.36, 11.42 mW     12.60, 12.54 mW     11.23, 11.38 mW
own cell area, routed          3,762.2, 3,797.7    3,756.7, 3,775.4    3,776.2, 3,805.0
                               um²                 um²                 um²
SLVT share, top (own check)    7.18%, 11.73%       11.02%, 10.74%      6.49%, 7.75%
repair cells, top (own check)  1,706, 2,515        1,836, 1,619        1,020, 1,364
static drop, top               1.59%, 1.59%        1.76%, 1.82%        1.55%, 1.55%
flat setup, hold               +32.9, +2.3 ps to   +39.4, +3.4 ps to   +29.1, +4.6 ps to
                               +32.9, +4.9 ps      +39.7, +3.6 ps      +32.9, +4.5 ps
least accumulator loop         +44.1, +57.0 ps     +59.3, +59.3 ps     +52.8, +48.1 ps
=============================  ==================  ==================  ==================

The 1.0 GHz product's top has 2,515 repair cells against release 1.2.1's 1,706 and SLVT
on 11.73% of its cells against 7.18%, both well inside their goals (5,217 and 25%).
Release 1.2.1's figures were those of release 1.2's base with the ECO's 358 cells, whose
synthesis had not seen the fix. The new top is a new synthesis of the fixed logic, and
its repair is the flow's answer to that netlist. It was not traced path by path.


Release 1.4.1, platform setting and version notes
=================================================

Release 1.4.1 is commit ``3cabd1a``, a maintenance release of the repository and its documents for the
hand-off. No layout moves, and releases 1.2.1, 1.3 and 1.4 stay as released.

* The ASAP7 platform is found from one setting. ``flow/platform.mk`` takes it from
  ``$FLOW_HOME/platforms/asap7`` (``/opt/orfs/flow`` where ``FLOW_HOME`` is unset), and
  every script and include that reads the kit takes it from there, the layout and
  synthesis scripts through the environment variable ``PLATFORM_DIR``. A build whose
  platform is missing stops before its first step with a message that names the folder.
* The interface specification (section Version) and the integration notes (section
  Identification) state which releases handle a block of an illegal size which way, what
  a driver sees in each, and that the chip's own identification must tell them apart. The
  specification's section Next base says how a next base carries a version that a
  metal-only ECO can change and how its benches take the expected version from the build.
* ``make reference-check`` also holds the portrait derivative's final DEF to the clean
  build of ``973c961`` (``runs/release_1_4_layouts.sha256``), and its negative fails on an
  edited copy of that DEF.

A clean clone of commit ``3cabd1a``, built with ``make signoff`` from an empty folder, ended
in SIGNOFF PASS for all six sign-off runs (record passed in each, so no recorded figure moved),
with every own check passing, and the reference check held releases 1.2, 1.2.1, 1.3 and 1.4 to
the clean builds of their commits. With ``FLOW_HOME`` at an empty folder the build stopped
before its first step and named the folder, and with ``FLOW_HOME`` at a folder that reaches
the platform through a symbolic link the CI flow's placed tile equalled the default build's
byte for byte (``runs/release_1_4_1.rst``). It is built with::

    git checkout 3cabd1a
    make signoff


Release 1.4, portrait derivative
================================

Release 1.4 is commit ``973c961``, a portrait derivative of the top at 1.0 GHz for a chip
whose encoder cores run from south to north: an outline 1.3 times as high as it is wide (208.926 x 270.540 um,
1:1.295), load pins on the south edge, result pins on the north edge and register pins on
the west edge, with release 1.2.1's function and eight copies of release 1.2's tile as
built (``runs/portrait_1_4.rst``, specification section Portrait derivative). It is a new
base of ``cms_top``: its floorplan stands the tiles in two columns of four facing one
replay spine that holds the keep-out, with the SRAM stacks east of them, and it carries
the amended spare plan, 86 groups with 72 of them within 40 um of the replay and residual
stages. ``make DERIVATIVE=portrait`` builds it in ``build/flow_portrait`` around the
product's tile, after the tile has matched release 1.2's checksum, and
``signoff/cms_top_portrait.toml`` signs it off.

On its layout sign-off passes (29 checks) with +36.8 ps of setup at SS and +4.0 ps of hold
at FF, 79.85 mW at TT (11.23 mW for the top's own cells), a static drop of 1.55% and
3,776.2 um² of own cells, and every own check passes: flat timing +29.1 ps and +4.6 ps,
all 54 accumulator loops positive (least +52.8 ps), 1,020 repair cells, SLVT 6.49%. The
new outline cost 215 um² of die (56,522.8 against 56,307.8 um²) and 8 to 17 ps of setup
on the spine's classes, where each stub now drives two tiles 64.6 um apart; it saved 686
repair cells and 0.12 mW. The derivative departs from the requirements' top outline and
pin edges by its definition; the product and the grade keep them.

It is built with ``make signoff`` at the release commit, which also rebuilds release
1.2's base, the 1.2.1 ECO and the 1.3 grade and holds their final DEFs to the clean
builds of ``8d3b15e`` and ``c59cb95``. ``make handoff`` writes the derivative's top views
under ``build/handoff/portrait``; its tiles are release 1.2's, in
``build/handoff/cms_tile``. A clean clone of the commit, built from an empty folder, ended
in SIGNOFF PASS for all six sign-off runs with every own check passing and the released
layouts reproduced, and reproduced the derivative's layout byte for byte
(``runs/release_1_4.rst``). It is built with::

    git checkout 973c961
    make signoff

Open for release 1.4: the review's notes that no check was added for (PB5, the M4 phase
of macro origins; PB6, the count of register, clock, reset and scan wires to the band;
PB9, a stub register driving both tiles) rest on sign-off's routing, DRC and electrical
checks; the derivative's stubs are not bound to regions; the replay stage region is the
box of the first placement's replay registers, and only its free rows take spares.


Release 1.3, the 1.1 GHz grade
==============================

Release 1.3 is commit ``c59cb95``, the 1.1 GHz grade of the macro for encoder cores on a
0.909 ns clock (``runs/grade_1_3.rst``). It is a drop-in for release 1.2.1, with the same
outline and pins, which sign-off's ``[frozen]`` check holds against release 1.2's top.
It has release 1.2.1's function, built from synthesis as a base of its own with
``make GRADE=1g1``, and is signed off by ``signoff/cms_tile_1g1.toml`` and
``signoff/cms_top_1g1.toml``. It is timed and signed off at 0.908 ns, 1 ps faster than
asked, because the locked top testbench can run its clock without drift only at a whole
number of picoseconds a half period. The grade's tile is 41.904 x 62.640 um (die
2,625 um2), 0.486 um wider than the product's, in the same top outline.

It is built with::

    git checkout c59cb95
    make signoff

The same ``make signoff`` rebuilds release 1.2's base and the 1.2.1 ECO and holds their
final DEFs to a clean build of ``8d3b15e`` (``make reference-check``), so the 1.0 GHz
product is unchanged. A clean clone of the commit, built from an empty folder, ended in
SIGNOFF PASS for the tile, the top and the ECO of the 1.0 GHz product and for the
grade's tile and top, with every own check passing and release 1.2's layouts
reproduced. The release bars passed for the grade at both levels
(``runs/release_1_3.rst``). ``make handoff`` writes the grade's views, the same files as
the product's, under ``build/handoff/1g1``, where the top is the grade's own with no
ECO. ``make GRADE=1g1 TARGET`` runs any layout target for the grade in
``build/flow_1g1``.

The grade against its targets is given below. Sign-off's figures come from the runs
with ``--record`` on the layouts built from commit ``2e7dd6c`` (``runs/grade_1_3.rst``,
``runs/signoff.csv``), which the clean build of release commit ``c59cb95`` reproduced
byte for byte (``runs/release_1_3.rst``). Repair cells, SLVT, the floorplan, flat timing
and the spares are the project's own checks (``make GRADE=1g1 own-checks-grade``) on the
same layouts, and ``runs/flat_accumulators_1g1.csv`` is the grade's accumulator report,
with its summary in ``runs/flat_timing_1g1.txt``.

=====================================  ======================  =====================
target                                 limit                   release 1.3
=====================================  ======================  =====================
sign-off, tile and top                 SIGNOFF PASS            PASS 27, PASS 30
period, both levels                    <= 0.909 ns             0.908 ns
tile: setup SS, hold FF                >= 0                    +37.5 ps, +8.7 ps
top: setup SS, hold FF                 >= 0                    +52.8 ps, +3.7 ps
flat: setup SS, hold FF, both modes    >= 0                    +39.4 ps, +3.4 ps
54 accumulator loops, least            >= 0                    +59.3 ps
top: outline and pins                  release 1.2's           equal (``[frozen]``)
top: placed utilization                54% within one point    54.5%
tile: outline, placed utilization      height 62.640 um, 58%   41.904 x 62.640 um,
                                       within one point        59.0%
tile: die area                         <= 2,625 um2            2,624.9 um2
top: own cell area, routed             <= 3,950 um2            3,756.7 um2
SLVT share, tile and top               <= 25%                  18.27%, 11.02%
power at TT: top, own cells, tile      89.3, 13.1, 5.35 mW     86.40 mW, 12.60 mW, 5.148 mW
static drop, top and tile              2%, 1%                  1.76%, 0.19%
repair cells, top and tile             <= 5,217, <= 450        1,836, 319
tile latency, pass, 8x8, mixed         7, 512, 32, 0 cycles    7, 512, 32, 0
illegal-size bench, timed cases        0 cycles                0
scan shift, every chain, 10 ns         passes                  25 chains pass
spares                                 release 1.2's plan      43 and 10 groups held
=====================================  ======================  =====================

The static drop and the power count 5 mW for each SRAM, an estimate, because the SRAM
has a typical view only. ``doc/images/cms_top_1g1.png`` and
``doc/images/cms_tile_1g1.png`` show the grade's routed levels.

Closed in this release:

* The 1.1 GHz grade at both levels, signed off with its own configurations, in release
  1.2's outline and pins, with release 1.2.1's function and release 1.2's spare plan.
* Review item H3. The flow's gap to sign-off was its extraction (8% more capacitance a
  net). The grade's flow extracts as sign-off does and agrees with it within 0.1 ps.
* The 1.0 GHz product rebuilt by the same commit and held to release 1.2's DEFs.

``make path-classes`` (``PERIOD=908`` for the product's layouts at the grade's period)
and ``make repair-paths`` report slack, thresholds and repair cells by path class.


Release 1.2.1
=============

Release 1.2.1 is commit ``8d3b15e``. It is release 1.2 with review item B3 fixed as an
ECO on the routed top (``runs/eco.rst``). The ECO is ``eco/b3_illegal_size.patch`` on a
copy of the frozen RTL, a scripted stage on release 1.2's routed database and a sign-off
configuration of its own, ``signoff/cms_top_eco.toml``. The fix does not close in the
spares and metal alone, since three attempts missed setup by 1.5 to 2.1 ns, so it
places 358 new cells beside the logic that it changes and keeps the pins, the outline
and the clock tree. The tile is untouched.

It is built with::

    git checkout 8d3b15e
    make signoff

A clean clone of the commit, built from an empty folder, ended in SIGNOFF PASS for the
tile, the top and the ECO with every own check passing, and the release bars passed for
all three (``runs/release_1_2.rst``). ``make handoff`` writes release 1.2.1's hand-off
views under ``build/handoff``, the top's from the ECO, and ``make eco-rtl``,
``make synth-eco``, ``make eco-patch`` and ``make eco`` are the ECO's steps
(``doc/integration.rst``, section Spare cells and ECOs). As built, the tile is
41.418 x 62.640 um (die 2,594 um2) and the top 268.056 x 210.060 um (die 56,308 um2).

Both levels and the ECO pass the whole sign-off at the specification's targets. The
base's figures come from the sign-off runs with ``--record`` on the layouts built from
commit ``006eb4f`` (``runs/eco.rst``), the ECO's from its run on the ECO built from
commit ``b85bbd7``. The recorded figures are in ``runs/signoff.csv``.

================================  ====================  =====================  =======================
target                            limit                 measured               run
================================  ====================  =====================  =======================
tile: sign-off                    SIGNOFF PASS          SIGNOFF PASS, 27       release 1.2
tile: setup slack, SS, 1.0 GHz    >= 0                  +39.0 ps               release 1.2
tile: hold slack, FF              >= 0                  +9.6 ps                release 1.2
tile: latency, last beat to sums  <= 7 cycles           7 cycles               release 1.2 (bench)
tile: outline                     1.5:1 at 58%          1.512:1 at 58.5%       own floorplan check
tile: die area                    <= 2,660 um2          2,594.4 um2            release 1.2
tile: SLVT share                  <= 25%                12.52%                 own Vt count
tile: cells                       <= 50,000             8,521 synthesized      release 1.2
top: sign-off, base               SIGNOFF PASS          SIGNOFF PASS, 29       release 1.2
top: sign-off, ECO                SIGNOFF PASS          SIGNOFF PASS, 30       release 1.2.1
top: setup slack, SS, 1.0 GHz     >= 0                  +41.0, ECO +41.0 ps    both
top: hold slack, FF               >= 0                  +1.6, ECO +1.2 ps      both
top: port-register spread         <= 30 ps              9 ps                   release 1.2.1
top: static drop                  <= 2%                 1.59% (estimate)       release 1.2.1
top: pass rate, 32x32             <= 512 cycles         512 cycles             bench
top: back-to-back 8x8             32 cycles a pass      32 cycles              bench
top: mixed sizes, lost cycles     0                     0                      bench
top: outline                      1.3:1 at 54%          1.276:1 at 54.1%       own floorplan check
top: die area                     <= 58,200 um2         56,307.8 um2           release 1.2
top: keep-out                     no cells, no M1-M5    0 cells, 0 wires       own checks
top: SLVT share                   <= 25%                7.18%                  own Vt count
top: cells of its own             <= 38,000             18,574 synthesized     release 1.2
macro: flat setup, hold           >= 0                  +32.9 ps, +2.3 ps      flat_timing.txt
macro: 54 accumulator loops       >= 0                  +44.1 ps at least      flat_accumulators.csv
================================  ====================  =====================  =======================

The static drop of the top counts 5 mW for each SRAM, an estimate, because the SRAM
has a typical view only. The flat figures come from the project's own flat timing of
both routed netlists with each level's parasitics (``runs/flat_timing.txt``), and
``runs/flat_accumulators.csv`` is the deliverable report of the worst slack on every
accumulator feedback path in each tile instance and at the top.

Releases 1.2 and 1.2.1 also have targets of their own (``runs/eco.rst``). Repair cells
and the spare check are the project's own checks (``make repair-buffers``,
``make spare-check``), and the other rows are goals in ``signoff/NAME.toml`` that
sign-off judges:

=====================================  ==============  =============  =============  ==============
target                                 goal            release 1.1    release 1.2    release 1.2.1
=====================================  ==============  =============  =============  ==============
top: power, workload at TT             < 81.05 mW      79.36 mW       79.96 mW       79.97 mW
top: own cells' power                  < 12.4 mW       11.02 mW       11.35 mW       11.36 mW
top: own cell area, routed             <= 3,900 um2    3,629.4 um2    3,734.5 um2    3,762.2 um2
top: setup and hold repair cells       <= 5,217        1,614          1,706          1,706
tile: power, workload at TT            <= 4.65 mW      4.605 mW       4.638 mW       4.638 mW
tile: setup and hold repair cells      <= 301          232            297            297
spares: top, tile                      about 2%        none           2.3%, 1.3%     2.3%, 1.3%
B3 cases a, b, c, lost cycles          0               36, 36, 36     36, 36, 36     0, 0, 0
ECO: cells added                       0 (metal only)  n/a            n/a            358 (open)
ECO: nets routed again                 recorded        n/a            n/a            675
=====================================  ==============  =============  =============  ==============

``make repair-buffers`` counts each level's repair cells by interface and stage
(``build/flow/LEVEL/reports/repair_buffers.rpt``) and holds them to these targets, and
``make spare-check`` holds each level's spares to the plan. ``doc/images/cms_top_eco.png``
marks the spare cells and the ECO's cells and nets.

Closed in this release:

* Review item B3, measured (36 lost cycles in each case on the frozen RTL) and fixed by
  the ECO (0 in each case), with the locked benches passing unchanged on the patched
  copy.
* The ECO flow, which derives the patch from the patched synthesis, maps it, places it
  on spares or new cells, routes the touched nets and signs the result off with
  ``[frozen]`` against the base.


Release 1.2
===========

Release 1.2 adds spare cells to the base layers of both levels, with the RTL (frozen at
``4b97e1f``), benches and limits of release 1.1 (``runs/eco.rst``, specification section
Spare cells). Its layouts are built by commit ``8d3b15e``, whose ``make signoff`` signs
off the base and the ECO of release 1.2.1, so release 1.2 is built as release 1.2.1 is.
Its figures are the rows and columns marked release 1.2 in the tables of release 1.2.1.

Closed in this release: the spare cells in the base layers of both levels, placed and
held as the specification plans them, and checked against the plan on every final
layout.


Release 1.1
===========

Release 1.1 is commit ``8490093``, the RTL (frozen at ``4b97e1f``), benches and limits of
release 1.0, laid out by the flow of ``runs/recovery.rst``. It stays as released and
builds and signs off with its own flow from a fresh clone checked out at its commit,
with an empty build folder::

    git checkout 8490093
    make signoff

The clean build ended in SIGNOFF PASS at both levels with every own check passing, and
the release bars passed (``runs/release_1_1.rst``). The top's outline is 268.110 x
207.900 um and the tile's 40.986 x 62.640 um. The figures of that build:

=============================  ===============  ===============
figure                         cms_tile         cms_top
=============================  ===============  ===============
sign-off                       PASS, 27         PASS, 29
setup slack, SS                +35.9 ps         +38.3 ps
hold slack, FF                 +8.3 ps          +4.3 ps
power, workload at TT          4.605 mW         79.36 mW
own cells' power               n/a              11.02 mW
die area                       2,567.4 um2      55,740.1 um2
own cell area, routed          1,426.7 um2      3,629.4 um2
repair cells (own check)       232              1,614
flat setup, hold               n/a              +28.8 ps, +4.2 ps
least accumulator loop         n/a              +51.9 ps
=============================  ===============  ===============


Release 1.0
===========

Release 1.0 is commit ``823ff45``. It stays as released and builds and signs off with
its own flow from a fresh clone checked out at its commit, with an empty build folder::

    git checkout 823ff45
    make signoff

The clean build ended in SIGNOFF PASS at both levels with every own check passing, and
the release bars passed (``runs/release_1_0.rst``). The top's outline is 273.186 x
212.220 um (``runs/top_outline.rst``). The figures of that build:

=============================  ===============  ===============
figure                         cms_tile         cms_top
=============================  ===============  ===============
sign-off                       PASS, 27         PASS, 29
setup slack, SS                +30.4 ps         +37.1 ps
hold slack, FF                 +6.3 ps          +6.2 ps
power, workload at TT          4.65 mW          81.1 mW
die area                       2,614.7 um2      57,976 um2
own cell area, routed          1,457 um2        4,383 um2
flat setup, hold               n/a              +27.5 ps, +6.0 ps
least accumulator loop         n/a              +48.3 ps
=============================  ===============  ===============


Open items
==========

These are closed: the specification, the model and its tests, the RTL of both levels,
both testbenches (every run passes, mutants and coverage above their bars), the
constraints of both modes, the flow from synthesis to routed, filled layouts, merged GDS
and hand-off views, a whole sign-off run of each level and of the ECO that ends in
SIGNOFF PASS, and the project's own checks (four-state reset, scan shift through all 25
chains, SLVT share, floorplan and keep-out, repair-buffer count, spare cells, signal pins
against the release replaced, flat timing with its accumulator report, the illegal-size
bench, the core-reset bench and the mutants on the lines of both patches). These are open:

* The 1.1 GHz grade is signed off at 0.908 ns, not at 0.909 ns, because the locked top
  testbench steps its half period in whole picoseconds and fails its own edge check at
  0.909 ns (review item G1). The figures hold at 0.909 ns with 1 ps more.
* The core-reset bench reads STATUS every three register-clock cycles after its first
  read, so an early rise of CORE_RESET and the exact cycle of its fall are not checked
  at the ports. Its internal checks hold the reset level's rise, its fall 18 cycles after
  the release and the six cycles before the first status request, on the RTL only. It
  does not test records held with ``res_ready`` low at the reset, nor a register-port
  reset. No gate-level or timing-annotated run of it was made; the layouts carry the mend
  by sign-off's equivalence with the patched copy.
* The locked top bench fails two of its twelve runs with ``clk`` at twice or ten times
  its period (``reset_timing``, and ``core_reset`` at ten times), because it gives its
  reset pulse widths in ns (``runs/illegal_runs.rst``). The other runs pass.
* No length of a single illegal block that never costs a replay cycle is derived from the
  design. Blocks of one or two beats cost nothing in the project's runs, and from three
  beats on a block can cost 32 cycles or more behind earlier illegal blocks
  (``runs/illegal_runs.rst``).
* The first STATUS read after a register-port reset, and ERRORS across either reset, are
  described from reading the RTL, not from a run.
* Flat timing of release 1.2.1's views at the grade's period did not finish its check
  that alike tile instances time alike, on a fault of the router's timer after 918
  failing endpoints (``tools/README.rst``). Its slacks were written before the fault.
* The grade's tile fills 59.0% of its core when placed, the top of its one-point band,
  and placement moved it by 24 um2 between near-identical runs.
* The grade's hold cells on replay-spine paths rose from 39 to 120. The cause given in
  the run record is a reading, not traced path by path.
* The platform's files are not part of the stages' content stamps, so pointing
  ``FLOW_HOME`` at another copy of the kit does not rerun stages already built in a build
  folder. Each release is built from an empty folder.
* The retired 1.2.1 ECO's derivation orders a rewired net's loads differently in each
  run, so its DEF was reproduced with each net's pins sorted, not byte for byte (G2).
* The fix is not metal-only. Mapped onto the spares' cells it is about 350 cells, a
  third of them OAI22, and the spares within reach of the replay and residual stages
  hold about 420 logic cells and 66 OAI22. The three attempts in metal alone missed
  setup by 1.5 to 2.1 ns on paths through up to 13 spares 50 to 140 um apart. Release
  1.2.1 placed new cells instead. A plan with about three times the spares near those
  stages is the amendment for a next base. The portrait derivative carries it (86
  groups), but no ECO has been laid on it, so its reach for a metal-only fix is
  untested, and the product's and the grade's tops of release 1.5 keep release 1.2's
  plan. The ECO machinery is retired with release 1.2.1 and runs at commit ``e1e1b5e``
  only.
* The ID register reads version 0x01 in every release, so software can't tell releases
  1.0 to 1.2 from 1.2.1 to 1.5, which handle a block of an illegal size otherwise and
  differ only in time, nor releases before 1.5 from 1.5, whose STATUS shows every core
  reset (interface specification, section Version). The chip's own identification must
  tell them apart. A version that a metal-only ECO can change, from
  one tie cell a bit, and benches that take the expected version from the build are
  specified for a next base (specification, section Next base) and not built.
* The derivation copies the patched synthesis's logic, about 215 gates, where a hand
  patch over the same nets is 50 to 60. A smaller derivation would also help the
  metal-only target.
* Runs of illegal blocks still cost the replay 42 cycles for two one-beat blocks and 92
  for ten, more for longer blocks, and a single illegal block of three beats or more can
  delay the next pass (specification, section Sharing a bank).
* On the patched lines, 40 of 40 drawn mutants are killed, but a sweep of all 465 left
  four that are not proved harmless (``runs/eco.rst``, section The fix).
* The tile holds no spare flop. Two cost 70 uW of clock power against 45 uW of
  headroom, so a register in a tile ECO needs a placement ECO.
* The tile's repair cells (297) and power (4.638 mW) sit close to their goals (301 and
  4.65 mW), and the repair count moved by about 40 cells between near-identical
  layouts.
* The tops' hold slack at FF is small: +3.9 ps in the 1.0 GHz product, +4.3 ps in the
  1.1 GHz grade and +2.1 ps in the portrait derivative of release 1.5.
* The load port's inputs still take about 150 hold cells, and most of the top's setup
  cells see over 100 ps of slack after routing (``runs/recovery.rst``).
* The specification's stubs were to sit in their spines. The placer puts them nearer
  the junctions, and the specification describes the placer's choice.
* Drawn mutants survive inside the bars (``tb/README.rst``).
* Verilator with the platform's SEQ cell models runs the two register-reset runs of
  the top bench wrong. The simulator and the sign-off command's own models run them as
  specified (``tb/README.rst``).
* The DRC deck runs on a sample of the top's windows, as the command draws them, and
  the SRAMs are black boxes in DRC and LVS. SRAM power and drop are estimates.
* The tile's equivalence check rests 292 of 4,603 compare points on 20,000 random
  cycles, and the product top's rtl check in release 1.5 227 of 16,883.
* A review of the fix's text, from the requirements and the changed specification
  alone, found six faults in the text, one of them serious (how a block with no scores
  moves ``release_last``). The design already followed the safe reading, four are now
  stated in the specification, and two (rows E4 and E5 of the design review) still
  read two ways.
