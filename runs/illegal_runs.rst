Illegal-size blocks: runs, single blocks and a slower core clock
================================================================

This record gives what runs of illegal blocks and single ones cost the replay, measured
on the patched copy of the RTL (``build/eco/rtl``), the function of every product of
release 1.5, with the core's stretched reset level already in it. The families runs,
singles, triples, streams and cuts of ``model/gen_b3_runs.py`` ran with release 1.5
(commit ``6366259``), and the families lead, beatruns, dense, probes, floors and
floorruns with commit ``312fab5``, which adds them, on the same copy. The
illegal-size bench ran unchanged with vectors that ``model/gen_b3_runs.py`` writes into
folders of 24 cases, with measurements in the nine timed slots and two 8x8 blocks in the
others. Every record and ERRORS value was checked against the model, and none differed.

Lost cycles are the bench's figure, the span from the first scored record to the last
less the pass time of every later scored pass. Each measurement with no illegal block
gave 0, so each figure below is what the illegal blocks cost.

Runs of illegal blocks
----------------------

Three scored blocks of one size, N illegal blocks of one beat each (``ld_sop`` and
``ld_eop``, size code 9 to 15), then one more scored block of that size. The figures
are the same for 8x8, 16x16 and 32x32.

=============  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ===  ===  ===  ===
N              1   2   3   4   5   6   7   8   10  12  16   20   30   40
=============  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ===  ===  ===  ===
lost cycles    0   42  46  48  78  80  84  86  92  98  110  122  152  182
=============  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ===  ===  ===  ===

Two to four cost the restart of the next pass from idle. From the fifth on the load
stage appends no context while the select unit's queue holds more than two, so it waits
for the scored record before the run (the step of 30 from four to five), and then about
3 cycles a block as the records with no scores leave.

Runs of longer blocks
---------------------

Two scored blocks of one size, N illegal blocks of b beats each (size code 12), then
one more scored block of that size, all of compound kind (``ld_kind`` 0). The figures
are the same for 8x8, 16x16 and 32x32, and N = 1 cost 0 for every b.

=====  ====  ====  ====  ====  ====  ====
N      b 1   2     3     4     5     6
=====  ====  ====  ====  ====  ====  ====
2      42    44    44    46    46    48
3      46    46    48    50    52    54
4      48    50    50    54    80    80
5      78    78    80    80    84    86
6      80    82    82    84    90    92
=====  ====  ====  ====  ====  ====  ====

Each further beat takes a port cycle, so longer blocks cost more, and four blocks of
five or six beats cost about what five blocks of one beat cost. Runs of 0 to 6 blocks of
one beat at gaps 5, 15 and 25 of the floor streams (below), where a single block of
three beats already costs, gave the one-beat figures again (0, 0, 42, 46, 48, 78, 80 at
all 36 places).

Single long blocks
------------------

A single illegal block of L beats, the last with ``ld_eop``, between scored blocks A and
B, for all 81 ordered pairs of the nine sizes. A comes once, twice or three times right
after the case's core reset (singles), or a block P of any size comes before A (triples,
729 sequences). Streams are three random sequences of 30 legal blocks with the illegal
block after each block in turn (87 places). Cuts are singles of inter-intra kind with no
``ld_eop``, ended by B's ``ld_sop``. Figures are the smallest and largest over the
sequences.

=============  ============  ============  ============  =========  =========  =======
L              singles, A    A twice       A three       triples    streams    cuts, A
                             times         times                               once
=============  ============  ============  ============  =========  =========  =======
1 to 15        0             0             0             0 (14,15)  0 (15)     0 (15)
16 to 20       0             0             0             0          0          0 (16-18)
24 to 32       0             0             0             n/a        0 (32)     n/a
36             32            0             0             n/a        n/a        32
40             36            0             0             n/a        n/a        n/a
44             40            34            0             n/a        n/a        n/a
48             44            38            0             n/a        0 to 44    n/a
64             60            54            38 to 42      n/a        n/a        n/a
128            124           118           102 to 106    n/a        0 to 124   n/a
=============  ============  ============  ============  =========  =========  =======

Where the figure is above 0 it is the same for every pair, except at three A blocks.
Past the onset the cost grows one cycle a beat, since the port drops the beats at one a
cycle, and the next pass then starts from idle.

These sequences start from a core reset, or have at most one block before A, so the load
stage leads the replay by far more than in a long stream with illegal blocks in it.

Single blocks behind earlier illegal blocks
-------------------------------------------

Each illegal block below is of size code 12 unless drawn, and each block of the first
three families is of compound kind. The cost of a block is the figure less that of the
same sequence without it.

