Release 1.3: the 1.1 GHz grade
==============================

Release 1.3 is the macro at a core period of 0.909 ns, a drop-in for release 1.2.1:
the same outline and pins, release 1.2.1's function (the frozen RTL with
``eco/b3_illegal_size.patch``, synthesized from the patched copy as a base of its own)
and every other requirement as it stands. ``make GRADE=1g1`` builds it in
``build/flow_1g1``; ``signoff/cms_tile_1g1.toml`` and ``signoff/cms_top_1g1.toml`` sign it
off. The 1.0 GHz product, release 1.2's base and the 1.2.1 ECO, is rebuilt unchanged by
the same ``make signoff``.

The gap at the grade's period
-----------------------------

Release 1.2's routed layouts were timed at the grade's period by ``make path-classes
PERIOD=908``, with the flow's own extraction, which reads 4 to 6 ps worse than sign-off
(see Agreement with sign-off below). Worst setup slack at SS by class, with the
endpoints below zero; hold at FF and scan shift do not move with the period:

=================================  =============  =============  ============================
class                              1.0 ns         0.908 ns       worst path at 0.908 ns
=================================  =============  =============  ============================
tile: products                     +32.9 ps       -59.1 ps, 81   ``mask_square`` to a product
tile: lane sums                    +58.1 ps       -33.9 ps, 5    product to lane sum
tile: adds into the accumulators   +60.7 ps       -31.3 ps, 9    lane sum to accumulator
tile: mask generator               +104.7 ps      +12.7 ps       block size to mask index
top: slot                          +36.9 ps       -55.1 ps, 69   lane to the m·d² sum
top: unmasked sums                 +45.4 ps       -46.6 ps, 9    feed to lane
top: select                        +55.8 ps       -36.2 ps, 38   phase to weighted square
top: replay spine and stubs        +56.4 ps       -35.6 ps, 12   pixel to replay bus
top: accumulator loops             +58.8 ps       -33.2 ps, 11   r1² sum, bit 0 to bit 32
top: SRAM writes                   +127.7 ps      +35.7 ps       read bank to write enable
top: result port                   +140.7 ps      +48.7 ps       held record to ``res_valid``
top: load port                     +168.7 ps      +76.7 ps       ``ld_valid`` to a clock gate
top: SRAM reads, crossings         over +200 ps   over +100 ps
hold, worst of either level, FF    +4.2 ps        +4.2 ps        spare flop chain, replay
=================================  =============  =============  ============================

Flat timing of release 1.2.1's hand-off views at 0.908 ns (``tools/flat.mk`` with
``CORE_PERIOD=908``) misses setup by 59.1 ps at 918 endpoints (TNS -27.6 ns), inside the
tiles on the product paths. Three of the 54 accumulator loops miss: the top slot's m·d²
sum by 47.9 ps, the unmasked r1·d sum by 36.8 ps and the unmasked r1² sum by 33.2 ps; the
tiles' loops keep at least +13.6 ps. Hold at FF is +2.3 ps on a load port input, and
scan shift keeps +6.52 ns of setup, as at 1.0 GHz; at 0.909 ns every register-to-register
figure reads 1 ps better. The SS
``func`` session stopped at its last step, the check that alike tile instances time
alike, on a fault of the router's timer after it had listed the 918 endpoints
(``tools/README.rst``); the figures above come from the lines that it had written before,
and the other three sessions ran through.

The plan by class
-----------------

Every class that misses is a register-to-register path of a multiplier or an adder.
None is a port, a crossing or an SRAM path, and none needs a cycle that the RTL does not
give, so no RTL change was needed and the tile latency, the pass of 512 cycles and every
cycle goal stand. The causes are logic depth at a period that synthesis had not aimed
for, and cells sized and thresholded for 1.0 ns. The grade therefore:

