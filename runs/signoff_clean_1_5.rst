Clean sign-off and release 1.5
==============================

Commit 4ccb5e6 was cloned into a new folder, whose build folder was empty,
and ``make signoff`` ran with an empty environment but for ``PATH``,
``HOME`` and ``PYTHON_EXE``, at its default of twelve sign-off jobs with the
flows at their pinned six threads. The landing checks of a second clone, of
commit 0e4a3d9, whose later changes are documents only, ran beside it from
14:40 to 15:00 and passed 23 of 23 in 19.8 minutes.

``make signoff`` took 208 minutes (14:32:11 to 18:00:11 UTC) and ended with exit
status 2 (make's, for a failed recipe), for one failed step: the own checks of release 1.0's top, whose
flat timing misses port hold at FF by 0.04 ps on ``rec_data[142]`` in both
modes now that it reads sign-off's parasitics (``signoff/pending``). Every
other step passed. The times come from the files that each step wrote last.

=========================================================  ==========  ==========
Step                                                       Ends at     Minutes
=========================================================  ==========  ==========
800 MHz flows: tile, 1.0 top, ECO'd top and patch          14:37:04    4.9
900 MHz flows: tile, top, and revision 0x02                14:44:57    7.9
revision B's flow, synthesis to GDS                        14:51:03    6.1
sign-off of ``ciu_tile``                                   15:04:23    13.3
sign-off of ``ciu_top`` (1.0) and its DEF's hash           15:28:47    24.4
sign-off of ``ciu_top_eco`` (1.1)                          15:54:26    25.7
slice check and own checks of the 1.0 top (one miss)       15:58:16    3.8
own checks of the ECO'd top                                16:02:55    4.7
grade's hashes and sign-off of ``ciu_tile_900``            16:14:55    12.0
sign-off of ``ciu_top_900``                                16:41:22    26.5
own checks of the grade, spares, views and comparisons     16:46:50    5.5
revision 0x02's hashes, sign-off of ``ciu_top_900_eco``     17:17:45    30.9
own checks of revision 0x02                                17:22:53    5.1
revision B's hashes and sign-off of ``ciu_top_900b``       17:53:28    30.6
own checks of revision B, trunk, spares and views          18:00:11    6.7
=========================================================  ==========  ==========

Every final DEF and GDS of the clean build equals the development build's:
release 1.0's top (``eco/released_top.sha256``), the ECO'd top (7eb20282),
both levels of the grade (``eco/base_900.sha256``), revision 0x02
(``eco/metal_900.sha256``, release 1.4's) and revision B
(``eco/base_900b.sha256``). Revision B's flow took 6.1 minutes from its
patched sources to its GDS.

::

    SIGNOFF PASS ciu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ciu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ciu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    flat: ff func FAILS: hold slack -0.0 ps from the inputs, from rec_data[142] to u_rec_in.u_fifo.g_entry[0].word[142]$_DFF_P_/D
    SIGNOFF PASS ciu_tile_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ciu_top_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ciu_top_900_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS ciu_top_900b: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat: ss func clk insertion 557.9 ps (limit 595), skew 73.5 ps over 121000 registers (limit 100)
    scan shift: all 12 chains pass
    reset: pass
    trunk check passed
    spare check passed
    abstract: outline and 1017 pins equal to build/ciu_top_eco/views/ciu_top.lef
    make signoff: failed steps:
      make --no-print-directory own-checks

Revision B's sign-off passed its record check against the development run's
figures, and every own check of revision B, revision 0x02, the grade and the
ECO'd top passed. ``make handoff`` and ``signoff run --release`` were not run
from this clone, since they would have run beside the sign-offs; revision B's
views were built and compared in the development build.

Release sign-off of revision B
------------------------------

``signoff run signoff/ciu_top_900b.toml --release -j 8`` ran later in the
development build on the sources of commit 2f57a98 (later commits change
documents only), whose final DEF and GDS of revision B
equal ``eco/base_900b.sha256`` (4ae86ef6..., 318b23f4...), the clean run's
hashes. It took 40.0 minutes beside the landing checks of a clean clone of the
same sources with the release notes (23 of 23 in 1,275 s). The report's last line and its release
field::

    SIGNOFF PASS ciu_top_900b: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    report.json: "verdict": "PASS", "release": true, "not_run": []

Its figures equal the clean run's: setup +3.2 ps at SS, hold +6.1 ps at FF,
93.2 mW at TT, drop 2.01%, no DRC violation.

One of its notes says that the tiles inside the top are timed by their
Liberty views as given, not flat; those views are written one corner to a
session (the tile's FF view gives 157.6 ps of clock-to-output on
``beat_credit`` at its least input slew and load, the SS view 279.6 ps), and the project's
flat timing over both levels stands beside them.
