First routed layouts
====================

Both levels were taken through the clock tree, routing, fill and the GDS merge with
the flow of commit ``db9f548``. The top took several runs; the ones that failed
and what each changed are below.

Repair against crosstalk
------------------------
The first top run repaired on global routes with every kind of repair. It added
5,926 buffers against crosstalk, which no limit asks for, and setup ended at -79 ps
after detailed routing. Repair on global routes now runs ``repair_design`` only when a
slew, capacitance or fanout limit is broken, and timing repair alone otherwise.

Tracks over the residual SRAMs
------------------------------
With the stock 15% track derate on M6 and M7, two tracks stayed overflowed over the
pin edge of the residual SRAMs. M6 and M7 now keep all their tracks, and global
routing ends with no overflow (tightest gcell 104% of what detailed routing fills,
0.1% of the die above 100%).

Abutting SRAMs
--------------
With the two SRAMs of each stack abutting, ``rd_out[0]`` of the upper SRAMs could
not be routed clean. A 1.08 um gap now separates them, and the residual stack from
tile column 1. The SRAM channel went from 8.37 to 7.29 um and the S1 corridor from
6.022 to 6.001 um, and the floorplan check still passes.

SRAM clock pins
---------------
Taking the SRAM clock pins off the tree and hanging them on the nearest ungated leaf
made them arrive 35 to 108 ps late at SS, and hold failed by up to 124 ps. Left on
the tree with a skew bound, they arrive 11 ps after the register mean at SS and 7 ps
at FF.

Result
------

=========  ===========  ==========  =========  ====  ======  =======  ===========
level      setup SS     hold FF     overflow   DRC   cells   buffers  utilization
=========  ===========  ==========  =========  ====  ======  =======  ===========
cms_tile   +26.8 ps     +6.3 ps     0          0     9,581   681      59%
cms_top    +32.0 ps     +5.5 ps     0          0     30,747  11,756   56%
=========  ===========  ==========  =========  ====  ======  =======  ===========

The tile's insertion delay is 152 ps at SS (85 ps at FF), with 6 ps of spread. The
top's tree reaches the tile clock pins 171 ps early at SS, and flat timing puts the
tile registers 4 ps after the top's. 3,169 of the top's buffers repair hold, mostly
into the SRAM inputs. Port registers lie within 19.6 ps (load), 10.2 ps (result) and
1.1 ps (register port) of their mean arrival at SS.
