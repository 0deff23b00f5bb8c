Top sign-off, passing run
=========================

After the fixes of ``top_signoff_1.rst`` a second run still failed ``ir`` and
``drc``. The M5-to-M8 stacks, now kept to minimum width on M6 and M7, had single cuts
there::

    FAIL  ir     fail drop/VDD: 2.1267 % (at most 2), 14.9 mV at u_tile5 (131.724, 176.04)
                 fail drop/VSS: 2.1784 % (at most 2), 15.2 mV at u_tile0 (63.706, 31.896)
    FAIL  drc    fail rule/V7.M7.EN.1: 41 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

The grid now has straps on every layer from M5 to M9 (M6 0.576 um and M7 0.544 um
at 10.8 um, M8 and M9 1.6 um at 21.6 um), so each via joins two straps of full width
and the tiles' M5 straps meet the M6 straps that cross them (commit ``ca70ece``). The
third run, on the layout of that commit, ended in ``SIGNOFF PASS cms_top: 29 passed``;
frozen, antenna, rebuilt, faults and record had nothing to judge, and ``levels``
found the tile's passing run on the same GDS and RTL.

=====================  ===============  ===============  ===============
figure                 run 1            run 2            run 3
=====================  ===============  ===============  ===============
setup slack, SS        +46.2 ps         +43.7 ps         +51.7 ps
hold slack, FF         +5.3 ps          +6.0 ps          +5.6 ps
static drop            2.12% (VSS)      2.18% (VSS)      1.59%
DRC markers judged     136 (M6.W.2)     41 (V7.M7.EN.1)  0
unbuffered ports       19               0                0
power                  80.0 mW          79.9 mW          79.9 mW
=====================  ===============  ===============  ===============

Other figures of run 3: die 267.894 x 207.900 um (55,695 um2), core 266.814 x 206.820 um
(55,183 um2), utilization 56.4% with tiles and SRAMs at their full outline, 31,241
placed cells of the top's own (18,810 synthesized), 87,289 logic cells over both
levels, clock latency 318 ps, skew 26 ps, port-register spread 14 ps, clock slew 31 ps
at TT, lines and branches covered 99.9% and 99.7%, mutants caught 100% of all and 80%
of control. The DRC deck ran on 114 of the die's 567 windows, as the command draws
them, and the SRAMs are black boxes taken as their LEF pins in DRC and LVS. Power and
drop count 5 mW for each SRAM, an estimate, because the SRAM's view is typical only.
