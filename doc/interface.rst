===================================
Melfort-CMS interface specification
===================================

The macro ``cms_top`` has three interfaces and a group of clock, reset and
test pins. The load port takes blocks from motion compensation, the result
port returns one record per block to mode decision, and the register port
sets the wedge enables and reads status. The load and result ports run on
``clk``, the register port on ``reg_clk``. The outputs come straight from
flops, gated only by the domain's internal reset, and the inputs reach
their first flops within the port budget.

The arithmetic behind the scores is given in the specification.


Ports of cms_top
================

Load port (west edge)
---------------------

=================  ===  =====  =====  ========================================
Name               Dir  Width  Clock  Meaning
=================  ===  =====  =====  ========================================
``ld_valid``       in   1      clk    a beat is offered
``ld_ready``       out  1      clk    the unit takes a beat in this cycle if
                                      ``ld_valid`` is high
``ld_data``        in   120    clk    four pixels, pixel i in bits 30i + 29 to 30i (S in
                                      the low 10 bits, then P0, then P1)
``ld_sop``         in   1      clk    first beat of a block, header fields valid
``ld_eop``         in   1      clk    last beat of a block
``ld_bsize``       in   4      clk    block size code, 0 to 8 legal (8x8, 8x16, 16x8,
                                      16x16, 16x32, 32x16, 32x32, 8x32, 32x8)
``ld_kind``        in   1      clk    0 compound pass, 1 inter-intra pass
``ld_ii_mode``     in   2      clk    inter-intra mode, 0 II_DC, 1 II_V, 2 II_H and
                                      3 II_SMOOTH
``ld_dist_order``  in   1      clk    1 gives the larger distance weight to P0, 0 to P1
``ld_tag``         in   8      clk    returned unchanged in the block's record
=================  ===  =====  =====  ========================================

The header fields (``ld_bsize``, ``ld_kind``, ``ld_ii_mode``,
``ld_dist_order``, ``ld_tag``) are read only on a beat with ``ld_sop``.

Result port (east edge)
-----------------------

===================  ===  =====  =====  ========================================
Name                 Dir  Width  Clock  Meaning
===================  ===  =====  =====  ========================================
``res_valid``        out  1      clk    a record is offered
``res_ready``        in   1      clk    the receiver takes the record in this cycle if
                                        ``res_valid`` is high
``res_tag``          out  8      clk    ``ld_tag`` of the block
``res_bsize``        out  4      clk    ``ld_bsize`` of the block, as received
``res_kind``         out  1      clk    the kind as scored (0 for an inter-intra header on
                                        8x32 or 32x8)
``res_err``          out  1      clk    the block was malformed (see the framing rules)
``res_wedge_valid``  out  1      clk    at least one wedge index was enabled and scored
``res_wedge_index``  out  4      clk    index of the best wedge
``res_wedge_sign``   out  1      clk    sign of the best wedge
``res_wedge_sse``    out  34     clk    SSE of the best wedge
``res_mask_sign``    out  1      clk    sign of the slot mask reported, 0 for DIFFWTD_38
                                        and 1 for DIFFWTD_38_INV, always 0 in an
                                        inter-intra pass
``res_mask_sse``     out  34     clk    SSE of the difference-weighted mask, or of the
                                        smooth inter-intra mask in an inter-intra pass
``res_dist_sse``     out  136    clk    SSEs of the four distance pairs, pair p in bits
                                        34p + 33 to 34p, in the order (9, 7), (11, 5),
                                        (12, 4), (13, 3)
``res_avg_sse``      out  34     clk    SSE of the plain average (m = 32)
===================  ===  =====  =====  ========================================

Register port (north edge)
--------------------------

=============  ===  =====  =======  ========================================
Name           Dir  Width  Clock    Meaning
=============  ===  =====  =======  ========================================
``cfg_req``    in   1      reg_clk  request, held until ``cfg_ack``
``cfg_ack``    out  1      reg_clk  one-cycle acknowledge
``cfg_write``  in   1      reg_clk  1 write, 0 read
``cfg_addr``   in   4      reg_clk  register address
``cfg_wdata``  in   32     reg_clk  write data
``cfg_rdata``  out  32     reg_clk  read data, valid while ``cfg_ack`` is high
                                    (see Access)
=============  ===  =====  =======  ========================================

