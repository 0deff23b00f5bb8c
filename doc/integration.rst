=============================
Melfort-CMS integration notes
=============================

Each encoder core holds one ``cms_top``, a hard macro in ASAP7 that sits
between motion compensation (load port, west edge) and mode decision
(result port, east edge), with a register port on the north edge. The
eight tiles inside are hardened once and placed in the top, so the chip sees
a single macro.

The outline of release 1.5 is release 1.2's, 268.056 x 210.060 um, and the
LEF gives the same figure. Every signal pin keeps release 1.2's layer, shape
and place, so release 1.5 is a drop-in for releases 1.2 and 1.2.1. Release
1.1 (commit ``8490093``) had 268.110 x 207.900 um and release 1.0 (commit
``823ff45``) 273.186 x 212.220 um. The ports are the same in all, but the
spare cells of release 1.2 changed the outline, so a chip that planned for
release 1.0 or 1.1 must take the outline, pin positions and clock arrivals
from this note.

The function differs from release 1.2 in two cases. From release 1.2.1 on, a
single block of an illegal size takes no bank turn, and one of one or two
beats cost the passes around it no replay cycle in the project's runs, where
release 1.2 lost 36 (``runs/eco.rst``). A longer one can still cost 32
cycles or more (section Results for mode decision). In release
1.5, STATUS shows every core reset, also one of two or three core cycles,
which earlier releases can miss (section Identification).

The function, timing and floorplan are described in the specification, and
the ports and registers in the interface specification.


Speed grades
============

The macro comes in two grades with the same outline, the same pins (names,
layers and places) and the same function, so that a chip can take either in
the same place. The 1.1 GHz grade is for encoder cores on a 0.909 ns clock,
and it was first released as release 1.3 (commit ``c59cb95``,
``runs/release_1_3.rst``). In release 1.5 the tops of both grades are built
from synthesis, the 1.0 GHz product's around release 1.2's tile and the
grade's around release 1.3's. The grade copies its outline and pins from
the product's top, and its ``[frozen]`` sign-off check holds them equal.
What differs:

============================  ========================  ==========================
                              1.0 GHz, release 1.5      1.1 GHz, release 1.5
============================  ========================  ==========================
core clock, timed at          1.000 ns                  0.908 ns
register clock, timed at      4.000 ns                  3.632 ns (275 MHz)
power, workload at TT         80.03 mW                  86.35 mW
own cells' power              11.42 mW                  12.54 mW
SLVT share, tile and top      12.52%, 11.73%            18.27%, 10.74%
tile outline                  41.418 x 62.640 um        41.904 x 62.640 um
views                         ``build/handoff``         ``build/handoff/1g1``
============================  ========================  ==========================

The figures are those of release 1.5 (``runs/release_1_5.rst``). The power
is the figure that sign-off recorded (rows ``cms_top`` and ``cms_top_1g1`` of
``runs/signoff.csv``), and the SLVT shares come from the project's Vt count
on the same layouts.

The grade is timed 1 ps faster than 0.909 ns, because the locked top
testbench can run its clock without drift only at a whole number of
picoseconds a half period (specification, section 1.1 GHz grade). The
register clock is timed at four core periods, as the testbench runs it:
3.632 ns is stricter than the product's 4.0 ns and covers the specified
250 MHz. The register port's 2.0 ns budget each way is unchanged, and the
rule of section Clocks becomes ``reg_clk`` faster than a fifth of ``clk``,
220 MHz at 0.909 ns. Each grade has its own Liberty, SPEF, netlist and
SDC; the grade's SDC names a 0.908 ns core clock. The clock arrivals of the
1.1 GHz grade at its port registers are in its Liberty, and in section
Clocks beside the product's. Take the views of one grade, never a mix.


Views
=====

``make handoff`` builds every view from a checkout of the repository and the
installed tools. The 1.0 GHz product's views go into ``build/handoff``, with
the tile of release 1.2 and the top from ``build/flow/cms_top``, which
carries no ECO. The 1.1 GHz grade's views, the same files, go into
``build/handoff/1g1``, and the portrait derivative's into
``build/handoff/portrait`` (section Portrait derivative). The target
rebuilds only what its inputs' content changed. From an empty build folder
it took under 6 minutes on eight cores for both grades and the derivative in
the clean build of release 1.5 (335 s, ``runs/release_1_5.rst``).