Seven groups back to back after the core reset, each a scored block, an illegal block
and a scored block: 16x32, 1 beat, 32x8; 16x32, 5, 8x8; 8x32, 15, 32x32; 8x32, 14,
16x32; 8x32, 12, 8x32; 16x8, 10, 32x16; 32x8, k, 16x16. The first six groups cost
nothing, and the seventh costs:

=============  ======  ====  =====  ======  ======  ======
k              0 to 6  7, 8  9, 10  11, 12  13, 14  15, 16
=============  ======  ====  =====  ======  ======  ======
seven groups   0       32    34     36      38      40
last alone     0       0     0      0       0       0
=============  ======  ====  =====  ======  ======  ======

Five scored blocks of one size with illegal blocks of 17, 17 and 6 beats between the
first four cost nothing, and a block of b beats before the fifth costs 0 for b = 1 and 2
and 32 for 3 and 4, the same for each of the nine sizes. With one, two, four or eight
more scored blocks of that size and no illegal block before the last gap, three beats
cost 0 (8x8, 16x16, 32x32).

Floor streams: twelve streams of 26 scored blocks of random sizes with illegal blocks of
17, 17, 6 and then 2 beats between each pair, the longest that cost nothing at each gap
as a search over the same streams found them. At each of the 25 gaps of each stream
the block was replaced by one of 0 to 17 beats and the stream cut after the next scored
block. The threshold at a gap, the fewest beats that cost there, was none up to 17 at
gaps 1 and 2, 7 at gap 3 and 3 at every later gap, in every stream. Blocks of one and
two beats cost nothing at all 600 places, blocks from the threshold on cost 32 cycles,
and 2 more for every two further beats (42 and 46 for 17 beats).

Probes: sixty streams of random sizes and kinds with an illegal block of 1 to 15 beats,
drawn for each gap and of a drawn size code, between each pair, cut after 8, 16 and 24
scored blocks, then one illegal block of 0 to 15 beats and one more scored block (180
places).

============================  ===  ===  ===  ===  ===  ===  ===  ====  ====
probe beats                   1    2    3    5    7    9    11   13    15
============================  ===  ===  ===  ===  ===  ===  ===  ====  ====
places where it cost          0    0    7    19   29   38   49   53    60
============================  ===  ===  ===  ===  ===  ===  ===  ====  ====

A block of an even number of beats cost as the odd one below it. The thresholds were 3
(7 places), 5 (12), 7 (10), 9 (9), 11 (11), 13 (4), 15 (7) and none up to 15 (120), and
each cost was 32 cycles plus 2 for every two beats past the threshold.

Dense streams: streams of up to 40 scored blocks of random sizes and kinds, fewer where
the bench's 4,096 commands end them, with one illegal block of b beats of a drawn size
code between each pair.

==========  =======  ==============  =====================  ===================
b           streams  illegal blocks  streams that lost      lost in a stream
==========  =======  ==============  =====================  ===================
1           300      11,511          0                      0
2           300      11,366          0                      0
3           300      11,340          0                      0
4           300      11,252          300                    32 to 64
5           300      11,299          300                    32 to 96
6           300      11,207          300                    98 to 134
1 to 6      300      11,240          63                     0 to 64
7 to 15     40 each  1,405 to 1,491  40 each                96 to 468
==========  =======  ==============  =====================  ===================

In "1 to 6" each gap's block has 1 to 6 beats, drawn. So in these runs no illegal block
of one or two beats cost a cycle (22,877 blocks in the dense streams, 600 floor places,
360 probe places and 18 places of the five-block sequences), and a block of three beats
or more cost 32 cycles or more where the illegal blocks in the gaps before it had taken
the load stage's lead. The threshold was always odd and depended on those earlier
blocks, not on the sizes of the scored blocks, and one gap without an illegal block
restored the lead for three beats. No bound on the beats that cost nothing was derived
from the RTL.

Slower core clock
-----------------

The top bench ran on the same copy with ``+period_ns`` at 2.0 and 10.0, which sets
``reg_clk`` to four times the period. All twelve of its runs were started.

============  ===============================================  ===================
period (ns)   passed                                           failed
============  ===============================================  ===================
2.0           workload, mixed, b2b8x8, malformed, registers,   reset_timing
              corner, backpressure, core_reset, reg_reset,
              size_steps (mixed_lost_cycles 0), shared_banks
10.0          workload, mixed, b2b8x8, malformed, registers,   core_reset,
              corner, backpressure, reg_reset, size_steps      reset_timing
              (mixed_lost_cycles 0), shared_banks
============  ===============================================  ===================

