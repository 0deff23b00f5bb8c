Top outline from the growth in layout
=====================================

The top outline had been sized from the synthesized area of the top's own cells
with 12% growth for scan, the clock tree and repair. In the routed layout of
``ca70ece`` (``top_signoff_2.rst``) those cells grew 53%, from 18,810 cells and
2,898 um² synthesized to 31,241 cells and 4,420 um² routed. Of the routed cells
11,756 were buffers, 3,169 of them for hold, mostly at the SRAM inputs, whose
macro view asks for about 50 ps of hold at every corner. The routed top filled
56.4% of its core, against the specification's 54%, and the floorplan check passed
it because it allowed four points.

Fix
---

The growth of the top is now taken from that routed run, 4,420 / 2,898 - 1 = 52.5%
(``flow/cms_top/setup.tcl``), and the floorplan script sizes the core from it at
54%. The tile keeps 12%, which its routed layout confirmed (58.9%). The floorplan
check now allows one point around the target. On the placed top of ``ca70ece`` it
fails, as it should::

    FAIL utilization 55.9% (target 54%)

Result
------

With the shared banks (``4b97e1f``) the top synthesizes to 2,943.6 um² of its own
cells. With the growth the floorplan counts 31,024.7 um² and sizes a core of
272.106 x 211.140 um (57,453 um²) and an outline of 273.186 x 212.220 um
(57,976 um², ratio 1.287), under the specification's ceiling of 58,200 um².

=============================  ================  ================
figure                         ``ca70ece``       ``8b26958``
=============================  ================  ================
outline (um)                   267.894 x 207.9   273.186 x 212.22
die area (um²)                 55,695            57,976
utilization, placed            55.9%             53.8%
utilization, routed            56.4%             54.1%
setup slack, SS (sign-off)     +51.7 ps          +37.1 ps
hold slack, FF (sign-off)      +5.6 ps           +6.2 ps
=============================  ================  ================

The placed figure is the floorplan check's, and the routed one the flow's final
report (31,082 um² of cells, tiles and SRAMs at their full outline, over the
core). The slack figures are those of the sign-off runs (``top_signoff_2.rst`` and
``closure_signoff.rst``). The flow's own final report on the new layout gave
+27.5 ps setup at SS and +6.0 ps hold at FF. The layout was built twice from the same commit, once in a scratch folder
and once in the build folder, and the two final DEFs are the same byte for byte.
