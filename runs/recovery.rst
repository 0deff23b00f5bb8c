Release 1.1: area and power recovery
=====================================

Release 1.0 (commit ``823ff45``) met its limits with a third of the top's own cells
spent on repair buffers. This round found what made each class of them, fixed each at
its cause in the flow, and signed both levels off again. The RTL stays frozen at
``4b97e1f``, the limits and the benches are unchanged, and no sign-off constraint was
made easier.

How the buffers were counted
----------------------------

``scripts/repair_buffers.py`` reads a level's final DEF and the DEFs of the stages
before it. A repair cell is one whose name carries a prefix that the repair gives:
``rebuffer`` (setup repair), ``hold``, ``load_slew`` and ``max_length`` (slew, load and
long-wire repair), ``input`` and ``output`` (port buffers), ``remap`` (logic rebuilt by
setup repair). Each is walked up through other repair cells to the driver that
synthesis placed and down to the pins that read it, and the pair names its interface:
spine to the tiles, gather from the tiles, SRAM write and read ports, load and result
ports, register port, scan enable, scan chain ports, or inside the level. The stage is
the first stage DEF that holds the name (``4_place`` is global placement). ``make
repair-buffers`` writes ``build/flow/LEVEL/reports/repair_buffers.rpt`` and ``.csv`` and
holds the count of setup and hold repair cells (``rebuffer`` and ``hold``, buffers and
inverters alike) to release 1.1's targets; ``make repair-buffers-negative`` must see
that count fail on a copy of the tile in which other buffers carry hold names, one over
the limit.

The release 1.0 figures below come from the build folder of the clean checkout of
``823ff45`` that ``release_1_0.rst`` records. These are the figures this round started from: 7,711 setup
and 2,723 hold buffers at the top; in the tile 98 setup buffers and 505 hold buffers,
and 172 inverters that setup repair put in pairs, which the count of 603 left out.

What release 1.0 spent, and why
-------------------------------

Top, setup and hold repair cells by interface (count, area in um²):

=========================  ===============  ===============  ==============  ==============
interface                  setup, 1.0       setup, 1.1       hold, 1.0       hold, 1.1
=========================  ===============  ===============  ==============  ==============
inside the top             4,893 (423.3)    816 (48.4)       1,714 (139.6)   201 (13.6)
spine to the tiles         848 (94.1)       147 (8.6)        0               0
SRAM write ports           812 (71.1)       83 (3.9)         449 (36.4)      161 (11.7)
gather from the tiles      506 (38.0)       10 (0.5)         0               0
scan enable                445 (63.1)       36 (3.3)         2 (0.2)         0
load and result ports      85 (7.0)         0                552 (50.9)      156 (13.7)
SRAM read ports            59 (4.7)         0                0               0
scan chain ports           58 (5.5)         4 (0.3)          6 (0.5)         0
register port, reset       5 (0.5)          0                0               0
all                        7,711 (707.3)    1,096 (65.0)     2,723 (227.5)   518 (39.0)
=========================  ===============  ===============  ==============  ==============

By stage, release 1.0's setup buffers came from global placement (7,220) and the clock
stage (491), and its hold buffers from the clock stage (1,399) and global route
(1,324). In release 1.1 setup repair after placement makes all 1,096 (246 buffers and
850 inverters), and hold repair 471 at the clock stage, 37 on global routes and 10 in
the ECO round on extracted wires.

Tile, by interface:

=========================  ===============  ===============  ==============  ==============
interface                  setup, 1.0       setup, 1.1       hold, 1.0       hold, 1.1
=========================  ===============  ===============  ==============  ==============
inside the tile            224 (15.7)       127 (8.7)        400 (29.2)      0
tile inputs (rp_*)         0                0                102 (7.4)       102 (6.1)
scan enable                44 (8.6)         2 (0.2)          0               0
scan chain ports, reset    2 (0.1)          0                3 (0.2)         1 (0.1)
all                        270 (24.4)       129 (8.9)        505 (36.8)      103 (6.1)
=========================  ===============  ===============  ==============  ==============