Clocks, resets and test (south edge)
------------------------------------

=============  ===  =====  =====  ========================================
Name           Dir  Width  Clock  Meaning
=============  ===  =====  =====  ========================================
``clk``        in   1      none   core clock, 1.0 ns
``rst_n``      in   1      async  core reset, active low
``reg_clk``    in   1      none   register clock, 4.0 ns, asynchronous to ``clk``
``reg_rst_n``  in   1      async  register-port reset, active low
``scan_en``    in   1      none   scan shift enable, 0 in functional mode
``scan_in``    in   23     shift  chain inputs, 2t + k for chain k of tile t, 16 to
                                  21 for the top's core chains and 22 for the
                                  register-domain chain
``scan_out``   out  23     shift  chain outputs, numbered as ``scan_in``
=============  ===  =====  =====  ========================================


Ports of cms_tile
=================

All tile pins lie on the west long edge in R0. The inputs are registered
at the pins, including ``rst_n`` and ``tile_id``, and the outputs come
straight from flops. The widths are for LANES = 2.

==================  ===  =====  =====  ========================================
Name                Dir  Width  Clock  Meaning
==================  ===  =====  =====  ========================================
``clk``             in   1      none   core clock
``rst_n``           in   1      clk    synchronous reset, active low, taken through the
                                       tree like a beat
``tile_id``         in   3      clk    tile number, tied at the top
``scan_en``         in   1      none   scan shift enable
``scan_in``         in   2      shift  chain inputs
``scan_out``        out  2      shift  chain outputs (tied low in the RTL, stitched in
                                       the layout)
``rp_valid``        in   1      clk    a replay beat (LANES pixels) is present
``rp_first``        in   1      clk    first beat of a block
``rp_last``         in   1      clk    last beat of a block
``rp_bsize``        in   4      clk    block size code
``rp_x``, ``rp_y``  in   5, 5   clk    column and row of lane 0's pixel, lane 1 is at (x
                                       + 1, y)
``rp_r1d``          in   42     clk    r1·d of lane 1 and lane 0, 21 bits signed each,
                                       lane 0 low
``rp_d2``           in   40     clk    d² of lane 1 and lane 0, 20 bits each, lane 0 low
``acc_valid``       out  1      clk    one-cycle pulse with a block's final sums
``acc_mrd``         out  88     clk    Σ(m·r1·d) of mask slot 1 and slot 0, 44 bits each,
                                       slot 0 low
``acc_md2``         out  88     clk    Σ(m·d²), same layout
``acc_m2d2``        out  88     clk    Σ(m²·d²), same layout
==================  ===  =====  =====  ========================================

Replay cycle c of a block carries pixels 2c (lane 0) and 2c + 1 (lane 1) in
raster order. ``rp_valid`` may drop between the beats of a block, and the
tile then holds its accumulators. Slot s of tile t uses the sign-0 wedge
mask of index 2t + s.

If a block's last beat is on the tile pins in cycle L, ``acc_valid`` is high
in cycle L + 7 and the ``acc_*`` buses carry that block's sums. They hold
them until the next block's sums replace them, which is no earlier than
cycle L' + 7 for the next last beat in cycle L'. The tile's internal reset is
``rst_n`` as registered at its pins, so the tile enters and leaves reset one
cycle after ``rst_n`` changes at its pins. ``acc_valid`` is low from the
second cycle after ``rst_n`` falls at the pins, and the reset clears the
valid bits of the pipeline, so a block whose sums were not out by then
gives none. The reset also clears the ``acc_*`` buses to 0.


Load port
=========

Handshake
---------

A beat moves in each cycle in which ``ld_valid`` and ``ld_ready`` are both
high at the rising edge of ``clk``. ``ld_ready`` comes from a flop and does
not depend on ``ld_valid``, so the sender may raise or drop ``ld_valid`` at any
time. An accepted beat is not lost, except by a core reset.

Beat k of a block carries pixels 4k to 4k + 3 in raster order, and a block of
w x h pixels has w·h/4 beats (16 to 256). For example, a 16x8 block has 32
beats, and beat 5 carries row 1, columns 4 to 7.

