Clean sign-off and release
==========================

Commit 2e38b36 was cloned into a new folder, whose build folder was empty,
and the following ran one after the other on twelve sign-off jobs, the flows
at their pinned six threads:

::

    make signoff SIGNOFF_JOBS=12
    make handoff
    signoff run signoff/ciu_tile.toml --release -j 12
    signoff run signoff/ciu_top.toml --release -j 12

``make signoff`` took 36 minutes (08:02:48 to 08:38:46 UTC), of which the
flows of both levels took 3.2 (synthesis to the top's GDS), and ``make handoff`` 1.6 minutes.
The release runs took 10.4 minutes for the tile and 25.5 minutes for the top,
each with ``release`` set in its report and nothing left unrun.

::

    SIGNOFF PASS ciu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ciu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    bitslice: 2254 scripted registers, 0 off their sites
    scan shift: all 12 chains pass
    reset: pass
    gating: pass, 12 tiles over 268560 cycles (213210 with the control gate closed), 24 MACs over 2148480 stage cycles (1934184 closed)
    counters: pass, 16 counter reads, bits 29 to 31 seen at 0 and 1 in all six counters, SPLITS across 2^29, 2^30 and 2^32
    flat: ss func pass, report build/own_checks/flat/ss_func.rpt
    flat: ss shift pass, report build/own_checks/flat/ss_shift.rpt
    flat: ff func pass, report build/own_checks/flat/ff_func.rpt
    flat: ff shift pass, report build/own_checks/flat/ff_shift.rpt
    abstract: pass
    sdc: ciu_top_func_SS 1013 ports, largest slack difference to the source constraints 0.001 ps at scan_out[11] max

The release runs, ``--release`` on the same build:

::

    SIGNOFF PASS ciu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ciu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff/pending`` was empty. The lock check passed at both levels, and the
goals on the die area passed: 11,385 um^2 (at most 11,400) and 176,862 um^2
(at most 177,000). The layouts are the same as those of commit be814f8: the
final DEF files of both levels, rebuilt from an empty folder, are identical
line for line to the earlier ones, so sign-off's layout figures did not move,
and ``runs/signoff.csv`` already held them to its printed precision.

A first attempt, on commit b76b807, passed sign-off at both levels and then
stopped in the own checks, because the flat timing check wrote its first log
into a folder that only an earlier build had made. The target now makes the
folder, and ``make own-checks`` passed from an empty checks folder before the
run above.

==================================  ==========================  ==========================
Figure                              be814f8, whole runs         2e38b36, clean run
==================================  ==========================  ==========================
verdict, tile                       PASS, 27 passed             PASS, 28 passed (lock)
verdict, top                        PASS, 29 passed             PASS, 30 passed (record)
pending rows                        1 (top-to-tile skew)        0
setup at SS, tile and top           +51.9 ps, +62.6 ps          +51.9 ps, +62.6 ps
hold at FF, tile and top            +9.9 ps, +1.7 ps            +9.9 ps, +1.7 ps
die area goals                      not in the limits           pass at both levels
mutants, top, all and control       97%, 85%                    97%, 90%
mutants, tile, all and control      93%, 85%                    93%, 90%
flat, boundary hold at FF           not judged                  +29.2 ps
flat, port hold at FF               -5.9 ps, not judged         +4.6 ps
flat, shift mode                    not run                     pass at SS and FF
top-to-tile skew                    42.9 ps, judged, fail       42.9 ps, a figure
white-box check                     not run                     pass
own checks                          one fails                   all pass
==================================  ==========================  ==========================

The landing checks ran on another clean clone of the same commit after the
release runs, with an empty home folder: ``.ci/run`` took 11 minutes 38
seconds with its package step, and ``make test`` 695 s (8 passed, 0 failed,
the top's bench and mutants on nine jobs setting the pace). A clone of d55597d
had taken 651 s with another check running beside it. Before the two lanes,
they took about 22 minutes.

The README's table was checked against this run figure by figure: each
sign-off figure against the two report files, and each own-check figure
against the run's log.

Further DRC draws
-----------------

Sign-off runs the kit's DRC deck on a sample of 10 um windows, 36 of the
tile's 126 and 357 of the top's 1,785, and ``--seed`` draws others. After the
release the deck ran on the same build with further draws, each a DRC-only
run of its own:

::

    signoff run signoff/ciu_tile.toml --only drc --seed N -j 14 --out build/drc_tile_seedN   (N = 2 to 6)
    signoff run signoff/ciu_top.toml --only drc --seed N -j 14 --out build/drc_top_seedN     (N = 2 to 4)

Every draw passed, with no marker outside the rules that stock blocks break
too. A tile draw took about 3 minutes and a top draw 22. The windows were
counted by where each window's clipped shapes lie, read from the window
files that each run leaves, since the draws overlap. The draws favour some
windows, so each added fewer new ones than a uniform draw would.

======  =====================  ======================
Level   Draws                  Windows checked
======  =====================  ======================
tile    release and 5 more     96 of 126 (76%)
top     release and 3 more     752 of 1,785 (42%)
======  =====================  ======================

Not checked
-----------

- The DRC deck has not run on 30 of the tile's windows and 1,033 of the
  top's.
- The scan test checks shifting only.