The causes, each read from the paths that made the class:

1. **Timing-driven global placement kept its own repair.** The placer's timing passes
   buffer and size the netlist, and by default keep what they did. In release 1.0
   that left 8,471 buffers in the top (+24.7% of its cell area, 818 um²) at a worst
   slack of +61 ps, and 334 in the tile. After routing, 7,036 of the top's 7,711
   setup buffers saw more than 100 ps of setup slack at SS (median 565 ps).
2. **The scan enable was timed at 1 GHz.** The flow's own mode leaves ``scan_en``
   free so that shift paths get hold repair, and timed its paths to the 4,957 enable
   pins against one core period. Once placement stopped buffering, those pins were
   2,400 of the 2,412 ends that missed setup after placement (worst -573 ps). No mode
   that sign-off times has such a path: function mode holds ``scan_en`` at 0 and shift
   mode at 1, and shift runs at 100 MHz.
3. **Noise cures that no check asks for.** The repair also buffers long wires, nets
   into or over the tiles and SRAMs and nets ahead of reset pins against crosstalk
   (1,355 long wires on the placed top). Sign-off has no crosstalk check. On the
   placed top ``repair_design`` put in 3,500 buffers with these cures and 1,190
   without.
4. **Hold repair padded ends that already met.** The repair's default keeps slack in
   hand beyond the margin: on the top's global routes it found 2 ends under the 4 ps
   margin and added 966 buffers (run R1).
5. **Scan chains crossed clock-gate branches.** The chains ran by location, so a
   step often went from a flop behind one clock gate to a flop behind another, whose
   branches differ by up to the tree's skew bound (17 ps in the tile's worst steps).
   Every one of the tile's worst hold paths before repair in R1 was such a step,
   from a flop's output to the scan input of the next, and the steps inside the tile
   took 400 hold buffers in release 1.0.
6. **The SRAM clock pins sat with the registers.** The SRAM view asks for 50 ps of
   hold at every corner (a typical view, derated 10%). With its clock pins balanced
   to the registers, every write input needed that hold in buffers: 449 hold buffers
   and 812 setup and slew buffers at the write ports in release 1.0.
7. **The load port's registers sit at the mean clock arrival.** The load port's
   inputs may change at that mean (``-min 0``), so each of the 280 input bits needs
   about 10 ps of delay for hold, which took 552 buffers in release 1.0.
8. **The hold buffers themselves.** Each level's ``set_dont_use`` pattern
   ``*xp*_ASAP7*`` also bars the kit's delay cells HB1xp67 to HB4xp67, so hold repair
   built its delay from BUFx2 chains.

The runs
--------

Each run built the top (and the tile, where it changed) from synthesis to the final,
filled database in its own folder on eight threads, in about four minutes. Figures are
the flow's own final reports (extracted, SS setup and FF hold) and the counts of
``scripts/repair_buffers.py``; the own cell area is that of the final DEF without
fillers and taps, as sign-off counts ``cell_area_um2``. Setup cells count buffers and,
from R9 on, the inverter pairs of rebuffering (972 and 855 in R9 and R10).

=====  ==============================================  =======  ======  ======  =======  =========  =======  ======
run    change                                          setup    hold    slew    own      own area   setup    hold
                                                       cells    cells   cells   cells    um²        ps       ps
=====  ==============================================  =======  ======  ======  =======  =========  =======  ======
1.0    release 1.0                                     7,711    2,723   240     30,680   4,383.3    +27.5    +6.0
R1     timer as sign-off; placement keeps no repair;   3,784    1,771   3,138   29,000   4,235.2    +37.2    +6.8
       HB cells for hold
R3     R1 with scan_en at the shift budget, hold       4,694    541     2,865   28,261   4,247.7    +30.9    +2.4
       repair of missed ends only and chains by clock
       gate
R3b    R3 with the SRAM clock pins 30 ps ahead         4,155    523     2,874   27,807   4,212.5    +27.7    +3.6
R4     SRAMs 60 ps and load registers 20 ps ahead;     6,999    278     3,626   31,492   4,574.2    +41.2    +1.5
       stub registers bound to their spines