``ld_ready`` is low while the core is in reset, after a core reset until the
core holds a configuration, and whenever the load stage's two-entry queue is
full. The queue fills when both source banks are taken, and also while the
residual stage follows the load stage through a bank, since the load stage
then writes that bank in every second cycle only and ``ld_ready`` is high
in about every second cycle. The ``ld_sop`` beat of a block of an illegal
size can also wait in the queue, until the context of the block before it
can take its fields (specification, section Sharing a bank). In a sustained
stream the port takes on average one beat in two cycles.

Each beat takes the core's WEDGE_EN value with it as the port accepts it,
and a block uses the value that came with its ``ld_sop`` beat.

Framing
-------

``ld_sop`` frames the stream. Every beat with ``ld_sop`` gives exactly one
record, and records leave in the order of their ``ld_sop`` beats. A block
ends at its last counted beat, at a beat with ``ld_eop``, or at the next
``ld_sop``, whichever comes first. An open block waits for its next beat as
long as it takes.

A well-formed block has ``ld_sop`` on its first beat, ``ld_eop`` on its last
counted beat and neither in between. For example, an 8x8 block with tag 5:

.. list-table::
   :header-rows: 1

   * - Beat
     - ``ld_sop``
     - ``ld_eop``
     - Header
   * - 0
     - 1
     - 0
     - ``ld_bsize`` = 0, ``ld_tag`` = 5
   * - 1 to 14
     - 0
     - 0
     -
   * - 15
     - 0
     - 1
     -

Its record has ``res_tag`` = 5, ``res_bsize`` = 0 and ``res_err`` = 0.

Malformed blocks
----------------

Each malformed case below is handled so that the next well-formed block
is scored correctly. ERRORS names the sticky bit that the case sets.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Case
     - Example stream (8x8 unless stated)
     - Outcome
   * - ``ld_eop`` missing on the last counted beat
     - sop at beat 0, beats 1 to 15 without eop, then a new sop
     - The block ends at beat 15 and is scored as received.
       ``res_err`` = 1, FRAMING.
   * - early ``ld_eop``
     - sop at beat 0, eop at beat 9
     - The block ends at beat 9, and words 10 to 15 are scored as zero
       residuals. ``res_err`` = 1, FRAMING.
   * - new ``ld_sop`` before the count
     - sop at beat 0, beats 1 to 6, sop of the next block
     - The block ends after beat 6 and is padded with zero residuals.
       ``res_err`` = 1, FRAMING. The new ``ld_sop`` beat is the first beat
       of the next block.
   * - ``ld_sop`` and ``ld_eop`` on one beat, legal size
     - one beat with sop and eop
     - A block of one word, padded. ``res_err`` = 1, FRAMING.
   * - beats past the count
     - a well-formed block, then two beats without sop
     - The extra beats are dropped and set FRAMING only. The record keeps
       ``res_err`` = 0 because it may already have left.
   * - beat without ``ld_sop`` while no block is open
     - a beat without sop after reset
     - Dropped, FRAMING, no record.
   * - illegal size code (9 to 15)
     - sop with ``ld_bsize`` = 12, beats without sop, the last with eop
     - One record with no scores. Beats are dropped up to and including
       ``ld_eop``, or up to the next ``ld_sop``. ``res_err`` = 1, SIZE.
   * - inter-intra on 8x32 or 32x8
     - sop with ``ld_kind`` = 1, ``ld_bsize`` = 7
     - Scored as a compound pass, ``res_kind`` = 0, ``res_err`` = 1,
       II_SIZE.

Cases combine. For example, an inter-intra 32x8 block that ends early gives
one record with ``res_err`` = 1 and sets both II_SIZE and FRAMING. Zero
residuals add nothing to any sum, so a padded block scores like the part
that arrived.

A record with no scores carries ``res_tag``, ``res_bsize`` and ``res_kind``
as received and ``res_err`` = 1, and every other field, ``res_wedge_valid``
included, is 0.


Result port
===========

A record moves in each cycle in which ``res_valid`` and ``res_ready`` are
both high at the rising edge of ``clk``. ``res_valid`` does not depend on
``res_ready``. While ``res_valid`` is high and the record is not taken,
all ``res_*`` outputs hold their values.

The receiver may hold ``res_ready`` low for as long as it likes. The select
unit then starts no further block, the replay holds the next block's last
beat, the banks fill, and ``ld_ready`` falls. No record is lost or
reordered, and scoring resumes when ``res_ready`` rises. With
``res_ready`` held high and a beat offered in every cycle, back-to-back
blocks give one record every pass time of the later block, for example
every 512 cycles for 32x32 blocks and every 32 cycles for 8x8 blocks, and
blocks of mixed sizes follow each other with no idle cycle (see the
specification, section Sharing a bank).

