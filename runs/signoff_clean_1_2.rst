Clean sign-off and release 1.2
==============================

Commit 4ccd7c7 was cloned into a new folder, whose build folder was empty,
and ``make signoff`` ran at its default of twelve sign-off jobs with the flows
at their pinned six threads, then ``make handoff``. Nothing else ran on the
machine during ``make signoff``.

``make signoff`` took 117 minutes (21:02:59 to 23:00 UTC) and ended with exit
status 0:

=========================================================  ==========  ==========
Step                                                       Ends at     Minutes
=========================================================  ==========  ==========
800 MHz flows: tile, 1.0 top, ECO'd top and patch          21:07:38    4.7
900 MHz flows: tile, top (with release 1.1's abstract)     21:13:02    5.4
sign-off of ``ciu_tile``                                   21:23:11    10.2
sign-off of ``ciu_top`` (1.0) and its DEF's hash           21:47:02    23.9
sign-off of ``ciu_top_eco`` (1.1)                          22:11:13    24.2
slice check and own checks of the 1.0 top                  22:14:40    3.5
own checks of the ECO'd top                                22:18:49    4.2
sign-off of ``ciu_tile_900``                               22:29:03    10.2
sign-off of ``ciu_top_900``                                22:52:35    23.5
own checks of the grade, its views and their comparisons   23:00       7.5
=========================================================  ==========  ==========

The 900 MHz top's flow took 4.3 minutes from its synthesis to its GDS, the
grade's tile 1 minute. ``make handoff`` then took 1.8 minutes and wrote
``build/handoff`` from the ECO'd top and ``build/handoff_900`` from the grade.

::

    SIGNOFF PASS ciu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ciu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    build/ciu_top/final/ciu_top.def: OK
    SIGNOFF PASS ciu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    bitslice: 2254 scripted registers, 0 off their sites
    (1.0 top, ECO'd top)  scan shift: all 12 chains pass; reset: pass; flat: ss, tt and ff, func and shift, pass
    SIGNOFF PASS ciu_tile_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ciu_top_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    vt: ciu_top build/ciu_top_900/final/ciu_top.v: 49748 cells, LVT 34.2%, RVT 55.0%, SLVT 10.8% (limit 25%), ...: pass
    scan shift: all 12 chains pass
    reset: pass
    gating: pass, ... 1710 gates in all   (three runs)
    counters: pass, 70 reads of a counter and COUNTER_HIGH, ...
    flat: ss func clk insertion 523.7 ps (limit 595), skew 50.0 ps over 121000 registers (limit 100)
    flat: ss, tt and ff, func and shift, pass
    bitslice: 2254 scripted registers, 0 off their sites
    floorplan checks passed   (grade's tile and top)
    abstract: outline and 1017 pins equal to build/ciu_top_eco/views/ciu_top.lef
    floorplan: die, 4028 rows, 12 tiles and 11 clock entry and trunk buffers equal to build/ciu_top_eco/final/ciu_top.def
    exit 0

Every figure equals that of the whole runs before it, and the final DEFs of
all five levels equal those built before (the grade's tile and top, the 800
MHz tile, release 1.0's top and release 1.1's ECO'd top), so the flows are
deterministic at their pinned thread count and the grade left the 800 MHz
builds as they were. Both grades' levels now pass ``record`` against
``runs/signoff.csv``.

==========================  ==============  ==============  =================  ==================  =================
Figure                      ``ciu_tile``    ``ciu_top``     ``ciu_top_eco``    ``ciu_tile_900``    ``ciu_top_900``
==========================  ==============  ==============  =================  ==================  =================
period                      1.25 ns         1.25 ns         1.25 ns            1.111 ns            1.111 ns
setup slack, SS             +51.9 ps        +62.6 ps        +65.9 ps           +47.5 ps            +29.4 ps
hold slack, FF              +9.9 ps         +1.7 ps         +4.0 ps            +10.2 ps            +10.2 ps
power at TT                 5.49 mW         81.8 mW         81.9 mW            6.41 mW             95.9 mW
workload energy             76.3 nJ         1,137.0 nJ      1,138.2 nJ         79.4 nJ             1,187.1 nJ
static drop                 0.27%           1.73%           1.74%              0.24%               2.02%
mutants, all and control    93%, 90%        97%, 90%        93%, 90%           93%, 90%            93%, 90%
cells over all levels       30,033          376,678         377,552            30,864              387,452
==========================  ==============  ==============  =================  ==================  =================

The workload energy of a top covers its twelve tiles and the workload's 4,000
tests, so a test takes 285 pJ at 800 MHz (release 1.1) and 297 pJ at 900 MHz.
A tile's figure covers the one copy that sign-off's levels check names.

The landing checks then ran on a clean clone of commit 29d26ae (which changed
only the specification since 4ccd7c7) with an empty ``HOME``, the machine
otherwise idle: ``.ci/run`` passed 14 of 14 checks in 857 s (14.3 minutes),
the three of the 900 MHz grade among them (lock and design of both levels 5 s
each, the grade's tile through placement, equivalence, floorplan check and
early sign-off 97 s). The two tops' benches and mutants still set the time,
13 to 14 minutes each in their own lanes.

In the same clone, the release runs of the grade followed one after the other,
each with twelve jobs, and both ended with SIGNOFF PASS and ``release`` set in
their reports:

::

    signoff run signoff/ciu_tile_900.toml --release -j 12     10.9 minutes
    SIGNOFF PASS ciu_tile_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff run signoff/ciu_top_900.toml --release -j 12      24.5 minutes
    SIGNOFF PASS ciu_top_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
