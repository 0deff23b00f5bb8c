Release 1.4: the portrait derivative
====================================

Release 1.4 is a new base of ``cms_top`` at 1.0 GHz in a portrait outline, for a chip whose
encoder cores run from south to north: release 1.2.1's function (the frozen RTL with
``eco/b3_illegal_size.patch``, synthesized as a base of its own), eight copies of release
1.2's tile as built, and the product's clocks, corners, budgets and goals. ``make
DERIVATIVE=portrait`` builds it in ``build/flow_portrait`` and ``signoff/cms_top_portrait.toml``
signs it off. The floorplan, its derivation and its review are in the specification's section
Portrait derivative and in the design review's section Items of the portrait derivative.
The figures below come from the working tree with the settings of attempt B, which commit
``f7fd7e7`` holds and release commit ``973c961`` keeps, unless a line names another run. The
clean build of ``973c961`` reproduced attempt B's final DEF byte for byte
(``release_1_4.rst``).

The floorplan in brief
----------------------

The tiles stand in two columns of four facing one vertical replay spine, the west column
mirrored (pins east) and the east column as built (pins west), and the SRAM stacks stand east
of the tiles with their pin edges facing a channel. The keep-out, 40% across and 60% up the
derivative's own outline, falls in the spine beside tile row 2. Load, clock, reset and test
pins are on the south edge, result pins on the north edge over the spine, and register pins
on the west edge. The first floorplan of the working tree printed::

    Top outline 208.926 x 270.540 um (height over width 1.2949), 998 rows of 3849 sites, area counted 30073.4 um2
    Spine 64.638 um (west corridor 24.612, halo 34.000, east corridor 6.026), channel between tile rows 6.210 um, SRAM channel 25.852 um

The floorplan check on the placed top (``make DERIVATIVE=portrait check``) passes every item,
among them::

    PASS outline 208.926 x 270.540 um, height over width 1.295 (target 1.30)
    PASS utilization 54.0% (target 54%)
    PASS signal pins on their edges and layers (0 off: )
    PASS channel between rows 1 and 2 6.192 um (at most 10)
    PASS channel between rows 2 and 3 6.192 um (at most 10)
    PASS channel between rows 3 and 4 6.480 um (at most 10)
    PASS S1 corridors beside the halo 24.612 um west and 6.026 um east (at least 6.0)

and fails, as it must, with a load pin moved onto the west edge
(``tests/cases/floorplan_load_west.tcl``): ``FAIL signal pins on their edges and layers (1 off:
{ld_valid west M6})``.

Attempts
--------

Every attempt ran the whole flow from the floorplan, at 8 threads. The flow's figures are the
final stage's (SS setup, FF hold, with sign-off's extraction read by the router's timer).

===  ===============================  ============  ===========  ===========  =================================
Run  What changed                     SS setup, ps  FF hold, ps  Repair bufs  Outcome
===  ===============================  ============  ===========  ===========  =================================
T1   first floorplan (1,006 rows),    +51.9 placed  not timed    not counted  floorplan judged at placement:
     placement only, no spares, no                                            no class within 50 ps
     scan stitch
T2   998 rows, rows cut in the plain  +32.9         +4.4         2,073        0 routing violations; sign-off's
     channels, routed through the                                             slack and electrical PASS (+38.2,
     ECO round, no spares                                                     +3.9 ps); rejected: no spares
A    the amended spare plan (86       +49.7         +4.2         2,971        0 violations; sign-off passed
     groups), result pins from the                                            every check it reached (14, up to
     spine to the east edge                                                   crossings) and was stopped for B
B    stage regions on the SRAM        +29.1         +4.4         2,128        0 violations; release
     channel's edges, result pins
     over the spine only
===  ===============================  ============  ===========  ===========  =================================

T1 took the row count on the track pitch next above the ratio's (1,006 rows, 207.252 x
272.700 um, 1.3158), cut no rows in the channels between tiles, and the placer put a line of
replay cells in the east column's middle channel. From T2 on the floorplan takes the nearer of
the two row counts on the pitch (998 rows, 1.2949) and cuts the rows in those channels, so they
stay plain (wires only). A was set aside after the review (items PA2, PA3 and PB7):
its replay and residual stage regions missed the SRAM channel's edges by up to 1.7 um, and its
result pins were allowed over 163 um of the north edge, where an outlying pin would have been
191 um from the select. B restricts the result pins to the spine (the pin placer had put A's
within x 57.4 to 99.9 in any case) and sets the regions on the channel's edges. B's worst path
moved from the select to the top slot's products (+29.1 ps, ``u_slot.mask_m_squared[3]`` to
``u_slot.product_m2d2[22]``), a placement difference of the slot's multipliers beside the
gather root; every class keeps at least +29 ps (below).

B's global route left one gcell edge on M5 three tracks over the adjusted capacity, at the
source stack's pin edge between its two SRAMs (x 165.3, y 134.0), with free tracks left
unadjusted; detailed routing finished with no violation.

