Clean sign-off and release 1.4
==============================

Commit 55ca7ee was cloned into a new folder, whose build folder was empty,
and ``make signoff`` ran with an empty environment but for ``PATH`` and
``HOME``, at its default of twelve sign-off jobs with the flows at their
pinned six threads, then ``make handoff``. The landing checks of a second
clone of the same commit (``.ci/run``) ran beside it from 08:26 to 08:43.

``make signoff`` took 169 minutes (08:22:59 to 11:11:44 UTC) and ended with
exit status 0. The times come from the files that each step wrote last.

=========================================================  ==========  ==========
Step                                                       Ends at     Minutes
=========================================================  ==========  ==========
800 MHz flows: tile, 1.0 top, ECO'd top and patch          08:27:51    4.9
900 MHz flows: tile, top, and the revision                 08:36:43    8.9
sign-off of ``ciu_tile``                                   08:49:16    12.6
sign-off of ``ciu_top`` (1.0) and its DEF's hash           09:14:27    25.2
sign-off of ``ciu_top_eco`` (1.1)                          09:40:57    26.5
slice check and own checks of the 1.0 top                  09:44:35    3.6
own checks of the ECO'd top                                09:49:07    4.5
grade's hashes and sign-off of ``ciu_tile_900``            09:59:34    10.5
sign-off of ``ciu_top_900``                                10:25:03    25.5
own checks of the grade, spares, views and comparisons     10:33:09    8.1
sign-off of ``ciu_top_900_eco``                            11:02:51    29.7
own checks of the revision, spares, masks and views        11:11:44    8.9
=========================================================  ==========  ==========

The revision took 36 s from its patched sources to its GDS: synthesis 4 s,
the changed points 8 s, the ECO stage with the base's hashes 6 s, the splice
and load 4 s, the final views 2 s and the GDS 12 s. ``make handoff`` then
took 2.7 minutes and wrote ``build/handoff`` from the ECO'd top,
``build/handoff_900`` from the grade and ``build/handoff_900_eco`` from the
revision, its mask comparison included.

::

    SIGNOFF PASS ciu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ciu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    build/ciu_top/final/ciu_top.def: OK
    SIGNOFF PASS ciu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    build/ciu_top_900/final/ciu_top.def: OK
    build/ciu_top_900/final/ciu_top.gds: OK
    SIGNOFF PASS ciu_tile_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ciu_top_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ciu_top_900_eco: 31 passed; not applicable: antenna, rebuilt, faults
    vt: ciu_top build/ciu_top_900_eco/final/ciu_top.v: 45809 cells, LVT 29.6%, RVT 58.6%, SLVT 11.8% (limit 25%), ...: pass
    scan shift: all 12 chains pass
    reset: pass
    lock: 495 transfers at the pins, 41 writes refused by LOCK, 5 random writes directly after it was set
    flat: ss func clk insertion 524.2 ps (limit 595), skew 49.1 ps over 121000 registers (limit 100)
    flat: ss, tt and ff, func and shift, pass
    bitslice: 2254 scripted registers, 0 off their sites
    scan: 4 chains hold 6762 of 6762 scan flops, 33 unused spare flops outside them
    spares: the change uses 16 spares in 2 of 17 islands and leaves 256, 2 of 68 tie cells without loads
    spare check passed
    masks: M1        19/0         125980      125994   0.0380        0.0000      0  covered by cells
    mask compare passed
    abstract: outline and 1017 pins equal to build/ciu_top_eco/views/ciu_top.lef
    exit 0

Every sign-off figure of the six levels equals that of the whole runs before
it, all six passing ``record`` against ``runs/signoff.csv``. The grade's final
DEF and GDS equal the committed hashes, and release 1.0's DEF and the ECO'd
top's equal those of earlier runs. The revision's final DEF and GDS equal the
development build's (SHA-256 03902416... and f8da3278...).

=====================================  ================  ================  ===================
Figure                                 ``ciu_tile_900``  ``ciu_top_900``   ``ciu_top_900_eco``
=====================================  ================  ================  ===================
setup slack, SS                        +47.6 ps          +22.9 ps          +22.9 ps
hold slack, FF                         +5.1 ps           +5.1 ps           +5.1 ps
power at TT                            6.25 mW           93.1 mW           93.1 mW
static drop                            0.24%             1.99%             1.99%
mutants, all and control               93%, 90%          93%, 90%          96.7%, 90%
cells added, removed, resized, moved                                       0, 0, 0, 0
nets rerouted                                                              36
cells over all levels                  30,864            387,445           387,460
=====================================  ================  ================  ===================

The revision's cells over all levels count the 16 spares that it uses among
the top's synthesized cells, which the base counts as placed cells only.

The landing checks on a clean clone of commit 55ca7ee, with an empty
``HOME``: ``.ci/run`` passed 19 of 19 checks in 1,025 s (17.1 minutes) while
the clean sign-off ran beside it. The revision's bench and coverage took
85 s and its change mutants 32 s of the first lane.

On a clean clone of commit 072f621, which changed only the run records and
the specification's slack figure since 55ca7ee, ``.ci/run`` passed 19 of 19
in 1,510 s (25.2 minutes) while ``signoff run --release`` ran in the clean
clone on ``ciu_top_900_eco``: SIGNOFF PASS, 31 passed, in 37.8 minutes, with
``release`` set in its report.
