First synthesis of both levels
==============================

The first synthesis of the full RTL (LANES = 2) was run at the SS corner with the
flow's settings, the top with the tile as a black box. The counts come from the
flow's per-module build (``make modules``) on the RTL of commit ``190d105``.

============================  ========  ================  ==========================
unit                          estimate  synthesized       note
============================  ========  ================  ==========================
cms_tile (one copy)           25,000    8,564             1,443 registers, 1,259 um2
two mask product and sums               2 x 2,620         m*r1d, m*d2, m*m*d2
two wedge mask generators               2 x 490
six accumulators                        1,650 in all
top's own logic               19,000    18,760            5,012 registers
select                                  4,961
slot                                    3,489
replay                                  2,158
load and residual stages                1,132 and 1,076
four stubs, two junctions               2,668 and 1,094
unmasked sums, gather root              771 and 372
register port, core crossing            313 and 235
============================  ========  ================  ==========================

The tile is a third of its estimate. The multipliers are small (7 x 21, 7 x 20 and
13 x 20 bits) and only the transition entries of the wedge templates are stored, so
there is nothing to trim and nothing that LANES could add: LANES = 2 is the upper end
of the range that the architects accept, and it stays. The planned size is corrected,
not padded: the tile outline is derived from the synthesized area (1,259 um2 times
1.12 for scan, tree and repair, at 58%) as 41.742 x 62.640 um instead of the
estimate's 62 x 93 um, and the top outline follows as 267.8 x 207.9 um. The macro
then holds about 8 x 9,600 + 30,700 = 107,000 placed cells, against the
requirements' figure of about 219,000 that came from the estimates.

The top's own logic lands within 2% of its estimate, so the design review's concern
(R10) that 19,000 was low did not hold once the logic was built.
