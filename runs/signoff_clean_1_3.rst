Clean sign-off and release 1.3
==============================

Commit 6752390 was cloned into a new folder, whose build folder was empty,
and ``make signoff`` ran at its default of twelve sign-off jobs with the flows
at their pinned six threads, then ``make handoff``. The landing checks of a
second clone (``.ci/run``) ran beside it from 03:38 to 03:59.

``make signoff`` took 131 minutes (02:20:04 to 04:30:46 UTC) and ended with
exit status 0. The times come from the files that each step wrote last.

=========================================================  ==========  ==========
Step                                                       Ends at     Minutes
=========================================================  ==========  ==========
800 MHz flows: tile, 1.0 top, ECO'd top and patch          02:24:47    4.7
900 MHz flows: tile, top (with release 1.1's abstract)     02:30:23    5.6
sign-off of ``ciu_tile``                                   02:40:48    10.4
sign-off of ``ciu_top`` (1.0) and its DEF's hash           03:04:29    23.7
sign-off of ``ciu_top_eco`` (1.1)                          03:29:43    25.2
slice check and own checks of the 1.0 top                  03:33:30    3.8
own checks of the ECO'd top                                03:38:06    4.6
grade's hashes and sign-off of ``ciu_tile_900``            03:57:12    19.1
sign-off of ``ciu_top_900``                                04:22:39    25.5
own checks of the grade, spares, views and comparisons     04:30:46    8.1
=========================================================  ==========  ==========

The grade's tile took 0.8 minutes from its synthesis to its GDS and its top
4.4 minutes. The sign-off of ``ciu_tile_900`` took 19 minutes against 10 in
release 1.2's clean run, since the landing checks shared the machine then.
``make handoff`` then took 2.1 minutes and wrote ``build/handoff`` from the
ECO'd top and ``build/handoff_900`` from the grade's new layouts.

::

    SIGNOFF PASS ciu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ciu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    build/ciu_top/final/ciu_top.def: OK
    SIGNOFF PASS ciu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    bitslice: 2254 scripted registers, 0 off their sites
    build/ciu_tile_900/final/ciu_tile.def: OK
    build/ciu_tile_900/final/ciu_tile.gds: OK
    build/ciu_top_900/final/ciu_top.def: OK
    build/ciu_top_900/final/ciu_top.gds: OK
    SIGNOFF PASS ciu_tile_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ciu_top_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    vt: ciu_top build/ciu_top_900/final/ciu_top.v: 45809 cells, LVT 29.6%, RVT 58.6%, SLVT 11.8% (limit 25%), ...: pass
    scan shift: all 12 chains pass
    reset: pass
    flat: ss func clk insertion 512.8 ps (limit 595), skew 48.8 ps over 121000 registers (limit 100)
    flat: ss, tt and ff, func and shift, pass
    spares: largest register-to-island distance 29.9 um at u_poly_build.live_value[4][1]$_DFF_P_ (limit 33.0), 9528 registers
    spares: largest register-to-island distance 50.6 um at g_status[7].u_west.q[2]$_SDFF_PP0_ (limit 55.0), 6765 registers
    spare check passed   (both levels)
    abstract: outline and 1017 pins equal to build/ciu_top_eco/views/ciu_top.lef
    floorplan: die, 4028 rows, 12 tiles and 11 clock entry and trunk buffers equal to build/ciu_top_eco/final/ciu_top.def
    exit 0

The grade's final DEF and GDS equal the committed hashes, release 1.0's DEF
and the ECO'd top's equal those of earlier runs, and every sign-off figure of
the five levels equals that of the whole runs before it (run record "Spare
cells and hold by need"), all five passing ``record`` against
``runs/signoff.csv``.

=====================================  ================  ================
Figure                                 ``ciu_tile_900``  ``ciu_top_900``
=====================================  ================  ================
setup slack, SS                        +47.6 ps          +22.9 ps
hold slack, FF                         +5.1 ps           +5.1 ps
power at TT                            6.25 mW           93.1 mW
workload energy                        77.4 nJ           1,153.2 nJ
static drop                            0.24%             1.99%
mutants, all and control               93%, 90%          93%, 90%
cells over all levels                  30,864            387,445
=====================================  ================  ================

The landing checks on a clean clone of commit 3074c9f (which changed only the
README, the run records and the review since 6752390), with an empty ``HOME``:
``.ci/run`` passed 15 of 15 checks in 1,246 s (20.8 minutes) while the clean
sign-off ran beside it; release 1.2's ran in 14.3 minutes alone. On a clean
clone of the commit ``Release 1.3``, alone, ``.ci/run`` passed 15 of 15 in
886 s (14.8 minutes), and in 869 s on a second such clone.

``signoff run --release`` then ran in the clean clone on the grade's two
levels, one after the other: SIGNOFF PASS on ``ciu_tile_900`` (28 passed,
10.6 minutes) and ``ciu_top_900`` (30 passed, 26.4 minutes), with ``release``
set in both reports.
