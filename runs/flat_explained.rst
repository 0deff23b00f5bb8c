Flat timing against the tile's own timing
=========================================

The flat timing of the routed macro (``flat_comparison.txt``, made by ``make -f
tools/flat.mk flat-compare`` on the hand-off netlists and SPEF of the layouts of commit
``ca70ece``) gave less setup slack inside the tiles than the tile timed alone. The mask 1
m*r1*d accumulator (``g_slot[1].u_mrd.sum``) had +88.1 ps alone and +54.0 ps in
``u_tile4`` (+62.6 ps in ``u_tile3`` and ``u_tile5``, +71.5 ps in the others), and the
flat worst path, +12.6 ps from ``u_tile4/lane_sum_first`` to
``u_tile4/g_slot[1].u_mrd.sum[43]``, lay below the tile's own worst of +26.8 ps. The
other five tile accumulators matched exactly.

The flat sessions were wrong, not the tile's constraints. The router's timer, which runs
the flat sessions, by default times the inputs of a gate that carry one signal as if
they switched together, and it picks such gates by a rule that follows instance names.
The sign-off timer takes each input on its own.

Diagnosis
---------

The same path, ``lane_sum_first`` to ``g_slot[1].u_mrd.sum[43]/D``, was timed in a flat
session and in a tile-alone session, with full clock-expanded reports (``report_checks
-path_delay max -format full_clock_expanded -fields {slew cap input_pins} -digits 1``).
Both sessions were loaded as ``scripts/flat_timing.tcl`` loads them: the same Liberty,
the hand-off netlists and SS SPEF, and the top's or the tile's SDC with propagated
clocks. The clock side of the two reports agrees once the top's tree is taken out:

============================================  ============  ===============
figure (ps, SS, setup)                        tile alone    flat, u_tile4
============================================  ============  ===============
slew at the tile's root buffer input (late)   43.4          21.2
launch clock at ``lane_sum_first/CLK``        160.0         327.4
capture clock at ``sum[43]/CLK``              139.5         289.1
clock reconvergence pessimism removal         9.7           27.5
capture minus launch plus removal             -10.8         -10.8
data path, launch clock pin to ``D``          889.0         930.2
slack                                         +53.8         +12.6
============================================  ============  ===============

