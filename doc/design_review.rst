=========================
Melfort-CMS design review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. Each
finding below was shown with a failing case. A second review of the plan
later added cases 1 to 6, and checks of the model, the benches and sign-off
found five more faults during design work. The change to shared banks that
closed D5 had a review of its own, with cases B1 to B4 and the points of
the specification that it settled. The fixes are part of the
specification, and the last column names the bench run or check that covers
each one. The 1.1 GHz grade settled a flow item of a later review (H3) and
found four faults of its own (G1 to G4). The portrait derivative had the
same review as the plan (PA1 to PA15 and PB1 to PB19).

Top bench runs are given by their ``+test`` name. The tile bench runs once
per ``+tile_id=N`` and in its reset runs (``+test=reset``, also with
stalls). The model unit tests are those of ``model/test_cms_model.py``.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back 8x8 passes stalled, because the root waited for the
       select to read block N's sums before issuing N+1's last beat, and
       that loop took 33 to 36 cycles against a 32-cycle pass.
     - serious
     - The gather runs on a fixed schedule from the root's issue of the last
       beat, and the release rule holds only the next last beat. The loop
       needs 18 cycles.
     - ``b2b8x8`` (32 cycles a pass), ``mixed``, ``workload``
       (``FIGURE pass_cycles``)
   * - R2
     - An early ``ld_eop`` at beat 40 of a 16x16 block put every later block
       8 beats out of step, lost a record and hung the last one. An illegal
       size code had no beat count at all.
     - serious
     - ``ld_sop`` frames the stream and gives exactly one record, in order.
       Short blocks are padded, extra beats dropped, illegal sizes give a
       record with no scores, each with ``res_err`` and an ERRORS bit.
     - ``malformed``, each case followed by good blocks, and the framing
       tests of ``model/test_cms_model.py``
   * - R3
     - After a core reset alone, beats accepted before the register side
       had re-sent WEDGE_EN were scored with the defaults, and a 2 ns reset
       pulse was missed by the register side altogether.
     - serious
     - The core keeps ``ld_ready`` low until it holds a configuration and
       asks for one with a level held until served. Defaults are taken only
       while the register side is in reset.
     - ``core_reset`` with non-default registers, short and long pulses in
       mid-traffic
   * - R4
     - Ports stayed open for up to three cycles after a reset input fell.
       Beats were accepted and lost, and ``cfg_ack`` acknowledged a write
       that the reset then undid.
     - serious
     - Each port closes in the cycle its domain's internal reset asserts,
       because ``ld_ready``, ``res_valid`` and ``cfg_ack`` are each a flop
       output ANDed with the inverted internal reset. An access taken in the
       cycle before is not acknowledged. The assertion itself was made
       synchronous later, by case 3 below.
     - ``reset_timing``, ``reg_reset``
   * - R5
     - With the select's clock gate closed under back-pressure, a core reset
       left ``res_valid`` high and the stale record came out afterwards. An
       idle replay bus never carried the reset to the tiles.
     - serious
     - Each clock gate is forced on during its domain's reset. Valid bits,
       full flags, counters and the tile reset pipeline are never gated.
     - ``backpressure`` (core reset under held back-pressure), tile
       ``+test=reset``, four-state reset simulation of both levels
   * - R6
     - The difference-weighted mask used a truncating shift, which gave
       m = 38 at \|d\| = 63 where AV1 gives 39.
     - serious
     - m = min(64, 38 + Round2(\|d\|, 2) / 16), the AV1 rule with
       InterPostRound = 0.
     - model tests at \|d\| = 0, 61, 62, 63, 64 and 1023, and
       ``res_mask_sse`` against the model in ``workload``, ``mixed`` and
       ``corner``
   * - R7
     - The replay bus carried no r1², \|d\|, pass kind or inter-intra mode,
       so the unmasked sums and the top slot could not be formed.
     - minor
     - A root feed carries them to ``cms_slot`` and ``cms_unmasked``. r1²
       stays off the tile bus.
     - ``corner``, with a block of r1 nonzero and d = 0
   * - R8
     - The band height disagreed with the tile rows, and the keep-out halo
       cleared the upper row by only 1 to 2 um, so any inset put tile cells
       inside it.
     - minor
     - The upper row sits flush with the north core edge and tiles are
       whole rows. The halo clearance and the S1 corridor are checked
       figures.
     - floorplan check in CI, which fails if either figure is not positive
       (2.980 um and 6.001 um on the layout of ``runs/routed_first.rst``)
   * - R9
     - The result port looked 53 ps short once the top's clock was delayed
       to match the tile's insertion delay.
     - minor
     - Port budgets count from the mean clock arrival at the port
       registers, whose spread must stay within 30 ps. Each interface's
       registers sit near its edge on one clock branch.
     - sign-off timing of the top in ``func`` at both corners (port budgets
       and port-register skew)
   * - R10
     - The top's own estimate of 19,000 cells looked low once the slot, the
       gather stages and the select were counted (26,000 to 28,000).
     - minor
     - The count is taken at the first synthesis and the planned size is
       corrected from it, never padded or cut. The top's own logic came to
       18,760 cells, within 2% of the estimate, so the concern did not hold.
     - first synthesis cell count per unit in
       ``runs/first_synthesis.rst``
   * - R11
     - STATUS was said to hold sticky bits that the register table put in
       ERRORS, and after a register-port reset STATUS read 0 records until
       the next record arrived.
     - minor
     - Sticky bits live in ERRORS only. Status is sent after each record and
       after either domain leaves reset. After a register-port reset the
       first STATUS read waits for fresh status or for the core to be seen
       in reset.
     - ``registers``, ``reg_reset`` and ``core_reset`` (STATUS read in the
       first cycle after each reset ends)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The release rule protected only the tile sums. With block N's
       selection delayed by back-pressure, N+1's last beat could be released
       while N's reads were still running, and the slot and unmasked sums
       next to the root were replaced before N's later masks and distance
       SSEs used them. A tile faster than the 7-cycle limit broke the rule
       too.
     - serious
     - The select copies the slot and unmasked sums when it starts a block,
       and the release rule uses the exact TILE_LATENCY of 7.
     - ``backpressure``, where the result port stalls with further blocks
       queued, ``b2b8x8``, and ``FIGURE tile_latency`` equal to 7 in every
       tile run
   * - 2
     - DIST_ORDER was a global register, but AV1 sets the weight order per
       block. Two back-to-back 8x8 passes with opposite orders needed a
       register write and a status poll between them, about 40 ns against
       a 32 ns pass.
     - serious
     - ``ld_dist_order`` is a header bit carried in the pass context, and
       CTRL no longer holds DIST_ORDER.
     - ``mixed`` and ``b2b8x8`` with the order changing from block to block
   * - 3
     - The reset synchronizer asserted at once and closed ``ld_ready``,
       ``res_valid`` and ``cfg_ack`` directly. A reset falling just before
       a running neighbour's clock edge could leave the neighbour half
       accepting a beat, and no timing check covered that path.
     - serious
     - Two plain flops follow the synchronizer, so assertion is synchronous
       too. Resets, clock-gate forces and port gating come from the last
       flop, and ports close at the 2nd or 3rd edge after the input falls.
     - ``reset_timing`` (ports close at the stated edges), sign-off
       timing of the top
   * - 4
     - A 2 to 3 ns core reset during a status exchange cleared the request
       but not the register side's acknowledge, so the old acknowledge
       completed the new request and STATUS kept the old record count.
     - serious
     - Synchronizers and held data have no reset, and an initiator waits for
       the peer's old acknowledge to fall before a new request. The core
       also waits 24 core cycles after its reset before its first status
       request, and the register side sees a reset level that the core
       stretches until six cycles before that request, so a reset of two
       core cycles still shows in STATUS.
     - ``core_reset`` with short pulses during status exchanges, then a
       STATUS read, and ``reg_reset``, and the core-reset bench
       (``core-reset-eco`` on the patched copy, and ``core-reset-negative``
       on the frozen RTL, which must fail)
   * - 5
     - Errors had no lossless path to ERRORS. A stray beat with the unit
       idle was dropped with no record behind it, so nothing was sent, and
       the natural alternatives either lost a waiting error or set a bit
       again after software had cleared it.
     - serious
     - Any error starts a status exchange. The core sends each event once,
       the register side ORs it into ERRORS, and a new error wins over a
       clear in the same cycle.
     - ``malformed`` (stray beat while idle, ERRORS read at the end),
       ``registers`` (clears racing new errors)
   * - 6
     - A surplus beat after a block's count could arrive before or long
       after the block's record had left, so the same beats gave a
       different ``res_err`` depending on gaps in ``ld_valid``.
     - minor
     - ``res_err`` is decided at the last counted beat, where a missing
       ``ld_eop`` is a framing error. Later surplus beats set only the
       sticky FRAMING bit.
     - ``malformed`` with the surplus beat right behind the block and after
       its record

