Placed trial of both levels
===========================

Both levels were placed on their designed floorplans from the first synthesis
(commit ``190d105``), with scan flops, clock gates, 5% OCV and 30 ps setup
uncertainty, ideal clocks and placement parasitics at SS.

============  =========  ========  ============  ============  =====  ======
level         WNS (ps)   TNS (ps)  hold (ps)     utilization   SLVT   cells
============  =========  ========  ============  ============  =====  ======
cms_tile      +60.3      0         +21.9         57%           17.2%  9,044
cms_top       +58.8      0         +3.5          56%           3.8%   27,233
============  =========  ========  ============  ============  =====  ======

The worst tile path is a lane sum of the m*m*d2 product (``sum_m2d2[31]``), at
872.6 ps arrival against 932.9 ps required. The add-and-load loops had 93 to 153 ps
of slack in the tile and 80 to 162 ps at the top (flat report on this data), so the
one-cycle loop is not what sets the clock here. Placed timing was within the 5% of
the period that the trial asked for at both levels, so the flow went on to the clock
tree and routing without an RTL change for timing.
