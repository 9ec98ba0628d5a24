Release history
===============

Virga-CIU has six releases, 1.0 to 1.5, described here newest first. Every
released level still rebuilds from its own sources, except release 1.2's
layouts of the 900 MHz grade, which release 1.3 laid out again and which build
from the commit named ``Release 1.2`` (5ca22df). The README gives the current
levels and their figures.

==================================  =======  ========  ===============================================
Level                               Grade    Release   Contents
==================================  =======  ========  ===============================================
``ciu_tile``                        800 MHz  1.0, 1.1  the tile
``ciu_top``                         800 MHz  1.0       the control top with twelve tiles
``ciu_top_eco``                     800 MHz  1.1       the counter ECO on the routed 1.0 top
``ciu_tile_900``, ``ciu_top_900``   900 MHz  1.2, 1.3  the grade, laid out again in release 1.3 with
                                                       spare islands and hold repaired by need
``ciu_top_900_eco``                 900 MHz  1.4       revision 0x02 of the grade's top, a lock made
                                                       in metal and vias only
``ciu_top_900b``                    900 MHz  1.5       revision B of the grade's top, the lock in all
                                                       layers
==================================  =======  ========  ===============================================

Release 1.5
-----------

Release 1.5 adds ``ciu_top_900b``, revision B of the 900 MHz grade's top, laid
out from RTL on the grade's tile (specification, section Revision B of the
900 MHz grade's top; interface description, section Revision B; integration
notes, section Revision B). It has ``LOCK`` as in revision 0x02 with ``ID``
0x43495503, the trunk and H-tree drawn at 160 nm on M6 and M7 (1,680 um, none
under the rule), and 29 spare islands that hold 715 of the 827 FIFO control
and counter registers within their reach.

Its RTL, bench and four-state changes are patches in ``eco/900b/``, applied
after those of revision 0x02 (``revision_b.mk``), and they change the ``ID``
alone. Every released level rebuilds unchanged. ``make top-900b`` runs the
grade's top flow with ``TOP_REVISION=b``, whose settings
(``flow/ciu_top/revision_b.tcl``) draw the trunk at its rule
(``flow/ciu_top/trunk.tcl``), place the islands of
``flow/ciu_top/spares_900b.json`` and repair the record inputs' hold with a
margin for sign-off's lack at the input FIFO. The sign-off configuration,
``signoff/ciu_top_900b.toml``, includes the grade's locked limits and bumps and
holds the power at 98 mW. The trunk check (``scripts/check_trunk.py``) fails
on release 1.3's DEF and passes on revision B's, and the spare check counts the
registers in reach by term. ``eco/base_900b.sha256`` holds the final DEF and
GDS as the base of the next metal-only change, and ``eco/metal_900.sha256``
holds revision 0x02's final DEF and GDS to release 1.4's. The design review's
rows R48 to R56 give what revision B's review found. ``make signoff`` now runs
every step, revision B last, and fails at the end if any step failed.

The whole sign-off of revision B in the development build of commit fd3dde6
gave SIGNOFF PASS (29 passed; setup +3.2 ps at SS, hold +6.1 ps at FF,
93.2 mW, drop 2.01%), and every own check of the grade's top passed on it.
From a clean checkout of commit 4ccb5e6 with an empty build folder, ``make
signoff`` rebuilt every level with the committed hashes (release 1.0's top,
both grade levels, revision 0x02 equal to release 1.4, revision B equal to its
new base), and ``signoff run`` ended with SIGNOFF PASS on all seven levels.
Every own check passed on every top but one, the 1.0 top's flat port hold at
FF, which is -0.04 ps on ``rec_data[142]`` once the check reads sign-off's
parasitics. That layout is released and frozen, and the miss stands in
``signoff/pending``, so ``make signoff`` ends with a failed step (run record
"Clean sign-off and release 1.5"). Release 1.5 is signed off at every check
that sign-off makes on every level, and that one own check of release 1.0's
top is open.