Findings during design work
===========================

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The even and odd oblique templates were swapped, and the odd one sat
       one entry late, so 12,240 of the 50,176 sign-0 wedge weights of the
       nine sizes were not AV1's. It was found by checking the model's
       oblique master for the point symmetry
       O63[i][j] + O63[63 - i][63 - j] = 64, and against the masks of the
       AV1 reference library.
     - serious
     - The templates of the model and the tile were corrected. Both start
       at entry 28, and the vectors were generated again.
     - model unit tests ``test_oblique_master_point_symmetry`` and
       ``test_oblique_edge_is_monotone_down_the_rows``, tile bench
       ``+tile_id=N``
   * - D2
     - The load stage took the WEDGE_EN snapshot when a block opened behind
       its input queue, so a register write made after the block's first
       beat was accepted could still reach that block.
     - serious
     - Each queued beat carries the WEDGE_EN value it was accepted with, and
       the block uses that of its ``ld_sop`` beat.
     - ``registers``, ``reset_timing``
   * - D3
     - STATUS.CFG_PENDING read 0 during a core reset and until the core
       held a configuration again, so a host could believe that the core
       held the value that WEDGE_EN reads.
     - minor
     - The core's ``need_cfg`` level is high from the start of a core reset
       until a configuration is held, and the register side ORs it into
       CFG_PENDING.
     - ``core_reset``
   * - D4
     - The select wrote each distance SSE at a computed slice base. The
       synthesis front end read that expression differently from the
       simulator, so the unmutated design as read for the mutant check
       failed every top run on ``res_dist_sse``, while the RTL passed them.
     - serious
     - The select writes the four distance SSEs and the average through
       constant slices.
     - the mutant check of sign-off, and the ``workload`` run on the RTL as
       read for mutants
   * - D5
     - Each residual bank held one pass, so a small pass followed by a
       larger one left the replay idle while the residual stage filled the
       larger block. An 8x8 pass followed by a 32x32 pass idled the replay
       for about 228 cycles, and 32x32, three 8x8, 32x32 was worse, since
       the second 32x32 pass could not start loading while both source
       banks held small blocks. Random sizes back to back lost about 14% of
       the throughput in a smoke simulation.
     - serious
     - Fixed without a further bank. A reader may follow its writer
       through a bank, reading only words below the writer's count, and
       the single port is shared by cycle parity. The replay starts a
       block from idle with 16 words written or the bank full
       (specification, section Sharing a bank).
     - ``size_steps`` (``FIGURE mixed_lost_cycles``, at most 0),
       ``workload``, ``b2b8x8``