=====================================  ======================================================
File                                   Contents
=====================================  ======================================================
``LEVEL/LEVEL.gds``                    full layout, tiles merged into the top, SRAMs empty
``LEVEL/LEVEL.lef``                    outline, pins, obstructions (the top's M1 to M7, M1 to
                                       M5 left open inside the keep-out), supply pins
``LEVEL/LEVEL_SS.lib``, ``_TT``,       timing model per corner, written in a session of its
``_FF``                                own, SS at 0.63 V and 100 C
``LEVEL/LEVEL.v``                      routed gate-level netlist
``LEVEL/LEVEL_SS.spef``, ``_TT``,      parasitics of the routed level
``_FF``
``LEVEL/LEVEL_func.sdc``, ``_shift``   constraints of each mode, with the port budgets
                                       measured from the tree's mean arrival
``flat_accumulators.csv``              worst slack of every accumulator loop in each tile
                                       instance and at the top, with the commit it came from
=====================================  ======================================================

LEVEL is ``cms_top`` or ``cms_tile``. The platform has one set of extraction
rules, so the SPEF files of the three corners are the same, as in the
sign-off command's own extraction. The SRAMs have only a typical view in
the kit, so any figure that passes through them at SS or FF is an estimate,
derated by 10% in the macro's own timing.


Pins
====

=====================  ======  =====  ========  ==============================
Interface              Edge    Pins   Layer     Clock
=====================  ======  =====  ========  ==============================
load, ``ld_*``         west    140    M6        ``clk``
result, ``res_*``      east    261    M6        ``clk``
register, ``cfg_*``    north   71     M7        ``reg_clk``
clocks, resets, test   south   51     M7        scan ports on their chain's
                                                clock
=====================  ======  =====  ========  ==============================

The west and east pins lie between the two tile rows, because the tiles cover
the rest of those edges: the load pins from y 95.12 to 144.78 um and the
result pins from y 81.68 to 132.88 um. The register pins and the south pins
spread over x 2.06 to 265.87 um of their edges. These are release 1.2's
pins, which the tops of both grades keep (specification, section Floorplan,
Pins), and the LEF gives each pin's place. The south pins are
``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``scan_en``, ``scan_in[22:0]``
and ``scan_out[22:0]``.


Clocks
======

``clk`` runs at 1.0 GHz and ``reg_clk`` at 250 MHz. The two are
asynchronous, and all crossings are inside the macro, so the chip needs no
phase relation between them. The periods are not free, though. After a core
reset the core holds its reset level for the register port until 18 core
cycles after the release and sends its first status 24 cycles after it.
These counts must outlast three and one ``reg_clk`` cycles (specification,
section Crossings), so ``reg_clk`` must run faster than a fifth of ``clk``
(200 MHz with ``clk`` at 1.0 GHz). In shift mode both run at 100 MHz.

``clk`` may run at its rated period or slower, as long as its period stays
below two ``reg_clk`` periods (8 ns at 250 MHz), so that the core sees the
shortest register-port reset, and with ``reg_clk`` inside the bound above
and no faster than 250 MHz (specification, section Crossings, and
``runs/illegal_runs.rst``, section Slower core clock).