Its figures come from the development build of commits fd3dde6 to 4ccb5e6 and
the clean run on commit 4ccb5e6, which gave the same DEF and GDS at every level
and the same sign-off figures (revision B's record check passed). ``make
signoff`` took 208 minutes there at its default of twelve sign-off jobs, 31 of
them for revision B's sign-off and 7 for its own checks, and ended with the
one failed step above. The landing checks of a second clone, of commit
0e4a3d9, ran beside it for 20 minutes and passed 23 of 23 in 19.8 minutes.
``make handoff`` was not run from the clean clone, and revision B's views were
built in the development build. ``signoff run --release`` of revision B ran in
the development build on the sources of commit 2f57a98 (later commits change
documents only), whose final DEF and GDS equal the clean run's by
``eco/base_900b.sha256``. It gave SIGNOFF PASS, 30 passed, with the release
set in the report, in 40.0 minutes at eight jobs beside the landing checks of
a clean clone of the same sources with the release notes, which passed 23 of
23 in 21.3 minutes (run record "Clean sign-off and release 1.5"). After the
clean run only the README, the integration notes, the run records, the
hand-off rule and the landing checks' free-space check changed.

A first landing run of release 1.5 failed after 52 seconds, every lane at
"No space left on device", on a disk that still held two earlier clean builds.
The landing checks now stop before the first check when less than 10 GB is
free under ``build/`` or the temporary folder.

.. image:: ../runs/ciu_top_900b_trunk.png
   :width: 600
   :alt: revision B's trunk and H-tree wiring over the placed top, islands in red

Revision B's trunk and H-tree are drawn in black, north on M7 from the entry
at the southwest corner and east along the spine on M6, and the spare islands
in red (run record "Revision B of the grade's top").

Flat timing on sign-off's parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's flat timing now reads the netlist and the parasitics of each
corner that sign-off extracted from each level's DEF (specification, section
Extraction of the trunk). The figures marked "was" in the table of section
Figures came from the flow's extraction of the routed database, or for
revision 0x02 from its DEF read without the kit's cut resistances. They were
measured again on each released layout, unchanged, in the development build of
commit fb06e50 and in the clean run of release 1.5. Sign-off gives the trunk
nets up to 13% more capacitance, which raised the insertion by about 16 ps.
Release 1.0's top then misses port hold at FF by 0.04 ps on ``rec_data[142]``
(section Open items at release 1.5).

Sign-off's extraction gives revision B's 160 nm trunk the resistance of a
32 nm wire, while the clock ECO balanced the taps on the flow's extraction,
which scales the resistance with the width. On the flow's extraction the
tiles' clock pins lie within 2.3 ps of each other at SS, and on sign-off's
parasitics within 21 ps (run record "Revision B of the grade's top").

Open items at release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~

The README lists these items in one line each.

- The kit's DRC deck is run by sign-off on a sample of 10 um windows, 357 of
  the top's 1,785 in each run. On the ECO'd top, 961 of the 989 cells that
  the ECO added lie in checked windows, and the rest of its windows and 30 of
  the tile's 126 are unchecked. The grade's levels and the revision are
  sampled in the same way.
- The scan test checks shifting only, not capture, and ATPG was not run.
- Sign-off's mutant check of each top counts four survivors that no port
  shows: bit 29 of ``SPLITS`` and bit 33 of ``ROOTS`` in the high word's
  increment, which no bench run reaches, and two tile clock gate enables. The
  tile's own check counts two more, as in release 1.0. The white-box check
  catches each of the six when it is applied to the 1.1 RTL (run records
  "Release 1.1 counter ECO" and "Mutants of the top's bench"), but sign-off's
  figures still count them. The grade's RTL is release 1.1's, so its figures
  are the same. The revision's (96.7% and 90%) count three of them.
- Inside an enabled tile only the control, beat data and MAC stage clocks are
  held to their loads cycle by cycle. The other tile gates are only held
  closed while the tile is disabled (run record "Own checks").
- The top's timing models describe the functional mode. No chip-level layout
  has read the abstract, and the hand-off constraints were read back by the
  router's timer and by OpenSTA, not by the sign-off command. The same holds
  for the 900 MHz grade's views.
- The counters' high words are tested only by the white-box check, because no
  bench run reaches 2^32 events. The case in which the acknowledge and the
  compute reset indication are seen at the same edge is tested only by forcing
  it.
- Sign-off's extraction, on the kit's rules, which describe M6 and M7 at
  32 nm only, gives revision B's 160 nm trunk the resistance per um of a
  32 nm wire (1,453 ohm on a 104 um segment, against 436 ohm in the flow's
  extraction) and less capacitance (13.7 against 22.5 fF). Its insertion
  (557.9 ps at SS) and skew (73.5 ps) are therefore those of a trunk as slow as
  release 1.3's, with taps balanced for the faster one, and no check of the
  project gives the wide trunk's figures on an extraction that follows its
  width. The flow's own timing reads sign-off's parasitics.