The scores follow the rules of the specification (section Scores). The
WEDGE_EN value that enables the wedge candidates is the one that came with
the block's ``ld_sop`` beat, and the distance SSEs use the block's own
``ld_dist_order``.


Register port
=============

Access
------

The host raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` stable, and holds all four until ``cfg_ack`` is high. The
port takes the request at the first rising edge of ``reg_clk`` at which it
sees ``cfg_req`` high, and ``cfg_ack`` is high for the next cycle only,
with the read data on ``cfg_rdata``. A write takes effect at that same
edge. The host then drops ``cfg_req``, and the port takes no further request
until it has seen ``cfg_req`` low at one rising edge.

A request waits in two cases. No request is taken while the register port
is in reset, and after a register-port reset the first STATUS read waits
until the core's first status after the release has arrived, or until the
core is seen in reset (see Resets). That status can come from the exchange
that the reset left open, with the RECORDS count from before the reset, so
the read can miss records delivered during the reset. The next exchange
brings the count up to date.

``cfg_rdata`` is 0 whenever ``cfg_ack`` is low, with one exception. In the
cycle in which a register-port reset asserts, ``cfg_ack`` is held low but
``cfg_rdata`` may still carry the data of the read taken just before, and
it is 0 from the next cycle on. The host must take read data only with
``cfg_ack``.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 18 44

   * - Address
     - Name
     - Access
     - Reset value
     - Contents
   * - 0
     - ID
     - R
     - 0x434D0102
     - [31:16] 0x434D ("CM"), [15:8] version 0x01 in every release
       so far (see Version), [3:0] LANES
   * - 1
     - CTRL
     - R
     - 0x00000000
     - reserved, reads 0, writes ignored
   * - 2
     - WEDGE_EN
     - R/W
     - 0x0000FFFF
     - [15:0] bit i enables both signs of wedge index i
   * - 3
     - STATUS
     - R
     - 0x00010000
     - [15:0] RECORDS, [16] CFG_PENDING, [17] CORE_RESET
   * - 4
     - ERRORS
     - R/W1C
     - 0x00000000
     - [0] FRAMING, [1] SIZE, [2] II_SIZE, sticky
   * - 5 to 15
     -
     - R
     - 0x00000000
     - reads 0, writes ignored

Unlisted bits read 0. All writes are acknowledged, including writes that
are ignored.

* RECORDS counts the records delivered on the result port since the last
  core reset, modulo 2^16. It is a copy sent by the core after each record,
  so it can lag the port by one status exchange.
* CFG_PENDING is 1 from a WEDGE_EN write, or from a register-port reset,
  until the core has acknowledged a transfer of the latest value. It also
  reads 1 while the core asks for a configuration, which the core does from
  the start of a core reset until it holds one. That request passes a
  two-flop synchronizer, so CFG_PENDING follows it two or three
  register-clock cycles late. When CFG_PENDING reads 0, the core holds the
  value that WEDGE_EN reads.
* CORE_RESET is the core's reset level as seen through a two-flop
  synchronizer on ``reg_clk``. The core raises that level one core cycle
  after its internal reset asserts and holds it until 18 core cycles after
  the release, so every core reset shows, however short. RECORDS reads 0
  from the cycle after CORE_RESET rises until the core sends status again
  after its reset.
* ERRORS bits are set by the events of the framing rules and cleared by
  writing 1. An error reaches ERRORS through a status exchange, a few
  register-clock cycles after the offending beat. When RECORDS first
  counts a block's record, every error raised at the load port after the
  last assertion of either reset and before that record was delivered is
  already in ERRORS, unless software has cleared it since.

Version
-------

The version field of ID reads 0x01 in every release so far, 1.0 to 1.5, so
it tells apart neither the two ways of handling a block of an illegal size
nor the two behaviours of STATUS after a short core reset. Releases 1.0,
1.1 and 1.2 build the RTL without ``eco/b3_illegal_size.patch``, in which
such a block takes a bank turn like a scored pass. Releases 1.2.1, 1.3 (the
1.1 GHz grade), 1.4 (the portrait derivative) and 1.5 carry the patch, in
which it takes no bank and its record with no scores follows the record of
the block before it (specification, section Sharing a bank). Releases
before 1.5 synchronize the core's internal reset itself for CORE_RESET, and
a core reset of two or three core cycles often slips past that
synchronizer. Release 1.5 sends the stretched reset level of section
Register map, so every core reset shows.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - What a driver sees
     - Releases 1.0, 1.1, 1.2
     - Releases 1.2.1, 1.3, 1.4
     - Release 1.5
   * - records
     - one record with no scores, ``res_err`` = 1, in stream order
     - the same records, in the same order
     - the same records, in the same order
   * - ERRORS
     - SIZE for the block, as section Malformed blocks gives
     - the same bits
     - the same bits
   * - ID
     - 0x434D0102 (LANES = 2)
     - 0x434D0102 (LANES = 2)
     - 0x434D0102 (LANES = 2)
   * - cost of one illegal block between scored passes
     - the replay loses 36 cycles in the bench's three plain cases and 36
       to 180 in its other timed cases, so the records after it come later
     - none for a block of one or two beats in the project's runs. From three
       beats on, 32 cycles or more where the illegal blocks before it have
       taken the load stage's lead (specification, section Sharing a bank)
     - as releases 1.2.1 to 1.4
   * - runs of illegal blocks
     - not timed
     - for blocks of one beat, 42 to 48 cycles for two to four, 78 for five,
       then about 3 more for each further block (92 for ten). Each further
       beat of a block takes a port cycle, so longer blocks cost more
       (specification, section Sharing a bank)
     - as releases 1.2.1 to 1.4
   * - STATUS after a core reset of two or three core cycles
     - CORE_RESET can stay 0, and RECORDS can keep the old count until the
       first status exchange after the reset
     - as releases 1.0 to 1.2
     - CORE_RESET reads 1 and RECORDS 0, as section Core reset alone gives

The cycle figures are those of the illegal-size bench, which checks every
record and ERRORS against the model on both RTLs (``tb/README.rst``, section
Illegal-size bench, and ``runs/illegal_runs.rst`` for runs and long
blocks). The specification explains them (section Sharing a bank). For an
illegal block nothing in a record or a register differs, only the time that
the unit takes. The core-reset bench shows the STATUS difference on the RTL
of each side (``tb/README.rst``, section Core-reset bench). A driver that
has to know which handling it has, to budget throughput on streams with
illegal blocks, or whether STATUS shows short core resets, cannot learn it
from the macro. The chip's own identification must tell the macro's
releases apart, for example a chip version register that the integration
sets from the release it builds. A next base of the macro will carry a
version that a metal-only ECO can change (specification, section Next
base).


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - WEDGE_EN write and a block start
     - A block takes its WEDGE_EN snapshot as the port accepts its
       ``ld_sop`` beat. A block whose ``ld_sop`` beat is accepted after
       CFG_PENDING reads 0 uses the new value, and a block whose ``ld_sop``
       beat was accepted before the write uses the old one. In between,
       either value may apply. A host that needs a known value writes
       WEDGE_EN, polls STATUS until CFG_PENDING is 0, and only then sends the
       next ``ld_sop``.
   * - two WEDGE_EN writes in a row
     - The latest value wins. An intermediate value may never reach the
       core, and CFG_PENDING stays 1 until the latest one has.
   * - WEDGE_EN write during a core reset
     - The write is acknowledged at once. CFG_PENDING stays 1 until the core
       has left reset and taken the value. The register side may already be
       sending the older value when the write arrives, and the core can then
       take that one first and raise ``ld_ready``. So blocks accepted before
       CFG_PENDING reads 0 may use the older value.
   * - ERRORS write 1 to clear and a new error of the same bit
     - The new error wins and the bit stays 1. Other bits of the same
       write are cleared. An error already on its way from the core when the
       clear is taken sets the bit again when it arrives.
   * - STATUS read and a record delivery
     - The order is free. RECORDS shows the count of the latest status
       exchange.
   * - ``res_valid`` held and a core reset
     - A record taken before the internal reset asserts is delivered. The
       record still held is dropped, and ``res_valid`` is low from the cycle
       the internal reset asserts. No stale record appears after the reset.
   * - ``ld_valid`` and a core reset
     - A beat accepted before the internal reset asserts is dropped with the
       rest of its block. ``ld_ready`` is low from the cycle the internal
       reset asserts.
   * - register access and a register-port reset
     - A request taken in the cycle before the internal reset asserts is not
       acknowledged, and a write in it is undone by the reset. A host that
       still holds ``cfg_req`` when the reset ends is served afterwards, as a
       new request.
   * - both resets together
     - Each domain resets as described below. A core that leaves reset while
       the register side is still in reset takes the default WEDGE_EN of
       0xFFFF.


Resets
======

Timing
------

Each reset input is asynchronous and active low, and enters its domain
through a synchronizer. The clocks must run during reset. Any low pulse that
meets the minimum pulse width of the synchronizer's asynchronous pins resets
the whole domain, because the synchronizer stretches it to an internal reset
of at least two cycles.

==========================  ================================================
Event                       Internal reset of the domain
==========================  ================================================
reset input falls           asserted at the 2nd rising edge after the fall,
                            or the 3rd if the synchronizer resolves late
reset input rises           released at the 4th rising edge after the rise,
                            or the 5th if the rise falls in the recovery
                            window of the first flop
==========================  ================================================

The ports of a domain close in the cycle its internal reset asserts, and
not before, because ``ld_ready``, ``res_valid`` and ``cfg_ack`` are each a
flop output ANDed with the inverted internal reset. The tiles follow the
core domain four core cycles later, because their reset travels through the
root, the junction, the stub and the tile input register.

Core reset alone
----------------

* The reset drops the contents of all banks, all passes in flight, the
  select queue, any record not yet taken, error events not yet sent to the
  register side, the core's copy of WEDGE_EN and the record count.
* It keeps all registers of the register port. The register port keeps
  serving accesses throughout.
* ``ld_ready`` is low from the cycle the internal reset asserts. After the
  release it stays low until the core holds a configuration, and rises two
  cycles after the core takes one. The core asks for it from the start of
  the reset, so after a reset longer than about four register-clock cycles
  the value is already waiting, and after a shorter one it arrives within
  about 25 core cycles of the assertion. This works however short the reset
  was.
* ``res_valid`` is low from the cycle the internal reset asserts until the
  first new record.
* STATUS reads CORE_RESET = 1 within three register-clock cycles after the
  internal reset asserts, and RECORDS = 0 from the cycle after. This holds
  for a reset of two core cycles, the shortest that a pulse on ``rst_n``
  can give. CFG_PENDING reads 1 from two or three register-clock cycles
  after the assertion until the core holds a configuration again.
* CORE_RESET reads 1 until 18 core cycles and two or three register-clock
  cycles after the release (about 30 ns at 1.0 GHz and 250 MHz), and then
  0. The core's first status request comes 24 core cycles after the release
  at the earliest, so the register side sees CORE_RESET fall before it
  takes that request, and RECORDS then counts from 0.
* In the first cycle after the release ``ld_ready`` is low, so an offered
  beat waits. ``res_valid`` is low. A register access is served as usual.

Register-port reset alone
-------------------------

* The reset returns all registers to their reset values (WEDGE_EN 0xFFFF,
  ERRORS 0, CFG_PENDING 1) and drops the copy of the status.
* It keeps all passes in flight, each with its WEDGE_EN snapshot. The load
  and result ports keep running.
* The core sees the register side in reset within three core cycles after
  its internal reset asserts, as long as the ``clk`` period stays below two
  ``reg_clk`` periods (specification, section Crossings), and from then on
  gives the default WEDGE_EN of 0xFFFF to every beat it accepts. When the
  register side leaves reset it sends the defaults again, and CFG_PENDING
  falls once the core has them.
* ``cfg_ack`` is low from the cycle the internal reset asserts until the
  release.
* Status exchanges pause while the register side is in reset. Error events
  raised by the core in that time are kept in the core and reach ERRORS
  after the release. An error whose exchange had completed just before the
  reset is lost with ERRORS, and one whose exchange was still open is
  delivered again after it, so an error in the last few cycles before the
  reset may or may not read back.
* In the first cycle after the release a request is taken as usual, and a
  read of WEDGE_EN returns 0xFFFF. The first STATUS read is held, with
  ``cfg_ack`` low, until the core's status has arrived, about four
  register-clock cycles later, or until the core is seen in reset. The host
  keeps ``cfg_req`` high meanwhile.
