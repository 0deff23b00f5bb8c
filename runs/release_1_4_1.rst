Release 1.4.1
=============

Release 1.4.1 is commit ``3cabd1a``, a maintenance release of the repository and its
documents: the ASAP7 platform found from one setting, the ID register's version stated for
integration, and the portrait derivative's final DEF added to the reference check. No RTL,
constraint, layout script or setting changed, and no layout moves.

Clean build
-----------

Everything was built from one clean clone of the release commit, with an empty build folder
and ``FLOW_HOME`` at the installed location, by ``make signoff THREADS=8``. It rebuilt release
1.2's tile and top, the 1.2.1 ECO, the 1.1 GHz grade's tile and top and the portrait
derivative's top with every hand-off view, signed off all six, ran the project's own checks of
each and then the reference check, in 108 minutes::

    PASS handoff                   1083 s
    PASS tile-signoff               394 s
    PASS top-signoff               1036 s
    PASS eco-signoff               1077 s
    PASS own-checks                 146 s
    PASS own-checks-eco              62 s
    PASS grade-handoff               17 s
    PASS grade-tile-signoff         330 s
    PASS grade-top-signoff         1125 s
    PASS own-checks-grade            94 s
    PASS portrait-handoff            12 s
    PASS portrait-signoff          1020 s
    PASS own-checks-portrait         86 s
    PASS reference-layouts            8 s
    14 passed, 0 failed

    SIGNOFF PASS cms_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cms_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS cms_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS cms_tile_1g1: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cms_top_1g1: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS cms_top_portrait: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``record`` passed in all six, so every figure that sign-off records equals its row in
``signoff.csv`` and no figure of release 1.2.1, 1.3 or 1.4 moved. ``lock`` had no locked files
beside the clone and is not applicable there. The own checks passed: 16 of the base, 7 of the
ECO, 12 of the grade and 10 of the derivative.

The reference check passed. Release 1.2's tile and top equal the clean build of ``8d3b15e``
byte for byte, release 1.2's three DEFs and the ECO's equal it with each net's pins sorted,
the grade's tile and top equal the clean build of ``c59cb95``, and the derivative's top equals
the clean build of ``973c961`` (sha256 ``b248f171...``, new in this release). Each byte
comparison failed, as it must, on its edited copy::

    build/flow/cms_tile/9_final.def: FAILED
    build/flow/cms_tile/9_final.def: FAILED
    build/flow_1g1/cms_top/9_final.def: FAILED
    build/flow_portrait/cms_top/9_final.def: FAILED

(the tile's line twice, once for the byte comparison and once for the sorted-pin digest).

Platform from one setting
-------------------------

Before this release the platform's installed location, ``/opt/orfs/flow/platforms/asap7``,
was written out in seven files (the top ``Makefile``, the flat-timing and check includes,
the synthesis and ECO-mapping scripts, and the layout's views and extraction scripts).
Now ``flow/platform.mk`` derives ``PLATFORM_DIR`` from ``FLOW_HOME``
(``$FLOW_HOME/platforms/asap7``, with ``/opt/orfs/flow`` where ``FLOW_HOME`` is unset or
empty) and exports it. The ``Makefile`` and the check, flat-timing and equivalence includes
take it as a make variable; synthesis, ECO mapping and every layout script read it from the
environment. No other file names the kit's location (``grep -rn /opt/orfs`` finds only the
default in ``flow/platform.mk``).

Case 1, no platform. With ``FLOW_HOME`` at an empty folder, in a clean clone of the release
commit, ``make signoff`` and ``make ci`` each stopped before any step, with exit status 2 and this message::

    flow/platform.mk:19: *** the ASAP7 platform is missing: no folder
    /var/cache/melfort/empty_flow/platforms/asap7 (FLOW_HOME=/var/cache/melfort/empty_flow);
    set FLOW_HOME to the flow folder of OpenROAD-flow-scripts.  Stop.

(one line in the output; wrapped here). A folder that exists but lacks one of the kit's files
that the build reads by name stops the same way, with a message that lists the missing files
(seen with an empty ``platforms/asap7/lef`` folder). Synthesis alone, started with ``PLATFORM_DIR`` at the empty folder's platform path, stopped
at its first Liberty read naming that path, so it reads the kit from the setting and from
nowhere else.

Case 2, the platform through another path. ``FLOW_HOME`` pointed at a new folder that holds
only a symbolic link ``platforms -> /opt/orfs/flow/platforms``. In a clean clone of the
release commit, ``make ci-place THREADS=4`` (the CI flow's tile through placement, repair and
the floorplan check) ran in 26 s and passed. The placer's logs read every Liberty and LEF through
the link (23 paths under the new folder in the floorplan log, none under
``/opt/orfs``). Its files equal, byte for byte, those of the same flow with ``FLOW_HOME``
unset (the default) in another clean clone, of the CI run below (``FLOW_HOME=/opt/orfs/flow``), and
of the clean
build of release 1.4's commit ``973c961``, made before the change:

=========================================  ====================
file, ``build/flow/cms_tile/``             sha256 (all five)
=========================================  ====================
``synth.v``                                ``75055673003c0b2e...``
``1_floorplan.def``                        ``500cdcd618749192...``
``6_placed.def``                           ``aa6d8776918a88ee...``
``6_placed.v``                             ``00bc777bb6bd8613...``
=========================================  ====================

The sign-off command keeps its own SDC helper where its help puts it; the constraints
source it from there, as before.

Reference check
---------------

``runs/release_1_4_layouts.sha256`` holds the portrait derivative's final DEF of the clean
build of ``973c961`` (sha256 ``b248f171...``, ``release_1_4.rst``). ``make reference-check``
compares it beside releases 1.2, 1.2.1 and 1.3, and ``make reference-check-negative`` also
fails on a copy of the derivative's top DEF with the die width changed. Both passed in the working
build (the layouts of release 1.4) before the release commit, and in the clean build above.
``make signoff`` now runs the reference step last, after the derivative is built.

CI
--

``.ci/run`` on a clean clone of ``3cabd1a``, with an empty HOME, passed its 13 steps in 12 min
20 s (the steps and their times are those of release 1.4, within a few seconds).
