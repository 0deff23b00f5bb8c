Shared banks: mixed block sizes back to back
============================================

Each residual bank used to hold one pass, handed on by a full flag, so a small pass
followed by a larger one left the replay idle while the residual stage filled the
larger block. Since commit ``4b97e1f`` a reader may follow its writer through a bank
and the single port is shared by cycle parity (specification, section Sharing a
bank). The RTL is frozen again at that commit.

The top bench run ``size_steps`` measures the change. It plays 88 passes back to
back with a beat offered every cycle and ``res_ready`` high: 32x32, 8x8, 32x32, then
three 8x8 and a 32x32, then every ordered pair of the nine sizes, compound and
inter-intra. ``FIGURE mixed_lost_cycles`` is the cycles between the first and the
last record less w·h/LANES of every pass after the first, and the run fails above 0.

==========================================  ==========================  =================
RTL                                         run                         mixed_lost_cycles
==========================================  ==========================  =================
before bank sharing (``a5d60e3``)           simulator and Verilator     2,814, BENCH FAIL
with bank sharing (``4b97e1f``)             simulator                   0
with bank sharing (``4b97e1f``)             sign-off bench, Verilator   0
==========================================  ==========================  =================

The sign-off run ``signoff run signoff/cms_top.toml --only
lock,design,bench,mutants,coverage`` on commit ``8b26958`` passed all five checks
with the figures ``bench_pass_cycles=512``, ``bench_pass_cycles_8x8=32`` and
``bench_mixed_lost_cycles=0``. Four drawn mutants survived inside the bars, one of
them in the new logic::

    survivor 3 (all): rtl/cms_replay.sv:75: bit 0 of a constant inverted in
      '{1'b0, read_word} + 9'd2', in the logic of u_replay.ending

That mutant widens the window in which the residual stage keeps to even cycles
from two words to three, which only slows the residual stage near the end of a
replayed block and changes no result or record time that the ports show. It is
listed with the other survivors in ``tb/README.rst``.

The second new run, ``shared_banks``, puts two core resets, blocks ended early by
``ld_eop``, a block cut by the next ``ld_sop`` and surplus beats where a reader
follows its writer through a bank. It passes, and on the old RTL it fails, since
that design never shares a bank.

The bench checks every record exactly, so a lost or misplaced bank access shows as
a wrong score. Before the bench run existed, a scratch simulation of 168 passes
covering every pair of sizes back to back gave 3,409 lost cycles on the old RTL and
0 on the new one.