- Release 1.0's top misses the project's flat port hold at FF by 0.04 ps
  (``rec_data[142]`` into the input FIFO's first entry) once the check reads
  sign-off's parasitics, which sign-off's own timing of that layout passes.
  The layout is released with its DEF hashed and is not changed, so ``make
  signoff`` fails at its own checks of the 1.0 top. The row
  ``own_flat_timing_ciu_top`` stands in ``signoff/pending`` (clean run on
  commit 4ccb5e6, run record "Clean sign-off and release 1.5", first seen in
  the development build of commit fb06e50).
- The changed points of revision 0x02 come from comparing two synthesized
  netlists, which differ in three bits of the return unit's ``remaining``
  count that the two syntheses built apart from the same RTL. The layout keeps
  the base's logic there, and sign-off's ``rtl`` check proves the layout
  against the revision's RTL.
- The lock test's case of a fabric reset at the end of a LOCK-setting write
  checks the outcome only, since the bench's shortest reset is four cycles.
  About five random writes a seed fall directly behind a LOCK-setting write,
  and directed cases carry that edge.
- The landing checks run the bench, coverage and the 23 mutants of the lock
  change of revision 0x02 and of revision B. Sign-off's mutants of the whole
  top run in ``make signoff`` only.
- Besides the expected ``ID``, the bench patch of revision 0x02 changes the
  data of two writes of the released AHB test from 0xFFFFFFFF and 0xFFFFF5A5
  to 0x7FFFFFFF and 0x7FFFF5A5, because bit 31 now locks the register and
  every later write of the test would get ERROR. Their checks, that bits 30:12
  read 0, are kept (design review, row R42).
- At the top, 26 FIFO control and counter registers have less than 100.8 ps
  of setup slack, too little for any change through a spare, and the islands
  of revision B hold the other registers of those terms within the reach of
  a one-gate change only. A two-gate change at 150 ps reaches 13.8 um
  (specification, section Spare islands). Release 1.3 and revision 0x02 keep
  their islands, which hold 351 of the 827 registers within their reach.
- The hold-lack measurement reads port budgets from a reference register of
  its own session. On the release 1.3 top it disagrees with sign-off by about
  5 ps at the input FIFO (-0.3 ps against sign-off's +5.1 ps) and gives the
  extraction a lack of up to 13.4 ps there and 1.8 ps elsewhere. The margins
  rest on the release 1.2 measurement, and sign-off's hold is what is signed
  off (run record "Spare cells and hold by need"). In revision B the lack at
  the input FIFO, 18.4 to 25.2 ps with sign-off's reference, is taken by a
  margin of 21 ps on the record inputs in the clock ECO.
- No Vt or power recovery was run on either grade.

Release 1.4
-----------

Release 1.4 adds ``ciu_top_900_eco``, revision 0x02 of the 900 MHz grade's top
(specification, section Metal-only revision; interface description, section
Revision 0x02; integration notes, section Revision 0x02). ``TILE_ENABLE`` bit
31 is ``LOCK`` and ``ID`` reads 0x43495502. The change is built from 16 spare
cells of the register block in new wiring on V1 to V4 and M2 to M5, and every
cell, fill cell and pin and the layers from V5 up are kept from release 1.3's
committed base. The released levels keep ``ID`` 0x43495501 and no lock.

The revision's RTL, bench, four-state check and white-box monitor changes are
patches in ``eco/metal/`` that ``make metal-sources`` applies to a copy after
release 1.1's, so every released level rebuilds unchanged. ``make metal``
synthesizes the change, compares it with the base's synthesized netlist,
checks the base's hashes and runs the ECO stage
(``flow/ciu_top/metal_eco.tcl``) on the base's final DEF. The spares named in
the change record ``flow/ciu_top/metal_eco_900.json`` are joined, every
unchanged net is held as special wiring, and only the 36 changed nets are
routed and spliced into the base's DEF. The sign-off configuration,
``signoff/ciu_top_900_eco.toml``, includes the grade's locked limits and bumps
and adds a ``[frozen]`` table from the base's DEF and goals of no cell added,
removed, resized or moved and at most 100 rerouted nets. The spare check
learns the used spares from the change record, and a mask comparison
(``scripts/compare_masks.py``) lists the layers that differ from the base's
GDS, which are V1 to V4 and M2 to M5. The design review's rows R41 to R47 give
the findings of the revision's review and of its testbench.

From a clean checkout of commit 55ca7ee with an empty build folder, ``make
signoff`` rebuilt the five levels of release 1.3 with the same hashes and
figures, then the revision, and ``signoff run`` ended with SIGNOFF PASS on all
six. The revision's pass includes the ``[frozen]`` table of
``ciu_top_900_eco`` (base layers, pins, pin order, outline, M6 to M9 and V5 to
V9) and its goals (no cell added, removed, resized or moved, 36 nets rerouted,
93.1 mW). Every own check passed on every top, and ``signoff/pending`` was
empty (run records "Revision 0x02 in metal" and "Clean sign-off and release
1.4").

Its figures come from that clean run, after which only the README, the
specification's slack figure of the change and the run records changed.
``make signoff`` took 169 minutes there at its default of twelve sign-off
jobs, 30 of them for the revision's sign-off and 9 for its own checks, with
the landing checks of a second clone beside it for 17 minutes. Those passed 19
of 19 on a clean clone of commit 55ca7ee. ``make handoff`` took 2.7 minutes,
with the revision's views in ``build/handoff_900_eco``. ``signoff run
--release`` then gave SIGNOFF PASS on ``ciu_top_900_eco`` (31 passed, 37.8
minutes beside the landing checks of a clone of the records' commit, which
passed 19 of 19 in 25.2 minutes there), with ``release`` set in its report.
Signed off were every level of both grades and the revision at every check
that sign-off makes, and the project's own checks on every top.

Release 1.3
-----------

Release 1.3 lays out both levels of the 900 MHz grade again with spare cells
and hold repaired by need, in the same outlines, tile places, clock entry and
pins, and fixes their final DEF and GDS by hash as the base of a metal-only
change (specification, sections Spare cells and Hold repair; integration
notes, section Spare cells). The 800 MHz grade keeps its released layouts,
which have no spares.

Each level places islands of 16 spares and 4 tie cells from its plan in
``flow/<block>/spares_900.json`` after scan stitching, holds them in place and
out of every repair, and the project's spare check
(``scripts/check_spares.py``) holds each layout to its plan: contents, tied
inputs, open outputs, no spare in a chain or the clock tree, places and the
farthest register from a complete island. Hold is repaired with a margin only
on extracted wires after detailed route, of the largest lack that the
measurement found against sign-off's parasitics (6 ps in the tile's new hold
stage, 5 ps in the top's clock ECO), and only where a miss is seen before.
Against release 1.2 the tiles lost 4,342 hold buffers each and the top 1,970,
and the top's power at TT fell from 95.9 to 93.1 mW, now held at 98 mW by a
goal of its sign-off. The committed hashes in ``eco/base_900.sha256`` are
checked by ``make signoff``. The design review's rows R31 to R40 give what the
spare plan's review found.

From a clean checkout of commit 6752390 with an empty build folder, ``make
signoff`` rebuilt the 800 MHz tile, the 1.0 top (its final DEF identical to
release 1.0's), the 1.1 ECO'd top and both levels of the grade (their DEF and
GDS identical to the committed hashes), and ``signoff run`` ended with SIGNOFF
PASS on ``ciu_tile``, ``ciu_top``, ``ciu_top_eco``, ``ciu_tile_900`` and
``ciu_top_900``. The slice checks, the spare checks and every own check passed
on every top, and ``signoff/pending`` was empty (run record "Clean sign-off
and release 1.3").

Its figures come from that clean run, after which only the README, the
integration notes, the design review's row R36 and the run records changed.
``make signoff`` took 131 minutes there at its default of twelve sign-off
jobs, with the landing checks of a second clone beside it for 21 of them, and
``make handoff`` 2.1 minutes, with the grade's views from the new layouts in
``build/handoff_900``. ``signoff run --release`` then gave SIGNOFF PASS on
``ciu_tile_900`` and ``ciu_top_900``, one after the other. Signed off were
every level of both grades at every check that sign-off makes, and the
project's own checks, the spare checks included, on every top. The 800 MHz
grade has no spares, and its tile, the 1.0 top and the ECO'd top rebuild bit
for bit. On a clean clone of the commit ``Release 1.3``, alone, the landing
checks passed 15 of 15 in 14.8 and 14.5 minutes on two clones.

Release 1.2
-----------

Release 1.2 adds the 900 MHz grade, the RTL of release 1.1 closed at 1.111 ns
at SS in the same outlines, tile places and clock entry, with the top's pins
equal to release 1.1's (specification, section 900 MHz grade; integration
notes, section 900 MHz grade). The constraints and the flow take the grade
from the variable ``GRADE``, the grade's settings by stage stand in
``flow/ciu_tile/grade_900.tcl`` and ``flow/ciu_top/grade_900.tcl``, and the
levels ``ciu_tile_900`` and ``ciu_top_900`` build in folders of their own, so
the 800 MHz builds are unchanged. Release 1.0's final DEF and the 1.1 ECO
still rebuild identically. Synthesis at the grade's period closed the tile
with no other change, and the top took six runs, to its pins, its hold at the
input FIFO and its SLVT share (run record "900 MHz grade"). The design
review's rows R21 to R30 give what the grade's review found.

Its layouts have no spares and still build from the commit named ``Release
1.2`` (5ca22df). Its figures came from the clean run on commit 4ccd7c7, after
which only the README, the specification, the integration notes and the run
records changed. ``make signoff`` took 117 minutes there at its default of
twelve sign-off jobs, 10 of them in the flows of both grades, and ``make
handoff`` 1.8 minutes, with the grade's views in ``build/handoff_900``.
``signoff run --release`` then gave SIGNOFF PASS on ``ciu_tile_900`` and
``ciu_top_900``, one after the other. Signed off were every level of both
grades at every check that sign-off makes, and the project's own checks on the
1.0 top, the ECO'd top and the grade. Its hold buffers, 7,602 in the tile and
8,616 at the top, are compared with release 1.3's in section Figures.

Release 1.1
-----------

Release 1.1 changes the counters and nothing else at the ports. The six event
counters are 48 bits wide, and ``COUNTER_HIGH`` at 0x028 returns bits 47:32 of
the last counter read that ended OKAY (interface description, section High
word). The 1.0 RTL, bench and scripts are kept, so ``make`` still rebuilds the
1.0 database, and the 1.1 RTL, bench and white-box changes are patches in
``eco/`` that ``make eco-sources`` applies to a copy. The ECO stage (``make
eco-final``) builds the patched logic into the routed 1.0 top (run record
"Release 1.1 counter ECO"), and its sign-off configuration,
``signoff/ciu_top_eco.toml``, takes the same limits, a [frozen] table from the
routed 1.0 top and the ECO's own goals. The design review's rows R15 to R20
give what the ECO's review found.

Its figures come from the clean run on commit 12f6b41, after which only the
README and the run records changed. ``make handoff`` then built every view
from the ECO'd top, and ``signoff run --release`` gave SIGNOFF PASS on
``ciu_tile`` and on ``ciu_top_eco``. ``make signoff`` took 76 minutes there at
its default of twelve sign-off jobs, with the landing checks of a second clone
running beside it for its last 42 minutes. A clean run of release 1.0 took
1 hour 53 minutes at four jobs and 36 minutes at twelve. Signed off were the
tile, the ECO'd top and the 1.0 top at every check that sign-off makes, and
the project's own checks on both tops.

Release 1.0
-----------

Release 1.0 was signed off from a clean run of commit 2e38b36 and recorded as
commit eaf861f (run record "Clean sign-off and release"). Its layout is still
what ``make top`` builds, and the ECO starts from it.

Figures
-------

Figures are sign-off's unless the last column names one of the project's own
checks, the flow or the bench. Revision B's, and the own flat figures of every
level, come from the clean run on commit 4ccb5e6. Revision 0x02's came from
the clean run on commit 55ca7ee, and the others from the clean run on commit
6752390, which the run on 55ca7ee repeated and whose 800 MHz figures equal
those of release 1.1's clean run. The 800 MHz column gives the ECO'd top of
release 1.1 (release 1.0's top in parentheses), the 900 MHz column the grade's
levels ``ciu_tile_900`` and ``ciu_top_900`` of release 1.3 (run record "Spare
cells and hold by need" for what changed against release 1.2), and the
revision 0x02 column ``ciu_top_900_eco`` of release 1.4 with the grade's tile.
The figures marked "was" are explained in section Flat timing on sign-off's
parasitics.

========================================  =========================  ========================  ========================  ======================  ========================  ======================
Target                                    Specification              Rev. B (release 1.5)      Rev. 0x02 (release 1.4)   900 MHz (release 1.3)   800 MHz (release 1.1)     Run
========================================  =========================  ========================  ========================  ======================  ========================  ======================
compute clock period                      1.25 and 1.111 ns          1.111 ns                  1.111 ns                  1.111 ns                1.25 ns                   design
setup slack at SS, tile                   >= 0                       same tile                 same tile                 +47.6 ps                +51.9 ps                  tile sign-off
hold slack at FF, tile                    >= 0                       same tile                 same tile                 +5.1 ps                 +9.9 ps                   tile sign-off
setup slack at SS, top                    >= 0                       +3.2 ps                   +22.9 ps                  +22.9 ps                +65.9 ps (1.0: +62.6)     top's sign-off
hold slack at FF, top                     >= 0                       +6.1 ps                   +5.1 ps                   +5.1 ps                 +4.0 ps (1.0: +1.7)       top's sign-off
flat setup (SS) and hold (FF), registers  >= 0, both modes           +47.5 ps, +5.1 ps         +47.5 ps, +5.1 ps         +47.5 ps, +5.1 ps       +49.6 ps, +6.8 ps         own check, flat timing
                                                                                               (was +39.9, +6.0)         (was +39.9, +6.0)       (was +41.8, +6.5)
flat setup, paths across a tile's edge    >= 0, both modes           +160.4 ps                 +166.5 ps (was +138.7)    +166.5 ps (was +149.3)  +230.8 ps (was +195.4)    own check, flat timing
flat hold, paths across a tile's edge     >= 0, both modes           +28.6 ps                  +23.4 ps (was +22.9)      +23.4 ps (was +24.7)    +27.5 ps (was +29.2)      own check, flat timing
flat setup and hold, port paths           >= 0, both modes           +47.6 ps, +8.6 ps         +31.1 ps, +5.2 ps         +31.1 ps, +5.2 ps       +62.2 ps, +3.9 ps         own check, flat timing
                                                                                               (was +18.7, +5.7)         (was +21.3, +9.2)       (was +57.2, +9.2);
                                                                                                                                                 1.0: +62.9, -0.04 (b)
clock insertion, every register           <= 595 ps                  557.9 ps (FF 397.6) (c)   528.7 ps (FF 375.6)       528.7 ps (FF 375.6)     532.4 ps (FF 378.5)       own check, flat timing
                                                                                               (was 524.2, FF 371.9)     (was 512.8, FF 356.8)   (was 516.4, FF 363.3)
clock skew, every register                <= 100 ps                  73.5 ps (FF 67.4) (c)     51.6 ps (FF 59.0)         51.6 ps (FF 59.0)       64.1 ps (FF 64.6)         own check, flat timing
                                                                                               (was 49.1, FF 57.2)       (was 48.8, FF 52.0)     (was 58.0, FF 57.0)
trunk and H-tree wires on M6 and M7       the trunk rule, 160 nm     1,680 um at 160 nm,       32 nm (TAPER)             32 nm (TAPER)           32 nm (TAPER)             own check, trunk rule
                                                                     nearest wire 85 nm
tile outline and utilization              <= 11,400 um^2             same tile                 same tile                 same outline, 58.1%     130.14 x 87.48 um, 60.2%  tile sign-off
top outline                               <= 177,000 um^2            same outline              same outline              same outline            844.128 x 209.52 um       top's sign-off
top's abstract equal to release 1.1's     outline, every pin         1,017 pins equal          1,017 pins equal          1,017 pins equal        (1.1: equal to 1.0's)     own check, abstract
static drop, tile                         1%; 0.75% at 900 MHz       same tile                 same tile                 0.24%                   0.27%                     tile sign-off
static drop, top                          2%; 2.25% at 900 MHz       2.01%                     1.99%                     1.99%                   1.74%                     top's sign-off
power at TT with the workload             <= 98 mW at 900 MHz        93.2 mW                   93.1 mW                   93.1 mW                 81.9 mW                   top's sign-off, goal
energy a test, workload                   reported                   288 pJ                    288 pJ                    288 pJ                  285 pJ                    top's sign-off
SLVT share, tile and top                  <= 25%                     4.8% and 10.7%            4.8% and 11.8%            4.8% and 11.8%          4.6% and 13.1%            own check, SLVT share
spare islands, tile and top               about 1% to 2%             same tile; 29 islands,    16 spares used,           16 and 17 islands, 320  none                      own check, spares
                                          of the cells               580 cells at the top      256 left                  and 340 cells
register to complete island, farthest     33 um tile, 55 um top      47.8 um at the top        50.6 um at the top        29.9 um and 50.6 um                               own check, spares
FIFO control and counter registers        every one with 150 ps      715 of 827, all 501       351 of 827                351 of 827              no spares                 own check, spares
in their reach                                                       planned
hold buffers, tile and top                by need                    same tile; 6,225 at       as release 1.3            3,260 and 6,646 (1.2:   not counted               flow logs
                                                                     the top (1.3: 6,651)                                7,602 and 8,616)
final DEF and GDS of the grade            equal to committed hashes  hashed as the next        base equal, own           equal                   1.0 top's DEF equal       ``make signoff``
                                                                     base
sustained workload                        >= 0.36 tests a cycle      0.376                     0.376                     0.376                   0.376                     bench, +test=workload
splits a test in the workload             >= 20                      20.24                     20.24                     20.24                   20.24                     bench, +test=workload
ECO: cells added, removed, moved          <= 1,100, 150, 0                                                                                       989, 83, 0                ECO'd top's sign-off
ECO: nets rerouted                        <= 1,600                                                                                               1,495                     ECO'd top's sign-off
ECO: 1.0 cells and pins kept              every one but removed                                                                                  pass                      sign-off's [frozen]
revision: cells added, removed, resized,  0 each                                               0, 0, 0, 0                                                                  revision's sign-off
moved
revision: nets rerouted                   <= 100                                               36                                                                          revision's sign-off
revision: base layers, pins, M6 to M9     every one                                            pass                                                                        sign-off's [frozen]
kept
revision: masks changed                   metal and vias                                       V1 to V4, M2 to M5                                                          own check, masks
tile cells (synthesis)                    about 29,000               same tile                 same tile                 30,874                  30,043                    tile sign-off
top's own cells (synthesis)               about 17,000               17,027                    17,098 (patched netlist)  17,082                  17,161 (patched netlist)  top's sign-off
mutants caught, all and control, top      >= 85% and 70%             96.7% and 90%             96.7% and 90%             93% and 90%             93% and 90%               top's sign-off
mutants caught, all and control, tile     >= 85% and 70%             same tile                 same tile                 93% and 90%             93% and 90%               tile sign-off
coverage, lines and branches              >= 90%                     pass                      pass                      pass at both levels     pass at both levels       sign-off coverage
clock gating, counters across 2^32, 2^48  spec's rules               pass, with the lock test  pass, with the lock test  pass                    pass                      own check, white-box
scan shift through every chain            8 a tile, 4 own            pass, 121,002 flops       pass, 121,002 flops       pass, 121,001 flops     pass, 121,001 flops       own check, scan shift
control outputs after reset               never unknown              pass, LOCK read 0         pass, LOCK read 0         pass                    pass                      own check, four-state
bit-slice registers at their sites        every one                  same tile                 same tile                 2,254 of 2,254          2,254 of 2,254            slice check
landing checks from a clean clone         within 20 minutes          19.8 min, 23 of 23 (a)    17.1 min, 19 of 19 (a)    20.8 min, 15 of 15 (a)  14.5 min, 11 of 11 pass   ``.ci/run``
========================================  =========================  ========================  ========================  ======================  ========================  ======================

(a) Beside the clean sign-off. On a clean clone of the commit ``Release 1.3``,
alone, 15 of 15 passed in 14.8 and 14.5 minutes on two clones. Release 1.4's
19 checks passed on a clean clone of commit 55ca7ee beside its clean sign-off,
and release 1.5's 23 on a clean clone of commit 0e4a3d9 beside its clean
sign-off. On a clean clone of commit 2f57a98 with the release notes, which
change documents only, beside revision B's release sign-off, 23 of 23 passed
in 21.3 minutes.

(b) Release 1.0's top on sign-off's parasitics, whose port hold at FF misses
by 0.04 ps (section Open items at release 1.5).

(c) Sign-off's extraction gives the 160 nm trunk the resistance of a 32 nm
wire (section Flat timing on sign-off's parasitics).

The top-to-tile skew is reported without a limit. The interface between the
top and the tiles is judged by the flat slack of every path across a tile's
edge (specification, section Port budgets).