* synthesizes at 0.908 ns, so that the multipliers and adders are mapped for that
  period (the tile's cell area rises 3.0%, 1,251.1 to 1,288.9 um², and the top's own
  1.0%, 2,827.0 to 2,854.1 um² for the patched RTL);
* lets the layout's repair size cells and take SLVT where a class needs it, with the
  flops left LVT by the dont-use list, since no class needed faster flops;
* widens the tile by nine sites within its die ceiling and keeps its height;
* extracts the routed levels as sign-off does, so that the ECO round repairs only what
  sign-off sees.

The accumulator loops are self-loops, which no clock skew can help, and no path borrows
skew. The clock trees, placement densities and margins are the product's.

Agreement with sign-off (review item H3)
----------------------------------------

The flow read the routed tile 6.1 ps and the top 4.1 ps worse at SS than sign-off in
release 1.2 (+32.9 against +39.0 ps, +36.9 against +41.0 ps). Sign-off's SPEF of the same
DEF, read into the flow's own timer, gave +38.95 and +40.92 ps, within 0.1 ps of sign-off
on the worst five paths of each level, so the timers agree and the parasitics differ. The
router's extraction, with the platform's rules, gives about 8% more capacitance a net
(11% more in all on the tile) and 2% less resistance than OpenRCX. On the tile's worst
path the cell delays took 6.25 ps of the 7.84, the launch and capture clocks the rest;
uncertainty, derates, reconvergence pessimism, setup times, input drivers and the
Liberty files were the same on both sides. No option of the router's extraction closed
the gap without being tuned to it.

The grade's ECO round and final stage extract with OpenRCX (``flow/common/extract.tcl``,
``signoff_extraction`` in the grade's settings). On the grade's layouts the flow and
sign-off now agree: tile +37.4 against +37.5 ps setup and +8.7 against +8.7 ps hold,
top +52.7 against +52.7 ps setup. The 1.0 GHz product keeps the router's extraction, so
that its layouts stay as released.

Attempts
--------

Each attempt was judged at placement and global route and routed only when those were
met. Setup slack at SS in ps; the flow's final figure is after extraction. Placement read
the tile between 9 ps worse and 15 ps better than its final figure and the top between
25 ps worse and 34 ps better; global route read both levels 5 to 15 ps worse. Global
route is the steadier stage to compare ideas at, and only ideas that differ by more than
that spread.

=====  ==============================  ==========  =======  =======  =======  ==========  ========
run    change                          level       placed   global   flow,    sign-off    verdict
                                                                     final
=====  ==============================  ==========  =======  =======  =======  ==========  ========
A      0.909 ns, tile width from       tile        n/a      n/a      n/a      n/a         rejected
       synthesis, 766 sites
B      0.909 ns, 756 sites             tile        +45.5    +23.2    +30.5    +34.5       PASS but
                                                                                          record
B      0.909 ns, outline and pins of   top         +65.9    +26.3    +31.6    +37.0, hold FAIL
       release 1.2                                                            +4.2
C      0.908 ns, sign-off extraction   tile        +30.5    +26.4    +39.3    +39.3       PASS 27
C      0.908 ns                        top         +55.6    +53.4    +64.0    +64.1       PASS 30
D      C with no accumulator at a      tile        +39.2    +25.6    +37.4    +37.5       PASS 27
       chain's end
D      C on D's tile                   top         +27.7    +37.9    +52.7    +52.7       PASS 30
=====  ==============================  ==========  =======  =======  =======  ==========  ========

A: the floorplan takes the width from the synthesized area, 766 sites, a die of
2,658.7 um² over the grade's 2,625 um². Rejected at the floorplan; the grade fixes the
width at the 756 sites that the ceiling allows, where the placed tile fills 58.0 to 59.0%.