Offset of the earlier stages
----------------------------

``make DERIVATIVE=portrait path-classes STAGE=6_placed`` times the placed top on the placer's
estimate with ideal clocks, and ``STAGE=7_clock`` the top with its tree on global routes
(before the route stage's own repair). Worst setup slack at SS by class in B, in ps:

=====================  ==========  ================  =======  ===================  ==================
class                  placed      tree, global      routed   offset, placed       offset, global
                                   routes                     to routed            routes to routed
=====================  ==========  ================  =======  ===================  ==================
top slot               +57.8       +29.1             +29.1    -28.7                0.0
replay spine           +60.3       +27.4             +32.8    -27.5                +5.4
select                 +66.6       +31.8             +38.8    -27.8                +7.0
unmasked sums          +68.5       +41.6             +49.7    -18.8                +8.1
accumulator loops      +104.3      +49.3             +52.8    -51.5                +3.5
result port            +123.9      +117.0            +132.2   +8.3                 +15.2
=====================  ==========  ================  =======  ===================  ==================

The placed figures are 19 to 52 ps optimistic, because the clocks are still ideal there; with
the tree on global routes the stage is 0 to 8 ps pessimistic against the routed top on the
register paths. Hold at FF before the route stage's repair reads down to -14.8 ps on the load
port (47 ends), which that repair and the ECO round mend (+4.4 ps at the end).

Worst paths by class at the end
-------------------------------

``make DERIVATIVE=portrait path-classes`` on B's routed top, against release 1.2.1's routed top
(release 1.2's base with the 1.2.1 ECO, ``build/flow/cms_top_eco``), both with the flow's
extraction, in ps:

=====================  ================  ================  ================  ================
class                  setup SS, 1.2.1   setup SS, 1.4     hold FF, 1.2.1    hold FF, 1.4
=====================  ================  ================  ================  ================
top slot               +36.9             +29.1             +8.4              +9.5
replay spine           +40.7             +32.8             +4.2              +4.6
select                 +55.8             +38.8             +5.6              +7.8
unmasked sums          +45.4             +49.7             +7.7              +6.2
accumulator loops      +58.8             +52.8             +9.9              +7.6
SRAM writes            +84.3             +169.9            +4.3              +7.5
result port            +140.5            +132.2            +18.5             +10.6
load port              +167.4            +145.8            +4.0              +4.4
load stage             +171.5            +179.2            +8.7              +7.5
residual stage         +166.4            over +200         +4.9              +9.6
tile inputs            over +200         over +200         +30.0             +29.9
tile outputs           over +200         over +200         +12.8             +19.1
test ports             over +200         +195.0            +11.0             +5.4
=====================  ================  ================  ================  ================

No class misses. The spine's classes lose 8 to 17 ps of setup against the product, because each
stub now drives two tiles 64.6 um apart (27.5 um in the product) and the select and the slot
are spread up the spine's west corridor; the SRAM writes gain 86 ps, since the residual and
load stages sit in a channel three times as wide as the product's. Every path across the tile
pins keeps at least +197 ps of setup and +6.4 ps of hold at the top, +9.8 ps flat.

Flat timing of the hand-off views
---------------------------------

``make DERIVATIVE=portrait handoff`` and the own check ``flat-timing`` time the derivative's
hand-off views with release 1.2's tile views flat (``build/flat_portrait/report``)::

    Whole macro
                            func          shift
    setup WNS (SS)          29.1          6498.8
    hold WNS (FF)           4.6           4.6
    setup failing endpoints 0             0
    hold failing endpoints  0             0

All 54 accumulator loops are positive in ``build/handoff/portrait/flat_accumulators.csv``; the
least is the unmasked r1·d sum, +52.8 ps setup at SS, and the least hold is the slot's m·r1·d
sum, +29.9 ps at FF (release 1.2.1: +44.1 ps least setup).

Repair cells by class
---------------------

``make DERIVATIVE=portrait repair-buffers`` counts 1,020 setup and hold repair cells (limit
5,217; release 1.2.1's top 1,706). ``make DERIVATIVE=portrait repair-paths`` sorts them by the
class of the worst setup path through each. Classes that grew by more than half against
release 1.2's base:

================  ===========  ===========  ===============================================
class             1.2.1        1.4          what the paths show
================  ===========  ===========  ===============================================
setup, load port  0            36           ``ld_*`` pins on the south edge under the band,
                                            their registers in the SRAM channel 80 to 140 um
                                            north: the inputs' long wires are buffered
setup, test       15           31           ``scan_in`` and ``scan_out`` on the south edge
ports                                       under the spine, the tile chains up to 270 um
                                            north (``u_tile7`` to ``scan_out[14]``)
setup, load       13           23           the load stage's registers spread from the band
stage                                       south of the stacks into the channel (most within
                                            y 82 to 141), toward both source SRAMs
setup, residual   8            18           the same for the residual stage, over the
stage                                       channel to both residual SRAMs
hold, residual    6            14           eight more cells on paths that end at the
stage                                       residual stage's registers, whose sources (the
                                            source SRAMs' read pins and the load stage) now
                                            lie along the channel's 169 um
hold, unmasked    8            12           four more cells on register-to-register paths
                                            inside the unmasked sums, short paths that hold
                                            repair pads at FF
================  ===========  ===========  ===============================================

Every other class fell, most of all the replay spine's setup cells (549 to 232) and the tile
inputs' (152 to 51), because the stubs stand within a row of their tiles' pins, and the load
port's hold cells (285 to 131).

Spares
------

The spare stage drew the amended plan once and stored it (``reports/spares.csv``)::

    Spare cells: 1827 in 86 groups, 169.77 um2 (outline counts 170.00 um2)

``make DERIVATIVE=portrait spare-check-portrait`` holds the final DEF to that stored plan and
passes; its negative case moves the 21 cells of one group a row and fails with a ``FAULT
place:`` line for each. By region the plan holds 36 groups named after the residual stage, 36 after the replay
and 14 on the 25 um grid elsewhere. Within 40 um of either stage region stand 72 groups with
1,386 logic cells and 216 OAI22, 3.3 times release 1.2's 22 groups, about 420 logic cells and
66 OAI22 there. The routed top's own cells, less spares, taps and fill, take 3,606.5 um²,
and the spares' 169.77 um² are 4.71% of it (cap 5%); with the spares the own cell area is
3,776.2 um², as sign-off reports it (goal 4,000 um²). Against the placed own cells (3,351.8
um²) the share would be 5.06%; the cap is read on the routed area, the base of release 1.2's
2.3%.

Sign-off
--------

``signoff run signoff/cms_top_portrait.toml --record`` on B's layout, in the working tree
after the product's tile sign-off (which the check ``levels`` needs)::

    PASS  slack        42 of 42 items passed, 297 s
    PASS  power        4 of 4 items passed, 454 s
            note: each cms_tile counts with the 4.638 mW of its own run
    PASS  ir           2 of 2 items passed, 800 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... die_area_um2=56523 core_area_um2=44831 cell_area_um2=3776.2 wire_length_um=2.9097e+05
      power_mw=79.848 period_ns=1 setup_slack_ns=0.036787 hold_slack_ns=0.004012 ... own_power_mw=11.235
    SIGNOFF PASS cms_top_portrait: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The report gives a static drop of 1.55% (10.9 mV) for the top, with each tile at the 4.638 mW
of its own run, against the top's 2% (the tile's own is 0.19%), a port-register spread of
8.0 ps (limit 30 ps), a clock skew of 18.9 ps, 0 DRC violations on the sampled windows and
0 router violations. An earlier run of the same layout, made before the product's tile had
been signed off in that working tree, failed only ``levels`` (no run of the tile's own had
judged its GDS) and ``record`` (no row yet), and counted the tiles by their Liberty alone
(42.7 mW in all); the run above followed the tile's.

Release 1.2.1 against 1.4, by sign-off:

==============================  ====================  ====================  ==============
figure                          release 1.2.1         release 1.4           goal
==============================  ====================  ====================  ==============
outline                         268.056 x 210.060 um  208.926 x 270.540 um  1:1.3, 2%
die                             56,307.8 um²          56,522.8 um²          58,200 um²
setup at SS                     +41.0 ps              +36.8 ps              0
hold at FF                      +1.2 ps               +4.0 ps               0
power at TT                     79.97 mW              79.85 mW              81.04 mW
own cells' power                11.36 mW              11.23 mW              12.39 mW
own cell area                   3,762.2 um²           3,776.2 um²           4,000 um²
static drop, top                1.59%                 1.55%                 2%
==============================  ====================  ====================  ==============

The own check's figures: utilization 54.0% placed (release 1.2: 54.1%), SLVT 6.49% of the
top's cells (7.18%), repair cells 1,020 (1,706), flat timing +29.1 ps setup and +4.6 ps hold
(+32.9 and +2.3 ps), least accumulator loop +52.8 ps (+44.1 ps).

Own checks
----------

``make DERIVATIVE=portrait own-checks-portrait`` (10 steps) passed all 10 on B: reset in four
states on the routed netlist, scan shift through all 23 chains (1,678 shifts at 10 ns),
SLVT 6.49% of 23,758 cells (limit 25%), the floorplan check and its load-pin case, the
keep-out wire check and its negative case, the repair count, flat timing, the spare check
and its negative case, and the illegal-size bench on the patched RTL.

Picture
-------

``doc/images/cms_top_portrait.png`` is B's routed top without fill, drawn by
``scripts/picture.py`` from the final DEF: tiles blue, SRAMs green, the keep-out red.

Not checked here
----------------

Figures of the earlier stages and of T1, T2 and A come from runs of the working tree and were
not repeated from a clean clone; the clean clone's run is recorded in
``runs/release_1_4.rst``. DRC ran on sampled windows, as at every release. The SRAMs are black
boxes with 5 mW estimates.