Items of the 1.1 GHz grade
==========================

A review of release 1.2 left one item on the flow that the grade had to
settle first (H3), and the grade's own work found four more faults (G1 to
G4).

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H3
     - The flow read the routed tile 6 to 7 ps worse at SS than sign-off
       (+32.9 against +39.0 ps in release 1.2, and the top +36.9 against
       +41.0 ps), so its repair bought cells that sign-off did not ask for.
     - minor
     - Found: the router's own extraction gives about 8% more capacitance
       a net than sign-off's OpenRCX on the same DEF and rules; with the
       same SPEF both timers agree within 0.1 ps. The grade's ECO round
       and final stage extract as sign-off does. The 1.0 GHz product and
       the portrait derivative keep the router's extraction.
     - the grade's flow and sign-off figures (``runs/grade_1_3.rst``,
       Agreement with sign-off)
   * - G1
     - At a period of 0.909 ns the locked top testbench's clock ran at
       0.910 ns, since it steps each half period in whole picoseconds, and
       its own output-edge check, made against the exact period, failed
       every run after about 100 cycles.
     - serious
     - The grade is built and signed off at 0.908 ns, where the half
       period is whole; its goal stays a period of at most 0.909 ns. The
       locked bench is unchanged.
     - sign-off's bench and gatesim checks of ``cms_top_1g1``
   * - G2
     - The 1.2.1 ECO's derivation lists a rewired net's loads in an order
       that changes from run to run, so a clean build's ECO DEF differs
       from another's in one net's pin order (the connections are the
       same).
     - minor
     - Up to release 1.4.1 the comparison with release 1.2.1's layouts
       sorted each net's pins before its checksum. Release 1.5 retires the
       ECO, and the reference check holds the tiles of releases 1.2 and
       1.3 and the tops of release 1.5 byte for byte.
     - ``make reference-check`` and its failing case
   * - G3
     - In the grade's tile a scan chain ended on an accumulator register,
       which holds no known value after reset until a block's first beat,
       so that chain's ``scan_out`` stayed unknown in the four-state reset
       check.
     - minor
     - No accumulator register may end a chain of the grade's tile
       (``scan_end_avoid``).
     - the four-state reset check of the grade's tile netlist
   * - G4
     - With the tiles 0.486 um wider, ten spare groups of the plan no
       longer fitted the SRAM channel in three rows, and the plan dropped
       them.
     - minor
     - A group that does not fit takes a fourth row, so the grade holds
       all of release 1.2's spares.
     - the spare check of the grade's layouts