B: the first run to sign-off. Both levels met timing (tile +34.5 ps, top +37.0 ps setup,
+4.2 ps hold), the top's outline and pins passed ``[frozen]``, but the top's bench and
gate-level simulation failed every run: "core port output changed 0.099 ns away from a
clk rising edge". The locked testbench steps each half period in whole picoseconds
(``#(period_ns / 2)`` at 1 ps precision), so at 0.909 ns its clock ran at 0.910 ns and
drifted from the exact period that its edge check uses. At 0.908 ns the locked bench
passed all 16 runs (``signoff run --only bench`` on a 0.908 ns description), so the grade
is timed at 0.908 ns, 1 ps faster than asked (review item G1). The tile passed but for
``record``. The flow's tile figure (+30.5 ps) was again 4 ps behind sign-off's.

C: 0.908 ns with the sign-off extraction. Both levels passed sign-off, the flow's figures
equal to sign-off's. The own four-state reset check then failed on the tile's netlist:
one chain ended on an accumulator register, whose value stays unknown after reset until
a block's first beat (review item G3).

D: the stitch moves accumulator registers off a chain's end in the grade's tile. The
placed tile came out 24 um² larger than in C (59.0% against 58.0%), as the repair after
the new stitch went another way; the routed figures are those of the release.

Result
------

Sign-off of attempt D, layouts built from commit ``2e7dd6c`` with ``--record``
(``runs/signoff.csv``)::

    SIGNOFF PASS cms_tile_1g1: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cms_top_1g1: 30 passed; not applicable: antenna, rebuilt, faults, record

    cms_tile_1g1: period_ns=0.908 setup_slack_ns=0.037511 hold_slack_ns=0.008681 power_mw=5.1479
                  die_area_um2=2624.9 cell_area_um2=1480.6
    cms_top_1g1:  period_ns=0.908 setup_slack_ns=0.052801 hold_slack_ns=0.003666 power_mw=86.402
                  own_power_mw=12.601 cell_area_um2=3756.7 die_area_um2=56308

The own checks of the grade (``make GRADE=1g1 own-checks-grade``) passed, 12 of 12:
four-state reset of both netlists, scan shift through both tile chains (1,444 shifts)
and all 23 top chains (1,662 shifts) at 10 ns, SLVT 18.27% of the tile's 9,801 cells and
11.02% of the top's 23,837, the floorplan check (tile 41.904 x 62.640 um at 59.0%, top
release 1.2's outline at 54.5%), keep-out wires, repair cells 319 in the tile and
1,836 at the top, flat timing with the accumulator report, the spare check (43 groups and
913 cells at the top, 10 and 222 in the tile) and the illegal-size bench on the patched
RTL (the timed cases at 0).

Before and after, release 1.2 at 1.0 GHz against release 1.3 at 0.908 ns:

=================================  ===================  ===================
figure                             release 1.2 / 1.2.1  release 1.3
=================================  ===================  ===================
tile: setup, SS                    +39.0 ps             +37.5 ps
tile: hold, FF                     +9.6 ps              +8.7 ps
tile: power at TT                  4.638 mW             5.148 mW
tile: die                          2,594.4 um²          2,624.9 um²
tile: cell area, routed            1,451.4 um²          1,480.6 um²
tile: SLVT                         12.52%               18.27%
tile: repair cells                 297                  319
top: setup, SS                     +41.0 ps (1.2.1)     +52.8 ps
top: hold, FF                      +1.2 ps (1.2.1)      +3.7 ps
top: power at TT                   79.97 mW             86.40 mW
top: own cells' power              11.36 mW             12.60 mW
top: own cell area, routed         3,762.2 um²          3,756.7 um²
top: SLVT                          7.18%                11.02%
top: repair cells                  1,706                1,836
flat: setup, SS / hold, FF         +32.9 / +2.3 ps      +39.4 / +3.4 ps
54 loops, least setup              +44.1 ps             +59.3 ps
=================================  ===================  ===================

The worst class slacks of the grade (``make GRADE=1g1 path-classes``): tile products
+37.4 ps, lane sums +37.5 ps, adds into the accumulators +47.9 ps, mask generator
+82.9 ps; top slot +52.7 ps, accumulator loops +60.9 ps, select +61.3 ps, replay spine
+61.3 ps, unmasked sums +61.8 ps, load port +101.6 ps, result port +110.5 ps, SRAM
writes and reads and the crossings over +100 ps.

Worst paths
-----------

Sign-off's worst paths of the grade, in each mode:

* tile, setup at SS: +37.5 ps, ``g_slot[1].u_wedge_mask.mask_square[2]`` to
  ``g_slot[1].u_mask_sums.product_m2d2[0][30]``, a squared mask through the m²·d²
  multiplier; in shift mode +3.35 ns, ``rp_x[2]`` to ``in_x[2]``.
* tile, hold at FF: +8.7 ps, ``in_r1d[14]`` to ``decode_r1d[14]``, both modes.
* top, setup at SS: +52.8 ps, ``u_slot.lane_first`` to ``u_slot.u_acc_mrd.sum[38]``, the
  slot's load-or-add control into its m·r1·d accumulator; in shift mode +6.63 ns,
  ``scan_in[10]`` into a tile chain.
* top, hold at FF: +3.7 ps, ``ld_data[36]`` to ``u_load.head[36]``, a load port input,
  both modes.
* top, the tiles' minimum period: +36.3 ps at SS.

The pictures of the grade's routed levels, drawn from the final DEFs by
``scripts/picture.py``, are ``doc/images/cms_top_1g1.png`` and
``doc/images/cms_tile_1g1.png``.

Thresholds by class
-------------------

Cells on the setup paths within 100 ps of missing, in the grade's layouts (``make
GRADE=1g1 path-classes``), and their thresholds; every flop among them is LVT:

