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
found four faults of its own (G1 to G4).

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
       also waits 15 core cycles after its reset before its first status
       request, which holds at the 1.0 GHz to 250 MHz clock ratio. The
       suggested stretch of the reset was not needed.
     - ``core_reset`` with short pulses during status exchanges, then a
       STATUS read, and ``reg_reset``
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
       and final stage extract as sign-off does; the 1.0 GHz product keeps
       its extraction, so that its layouts stay as released.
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
     - The comparison with release 1.2.1's layouts sorts each net's pins
       before its checksum; the tile's and top's DEFs are also compared
       byte for byte.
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
     - Fixed in release 1.2.1 as an ECO (``eco/b3_illegal_size.patch``).
       Such a block takes no bank. Its fields are appended to the context
       of the block before it and pushed right after that block's own
       context (specification, section Sharing a bank). The frozen RTL
       stays as it is. Measured on the frozen RTL, this case and an
       illegal block between two 32x32 passes each lose 36 cycles, not
       6, and 0 on the patched copy. Two or three illegal blocks in a row
       still cost the replay about 40 cycles (listed miss).
     - the illegal-size cost bench ``tb/cms_b3_tb.sv`` on the frozen and
       the patched RTL, and the top bench on the patched copy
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