The macro's own clock tree balances its port registers, SRAMs and tiles.
Inside, the tile clock pins are reached early by the tile's insertion delay
(182 ps at SS and 103 ps at FF in release 1.2), which the top's tree takes from
the tile's Liberty model. Integration therefore sees only the ``clk`` and ``reg_clk`` pins of
the macro. The macro was closed with these mean arrivals at its port
registers (release 1.5, sign-off's figures), which the Liberty models also
give and which the chip's tree should treat as the latency of each pin:

===========  ==========  ==========  ==========  ================================
Clock        SS          TT          FF          largest offset from the mean, SS
===========  ==========  ==========  ==========  ================================
``clk``      359 ps      268 ps      215 ps      7 ps
``reg_clk``  145 ps      110 ps      90 ps       1 ps
===========  ==========  ==========  ==========  ================================

The 1.1 GHz grade was closed with mean arrivals of 354, 263 and 209 ps on
``clk`` and 151, 113 and 91 ps on ``reg_clk``, at most 10 ps and 2 ps from
the mean at SS.

Port budgets
============

Each budget below is the delay allowed outside the macro, counted from the
mean clock arrival at the macro's port registers, and applies in both
directions. The minimum outside delay is 0.

=====================  ===========  ================  =====================
Ports                  Clock        Outside budget    Load assumed
=====================  ===========  ================  =====================
``ld_*``               ``clk``      400 ps            5 fF on ``ld_ready``
``res_*``              ``clk``      550 ps            10 fF
``cfg_*``              ``reg_clk``  2.0 ns            10 fF
``scan_*``, 0 to 21    ``clk``      30% of a period   5 fF
``scan_*``, 22         ``reg_clk``  30% of a period   5 fF
=====================  ===========  ================  =====================

The inputs are assumed to be driven by BUFx2 LVT cells. Motion compensation
must abut the west edge, because 400 ps leaves little wire. The reset inputs
are asynchronous and need no budget.


Flat timing report
==================

The hand-off includes the worst slack of every accumulator feedback path in
each tile instance, from flat timing of the whole macro:
``build/handoff/flat_accumulators.csv``, one row for each of the 54 loops
with its setup slack at SS and hold slack at FF in ``func`` and ``shift``,
and a first line that names the commit of the views it timed. ``make
handoff`` makes it with ``make -f tools/flat.mk flat-timing`` on the
hand-off netlists and parasitics of both levels, as the flat-timing step of
``make own-checks`` does. The step fails when any flat session (setup at SS
and hold at FF, in ``func`` and ``shift``) has a failing endpoint or any
accumulator loop has a slack below zero, and it prints a ``FLAT FAIL`` line
that names the figure. Its failing case times the macro with the core
period cut by 100 ps (``tests/cases/flat/cut_period.sed``) and must fail.
In release 1.5's report of the 1.0 GHz product every loop is positive. The
least setup slack is +57.0 ps, on the top slot's m*m*d^2 sum, and the least
hold slack +26.9 ps, on the top's unmasked r1*d sum. The whole macro has a
setup WNS of +32.9 ps at SS, inside the tiles, and a hold WNS of +4.9 ps at
FF. The 1.1 GHz grade's report is ``build/handoff/1g1/flat_accumulators.csv``,
timed at 0.908 ns. Every loop is positive there too, the least at +59.3 ps (a
tile's mask 1 m*m*d^2 sum), and the whole macro has +39.7 ps of setup at SS
and +3.6 ps of hold at FF (``runs/release_1_5.rst``).

Keep-out
========

The chip's process and thermal monitor goes into a keep-out of 30 x 30 um
inside the macro, centred 40% across and 60% up from the macro's lower-left
corner, with a 2 um halo. The macro places no cells in the halo and routes
nothing on M1 to M5 inside it. The macro's M6 and M7 signals and its M8 and
M9 mesh may cross it, and no M6 or M7 tracks are reserved there, so any
connection that the monitor needs from above must be agreed before the
macro's routing is final. The chip places the monitor and owns what lies
inside the keep-out. The macro owns keeping it clear, which the project's
floorplan and keep-out checks hold on every layout (0 cells and 0 signal
wires below M6 inside the halo). Both checks passed on every top of release
1.5 (``runs/release_1_5.rst``).
Since release 1.1 an M5 strap pair of the macro's grid runs along each side
of the halo, outside it. In the macro's coordinates:

==============  ==============================================
Shape           Corners (um)
==============  ==============================================
keep-out        (92.222, 111.036) to (122.222, 141.036)
halo            (90.222, 109.036) to (124.222, 143.036)
==============  ==============================================

The LEF shows the same area as the gap in the M1 to M5 obstructions.


Power
=====

The macro has one supply, VDD and VSS, with no power gating. Its supply pins
are the straps of an M8 and M9 mesh over the whole die (1.6 um wide at a
21.6 um pitch), and the chip grid connects to them from above.

The static IR drop inside the macro is limited to 3% per rail, measured from
its supply pins, and it is shared as 2% in the top level and 1% in each
tile. The SRAMs count 5 mW each, an estimate. The drop in the chip's own
grid comes on top of this. Power is measured on the sustained 32x32
workload of the top bench. In release 1.5 a tile takes 4.64 mW with a
static drop of 0.19%, and the whole macro takes 80.0 mW, with the eight tiles
at their own 4.64 mW each and the SRAMs as estimates. The top's static drop is
1.59%, so the two levels together drop 1.78% of the 3%. The SRAM model of the
platform has a typical view only, so every SRAM figure (its power, the drop
and the SRAM paths at SS and FF) is an estimate. The 1.1 GHz grade takes
86.35 mW in all, with its tiles at 5.15 mW each, and drops 1.82% at the top
and 0.19% in the tile (``runs/release_1_5.rst``).


Test
====

The macro has full scan in both clock domains. The chains are:

==================  ===========  ============================================
Chain               Clock        Contents
==================  ===========  ============================================
0 to 15             ``clk``      chain k of tile t is chain 2t + k
16 to 21            ``clk``      the top's own core flops
22                  ``reg_clk``  the register-port flops
==================  ===========  ============================================

``scan_en`` = 1 selects shift, with both clocks at 100 MHz, and ``scan_en`` =
0 is functional mode. Capture runs in functional mode. The only flops off
the chains are the two asynchronous stages of each reset synchronizer, four
in all. Clock gates open under ``scan_en``. The SRAMs are not scanned. Hold
both reset inputs constant while shifting. The chains of each tile hold 721
and 722 flops, the top's own core chains up to 831 and the register chain
102, each with its share of the 43 spare flops, so a full load takes 831
shifts. The project's shift simulation of the routed netlists passes through
all 23 chains (``runs/release_1_5.rst``).


Spare cells and ECOs
====================

Every layout carries spare cells in its base layers for a later fix
(specification, section Spare cells). The tops of both grades keep release
1.2's plan, 43 groups (913 cells, 84.75 um², 43 of them flops), and the tile
has 10 groups (222 cells, 18.17 um², no flop). The portrait derivative's top
carries the amended plan of 86 groups (specification, section Portrait
derivative, Spare cells). The spares are named ``spare_GROUP_KINDn``,
locked, and the gates and tie cells are ``dont_touch``. Spare gates have
their inputs on the group's low tie net and their outputs open. Spare flops
sit on the clock tree and in the scan chains with only D tied, so a full
scan load includes them and their captured value is 0. ``make spare-check``
holds each final layout to its plan.

Release 1.5 builds every top from synthesis, and no ECO is laid on any of
its layouts. Release 1.2.1's top was release 1.2's routed base with a
placement ECO of the illegal-size fix, and that ECO is retired. Its record
(``runs/eco.rst``) stays as written, and its scripts stay in the tree,
outside the build and CI: ``scripts/eco_patch.py``, ``scripts/eco_assign.py``,
``scripts/eco_paths.tcl``, ``flow/cms_top/metal_eco.tcl``, the ECO mapping
script in ``tools/`` and ``signoff/cms_top_eco.toml``. Their make rules are
those of commit ``e1e1b5e``, where a functional fix of release 1.2's routed
top is made as follows:

1. Write the RTL change as a patch in ``eco/`` and list it in ``eco/eco.mk``.
   ``make eco-rtl`` applies it to a copy of the frozen RTL in
   ``build/eco/rtl``, with a design description ``build/eco/design.json`` that
   names the copy, and ``make synth-eco`` synthesizes the copy as the top is
   synthesized.
2. ``make eco-patch`` compares the patched synthesis with the routed base.
   Both netlists are simulated one cycle from the same random register
   states, inputs and macro outputs, and every register, macro input and
   output that differs is a target. Loads of routed nets that reach only
   targets are rewired where that alone puts targets right; the rest of the
   new logic is taken from the patched synthesis down to nets whose values
   the layout already has, and mapped onto the spares' cells.
3. ``make eco`` places that logic, either on the nearest free spares
   (``ECO_MODE=metal``, a metal-only change) or on new cells where the logic
   wants them (``ECO_MODE=placement``, the default of release 1.2.1), with
   every other cell locked, routes the touched nets again, fills, extracts and
   merges the GDS into ``build/flow/cms_top_eco``.
4. ``signoff run signoff/cms_top_eco.toml`` signs the result off with the same
   limits. Its ``[frozen]`` table compares it with the base's final layout, and
   its ``equiv`` check proves the ECO's netlist equal to the patched synthesis,
   which is the only proof that the random comparison of step 2 was right.
   ``make own-checks-eco`` runs the project's own checks on the patched RTL and
   the ECO's layout, and ``make spare-check-eco`` holds the layout to the
   spare plan with the spares that the ECO took left out of the tie checks.

The random values only propose cuts. A change whose targets are all rare
conditions can pass step 2 and fail the equivalence check, which then names
the register.

An ECO on a layout of release 1.5 takes the same steps, but its make rules
must first be brought back from ``e1e1b5e`` and set up for that base. In
release 1.5 the patched copy of ``eco/eco.mk`` is the RTL that every top is
built from, so a patch listed there also changes the base, and the fix needs
a patched copy of its own. The ECO's sign-off configuration was written for
release 1.2's base and its goals. None of this is built in release 1.5.


Resets
======

* ``rst_n`` resets the core domain and ``reg_rst_n`` the register port. Both
  are asynchronous and active low, and either may be asserted alone at any
  time, also in the middle of traffic.
* The clock of a domain must run while its reset is low and for at least
  five rising edges after it rises, because assertion and release both pass
  through flops.
* Any pulse that meets the minimum pulse width of the synchronizer cell's
  asynchronous pins is enough. The macro stretches it to an internal reset of
  at least two cycles.
* The ports close at the 2nd or 3rd rising edge after the reset input falls,
  not at once, and reopen no earlier than the 4th edge after it rises.
  After a core reset ``ld_ready`` stays low until the core holds its
  configuration from the register side, up to about 25 core cycles after
  the reset asserts for a short reset. The chip must not assume a fixed
  delay.
* At power-up, both resets should stay low until both clocks run.


Results for mode decision
=========================

Every ``ld_sop`` beat gives exactly one record, and records leave in order,
so ``res_tag`` is only a check. Blocks sent back to back, of one size or of
mixed sizes, give one record every pass time of the later block (512 cycles
for 32x32, 32 for 8x8), with the load port offered a beat every cycle and
``res_ready`` high. The bench measured no lost cycle over 88 passes with
every step between sizes (``runs/shared_banks.rst``). A single block of an
illegal size between two passes costs the replay nothing while the load
stage's lead covers its beats, which the port drops at one a cycle. No block
of one or two beats cost a cycle in the project's runs. One of three beats
or more can delay the next pass by 32 cycles or more where illegal blocks in
the gaps before have taken that lead. Runs of one-beat blocks cost 42 cycles
for two and 92 for ten, and runs of longer blocks more (specification,
section Sharing a bank). An SSE is the sum over the block
of the squared error between the source and the unrounded blend, in 10-bit sample
units, rounded to an integer. It can differ slightly from the error of the
rounded prediction that the decoder forms, which does not matter for
ranking. Rate is not included.

===================  =========================================================
Field                Meaning for mode decision
===================  =========================================================
wedge index, sign    the AV1 ``wedge_index`` and ``wedge_sign`` of the best
                     enabled wedge, sign always 0 in an inter-intra pass
mask sign, SSE       in a compound pass the ``mask_type`` of the
                     difference-weighted mask (0 DIFFWTD_38, 1 DIFFWTD_38_INV)
                     and its SSE, in an inter-intra pass the SSE of the smooth
                     mode given in ``ld_ii_mode``
distance SSEs        all four distance-weight pairs for the order given in
                     ``ld_dist_order``, weakest pair first. The block's frame
                     distances select which pair AV1 uses.
average SSE          the plain average of P0 and P1
===================  =========================================================

A record with ``res_err`` = 1 belongs to a malformed block, and its scores,
if any, are those of the padded block, so mode decision should not use
them. ``res_kind`` = 0 on an inter-intra request of 8x32 or 32x8 means that
it was scored as a compound pass. ``res_wedge_valid`` = 0 means that WEDGE_EN
enabled no wedge when the port accepted the block's ``ld_sop`` beat. To change the candidate wedges for
a known block, write WEDGE_EN and wait until STATUS.CFG_PENDING reads 0
before sending that block.


Identification
==============

The ID register reads 0x434D0102 in every release so far, 1.0 to 1.5, with
version 0x01 and LANES = 2 (interface specification, section Version).
Releases 1.0, 1.1 and 1.2 handle a block of an illegal size with a bank turn
of its own. Releases 1.2.1 to 1.5 handle it as
``eco/b3_illegal_size.patch`` specifies, with no bank turn. Records, their
order and the ERRORS bits are the same in both, as the illegal-size bench
checks against the model on both RTLs. Only the time differs. One illegal
block between two scored passes costs the replay 36 cycles in the older
releases (36 to 180 in the bench's other timed cases). In the newer it cost
none in the project's runs if it has one or two beats, and a longer one can
cost 32 cycles or more. Runs of one-beat blocks cost the newer 42 cycles for
two and 92 for ten, and longer blocks more (interface specification, section
Version).

Releases before 1.5 can also miss a core reset of two or three core cycles
in STATUS.CORE_RESET and keep the old RECORDS count until the first status
exchange after the reset. Release 1.5 shows every core reset (interface
specification, section Core reset alone).

A driver therefore can't tell from the macro which handling it has, nor
whether STATUS shows short core resets. The chip's own identification must
tell the releases apart. The chip should record the macro's release in a
version register or an ID that its integration sets, so that software that
budgets throughput on streams with illegal blocks, or that relies on STATUS
after a short core reset, can read it there. Releases 1.2.1 to 1.5 keep
version 0x01, because the locked benches expect it. A next
base of the macro carries a version that a metal-only ECO can change, and
benches that take the expected value from the build (specification,
section Next base).


Portrait derivative
===================

The portrait derivative of the macro is 1.3 times as high as it is wide,
with the load port on the south edge and the result port on the north edge
(specification, section Portrait derivative). It was first released as
release 1.4, and in release 1.5 its top is built from synthesis again with
release 1.4's outline and every signal pin of release 1.4 (layer, shape and
place), so it is a drop-in for release 1.4. It has the product's function
and the same eight tiles. What differs from the product:

==========================  ==========================  ==========================
                            product, release 1.5        portrait, release 1.5
==========================  ==========================  ==========================
outline                     268.056 x 210.060 um        208.926 x 270.540 um
die area                    56,308 um²                  56,522 um²
load pins, ``ld_*``         west edge, M6               south edge, M7
result pins, ``res_*``      east edge, M6               north edge, M7
register pins, ``cfg_*``    north edge, M7              west edge, M6
clocks, resets, test        south edge, M7              south edge, M7
power, workload at TT       80.03 mW                    80.00 mW
own cells' power            11.42 mW                    11.38 mW
static drop, top and tile   1.59%, 0.19%                1.55%, 0.19%
views                       ``build/handoff``           ``build/handoff/portrait``
==========================  ==========================  ==========================

The power and drop are sign-off's on the layouts of release 1.5
(``runs/release_1_5.rst``), with each SRAM at its 5 mW estimate and each
tile at the 4.638 mW of its own run.

The load pins lie at x 157.7 to 179.2 um, under the SRAM band at the east
end, the result pins at x 56.6 to 99.9 um over the replay spine, the clock,
reset and test pins at x 44.0 to 104.6 um under it, and the register pins at
y 2.1 to 268.4 um of the west edge. The LEF gives each pin's place. Motion
compensation must abut the south edge under the load pins, because 400 ps
leaves little wire.

The keep-out follows the same rule, 40% across and 60% up from the lower-left
corner of the derivative's own outline, which puts it in the replay spine
between the two tile columns. In the derivative's coordinates:

==============  ==============================================
Shape           Corners (um)
==============  ==============================================
keep-out        (68.570, 147.324) to (98.570, 177.324)
halo            (66.570, 145.324) to (100.570, 179.324)
==============  ==============================================

The macro places no cells in the halo and routes nothing on M1 to M5 inside
it, and its M6 and M7 signals and its M8 and M9 mesh may cross it, as in
section Keep-out.

The rest is the same as in the product:

* the function,
* the tile, release 1.2's (41.418 x 62.640 um), whose views are the
  product's in ``build/handoff/cms_tile``,
* the timing, with the same clocks, port budgets and clock rules (sections
  Clocks and Port budgets),
* the pin names, and the rule that the pin layer follows the edge (M6 on the
  west and east edges, M7 on the north and south edges),
* one supply with its pins on the M8 and M9 mesh, and the same 23 scan
  chains.

The derivative's own figures (clock arrivals at the port registers, chain
lengths, flat timing and power) are given in its Liberty models and in the
run record of its release (``runs/release_1_5.rst`` for release 1.5). Take
the top's views from ``build/handoff/portrait`` with the tile's from
``build/handoff/cms_tile``, never a mix with the 1.1 GHz grade's.

``make handoff`` builds the derivative's views after the product's and the
grade's, the same files as the product's top, and its
``flat_accumulators.csv``, into ``build/handoff/portrait``. The derivative
builds the top alone. It reads release 1.2's tile from the product's build
and holds the tile's layout to release 1.2's checksum before it lays out the
top, so the product is built first. ``make DERIVATIVE=portrait TARGET`` runs
any layout target for the derivative in ``build/flow_portrait``, for example
``make DERIVATIVE=portrait handoff`` once the product's views are in
``build/handoff``. ``signoff run signoff/cms_top_portrait.toml`` signs it off.
