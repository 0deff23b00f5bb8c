Spare cells and the illegal-size ECO
====================================

Release 1.2 adds spare cells to the base layers of both levels, with the same RTL
(frozen at ``4b97e1f``), benches and limits as release 1.1. Release 1.2.1 then fixes
review item B3 on the routed top of release 1.2 as an ECO: a patch in ``eco/``, a
script on the routed database and a sign-off configuration of its own
(``signoff/cms_top_eco.toml``). The fix could not be closed in the spares and metal
alone, so release 1.2.1 places new cells beside the logic that it changes, and the
metal-only target stays open.

The spare plan
--------------

``scripts/spare_plan.py`` draws the plan from the placed layout, and the specification
(section Spare cells) gives the mix, the pitch and the places. As built:

=====  ======  ======  ======  =====  =====  =====  =====  =====  ====  =====  =====  ========
level  groups  NAND2   NOR2    INV    AOI22  OAI22  XOR2   BUF    flop  ICG    ties   area um²
=====  ======  ======  ======  =====  =====  =====  =====  =====  ====  =====  =====  ========
top    43      129     129     172    86     129    43     86     43    10     86     84.75
tile   10      40      40      40     20     20     20     20     0     2      20     18.17
=====  ======  ======  ======  =====  =====  =====  =====  =====  ====  =====  =====  ========

The top's groups are 26 on the band's grid (a 27th falls in the keep-out halo), 4
between them at the replay and the select unit, 7 along the SRAM channel, 4 more
beside the load and residual stages and 2 at the register port. The tile's are a
2 x 4 grid and two groups next to its control logic.

The plan changed twice on the way, each time for a measured reason:

* The first plan had 62.18 um² at the top (two NAND2, NOR2 and inverters, one AOI22,
  OAI22 and XOR2 a group) and a flop in every tile group. The fix, synthesized and
  compared with the routed top, mapped onto 100 OAI22 where the top had 43, so the top
  groups now take three rows with three OAI22 each.
* Ten spare flops in the tile raised its clock power from 0.750 to 0.826 mW. Two, in
  the control groups alone, still cost 70 uW (4.683 against 4.613 mW without), because
  the tree balanced these sinks on the free-running clock against the sinks behind the
  stage clock gates. The estimate had been 1.5 uW a flop. The tile has no spare flop.
* Placed after global placement and legalized around, the tile's spares pushed logic
  aside and setup repair grew to 335 to 343 cells against the goal of 301. An
  incremental timing-driven placement with the spares fixed, and the two control groups
  moved out of the densest corner, brought it to 297.