Both failures come from pulse widths that the bench gives in ns, not from the design::

    BENCH FAIL: 478.58 ns, core cycle 239: a write acknowledged as the register reset
      began survived it (00000f0f)
    BENCH FAIL: 17152.90 ns, core cycle 1715: STATUS.CORE_RESET clear during a long
      core reset (00000000)

In reset_timing the first register reset lasts 2.0 ns. From a period of 1.1 ns on it
ends before, or within a twentieth of a core period after, the falling edge of
``reg_clk``, so the bench raises its next read one cycle earlier, and the port takes it
at the first edge after the fall, before the internal reset asserts at the second
(integration notes, section Resets). It passed at 1.09 ns and failed at 1.1 and 1.2 ns,
as that predicts. In core_reset the "long" reset is 300 ns, which at 10 ns is 30 core
cycles and has ended when the bench reads STATUS 20 register cycles later. That run
passed at 4.0 ns and failed at 6.0 ns, where CORE_RESET still read 1 but CFG_PENDING
had fallen.

Read from the RTL, not run: the register port's internal reset lasts at least two
``reg_clk`` cycles (``cms_reset_sync``: it asserts at a ``reg_clk`` edge and falls two
edges after the release), and the core samples it with the two-flop synchronizer
``u_reg_reset_sync`` in ``cms_cfg_core`` on ``clk``. A ``clk`` period of two ``reg_clk``
periods or more can put no ``clk`` edge inside the reset, so the core does not see it
and keeps the written WEDGE_EN until the register side sends the defaults after the
release. The documents therefore bound the ``clk`` period below two ``reg_clk`` periods
(8 ns at 250 MHz). Reported from another setup: with ``clk`` at 16.086 ns and ``reg_clk``
at 4.000 ns, a block taken 58.9 ns after such a reset was scored with the old WEDGE_EN,
and no such case appeared with ``clk`` from 4.0 to 7.9 ns.

The 0.908 ns period was not run. The illegal-size bench fixes its period at 1.0 ns, and
in the RTL its figures are core cycles, which do not depend on the period.

Reported figures
----------------

The runs of one-beat blocks, the seven groups and the runs of longer blocks match
figures reported for them from another setup exactly. That report also found no block
of 1 to 6 beats that cost a cycle, over 100,000 blocks. Here blocks of three to six
beats cost, in the floor streams, the probes and the dense streams. Figures reported
earlier still, 32 lost cycles for 16 to 18 beats between some pairs of scored blocks,
up to 36 for 20 beats, 40 for 32, 64 for 48 and 110 to 114 for 128, were not reproduced
by the singles, triples and streams above, whose illegal block has at most two blocks
before it. They fit a load stage with less lead, as behind earlier illegal blocks.

Read from the RTL, not run: the first STATUS read after a register-port reset is
released by the first capture after the release, which can be the exchange left open
at the reset with its old count (``cms_regs``), and a core reset clears the error
events not yet sent (``cms_cfg_core``).

Commands
--------

From the repository root, with ``build/eco/rtl`` in place (``make eco-rtl``) and WORK a
folder outside the repository::

    python3 model/gen_b3_runs.py write WORK/runs
    python3 model/gen_b3_runs.py write WORK/triples --family triples
    python3 model/gen_b3_runs.py write WORK/streams --family streams
    python3 model/gen_b3_runs.py write WORK/cuts --family cuts
    # one folder each: lead, beatruns, dense, probes, floors, floorruns
    python3 model/gen_b3_runs.py write WORK/FAMILY --family FAMILY

    # each folder in turn as DIR
    ls -d DIR/*/ | xargs -P 3 -I {} make --no-print-directory -f tools/checks.mk b3-cost-eco \
      CHECKS=WORK/checks LOGS={} B3_ECO_LOST= \
      'b3_bench=$(simulate) --top cms_b3_tb $(1) $(SRAM_MODEL) tb/cms_b3_tb.sv +cases={} $(2)'
    python3 model/gen_b3_runs.py collect DIR > DIR.txt
    # dense, probes, floors and floorruns: the tables above
    python3 model/gen_b3_runs.py summary DIR.txt --family FAMILY

No figure is expected, so each batch reports FAIL for the missing ``+expect``. The
collect step prints one line a measurement and fails on any other bench failure or a
missing figure. The summary step fails unless the collection holds each figure of the
family once and nothing else; it was seen to fail on a collection without its last line
and on one with a line given twice, for the probes and floorruns families. For the top
bench, for each period P and run T::

    make -f tools/checks.mk patch-bench CHECKS=WORK/checks \
      LOGS=WORK/top_P_T 'BENCH_RUNS=print("T +test=T +period_ns=P")'

``.ci/run`` with an empty ``HOME`` on a clean clone of ``312fab5`` passed its 14 steps in
6 min 43 s.
