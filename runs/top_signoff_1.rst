Top sign-off, first whole run
=============================

The first whole sign-off run of ``cms_top`` (layout of commit ``2b8a67a``, with the
tile's passing run beside it) ended in SIGNOFF FAIL with 23 checks passed and six
failed. Lines from the report::

    FAIL  design       fail macros: 1 macros of the RTL are missing from "macros": cms_tile
    FAIL  structure    fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[16], ...
    ERROR mutants      error run: with no mutant on, run test=workload of cms_top_tb does not pass on the RTL as Yosys reads it:
                       record 0 (tag 00): dist_sse is fcf70f747ea7fd33e399c2c4ec013fe98f, expected 8d0748c01e86a8800699eeec013fe98f
    FAIL  electrical   fail port_buffers: 19 ports meet logic with no buffer or pad between: cfg_addr[0], ..., cfg_req and 14 more
    FAIL  ir           fail drop/VSS: 2.1161 % (at most 2), 14.8 mV at u_tile0 (63.706, 31.896)
    FAIL  drc          fail rule/M6.W.2: 136 of 'Max. vertical width of M6 : 640nm' at (132.14, 69.34) in cms_top, ...

Causes and fixes:

* design: the design description listed only the SRAM among the macros. The tile
  joined it.
* structure: no writable register field is wider than 16 bits, so the upper half of
  ``cfg_wdata`` is read by nothing. It is listed under ``[[allow]]`` with that reason.
* mutants: the select wrote each distance SSE into a slice whose base was computed
  from the item index. The front end that the mutant check uses read it differently
  from the simulator and from synthesis (the gate-level simulation passed), so the
  unmutated design failed every run on ``res_dist_sse``. The select now writes
  through a case on the index with constant slices (commit ``42dbee4``).
* electrical: the register port's inputs went straight into decode logic. The top
  now runs ``buffer_ports`` after global placement.
* ir: each net of the M8/M9 mesh had one strap every 21.6 um, which left few stacks
  down to each tile's M5 straps. The pitch is now 10.8 um.
* drc: a via stack from M5 to M8 under a 1.6 um M8 strap landed on M6 with the strap's
  width, above the 640 nm limit. The stacks now keep their M6 and M7 landings at
  minimum width.

=====================  =================  =================
figure                 run 1              after the fixes
=====================  =================  =================
setup slack, SS        +46.2 ps           see top_signoff_2.rst
hold slack, FF         +5.3 ps
static drop, VSS       2.12%
M6.W.2 markers         136
unbuffered ports       19
=====================  =================  =================