Tile runs of the spare stage (routed, flow's own report at SS):

=====================================================  ======  =======  ========  ========
variant                                                flops   repair   power mW  clk bufs
=====================================================  ======  =======  ========  ========
release 1.1, rebuilt from ``8490093``                  0       232      4.605     77
spares, legalized around                               10      343      n/a       107
spares, incremental placement                          10      285      n/a       103
two flops in the control groups                        2       335      4.683     97
no flop                                                0       339      4.613     81
no flop, control groups moved (release 1.2)            0       297      4.638     89
no flop, no incremental placement                      0       311      4.667     91
=====================================================  ======  =======  ========  ========

The repair count moves by about 40 cells between layouts that differ only a little,
so the release's 297 is close to the goal of 301.

The base, release 1.2
---------------------

Both levels were rebuilt from commit ``006eb4f`` and signed off with ``--record``
(``runs/signoff.csv``):

==================================  ==============  ==============  ================
figure                              release 1.1     release 1.2     goal or limit
==================================  ==============  ==============  ================
tile: sign-off                      PASS, 27        PASS, 27        PASS
tile: setup, hold (ps)              +35.9, +8.3     +39.0, +9.6     >= 0
tile: power at TT (mW)              4.605           4.638           <= 4.65
tile: repair cells                  232             297             <= 301
tile: own cell area (um²)           1,426.7         1,451.4
tile: outline (um)                  40.986 x 62.64  41.418 x 62.64  1.5:1 at 58%
tile: ratio, placed utilization     1.528, 58.1%    1.512, 58.5%    within 2%, 1 pt
top: sign-off                       PASS, 29        PASS, 29        PASS
top: setup, hold (ps)               +38.3, +4.3     +41.0, +1.6     >= 0
top: power at TT (mW)               79.36           79.96           < 81.05
top: own cells' power (mW)          11.02           11.35           < 12.4
top: clock power (mW)               2.18            2.46
top: repair cells                   1,614           1,706           <= 5,217
top: own cell area (um²)            3,629.4         3,734.5         <= 3,900
top: outline (um)                   268.110 x       268.056 x       1.3:1 at 54%
                                    207.900         210.060
top: ratio, placed utilization      1.290, 54.1%    1.276, 54.1%    within 2%, 1 pt
top: die area (um²)                 55,739.9        56,307.8        <= 57,976
==================================  ==============  ==============  ================

The spares cost the top 105 um² of own cells (84.75 of them the spares), 0.33 mW of
its own power, of which 0.28 mW is clock power for the 43 spare flops, and two rows of
height; the tile 25 um² and 33 uW. The top's hold slack fell to +1.6 ps at FF; its
worst path is again a load-stage write into a source SRAM.

Sign-off's view of the spares, read in the reports of those runs: ``equiv`` proves
5,076 of 5,076 registers of the top, the 43 spare flops among them, and ``rtl`` rests
226 compare points on random runs as before; ``lvs`` finds 0 opens in 26,603 nets, so
the open spare outputs are not taken as opens; ``clocks`` counts 5,102 clock pins at
the top, the spare flops with them, and ``crossings`` finds no unlisted crossing;
``structure`` lists no undriven or unread pin. No pending row was needed. The
project's shift simulation passes through all 23 chains of the top, which hold the
43 spare flops (830 or 831 flops in the core chains, 102 in the register chain), and
``make spare-check`` passes at both levels.

B3, measured
------------

``tb/cms_b3_tb.sv`` offers the blocks back to back with a beat every cycle and
``res_ready`` high, and prints the replay cycles lost by the definition of
``bench_mixed_lost_cycles``, the illegal block's replay cycles counted as zero:

=====  ==================================  ===========  =============
case   blocks                              frozen RTL   patched RTL
=====  ==================================  ===========  =============
a      8x8, 8x8, illegal, 8x8, 32x32       36           0
b      32x32, illegal, 32x32               36           0
c      8x8, 8x8, illegal, 32x32            36           0
=====  ==================================  ===========  =============

The review had reasoned 6 cycles, or 36 once the replay has gone idle. Every case
loses 36: the replay leaves a pass with no scores only with its word register empty,
so it starts the next pass from idle and waits for 16 of its words, which the
residual stage writes one in two cycles. ``make -f tools/checks.mk b3-cost`` holds
the frozen RTL to exactly these figures and ``b3-cost-eco`` the patched copy to 0.

The fix
-------

``eco/b3_illegal_size.patch`` changes the load, residual, replay and select stages
and the top's wiring of them. A block of an illegal size takes no bank: its tag, size
code and kind go into spare fields of the context of the block before it, in that
block's source bank, move to the residual context of the same bank once the replay has
released it, and are pushed right after that block's own context, so the error record
stays in order. The change is in enables, one read-select XOR and rewired inputs, and
adds no flop. One appended context waits in a bank pair at a time, so two or three
illegal blocks in a row still cost about 40 cycles (cases d, e and i of the bench: 42,
46 and 42 on the patched copy against 56, 58 and 92 on the frozen RTL). The
specification (section Sharing a bank), the interface's load port and review row B3
describe it; the model's records do not change.

The locked benches pass on the patched copy unchanged (the ECO sign-off's ``bench``,
16 of 16 items). ``make -f tools/checks.mk patch-mutants`` draws mutants on the lines
that the patch adds and runs the top bench and the illegal-size bench on each: 40 of
40 are killed. A first draw on an earlier draft of the patch left 7 of 40 alive (stuck
inputs of the new append conditions, a widened ending window), and the illegal-size
bench grew from 3 cases to 24: illegal blocks first after a core reset, after short
and cut blocks, while the previous pass's source bank is still full, while the residual
stage pads, after the load port has gone idle, in a row, under back-pressure, across a
short core reset at each cycle around them, and random mixes. Cases a, b, c, f, g, h,
j, p and q are timed (frozen 36, 36, 36, 72, 72, 180, 36, 72 and 72 lost cycles,
patched 0); the others check every record against the model. A sweep of all 465
mutants that the check can draw on the final patch, run once outside the check, left
11 alive: seven change nothing that any input can reach (for example a branch entered
only when the register already holds the value), and four are open. A stuck block-open
term in the load stage's pop drops surplus beats at half rate in a band of about five
beats (it shows as 32 lost cycles in one hand-made sequence, not in a case); two
terms of the appended push (``~in_flight``, ``~ctx_valid``) never differed in any case;
and a queue-room threshold of one instead of two changes only ``ld_ready``'s timing
under back-pressure, which the interface leaves free. The negative runs show the
check failing on a bench that always passes (8 of 8 survive) and on a patch that
changes only a comment. The sign-off command's own mutant and coverage checks pass on
the patched copy as well.

The ECO
-------

``make eco-patch`` compared the patched synthesis with the routed top of release 1.2.
111 registers, 20 SRAM inputs and the enables of the load stage's two queue clock
gates differ, and no register is added. Rewiring loads of 41 routed nets, and 42
register inputs on their own, takes 215 gates of the patched synthesis above 234 nets
that the layout already has; mapped onto the spares' cells they are 351 cells (104
OAI22, 90 inverters, 78 NOR2, 60 NAND2, 16 AOI22, 3 XOR2), and seven strong buffers
drive rewirings of more than four loads. Written by hand over the same nets the change
is about 50 to 60 gates, so the derivation, which copies the patched synthesis's
logic, is four to six times larger than it needs to be.

