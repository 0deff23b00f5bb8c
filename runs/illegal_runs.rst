Illegal-size blocks: runs, long blocks and a slower core clock
==============================================================

We measured what runs of illegal blocks and single long ones cost the replay on the
patched copy of the RTL (``build/eco/rtl``), the function of every product of release
1.5, with the core's stretched reset level already in it. The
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

The 0.908 ns period was not run. The illegal-size bench fixes its period at 1.0 ns, and
in the RTL its figures are core cycles, which do not depend on the period.

Not matched
-----------

The runs of illegal blocks match figures reported for them from another setup
exactly. The single-block figures reported with them do not reproduce here. They gave
32 lost cycles for 16 to 18 beats between some pairs (8x16 then 32x16, 16x16 then
16x16, 32x32 then 32x8), up to 36 for 20 beats, 40 for 32, 64 for 48 and 110 to 114
for 128. In these runs no block of up to 32 beats cost a cycle,
the onset was between 33 and 36 beats, and 128 beats cost 102 to 124. The documents
therefore keep 15 beats as the length that costs nothing and state only that a longer
block can delay the next pass.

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

    # each folder in turn as DIR
    ls -d DIR/*/ | xargs -P 3 -I {} make --no-print-directory -f tools/checks.mk b3-cost-eco \
      CHECKS=WORK/checks LOGS={} B3_ECO_LOST= \
      'b3_bench=$(simulate) --top cms_b3_tb $(1) $(SRAM_MODEL) tb/cms_b3_tb.sv +cases={} $(2)'
    python3 model/gen_b3_runs.py collect DIR > DIR.txt

No figure is expected, so each batch reports FAIL for the missing ``+expect``. The
collect step prints one line a measurement and fails on any other bench failure or a
missing figure. For the top bench, for each period P and run T::

    make -f tools/checks.mk patch-bench CHECKS=WORK/checks \
      LOGS=WORK/top_P_T 'BENCH_RUNS=print("T +test=T +period_ns=P")'