Items of the portrait derivative
================================

The portrait derivative (release 1.4, specification section Portrait
derivative) changed the floorplan of the top, so its section had the same
review as the plan. Two reviewers who had no part in the section each got
the requirements and the section alone and worked concrete cases through
it: the area and pin counts against the outline, the keep-out against the
tile places and channels, the track supply across the spine and the SRAM
channel, and the timing budgets across the tile boundary at SS and FF. They
recomputed the section's figures, and the outline and die, the row and site
counts, the keep-out and its corridors, the tile rows and channels, the
SRAM x places, the spine's cut counts and the wire estimate held. Their
findings carry the ids PA and PB, and a row names both where they found the
same fault. Attempt A and attempt B are the derivative's first and second
routed layouts (``runs/portrait_1_4.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PA1, PB13
     - The requirements put the top's load port on the west edge, the
       results on the east and the register port on the north of a 1.3:1
       outline. The section put the 140 load pins on the south edge, the
       261 result pins on the north and the 71 register pins on the west,
       in an outline 1.2949 high to wide, with no changed requirement
       behind it. Turned back by 90° the layout would swap its pins' layer
       directions, and the floorplan check of pin sides would fail.
     - serious as written
     - The requirements' line describes the product, which the 1.0 GHz
       product and the 1.1 GHz grade keep under their own floorplan checks.
       The derivative is a second product of the same design, for a chip
       whose encoder cores run from south to north. Its outline (1:1.3) and
       pin edges are its definition, and its floorplan check holds them.
       The locked limits name no ratio or edge, and their die ceiling of
       58,200 um² holds. The section's opening says so.
     - ``make DERIVATIVE=portrait check`` (floorplan check) and its failing
       case ``tests/cases/floorplan_load_west.tcl``, also at the floorplan
       stage in CI (``check-floorplan``)
   * - PB19
     - The repository holds one design, and a second top with its own
       floorplan, pin and placement scripts (``make DERIVATIVE=portrait``)
       read as a second design.
     - minor
     - The derivative is the same design (RTL, tile and function) in a
       second outline, as the 1.1 GHz grade is at a second speed. Stated in
       the section's opening.
     - sign-off of ``cms_top_portrait`` (bench and equivalence on the
       patched RTL and its netlist)
   * - PA2, PA3, PB14
     - The replay region (85.0, 120.0, 190.0, 200.0) stopped 1.666 um short
       of the residual pin edge at x 191.666 that it was said to start
       from, and covered 529 um² of the halo, 2,558 um² of tile 5, 499 um²
       of tile 3 and about 1,320 um² of the source SRAMs, so only 2,924 of
       its 8,400 um² could hold cells. The residual region (165.0, 51.8,
       190.0, 220.9) reached 0.814 um into the source stack, left 1.666 um
       of the channel on the east and ran 1.06 um above the stacks.
     - minor
     - The residual region is the SRAM channel between the stacks' pin
       edges (165.814, 50.784, 191.666, 219.840). The replay region is the
       box of the replay's registers in the first placement, from the
       gather root south of the keep-out across the east column to the
       residual pin edge (85.0, 120.0, 191.666, 200.0). Only free rows
       inside a region take spares.
     - ``make spare-check-portrait`` and ``spare-check-portrait-negative``
       (a group moved off its planned sites)
   * - PA4, PB14
     - The plan's group count read "TBD". The 5% cap gave 185.0 um² on the
       3,700.1 um² of own cells that the outline counts but 147.1 um² on
       the synthesized 2,941.3 um², which the outline's 170 um² breaks. The
       stated densities gave about 86 groups by a lattice count and about
       96 groups (190 um²) by area.
     - moderate
     - The cap is taken on the own cell area of the routed layout, the base
       of the product's 2.3%. Each grid counts whole steps over its free
       area, as the product's band grid does, so the density's ideal of
       about 96 groups is not the count. The plan holds 86 groups
       (1,827 cells, 169.77 um²).
     - ``make spare-check-portrait`` (the final layout against the plan
       stored at the spare stage), ``runs/portrait_1_4.rst``
   * - PA5, PB15
     - Row 0 was said to stand on the south core edge (y 0.540) but stands
       at y 0.576, the 12th M4 track, which leaves 0.036 um under tiles 0
       and 1.
     - minor
     - Row 0 stands on the first M4 track above the core edge, so that the
       tile pins land on tracks, and the 0.036 um below it holds no row.
     - floorplan check (tile rows), ``make DERIVATIVE=portrait check``
   * - PA6, PB5
     - The SRAM table put the lower SRAMs at y 50.760, 1,057.5 M4 pitches,
       and the upper at 135.840, 2,830 pitches, so both SRAMs of a stack
       could not have their M4 pins on the top's track grid.
     - minor as written
     - The macro placer puts every macro on the M4 track grid. The lower
       SRAMs stand at y 50.784 and the gap within a stack is 1.056 um, so
       the pins of both are on track, as in the product (y 20.544 and
       105.600). The SRAM table is corrected.
     - the macro origins of the floorplan DEF (``runs/portrait_1_4.rst``),
       and sign-off's routing and DRC checks of the top
   * - PA7
     - The requirement bars cells and routing below M6 inside the keep-out,
       but the section laid M1 and M2 rails, M5 strap pairs and M4 to M7
       clock wires without saying that they stop at the halo (x 66.570 to
       100.570, y 145.324 to 179.324), or that a check covers routing
       below M6 inside it.
     - minor as written
     - The rows are cut beside the halo, so no rail reaches it, the M5
       straps stop outside it with a strap pair along each side, and M1 to
       M5 obstructions over the halo keep signal and clock wires below M6
       out. Stated.
     - floorplan check (no cell and no supply shape below M6 inside the
       halo, blockage and obstructions present), and
       ``scripts/check_keepout_wires.py`` on the final DEF with its failing
       case (``tests/cases/keepout/inject_wire.py``)
   * - PA8, PB17
     - The floorplan check failed only on a corridor that was not positive,
       so a corridor of 0.5 um beside the halo would pass, while the east
       corridor (6.026 um) carries about 203 of tile 5's pins.
     - moderate
     - The check fails when a corridor beside the halo is under the
       floorplan's least corridor of 6 um. The product's 6.044 um and the
       derivative's 24.612 and 6.026 um pass.
     - ``make check`` floorplan check of the product and of the derivative
   * - PA9, PB1, PB9, PB16
     - Stub 2 had no place. Row 2 spans the whole halo (y 138.240 to
       200.880 against 145.324 to 179.324), and the spine's middle at
       x 74.3 lies inside the keep-out, so the case of a stub in the middle
       could not apply. Row 2's own pins beside the halo, about 2 x 203,
       cross the cut beside the halo and were not among its 910 bits, which
       makes 1,316 of 2,250 tracks (58%) rather than 40%, and tile 5's
       203 pins take 73% of the east corridor's 280 tracks. A stub register
       pulled toward its junction, as the section allowed with no bound,
       had up to 144.6 um to its farthest tile pin, 186 ps against the
       table's worst 157 ps. The reason given for that pull (232 bits
       toward the junction) ignored the 748 tile pins on the other side.
     - serious
     - The stubs stay unbound, because binding the product's stubs cost
       about 4,000 repair cells (``runs/recovery.rst``). The section gives
       the places of every unit in attempt A's routed layout (stub 2 at
       x 79 to 103, y 144 to 191, in the east corridor and just south and
       north of the halo), drops the reason, and counts row 2's wiring in
       the cut, with tile 4's pins crossing the keep-out on M6: about 1,316
       of about 2,350 tracks (56%) with the strap share of PA12. The wire
       estimate adds the farthest corner of stub 0's range, 153.5 um and
       201 ps.
     - sign-off slack and electrical checks of ``cms_top_portrait`` at SS
       and FF, flat timing of the hand-off views, and the routed overflow
       in ``runs/portrait_1_4.rst``
   * - PA10
     - The select stood "north of" the gather root, the slot and the sums
       in one paragraph and north of the halo in another, and the 398 bits
       (266 + 132) counted across the cut beside the halo depend on which
       holds.
     - minor
     - The select lies west and north of the halo (x 56 to 87, y 120 to
       265 in attempt A), up to the result pins. The cut counts those bits
       as crossing.
     - the unit places of attempt A in ``runs/portrait_1_4.rst``
   * - PA11, PB7
     - The rule "2 um clear of the columns' edges and the die corners" gave
       neither the result span (44.0 to 206.9, over tile 7) nor the
       register span. From the select north of the halo (106.6, 179.3) to a
       result pin at (206.9, 270.5) is 191.5 um, 271 ps of unbuffered wire,
       against the 420 ps left inside the budget less at least 182 ps of
       clock latency if the budget counted from the clock pin.
     - serious
     - Each span is the edge over its region less 2 um at each end: load
       x 150.014 to 206.926 under the band, results x 43.958 to 104.596
       over the spine only (attempt A had put them at x 57.4 to 99.9),
       clock, reset and test pins in the same span of the south edge, and
       register pins anywhere on the west edge. Budgets count from the mean
       clock arrival at the interface's registers (specification, section
       Port budgets). The result port keeps +132.2 ps of setup at SS in
       attempt B.
     - sign-off port budgets and port-register skew of
       ``cms_top_portrait`` at SS and FF, floorplan check (pin sides)
   * - PA12, PB2
     - The straps were counted as 11% of M6 but 21% of M7, though both are
       strap pairs at 10.8 um, of 0.576 and 0.544 um on a 0.064 um pitch,
       which take 10.7% and 10.1%. The M7 supply across the spine was
       understated by about 100 tracks.
     - minor
     - Both shares come from the grid, about 11% for M6 and M7, and the
       supply is restated: about 4,000 vertical tracks across the spine and
       about 2,350 beside the halo.
     - the routed overflow in ``runs/portrait_1_4.rst``
   * - PA13, PB3
     - 2,941.3 · 1.258 = 3,700.16, not 3,700.1. For 1,006 rows the ratio is
       1.3154 with 3,819 sites, or 1.3158 with 3,818, whose core is under
       the 56,006 um² needed, not 1.3157. The spine holds 64.638 / 0.064 =
       1,009.97, so 1,009 whole M7 tracks, and a tile row 62.64 / 0.064 =
       978.75, so 978 M6 tracks, not 1,010 and 979. The outline table's
       ratio was the die's without saying so (the core's is 1.2964).
     - minor
     - Corrected to 3,700.2, 1.3154, 1,009 and 978, and the table gives the
       die's and the core's ratio. The floorplan's own count of the
       unrounded areas stays 30,073.4 um², as its log prints it.
     - review of the text against the floorplan log
   * - PA14, PB3
     - In alternative (a) the 4 um in (207.846 - 4 · 41.418 - 4) / 2 =
       19.1 um was not derived, and the middle band of alternative (b) is
       207.846 - 2 · 41.418 = 125.0 um, not about 124.
     - minor
     - The 4 um is the product's plain channel between tile columns 2 and
       3, and the band is 125.0 um.
     - review of the text
   * - PA15
     - The 1.08 um between the east column (x 148.014) and the source stack
       (x 149.094), 20 sites by 269.46 um, was not stated as free of rows,
       and a cell placed there would be hard to reach.
     - minor
     - The tap step cuts the rows within 2 um of every macro, so that gap
       holds no row and needs no blockage of its own. Stated.
     - sign-off's placement check of ``cms_top_portrait``
   * - PB4
     - The SRAM channel's count held the reads alone. With about 131 write
       bits to the source SRAMs and about 98 to the residual SRAMs, the
       worst cut carries about 440 bits against about 1,550 tracks (28%),
       and the write bus to the upper source SRAM runs about 170 um, 231 ps
       of unbuffered wire.
     - minor
     - The write bits are counted, 28% at the worst cut. Repair buffers the
       long write bus, and its slack is in the run record.
     - sign-off slack of ``cms_top_portrait`` at SS (SRAM write paths),
       ``runs/portrait_1_4.rst``
   * - PB6
     - The wires that cross a tile column left out the result wires, about
       161 of the 261 pins east of x 106.6 whose wires crossed tile 7 on M6,
       and the register wires.
     - minor
     - The result pins stay over the spine, so no result wire crosses a
       tile. The 71 register wires cross the west column on M6, against
       about 870 tracks a tile row.
     - the routed overflow in ``runs/portrait_1_4.rst``
   * - PB8
     - At the worst 127.2 um with an x1 driver the wire adds 157 ps, and its
       slew at the tile pin is about 2.2 · 157 = 345 ps, more than the
       input transition that the tile was closed with. A wire across the
       halo has at least 34 um where no buffer can stand.
     - moderate as written
     - The table is an estimate for an unbuffered wire. The flow's repair
       buffers long wires for slew and capacitance, and sign-off's
       electrical check holds the transition at every pin, tile inputs
       included. Stated.
     - sign-off's electrical check of ``cms_top_portrait`` (attempt A:
       PASS, 13 of 13)
   * - PB10
     - The estimate left about 490 ps of the top's 650 ps but left out OCV
       on the unshared clock path (5% of 182 + 182 ps, about 18 ps), the 5%
       data derate on the wire (about 8 ps) and the 25 ps skew limit,
       about 51 ps in all.
     - minor
     - The estimate adds them. About 442 ps is left for the stub register,
       the 4:1 multiplexer and setup, and about 396 ps from the farthest
       corner of stub 0's range.
     - sign-off setup slack of ``cms_top_portrait`` at SS, flat timing of
       the hand-off views
   * - PB11
     - Hold was argued from stub to tile alone. From a registered tile
       output to its stub with no wire between, the slack at FF is
       cq + t_mux - t_hold - 8 - 25 - 10.3 ps, so cq + t_mux must reach
       t_hold + 43 ps. A top branch that scales from SS to FF at 0.50
       instead of the tile's 0.566 adds 12 ps of skew that SS does not
       show.
     - serious
     - Hold is checked at FF in both directions. The tree is built against
       the tile's SS view, reaching the tile clock pins early by its SS
       insertion delay, and the flow repairs hold at FF on that tree.
       Sign-off times hold at FF with the tile's FF view, and flat timing
       of the hand-off views times the boundary with the tile's own
       netlist. Attempt B: paths across the tile pins keep +6.4 ps of hold
       at FF at the top (+9.8 ps flat), the whole macro +4.6 ps flat.
     - sign-off hold slack of ``cms_top_portrait`` at FF, flat timing of
       the hand-off views (``make DERIVATIVE=portrait
       own-checks-portrait``, step ``flat-timing``),
       ``runs/portrait_1_4.rst``
   * - PB12
     - The register pins cover the whole west edge and the register block
       had no place. With the block centred the worst wire is about 177 um
       (243 ps), and corner to corner about 312 um (547 ps), both within
       the 2.0 ns budget.
     - minor
     - The block's place is given from attempt A (``u_regs`` and
       ``u_cfg_core`` at x 44 to 53, y 125 to 140), so a register wire is
       at most about 190 um.
     - sign-off port budget of the register port of ``cms_top_portrait``
   * - PB18
     - The section called its figures an estimate and then quoted +51.9 ps
       of setup slack at placement without the spares and the stitch and
       +72.0 ps with the stitch, 20.1 ps better with no reason given, on
       paths that it did not name.
     - minor
     - The placed figures move to the run record, which the section cites.
     - ``runs/portrait_1_4.rst``

