Tile sign-off, first whole run
==============================

The whole sign-off run of ``cms_tile`` on the routed tile of commit ``2b8a67a``
ended with ``SIGNOFF PASS cms_tile: 27 passed``; frozen, macros, antenna, rebuilt,
levels, faults and record had nothing to judge (the kit has no antenna rules, and the
record was written by this run with ``--record``).

Lines from the report::

    PASS  slack        30 of 30 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: 9091 markers lie in 10 rules that stock blocks break too, and are not judged
    PASS  rtl          6 of 6 items passed
            note: not a full proof: 294 of 4603 compare points rest on 20000 random cycles
    SIGNOFF PASS cms_tile: 27 passed

=======================  ===========
figure                   value
=======================  ===========
setup slack, SS          +30.4 ps
hold slack, FF           +6.3 ps
clock latency, SS        151 ps
clock skew               6.0 ps
clock slew, TT           26.5 ps
static drop              0.24% (1.67 mV)
power                    4.65 mW
cells (synth / placed)   8,564 / 9,581
die                      41.742 x 62.640 um
utilization              58.9%
lines, branches          100%, 100%
mutants (all, control)   96.7%, 80.0%
tile latency             7 cycles
=======================  ===========

Five mutants survived, inside the bars: a clock-gate test enable stuck at 1 and four
on the tile's reset (``rst_n_reg`` stuck at 1, ``rst`` stuck at 0 or inverted in a
gate enable). The tile bench's reset runs did not put a reset between a block's last
beat and its sums, so a reset that never acts went unseen. Better tests follow.