The first ECO sign-off failed ``equiv`` on 308 registers behind the load stage's queue
clock gates, and ``gatesim`` on the bench's malformed run: the derivation compared
registers' next states alone and rewired a net into those gates' enables as if nothing
read it. Enables are now compare points of their own, and the ECO's netlist proves
equal to the patched synthesis.

Three attempts in metal alone, each on the routed base of release 1.2:

==  ===============================================  ====================  ===========
#   mapping and assignment                           spares                SS setup
==  ===============================================  ====================  ===========
1   first plan, nearest free spare                   100 OAI22 wanted,     not built
                                                     43 in the plan
2   amended plan, nearest free spare, most distant   319 taken, median     -2,061 ps
    gate first                                       52 um from its logic
3   as 2, then each gate moved to the free spare     358 taken, median     -1,580 ps
    nearest the mean of its connections              60 um, 90% within
                                                     143 um
==  ===============================================  ====================  ===========

Attempts 1 and 2 ran on a draft of the patch, before the enables were compared;
attempt 3 on the final patch, with ``make eco ECO_MODE=metal``. The worst path of
attempt 2 starts at the replay's bank register and passes eight spares between the
SRAM channel and the band east of the keep-out, one of them an ``OAI22xp5`` that drove
840 ps of wire. That of attempt 3 runs from ``u_resid.res_ctx0[9]`` to
``u_replay.ending`` through 13 spares, with a hop of 455 ps out to the band's middle
and back. The spares near the replay and residual stages (22 groups, about 420 logic
cells, 66 OAI22) cannot hold 351 cells with 104 OAI22, so most gates take spares 50 to
140 um from their logic. The limit is the
plan's density where this fix lands, not the mapping: a plan that takes it in metal
needs about three times the spares within 40 um of the replay and residual stages,
which is the amendment that the specification records for the next base.

Release 1.2.1 therefore places the 358 cells where the logic wants them (``make eco``,
``ECO_MODE=placement``): fill gives way, the new cells alone are legalized, fill
returns, and the touched nets are routed again. ``runs/eco_gates.csv`` lists each
gate with its cell, place and nets, and ``runs/eco_edits.tcl`` every connection that
the stage made; both are written by ``scripts/eco_assign.py``.

The ECO's sign-off (``signoff run signoff/cms_top_eco.toml --record``, on the ECO
built from commit ``b85bbd7``) ended in SIGNOFF PASS with 30 checks. ``frozen``
compared the final DEF with release 1.2's and found 0 changes to the pins, the outline
and the clock tree; its figures are 358 cells added, 0 removed, resized or moved, and
675 nets routed again. ``equiv`` proves 5,076 of 5,076 registers and 1,412 macro inputs
equal to the patched synthesis, and the bench, gate-level runs, coverage, mutants and
``rtl`` ran on the patched copy.

=================================  ==============  ==============
figure                             release 1.2     release 1.2.1
=================================  ==============  ==============
setup, hold (ps, SS, FF)           +41.0, +1.6     +41.0, +1.2
power at TT (mW)                   79.96           79.97
own cells' power (mW)              11.35           11.36
own cell area (um²)                3,734.5         3,762.2
placed own cells                   23,530          23,888
static drop                        1.59%           1.59%
port-register spread at SS (ps)    9               9
port clock, SS/TT/FF (ps)          382/282/223     382/282/223
=================================  ==============  ==============

The paths through the ECO's cells (``make eco-paths``): the worst setup path at SS has
+40.7 ps, from the select unit's queue count to the replay's context register, and is
now the top's worst path; the worst hold path at FF has +8.3 ps, from the load stage's
context into the residual stage's. At FF the worst setup through the new cells is
+489.2 ps and at SS the worst hold +39.5 ps.

.. image:: ../doc/images/cms_top_eco.png
   :width: 600
   :alt: The routed top with the spare groups in green and the ECO's cells and nets in
         magenta, west of the keep-out

The picture marks the spare groups (green) and the ECO's cells and routed nets
(magenta), which sit between the SRAM channel and the keep-out, where the replay and
residual stages are.

Not done: the metal-only ECO (open, above), and a plan amendment built and signed
off.