Review of shared banks
======================

Bank sharing (D5) changed the architecture, so it had the same review as
the plan: a reviewer with only the requirements and the changed
specification worked cases through it cycle by cycle, with a cycle model
of the stated rules. The cases that held include 32x32, 8x8, 32x32 and
32x32, three 8x8, 32x32 at LANES = 1 and 2, all 81 ordered pairs of sizes,
400 random sequences with early ``ld_eop``, cut blocks and surplus beats,
with and without sender pauses, long replay holds, the first block after
idle and a core reset inside a shared bank. The faults shown were in the
text, not in the rules as built.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - With ``res_ready`` low, two scored 8x8 blocks and then four blocks
       of an illegal size: the specification said that a context with no
       scores is pushed without regard to ``release_last``, so a fifth
       context would enter the select's four-entry queue.
     - serious as written
     - The design already holds ``release_last`` low while the queue has
       fewer than two free entries, and the replay pushes no context
       without it. The specification now says so (section Back-pressure).
     - ``malformed``, ``backpressure``
   * - B2
     - The first 32x32 block after idle with a beat offered every cycle:
       ``ld_ready`` falls in every second cycle while a source bank is
       free, which the interface did not list.
     - moderate
     - The interface lists the shared bank as a reason for ``ld_ready``
       low (section Load port).
     - ``size_steps`` (every record exact with a beat offered every cycle)
   * - B3
     - 8x8, 8x8, a block of an illegal size, 8x8, 32x32: the pass with no
       scores takes a bank turn, so the next 8x8 pass starts into the
       bank that the replay is just leaving, and the replay waits about 6
       cycles, or about 36 once it has gone idle.
     - minor
     - Fixed in release 1.2.1 as an ECO (``eco/b3_illegal_size.patch``),
       and every top of release 1.5 is synthesized from the patched copy.
       Such a block takes no bank. Its fields are appended to the context
       of the block before it and pushed right after that block's own
       context (specification, section Sharing a bank). The fix stays a
       patch on ``rtl/``. Measured without it, this case and an illegal
       block between two 32x32 passes each lose 36 cycles, not 6, and 0 on
       the patched copy. Runs of one-beat illegal blocks still cost the
       replay 42 cycles for two and 92 for ten, longer blocks more, and a
       single block of three beats or more can cost 32 cycles behind
       earlier illegal blocks (listed miss, specification, section Sharing
       a bank).
     - the illegal-size cost bench ``tb/cms_b3_tb.sv`` on ``rtl/`` without
       and with the patch, and the top bench on the patched copy
   * - B4
     - The worked example said C is written one word a cycle and an 8x8
       pass in 16 cycles, the stage table gave 256 cycles at 32x32 for
       the load and residual stages, the even-cycle rule assumed LANES =
       2, and a block of an illegal size was said to have no beats.
     - minor
     - The text gives one word in two cycles while the source bank is
       open, about 30 cycles for the 8x8 pass, 256 to 512 cycles, the
       rate at LANES = 1, and no replay beats.
     - review of the text
   * - E1
     - Review of the illegal-size fix. The text did not say whether a
       block with no scores moves ``release_last``; if its start raised
       it, a scored block held behind a record with no scores under
       back-pressure could read the next block's sums.
     - serious as written
     - The design raises and lowers it for scored blocks alone (the
       select's hold and release count take no-scores contexts as
       nothing); the section Release rule now says so.
     - ``k`` (back-pressure) of the illegal-size bench, ``backpressure``
   * - E2
     - The text did not say what clears an appended context, so a later
       block in the same bank, or the first block after a core reset,
       could be read to repeat a stale record with no scores.
     - moderate as written
     - A bank that is opened takes the whole new context, and a core
       reset frees every bank; the section Sharing a bank says so.
     - ``h``, ``w``, ``x`` (records counted, resets around an illegal
       block)
   * - E3
     - "A cycle with no read in flight" did not bound the wait for the
       appended push during a 32x32 pass.
     - minor
     - Reads are two cycles apart, so the push comes within two cycles
       and no scored push comes between; stated.
     - ``b``, ``p``
   * - E4
     - Whether an illegal block's ``ld_sop`` also waits for the next
       bank, and whether one appended context is allowed per bank pair
       or in all, read two ways.
     - minor
     - Not yet reworded. The design allows one in all and appends once
       the residual stage reads, or has released, the block before's
       bank, with room in the select's queue.
     - ``d``, ``e``, ``i`` (runs of illegal blocks, records checked)
   * - E5
     - "The blocks around it keep the banks and the timing": the block
       after next in the earlier block's pair gets its banks later, and
       the worked example does not give the illegal block's beats.
     - minor
     - Not yet reworded. The replay's timing is kept (cases a, b, c lose
       0 cycles); the load port's timing of that later block is not.
     - ``a``, ``b``, ``c``
   * - E6
     - Whether the dropped beats of an illegal block set
       ``ERRORS.FRAMING`` as well as ``ERRORS.SIZE``.
     - minor
     - They set only ``ERRORS.SIZE``, as in release 1.1; stated.
     - ``malformed``

The reviewer also named points that an implementer must settle, each with
a case that fails under a plausible reading. The specification now settles
each as the design has it: what idle means for the replay's start margin;
that the replay's read bank is that of the pass in its turn and
``ending`` is a register set from the next word and the block size; that
the count of words received is read live from the bank's context, which is
written when the bank opens; how a pass with no scores moves through the
bank states; that the residual stage counts as reading a bank from the
first cycle it can issue; that each residual bank has its own context;
that padded words take the three-cycle path; that a context with no scores
follows the scored one before it; and that a core reset also clears the
bank pointers.
