Runs
====

One row for each run that decided something. Slack is in ps at SS for setup and at
FF for hold; a placed run has ideal clocks. Area is the standard-cell area, with the
SRAMs and tiles left out at the top. The records beside this file give the cause,
the fix and the figures before and after.

====================  ========  ==========  ========  ========  =======  ========  =====  ==========  =====================
run                   level     stage       WNS       TNS       hold     overflow  DRC    area um2    record
====================  ========  ==========  ========  ========  =======  ========  =====  ==========  =====================
first synthesis       both      synthesis   n/a       n/a       n/a      n/a       n/a    see record  first_synthesis.rst
placed trial          tile      placed      +60.3     0         +21.9    n/a       n/a    1,430       placed_trial.rst
placed trial          top       placed      +58.8     0         +3.5     n/a       n/a    4,258       placed_trial.rst
crosstalk repair      top       routed      -79       n/a       n/a      0         n/a    n/a         routed_first.rst
M6/M7 derate 15%      top       global      n/a       n/a       n/a      2         n/a    n/a         routed_first.rst
first routed          tile      routed      +26.8     0         +6.3     0         0      1,474       routed_first.rst
first routed          top       routed      +32.0     0         +5.5     0         0      4,587       routed_first.rst
tile sign-off 1       tile      sign-off    +30.4     0         +6.3     0         0      1,457       tile_signoff_1.rst
top sign-off 1        top       sign-off    +46.2     0         +5.3     0         136    4,431       top_signoff_1.rst
top sign-off 2        top       sign-off    +43.7     0         +6.0     0         41     4,359       top_signoff_2.rst
top sign-off 3        top       sign-off    +51.7     0         +5.6     0         0      4,420       top_signoff_2.rst
flat timing           macro     routed      +12.6     0         +5.0     n/a       n/a    n/a         flat_timing.txt
clean make signoff    both      sign-off    +30.4     0         +5.6     0         0      see record  clean_signoff.rst
flat timer fix        macro     routed      +31.0     0         +5.0     n/a       n/a    n/a         flat_explained.rst
shared banks, bench   top       RTL         n/a       n/a       n/a      n/a       n/a    n/a         shared_banks.rst
outline at 54%        top       routed      +27.5     0         +6.0     0         0      4,383       top_outline.rst
top sign-off 4        top       sign-off    +37.1     0         +6.2     0         0      4,383       closure_signoff.rst
tile sign-off 2       tile      sign-off    +30.4     0         +6.3     0         0      1,457       closure_signoff.rst
top sign-off 5        top       sign-off    +37.1     0         +6.2     0         0      4,383       closure_signoff.rst
flat timing 2         macro     routed      +27.5     0         +6.0     n/a       n/a    n/a         flat_timing.txt
clean make signoff 2  both      sign-off    +30.4     0         +6.2     0         0      see record  clean_signoff.rst
release 1.0           both      sign-off    +30.4     0         +6.2     0         0      see record  release_1_0.rst
recovery R1 to R13    top       routed      see       0         see      0         0      see record  recovery.rst
recovery, tile        tile      routed      +28.8     0         +8.2     0         0      1,427       recovery.rst
tile sign-off 3       tile      sign-off    +35.9     0         +8.3     0         0      1,427       recovery.rst
top sign-off 6        top       sign-off    +40.0     0         +2.5     0         0      3,643       recovery.rst
top sign-off 7        top       sign-off    +42.4     0         +2.7     0         0      3,660       recovery.rst
top sign-off 8        top       sign-off    +38.3     0         +4.3     0         0      3,629       recovery.rst
flat timing 3         macro     routed      +28.8     0         +4.2     n/a       n/a    n/a         flat_timing.txt
clean make signoff 3  both      sign-off    +35.9     0         +4.3     0         0      see record  release_1_1.rst
release 1.1           both      sign-off    +35.9     0         +4.3     0         0      see record  release_1_1.rst
spare plan, tile      tile      routed      see       0         see      0         0      see record  eco.rst
tile sign-off 4       tile      sign-off    +39.0     0         +9.6     0         0      1,451       eco.rst
top sign-off 9        top       sign-off    +41.0     0         +1.6     0         0      3,735       eco.rst
ECO, metal only, 2    top       routed      -2,061    n/a       +2.9     0         0      n/a         eco.rst
ECO, metal only, 3    top       routed      -1,580    -53,737   +4.0     0         0      n/a         eco.rst
ECO, first sign-off   top       sign-off    n/a       n/a       n/a      0         n/a    n/a         eco.rst
ECO sign-off          top       sign-off    +41.0     0         +1.2     0         0      3,762       eco.rst
clean make signoff 4  all       sign-off    +39.0     0         +1.2     0         0      see record  release_1_2.rst
release 1.2, 1.2.1    all       sign-off    +39.0     0         +1.2     0         0      see record  release_1_2.rst
1.2 at 0.908 ns       tile      routed      -59.1     n/a       +9.4     0         0      1,468       grade_1_3.rst
1.2 at 0.908 ns       top       routed      -55.1     n/a       +4.2     0         0      3,735       grade_1_3.rst
1.2.1 flat, 0.908 ns  macro     routed      -59.1     -27,608   +2.3     n/a       n/a    n/a         grade_1_3.rst
grade A, 766 sites    tile      floorplan   n/a       n/a       n/a      n/a       n/a    n/a         grade_1_3.rst
grade B, 0.909 ns     tile      sign-off    +34.5     0         +5.7     0         0      1,488       grade_1_3.rst
grade B, 0.909 ns     top       sign-off    +37.0     0         +4.2     0         0      3,782       grade_1_3.rst
grade C, 0.908 ns     tile      sign-off    +39.3     0         +6.4     0         0      1,491       grade_1_3.rst
grade C, 0.908 ns     top       sign-off    +64.1     0         +3.0     0         0      3,794       grade_1_3.rst
grade D, 0.908 ns     tile      sign-off    +37.5     0         +8.7     0         0      1,481       grade_1_3.rst
grade D, 0.908 ns     top       sign-off    +52.8     0         +3.7     0         0      3,757       grade_1_3.rst
grade D, flat         macro     routed      +39.4     0         +3.4     n/a       n/a    n/a         grade_1_3.rst
portrait T1           top       placed      +51.9     0         n/a      n/a       n/a    n/a         portrait_1_4.rst
portrait T2           top       routed      +32.9     0         +4.4     0         0      n/a         portrait_1_4.rst
portrait A            top       routed      +49.7     0         +4.2     0         0      n/a         portrait_1_4.rst
portrait B            top       sign-off    +36.8     0         +4.0     1 edge    0      3,776       portrait_1_4.rst
portrait B, flat      macro     routed      +29.1     0         +4.6     n/a       n/a    n/a         portrait_1_4.rst
release 1.4           top       sign-off    +36.8     0         +4.0     1 edge    0      3,776       release_1_4.rst
platform via link     tile      placed      see       0         see      n/a       n/a    see record  release_1_4_1.rst
release 1.4.1         all       sign-off    see       0         see      see       0      see record  release_1_4_1.rst
illegal-size runs     top       RTL         n/a       n/a       n/a      n/a       n/a    n/a         illegal_runs.rst
1.5 base and ECO      top       routed      -80.8     -80.8     +4.1     n/a       n/a    n/a         release_1_5.rst
1.5 product           top       sign-off    +48.3     0         +3.9     1 edge    0      3,798       release_1_5.rst
1.5 grade             top       sign-off    +41.6     0         +4.3     4 edges   0      3,775       release_1_5.rst
1.5 portrait          top       sign-off    +40.4     0         +2.1     2 edges   0      3,805       release_1_5.rst
1.5 flat, product     macro     routed      +32.9     0         +4.9     n/a       n/a    n/a         release_1_5.rst
1.5 flat, grade       macro     routed      +39.7     0         +3.6     n/a       n/a    n/a         release_1_5.rst
1.5 flat, portrait    macro     routed      +32.9     0         +4.5     n/a       n/a    n/a         release_1_5.rst
====================  ========  ==========  ========  ========  =======  ========  =====  ==========  =====================

``signoff.csv`` holds the figures that the sign-off command recorded with
``--record``; its check ``record`` compares later runs with it.
