Clean sign-off and release 1.1
==============================

Commit 12f6b41 was cloned into a new folder, whose build folder was empty,
and the following ran one after the other, ``make signoff`` at its default of
twelve sign-off jobs and the flows at their pinned six threads:

::

    make signoff
    make handoff
    signoff run signoff/ciu_tile.toml --release -j 4        (side by side with the next)
    signoff run signoff/ciu_top_eco.toml --release -j 8

``make signoff`` took 76 minutes (16:31:52 to 17:48:03 UTC). The flows took
4.8 minutes: the tile from synthesis to its views 56 s, the 1.0 top from its
synthesis to its GDS 156 s, and the ECO from the synthesis of the patched RTL
to its GDS and patched netlist 74 s. Sign-off took 12.5 minutes for the tile,
25.7 for the 1.0 top and 25.0 for the ECO'd top, and the own checks of both
tops the remaining 8 minutes. For its last 42 minutes the landing checks of a
second clone ran beside it at the lowest priority, which slowed both.
``make handoff`` then took 3.1 minutes and built every view from the ECO'd top,
its abstract checked and its three timing models held to the routed block.
The release runs took 22.6 minutes for the tile and 34.9 minutes for the
ECO'd top, side by side, and both ended with SIGNOFF PASS and ``release`` set in
their reports:

::

    SIGNOFF PASS ciu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ciu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults


::

    SIGNOFF PASS ciu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ciu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    build/ciu_top/final/ciu_top.def: OK
    SIGNOFF PASS ciu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    bitslice: 2254 scripted registers, 0 off their sites
    (1.0 top)  scan shift: all 12 chains pass
    (1.0 top)  reset: pass
    (1.0 top)  counters: pass, 16 counter reads, bits 29 to 31 seen at 0 and 1 in all six counters, ...
    (1.0 top)  probe: pass, 2226 cases, no wrong read
    (1.0 top)  flat: ss, tt and ff, func and shift, pass
    (ECO'd top) vt: ciu_top build/ciu_top_eco/final/ciu_top.v: 45068 cells, ..., SLVT 13.1% (limit 25%): pass
    (ECO'd top) scan shift: all 12 chains pass
    (ECO'd top) reset: pass
    (ECO'd top) gating: pass, ..., 1710 gates in all   (three runs)
    (ECO'd top) counters: pass, 70 reads of a counter and COUNTER_HIGH, 36 more of COUNTER_HIGH, every bit of
                the 48 seen at 0 and 1 in all six counters, each counter across 2^32 and 2^48, ...
    (ECO'd top) probe: pass, 4452 cases, no wrong read
    (ECO'd top) flat: ss, tt and ff, func and shift, pass
    (ECO'd top) floorplan checks passed
    (ECO'd top) abstract: outline and 1017 pins equal to build/ciu_top/views/ciu_top.lef
    make signoff exit 0

The figures equal those of the whole runs before it to the last digit, and
the ECO'd top's final DEF is identical to the one built before: the flow is
deterministic at its pinned thread count.

==============================  ==================  ==================  ====================
Figure                          ``ciu_tile``        ``ciu_top`` (1.0)   ``ciu_top_eco`` (1.1)
==============================  ==================  ==================  ====================
setup slack, SS                 +51.9 ps            +62.6 ps            +65.9 ps
hold slack, FF                  +9.9 ps             +1.7 ps             +4.0 ps
power at TT                     5.49 mW             81.8 mW             81.9 mW
static drop                     0.27%               1.73%               1.74%
mutants, all and control        93%, 90%            97%, 90%            93%, 90%
ECO figures                                                             989 added, 83
                                                                        removed, 0 moved,
                                                                        1,495 nets rerouted
==============================  ==================  ==================  ====================

A first attempt, on commit 5cc59b5, passed sign-off on the tile (28 passed)
and on the 1.0 top (30 passed), found the 1.0 top's final DEF equal to the
release's, and then stopped at the ECO'd top, whose size, equivalence and gate
simulation checks read the patched synthesized netlist that ``make signoff``
had not built (``files.synth: there is no file
build/ciu_top_eco/patched/ciu_top.v``). The target now builds it (commit
12f6b41), and the run above started again from an empty folder.

The 1.0 top rebuilt from an empty folder has the final DEF of release 1.0
(``sha256sum -c eco/released_top.sha256`` printed ``OK``), and the ECO'd top's
sign-off held it to that start with its [frozen] table. ``signoff/pending``
was empty. After this run only the README and the run records changed.

The landing checks, ``.ci/run`` with an empty HOME on a clean clone of commit
c3e319a with the machine otherwise idle, passed 11 of 11 in 872 s (14.5
minutes): the two tops' benches and mutants took 824 s and 868 s in their own
lanes. The run beside ``make signoff`` above, on commit 12f6b41, had also
passed 11 of 11, in 40 minutes.