Removal is active in both. In each case the credit equals the late minus the early
arrival at the output of the tile's root buffer ``clkbuf_leaf_0_clk``, where launch and
capture part (flat: 224.9 late, 197.4 early), so the top's tree is credited in full.
Both SDCs derate cells and nets by 5% early and late with 30 ps setup uncertainty, and
every loaded net is annotated in both sessions. ``report_parasitic_annotation`` lists 59
unannotated drivers in the tile and 647 in the macro (eight times the tile's and the
top's own), and each of them is a tie cell or drives nothing, as the session's own count
of 0 shows.

The whole 41 ps sits in the data path. Both reports run through the same 25 cells with
the same loads and input slews, and the five carry stages from ``_10359_`` to ``_10371_``
are each about 8 ps slower in ``u_tile4``::

    tile alone:   1.8   76.3   45.3  759.1 ^ _10359_/CON (FAx1_ASAP7_75t_L)
                  1.5   49.2   33.9  793.1 v _10361_/CON (FAx1_ASAP7_75t_L)
    flat:         1.8   78.7   53.3  934.4 ^ u_tile4/_10359_/CON (FAx1_ASAP7_75t_L)
                  1.5   51.5   42.9  977.4 v u_tile4/_10361_/CON (FAx1_ASAP7_75t_L)

The delay calculation of that arc is the same in both sessions and in ``u_tile0`` (pi
model C1 = 1.82 fF, Rpi = 0.06, table value 43.18 ps, so 45.3 ps with the derate), but
the timing graph holds another figure for ``u_tile4`` (``report_edges``, min:max)::

    tile alone, u_tile0:   A -> CON  v -> ^ 38.76:43.18
    u_tile4:               A -> CON  v -> ^ 11.97:50.79

Such a stage adds delay on the late side and takes it off the early side. The stages
that get it differ by instance (five in ``u_tile4``, four in ``u_tile3`` and
``u_tile5``, three in the others, two in the tile alone), and the choice follows the
instance's name, not its connections:

=============================================================  ================================
flat session, SS func                                          slack of the path (ps)
=============================================================  ================================
as handed off                                                  +12.6 (u_tile4), +30.1 (u_tile0)
names of ``u_tile0`` and ``u_tile4`` swapped in the top        +12.6 (u_tile4), +30.1 (u_tile0)
``u_tile4`` renamed ``u_tileX``, ``u_tile9``, ``zz``           +38.7, +46.7, +12.6
timer setting for such gates off (tools/flat.mk)               +69.4 (u_tile4, u_tile0, alone)
OpenSTA 3.1.0, flat and tile alone                             +69.5 and +69.5
OpenROAD, the sign-off timer, tile alone                       +69.5
=============================================================  ================================

The renaming runs read no top SPEF, which names the instances; without it the
netlist as handed off gives the same +12.6 and +30.1 ps. The candidate causes named
from the figures were ruled out on the same path:

* Clock pin transition. The top's tree gives the tile's root buffer 18.9 to 30.2 ps,
  faster than the 43.4 ps of the SDC's BUFx2 driver. Alone with a clock port
  transition from 10 to 60 ps in place of the driver, the path stayed at +53.8 to
  +53.9 ps. The tile's SDC is not optimistic there, and the tile's worst path gains
  4 to 5 ps in the flat sessions (+26.8 alone, +31.0 to +31.7 flat).
* The top's branch to tile columns 2 and 3. ``u_tile4`` hung on ``u_tile0``'s leaf buffer
  stayed at +12.6 ps.
* Derates. Unset and set again at 5%, the path stayed at +12.6 ps.
* Parasitics. The flat session without the top's SPEF also gave +12.6 ps, and with the
  tile SPEF read into ``u_tile4`` alone or in the reverse order, the same.
* Tile identity. ``u_tile4`` tied as tile 0 stayed at +12.6 ps.

Fix
---

The flat sessions now time every input of a gate on its own, as the sign-off timer
does (the timer setting stands in ``tools/flat.mk``, which hands it to
``scripts/flat_timing.tcl``). The flat session also checks that the tile instances
time alike inside: the worst path inside the tiles and the worst path of each of the six
tile accumulators are timed again in all eight instances, from the launching register's
output to the data pin, and a spread over 1 ps fails the session. The eight instances
share one netlist and one SPEF and register their inputs at the pins, so only the clock
arrival may differ.

Two negative cases see the check fail. ``flat-negative-derated`` reads a top SDC that
derates the cells of ``u_tile4`` a second time (``tests/cases/flat/derate_one_tile.sed``)
and ``flat-negative-joint`` times the hand-off views with the timer's default::

    PASS flat-negative-derated: FLAT FAIL: tile instances differ inside: inside (g_slot[1].
      u_mask_sums.product_m2d2[1][0]$_DFF_P_ to g_slot[1].u_mask_sums.sum_m2d2[31]$_DFF_P_/D)
      takes 806.8 ps in u_tile0 and 847.0 ps in u_tile4
    PASS flat-negative-joint: FLAT FAIL: tile instances differ inside: inside (lane_sum_first
      $_DFF_P_ to g_slot[1].u_mrd.sum[43]$_DFF_P_/D) takes 842.8 ps in u_tile0 and 860.3 ps
      in u_tile4

The tile's SDC and the top's clock tree stay as they are.

Figures before and after
------------------------

All twelve sessions and the comparison were run again with the fix on the same inputs
(``make -f tools/flat.mk flat-timing flat-compare`` with the hand-off netlists and SPEF of
both levels, as ``make own-checks`` names them). Slack in ps, func mode:

==========================================  ==================  ==================
figure                                      before              after
==========================================  ==================  ==================
flat worst setup, SS                        +12.6 (u_tile4)     +31.0 (u_tile0)
tile alone worst setup, SS                  +26.8               +26.8
top with the tile's Liberty, setup, SS      +42.1               +46.2
flat worst hold, FF                         +5.0                +5.0
mask 1 m*r1*d setup, alone                  +88.1               +91.9
mask 1 m*r1*d setup, flat least and most    +54.0, +71.5        +91.9, +91.9
mask 1 m*r1*d hold, alone and flat          +38.5               +42.8
least accumulator setup over the macro      +54.0 (u_tile4)     +58.3 (unmasked d^2)
spread of a path over the instances         up to 17.5          under 0.001
==========================================  ==================  ==================

Every tile accumulator now has the slack of the tile alone in all eight instances,
within 0.1 ps, at SS and at FF. The tile's hold figures rose by up to 4.3 ps, because
the model had also shortened early delays.

What was not run
----------------

The full sign-off was not run, and the layouts were not rebuilt. The flat report files
of the earlier run (``flat_comparison.txt``, ``flat_timing.txt``,
``flat_accumulators.csv``) and the README's flat rows still hold the figures before the
fix until the flat step of ``make own-checks`` writes them again. OpenROAD was not used
for a flat figure: with the hierarchy kept for ``read_spef -path`` it left ``u_tile4``'s
wires without delay (0.0 ps on every net of the path), so only its tile-alone figure is
quoted. The shift-mode sessions were rerun and passed the new check, but their paths
were not read line by line.