R5     R3b with the stubs and their logic in their     5,928    452     5,136   32,030   4,630.3    +17.7    +4.3
       spines
R6     R5 with spare slack given back at the clock     5,600    448     4,083   30,400   4,507.2    +30.4    +4.2
       stage
R7     R3b with spare slack given back                 4,155    514     2,874   27,798   4,211.5    +27.5    +3.4
R8     R7 with buffers over 200 ps taken out after     940      579     8,123   30,213   4,385.9    +25.3    +0.8
       the tree
R9     R7 without noise cures                          1,219    601     624     22,668   3,668.1    +20.2    +4.2
R10    R9 with the top outline from R9's growth        1,038    404     658     22,429   3,653.4    +10.5    +0.7
R11    R10 with the ECO round restoring the hold       1,038    412     658     22,437   3,653.9    +10.5    +4.3
       margin
R12    R11 with the tile outline from its growth and   1,063    534     687     22,390   3,643.5    +34.8    +4.2
       scan port buffers
R13    R12 with M5 straps beside the keep-out halo     971      513     648     22,442   3,659.5    +34.5    +4.2
1.1    R13 with the SRAMs clocked with the registers   1,096    518     687     22,493   3,629.4    +34.2    +4.2
=====  ==============================================  =======  ======  ======  =======  =========  =======  ======

Slew cells are ``load_slew``, ``max_length`` and ``wire``. R1 stitched the top's
chains by clock gate already, the tile's not yet; run R2 (the tile alone) showed what
the chain order does there: hold cells 596 to 167.

What each question found and what it gained
-------------------------------------------