=================================  ======  ======  ======  ======
class                              cells   SLVT    LVT     RVT
=================================  ======  ======  ======  ======
tile: products                     736     42.8%   46.2%   11.0%
tile: adds into the accumulators   241     51.0%   48.5%   0.4%
tile: lane sums                    181     39.2%   56.9%   3.9%
tile: mask generator               56      30.4%   69.6%   0%
top: slot                          673     60.0%   33.0%   7.0%
top: select                        446     50.2%   43.0%   6.7%
top: accumulator loops             220     55.9%   40.5%   3.6%
top: unmasked sums                 213     73.2%   23.0%   3.8%
top: replay spine                  184     41.8%   48.4%   9.8%
=================================  ======  ======  ======  ======

Repair cells by class
---------------------

The own repair count rose from 297 to 319 in the tile and from 1,706 to 1,836 at the top.
By kind, the tile's stayed within a half of release 1.2's. At the top two grew by more
than half (``make repair-paths`` classes each cell by the worst setup path through it):

* Setup rebuffers, 187 to 369, while their inverting twins fell from 941 to 816, so that
  rebuffering as a whole grew 5%. The growth sits on the classes that missed most at
  0.908 ns: the slot's paths 101 to 186 cells, the unmasked sums 13 to 49 and the
  accumulator loops 4 to 28, where the repair split the fanout of the lane and product
  registers that feed the multiply-add.
* Hold cells on replay-spine paths, 39 to 120 (all hold cells 578 to 651), on the stub
  and junction registers. We read this as the setup repair of that class (41.8% SLVT on
  its near-critical cells) shortening paths that then fell under the hold margin at FF;
  it was not traced path by path.

What was not run or stays open
------------------------------

* The grade is signed off at 0.908 ns, not at 0.909 ns: the locked top bench can't run
  0.909 ns (G1). Every timing figure holds at 0.909 ns with 1 ps more.
* Flat timing of release 1.2.1's views at 0.908 ns did not finish its alike-instance
  check (a fault of the router's timer); the grade's own flat sessions ran through.
* The SRAM figures stay estimates (typical view, 5 mW each).