**The timer setting.** Every stage now times each gate input on its own, as
sign-off does (``tools/hooks/timer.tcl``, sourced by each level's ``setup.tcl``). It
went in with R1 together with two other changes, so its own share of the gain was not
measured apart. At the end the flow's final report and sign-off agree within 4.1 ps
at SS on the top (+34.2 against +38.3 ps; release 1.0: +27.5 against +37.1 ps) and
within 7.1 ps in the tile (+28.8 against +35.9 ps; release 1.0: +26.8 against +30.4
ps). The top's gap shrank from 9.6 to 4.1 ps, but the tile's grew from 3.6 to 7.1 ps,
so the setting does not account for all of the difference between the two timers; the
tile's gap was not looked into further. The same hook turns the noise cures off
(cause 3), which with R9 took the top from 4,212 to 3,668 um² of own cells and from
27,798 to 22,668 cells, the largest single gain of the round.

**Placement.** ``global_placement -timing_driven -keep_resize_below_overflow 0``
weights the nets by timing but keeps none of the placer's own buffering (cause 1). In
R1 the top's setup buffers fell from 7,711 to 3,784, but 2,388 more slew buffers
came in, because the enable of cause 2 and the noise cures of cause 3 now showed.

**Scan enable.** In the flow's own mode the enable's paths get the time that shift
mode gives them: 30% (top) or 65% (tile) of 10 ns outside and the tenth core edge for
setup, with hold left at its edge (``constraints/*.sdc``, with the reason and the
proof that no signed-off mode has the path). Sign-off's func and shift modes are
unchanged. The enable's setup buffers fell from 445 to 36 at the top and from 44 to 2
in the tile; its tree keeps 166 and 36 slew buffers for the limits.

**The HB cells.** ``flow/common/hold.tcl`` frees HB1xp67 to HB4xp67 for hold
repair alone and bars them again after it, so no setup step picks a weak cell. In the
tile of R1 the hold cells went from 505 to 596 and their area from 36.8 to 34.8 um²:
an HB cell gives less delay than a BUFx2 for less area. Slews, fanout and the router
stayed clean (the flow's limit reports are empty and detailed routing ends with no
violation at both levels); sign-off's electrical check is in the table of results.

**Hold padding.** ``tools/hooks/hold_repair.tcl`` gives hold repair
``-hold_missed_only``, and the ECO round on extracted wires now also repairs hold
that ends under the margin, not only below zero (``flow/*/eco.tcl``). Without the
padding R10 ended with +0.7 ps at FF in the flow's own report; with the ECO round
(R11) 8 buffers restored +4.3 ps.

**Scan chains by clock gate.** ``flow/common/scan_stitch.tcl`` takes the flops of
each clock gate together (gates in serpentine order of their centres, flops in
serpentine order within a gate); the chains keep their lengths. The tile's hold
buffers inside the tile went from 400 to none. The chains now join their ports
straight to flops, so the stitch puts a kept BUFx2 on each scan port (sign-off's
electrical check failed the tile on ``scan_in[1]`` and ``scan_out[1]`` without it).

**The SRAM clock.** The top's clock stage can set a latency on the four SRAM
clock pins that the tree builder builds as skew (``-latency_as_skew``,
``tools/hooks/clock_tree.tcl``), so that the clock meets part of the SRAMs' 50 ps of
hold. In the configuration of R3, 30 ps of advance (R3b, the only change) took setup
cells from 4,694 to 4,155, among them the 551 that repair had put in on global routes
in R3 (135 on the read paths), and hold cells from 541 to 523, for 88 more clock
buffers (20 um²). Twice the advance (R4) spread the registers'
arrivals over 65 ps at SS, with a clock slew of 81 ps at a register.

Once the noise cures and the hold padding were gone the balance turned. R13 built the
SRAM clock pins 30 ps ahead (they came 11 ps ahead at SS in the routed top, 343.7
against the registers' mean of 355.1 ps), and its sign-off run passed with 2.72 mW of
clock power against release 1.0's 2.15. The same layout with the SRAMs clocked with
the registers (release 1.1) has 305 clock buffers instead of 379, 3,629.4 um² of own
cells instead of 3,659.5, 125 more setup cells and the same number of hold cells (518
against 513): with hold repair padding nothing, the hold at the SRAM inputs takes 161
cells (11.7 um²), against 449 (36.4 um²) in release 1.0, and the clock is not the
cheaper way to meet it. Release 1.1 therefore clocks the SRAMs with the registers
(``sram_clock_advance 0`` in ``flow/cms_top/setup.tcl``). The worst slack at each SRAM
input group over the four SRAMs, from the flow's own extracted timing of release 1.1's
top, in ps:

=============  ============  ============  ============
pins           setup, SS     hold, FF      hold, SS
=============  ============  ============  ============
addr_in        +139.4        +16.9         +89.2
ce_in          +164.6        +18.7         +97.6
we_in          +147.7        +23.3         +102.8
wd_in          +515.1        +4.7          +57.6
rd_out (read)  +604.3        +173.1        +159.1
=============  ============  ============  ============

The write data take the hold cells: they come from registers behind the clock gates of
the load and residual stages, which the tree reaches late, and sign-off's worst hold
path of the top is one of them (``u_load.head[22]`` into ``wd_in`` of ``u_sp_buf0``,
+4.3 ps at FF).

**The load port.** Building the 278 clock pins of the load registers 20 ps early
(R4, with the SRAMs at 60 ps) cut hold cells to 278, but spread the tree as above.
The load port keeps its hold cells: 156 of them (13.7 um²), against 552 before.

**Buffers that an earlier stage made.** After routing, 7,036 of release 1.0's
7,711 setup buffers saw over 100 ps of setup slack at SS (``scripts/repair_slack.tcl``,
median 565 ps), and in the tile 117 of 270. Taking out every setup buffer with over
200 ps after the tree was built (R8: 3,316 of 4,273) brought 5,249 slew cells back,
because those buffers carried the long wires that the noise cures of cause 3 asked to
cut; R8 was not kept, and cause 3 was mended at its root in R9. In release 1.1, 1,015
of the top's 1,096 setup cells and 38 of the tile's 129 still see over 100 ps; most of
them split the fanout of a few select and index nets (the select unit's read pointer
drives 344 loads, the gather root's mask index 418), where only the late branch needs
the time. They were not taken out again.

**Where the cells sit.** The specification put each stub in its spine,
between the two tiles it feeds. The placer does not: the registers of stubs 0 and 2
have their centres 20 to 24 um east of spine S1's centre line, and those of stubs 1
and 3 50 to 57 um west of S2's, toward the junctions, in release 1.0 and in release
1.1 alike (stub 1, for tiles 2 and 3, at x 159 um in release 1.0, with its spine from
202 to 231 um). In R3b the outputs of the outer tiles 3 and 7 took 231 and 239 setup
buffers on their way to their stubs. Binding the stubs with the logic that feeds only
them to their spines (R5, against R3b the only change) cost 1,773 more setup cells,
2,262 more slew cells and 418 um², because the stub's other side, 132 bits of sums to
its junction and about 100 bits of replay bus from it, then ran the long way; binding
the registers alone (R4, with the clock changes of that run) did no better. The
placer's choice stands, and the specification now says so; the gather's setup cells
fell to 10 once the noise cures were off.

**Spare slack to area.** ``repair_timing -recover_power 100`` after setup repair at
the clock stage gave 123 um² back in R5 to R6 and nothing measurable in R3b to R7. It
stays, as it costs nothing that later repair does not restore.

The outlines
------------

The top's growth from synthesis to routing is now that of R9: 2,916.0 um² of own
cells synthesized (the netlist changed a little with the enable's budget; 18,574
cells) and 3,668.1 um² routed, 25.8%. At 54% and 1.3:1 the floorplan sizes a core of
766 rows by 4,945 sites and an outline of 268.110 x 207.900 um (1.290:1), a die of
55,739.9 um², 2,236 um² under release 1.0's 57,976 um². The placed top fills 54.1% of
its core.

The tile kept its outline through R11, where its placed cells filled only 56.7%, a
point and a third under its 58%. Its growth is now that of R11, 1,251.1 to 1,421.6 um²,
13.6%. The height stays at 228 rows, since it moves only in steps of 16 rows (4.32 um)
to stay on the M4 pitch, and the width now follows the area at 58%, held within 2% of
1.5:1 (``flow/cms_tile/floorplan.tcl``): 40.986 x 62.640 um (1.528:1), a die of
2,567.4 um² against 2,614.7 um², placed at 58.1%.

Results
-------

Both levels were built from committed files and signed off with ``signoff run
signoff/LEVEL.toml --record``, which renewed ``runs/signoff.csv``: the tile on the
layout of commit ``d6239ae`` (its inputs unchanged since) and the top on that of
commit ``ef51c35``. The first top run, on the layout of R12, failed only its
static drop::

    FAIL  ir           1 of 2 items passed, 769 s
            fail drop/VDD: 2.0657 % (at most 2), 14.5 mV at u_stub2.sums[52]$_DFF_P_ (125.091, 141.21)

The rows beside the halo's east edge are cut there, and their rails ran 7.8 um to the
next M5 strap under the stub registers and a clock buffer. A strap pair now runs along
each side of the halo (``flow/cms_top/pdn.tcl``), and R13's run passed all 29 checks
with a drop of 1.76%. The last run, on release 1.1's layout, gave::

    SIGNOFF PASS cms_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cms_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ===============  ===============  ===============  ===============
figure                         tile, 1.0        tile, 1.1        top, 1.0         top, 1.1
=============================  ===============  ===============  ===============  ===============
setup slack, func SS           +30.4 ps         +35.9 ps         +37.1 ps         +38.3 ps
setup slack, func TT           +190.8 ps        +207.3 ps        +208.5 ps        +240.1 ps
setup slack, func FF           +219.3 ps        +238.1 ps        +258.8 ps        +277.6 ps
setup slack, shift SS          +3,287 ps        +3,304 ps        +6,445 ps        +6,512 ps
hold slack, func and shift FF  +6.3 ps          +8.3 ps          +6.2 ps          +4.3 ps
hold slack, func and shift TT  +11.2 ps         +12.6 ps         +12.2 ps         +7.3 ps
hold slack, func and shift SS  +18.7 ps         +14.6 ps         +20.9 ps         +12.3 ps
power, workload at TT          4.646 mW         4.605 mW         81.05 mW         79.36 mW
  clock                        0.751 mW         0.750 mW         2.154 mW         2.178 mW
  combinational                1.716 mW         1.649 mW         4.652 mW         3.088 mW
  sequential                   2.179 mW         2.207 mW         5.603 mW         5.749 mW
  tiles and SRAMs              n/a              n/a              68.64 mW         68.34 mW
own cell area                  1,457.4 um²      1,426.7 um²      4,383.3 um²      3,629.4 um²
placed own cells               9,581            9,163            30,680           22,493
synthesized cells              8,564            8,521            19,204           18,574
die area                       2,614.7 um²      2,567.4 um²      57,975.5 um²     55,740.1 um²
static drop, VDD               0.24%            0.21%            1.60%            1.58%
port-register spread           3.4 ps           4.4 ps           11.1 ps          17.2 ps
clock arrival at the port      151 ps SS,       165 ps SS,       314 ps SS,       347 ps SS,
registers                      84 ps FF         94 ps FF         185 ps FF        205 ps FF
=============================  ===============  ===============  ===============  ===============

The figures are those of each run's ``report.json``; release 1.0's come from the
release run of the clean checkout of ``823ff45``. The top's power counts each tile at
its own run's power and 5 mW for each SRAM, an estimate; its own cells' power is the
sum of the clock, combinational and sequential groups, 11.02 mW against 12.41 mW. The
combinational power fell by a third with the repair cells; the clock power stayed at
release 1.0's (2.18 against 2.15 mW), where R13, with the SRAM clock pins built ahead,
had 2.72 mW.

The SLVT share is 11.45% of the tile's cells and 7.92% of the top's (own check, limit
25%; release 1.0: 13.65% and 2.75%): spare-slack recovery and setup repair swap
thresholds freely.

Flat timing of the routed netlists with each level's parasitics (``flat_timing.txt``,
``flat_comparison.txt``, ``flat_accumulators.csv``): setup +28.8 ps at SS and hold
+4.2 ps at FF over the whole macro in func mode (release 1.0: +27.5 and +6.0 ps), with
no failing end in either mode; all 54 accumulator loops are positive, the least at
+51.9 ps setup (mask 1 m·m·d² in the tiles, the same in all eight instances as in the
tile alone) and +29.0 ps hold (the top's unmasked r1·d sum).

The own checks (``make own-checks``) passed 14 of 14, the two new ones included:
``repair-buffers`` (tile 232, limit 301; top 1,614, limit 5,217) and its negative case.

Worst paths
-----------

Sign-off's worst paths (``build/signoff/LEVEL/timing/MODE/CORNER``):

* Tile, setup, func SS, +35.9 ps:
  ``g_slot[0].u_wedge_mask.mask_square[15]`` to
  ``g_slot[0].u_mask_sums.product_m2d2[1][30]``, the mask square into the m²·d²
  product, as in release 1.0.
* Tile, hold, FF, +8.3 ps: ``decode_r1d[1]`` to ``lookup_r1d[1]``, one pipeline step of
  the replay bus.
* Top, setup, func SS, +38.3 ps: ``u_slot.mask_m[8]`` to ``u_slot.product_mrd[49]``, the top slot's mask into its m·r1·d product.
* Top, hold, FF, +4.3 ps: ``u_load.head[22]`` to ``wd_in`` of ``u_sp_buf0``, write data of the load stage into a source bank (see The SRAM clock); two paths inside the top slot and the unmasked sums have the same slack.

Picture
-------

``doc/images/cms_top.png`` (in the README) shows the routed top of release 1.1 and
``doc/images/cms_tile.png`` the routed tile, both drawn by ``scripts/picture.py`` from
the final DEFs with the fill left out. The band's logic sits between the tile rows and
west of the select unit's result pins; spine S2 holds few cells, since the stubs sit
nearer their junctions (see Where the cells sit).
