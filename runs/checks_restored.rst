Checks restored at every level
==============================

Four checks of the delivered levels were weaker than the requirements or the project's documents said:
the hand-off views counted the compute clock from the flow's extraction rather than sign-off's, no check
timed the scan enable tree, CI ran sign-off's early check on three levels of nine, and power and static
drop took the activity of the whole workload run. This record gives the runs that restored them, in the
development build (``build`` from a clean build of commit 76824c5's sources, every released level's
final DEF and GDS equal to its committed hash), and what each run found. No RTL and no layout changed.

Sign-off runs
-------------

Each level had one whole ``signoff run ... -j 12 --record`` with the changed configurations and
constraints, one at a time. Figures are sign-off's; power and drop at TT on the sustained window,
energy over the window's 3,200 tests. In brackets the figures of the last committed run, on the whole
workload run.

====================  =======  =======  =========  ========  ===================  ===============  ==================
Level                 Verdict  Minutes  Setup SS   Hold FF   Power (mW)           Drop             Timed endpoints
====================  =======  =======  =========  ========  ===================  ===============  ==================
``ciu_tile``          PASS     15       +51.9      +9.9      5.659 (5.489)        0.27% (0.27%)    48,057 (38,440)
``ciu_tile_900``      PASS     16       +47.6      +5.1      6.448 (6.250)        0.24% (0.24%)    48,057 (38,440)
``ciu_tile_900c``     OPEN     18       +52.4      +5.9      5.904 (5.705)        0.21% (0.21%)    48,081 (38,456)
``ciu_top_900``       PASS     39       +22.9      +5.1      96.06 (93.12)        2.01% (1.99%)    45,983 (38,664)
``ciu_top_900_eco``   PASS     34       +22.9      +5.1      96.06 (93.12)        2.01% (1.99%)    45,988 (38,668)
``ciu_top_900b``      PASS     38       +3.2       +6.1      96.19 (93.24)        2.03% (2.01%)    45,988 (38,668)
``ciu_top_900c``      OPEN     41       +13.0      +6.1      89.65 (86.70)        2.01% (2.00%)    45,988 (38,668)
``ciu_top_eco``       PASS     39       +65.9      +4.0      84.41 (81.90)        1.76% (1.74%)    45,983 (38,664)
``ciu_top``           PASS     49       +62.6      +1.7      84.33 (81.83)        1.75% (1.74%)    45,338 (38,148)
====================  =======  =======  =========  ========  ===================  ===============  ==================


The first whole runs of two tops failed and were stopped, and the constraints were changed before the
runs above:

- Release 1.0's top (``ciu_top``), with ``scan_en`` freed in the shift mode and the scan inputs'
  budget: setup in the shift mode at SS missed by 171.3 ps on 82 endpoints, ``scan_en`` to
  ``u_regs.u_enable_gate.u_icg/SE``. The register block's scan and test enables are on ``hclk``, so the
  path from ``scan_en``, launched by ``clk``, fell under the 1.25 ns bound of the ``clk`` to ``hclk``
  crossing. False paths in its place leave the crossing unbounded, which sign-off's early run refused
  (``constrained``: "no bound on the paths to u_regs.ahb_hreadyout$_SDFFE_PP1P_/SE ..."). The shift
  constraints now bound those paths by the 10 ns shift period (``set_max_delay 10000
  -ignore_clock_latency -from $scan_enable -to [get_clocks hclk]``).
- Release 1.1's top (``ciu_top_eco``), with that bound: hold in the shift mode at FF missed by 3.9 ps
  on 19 endpoints, ``scan_en`` to ``u_regs.snapshot[36]$_DFF_P_/SE``, with the tester allowed to change
  ``scan_en`` at the ``clk`` edge itself (minimum input delay 0). The shift constraints now give the
  tester a window of 1 ns to 2 ns after the edge at the registers (``input_ns = [1.0, 2.0]`` at every
  top), and no layout changed. Its power and drop had passed in that run.

Release 1.3's and release 1.4's tops (``ciu_top_900``, ``ciu_top_900_eco``) were signed off in a later
session of the same build and sources (commit cd58e91's, with ``signoff/pending`` then still holding a
row for them), after ``make grade-900 metal`` found every stage up to date and ``check-base-900`` and
``check-metal-900`` found their final DEF and GDS equal to the committed hashes. Both passed the first
time, with no change to constraints or layout.

The 800 MHz tile's models written from its sign-off extraction differ from the views that the tops'
layouts and sign-off read, which the flow's extraction wrote, by up to 7.6 ps in the first entry of an
arc's table at SS (``root_data[14]`` clock to output 7.6 ps faster, ``scan_in[2]`` setup 7.1 ps longer)
and 3.5 ps at FF. The tops' sign-off keeps the flow's views, which are its layout's inputs; the project's
flat check times every top with the tiles' sign-off parasitics instead.

Own checks on the same runs: every one passed on release 1.0's top (``make own-checks``, with the flat
port hold at FF now +1.7 ps at ``rec_data[142]``, as in sign-off, so its pending row is gone), release
1.1's (``own-checks-eco``; registers +49.6/+6.3 ps, edges +230.8/+27.5 ps, ports +65.7/+4.0 ps,
insertion 532.4 ps SS), revision B's (``own-checks-900b``; +47.5/+5.1, +160.4/+28.6, +47.6/+8.6 ps) and
revision C's (``own-checks-900c``; +48.6/+5.9, +135.8/+10.1, +47.6/+8.6 ps, insertion 557.9 ps SS, skew
83.9 ps SS), and, after their runs, release 1.3's (``own-checks-900``; +47.5/+5.1, +166.5/+23.4,
+25.7/+5.1 ps, insertion 528.7 ps SS, skew 51.6 ps SS) and release 1.4's (``own-checks-metal``, the
same figures, and the masks against release 1.3's changed on M2 to M5 and V1 to V4 only). ``make
handoff`` then wrote all five hand-off folders (``build/handoff``, ``_900``, ``_900_eco``, ``_900b``,
``_900c``) and ended without error, 35 s with every view in place; before those two runs it had failed
at the grade's levels.

Power and drop on the sustained window
--------------------------------------

Every configuration now gives its power table the window that the bench prints, ``from_ns =
"workload_start_ns"`` and ``to_ns = "workload_end_ns"``: from the completion of the first tenth of the
workload's tests to that of the last tenth, the window of the throughput figure. Sign-off's note reads
"activity is counted from 1458.4 to 10918.2 ns of the run's 12383.8" at the 900 MHz grade (1639.4 to
12273.1 ns at 800 MHz). Power rises by 3.1% to 3.3% at each level, as the test rate in the window is
higher than over the whole run (0.3762 against 0.3656 tests a cycle).

Energy a test is the top's power times the window's length over the window's 3,200 tests: 280.2 pJ at
release 1.0's top, 280.5 pJ at release 1.1's (10,633.7 ns), 284.0 pJ at release 1.3's and 1.4's, 284.3
pJ at revision B's and 265.0 pJ at revision C's (9,459.8 ns).

Revision C's goals were set on the whole run (specification, section Revision C of the 900 MHz grade).
On the window the new tile takes 5.904 mW against 5.75, and release 1.3's tile 6.448 mW, so the saving
is 0.544 mW (8.4%), as it was on the whole run (0.545 mW). Both goals are listed in ``signoff/pending``
with their figures; no RTL or layout change was made for them.

Scan enable
-----------

Both shift-mode constraint files no longer hold ``scan_en`` at 1. The tile's constraints give it the
tile's input budget; the tops' give it the tester's window of 1 ns to 2 ns after a ``clk`` edge at the
registers, and bound its paths to the ``hclk`` registers by the shift period. Sign-off's timed
endpoints grew from 38,440 to 48,057 at the 800 MHz tile, the scan enables of every flop now among
them, and its exceptions fell by the case analysis.

The project's flat check (``scripts/flat_timing.tcl``) times the same tree in the shift mode with every
tile flat, on sign-off's netlists and parasitics of both levels. It holds that ``scan_en`` reaches every
scan enable of a scan flip-flop and every test enable of a clock gate, that each of them is timed, and
that the worst setup and hold from ``scan_en`` pass, and it prints the window in which the tester may
change ``scan_en`` against a ``clk`` edge at the pin.

====================  ================  ===============  ==============  ==========================
Top                   Enables timed     Setup at SS      Hold at FF      Change after a clk edge at
                                                                         the pin, SS (FF)
====================  ================  ===============  ==============  ==========================
``ciu_top_900``       122,711 of        +6,019.9 ps      +1,041.9 ps     0.35 to 8.58 ns (0.29 to
                      123,129                                            9.29 ns)
``ciu_top_900_eco``   122,712 of        +6,015.3 ps      +1,041.9 ps     0.35 to 8.57 ns (0.29 to
                      123,129                                            9.28 ns)
``ciu_top_900b``      122,712 of        +5,850.0 ps      +1,007.0 ps     0.45 to 8.43 ns (0.35 to
                      123,154                                            9.24 ns)
``ciu_top_900c``      122,808 of        +5,862.0 ps      +1,007.0 ps     0.45 to 8.45 ns (0.35 to
                      123,250                                            9.25 ns)
``ciu_top_eco``       122,711 of        +6,916.6 ps      +996.0 ps       0.43 to 9.46 ns (0.34 to
                      122,711                                            9.72 ns)
====================  ================  ===============  ==============  ==========================

The enables left untimed are those of the unused spare flops, whose inputs are tied: 442 at
revisions B and C, 418 at release 1.3's top and 417 at release 1.4's, whose change uses one. The worst setup
is at a clock gate's test enable in tile 5 (``u_tile5/u_align.u_issue_gate.u_icg/SE``), the worst hold
at the dispatcher's order FIFO (``u_dispatch.u_order.g_entry[41].word[0]``). The first version of the
check counted the enables that OpenSTA's fanout search reached from the pin, and stopped at the top's
7,308; it now holds every enable to be timed, with the scan shift simulation showing that ``scan_en``
drives them.

Bad input: ``make check-scan-enable-tests-900b`` runs the flat check at SS in the shift mode with the
tester's latest change moved from 2 ns to 9.9 ns after the edge; it must fail at a path from
``scan_en``. On revision B's top it failed as it must: "flat: ss shift FAILS: setup slack -2050.0 ps from scan_en,
from scan_en to u_tile5/u_align.u_issue_gate.u_icg/SE".

Hand-off views from sign-off's parasitics
-----------------------------------------

The standalone constraints of every level, mode and corner are written and checked on the SPEF that the
level's sign-off extracted at that corner (``build/signoff/<level>/parasitics/<corner>.spef``), and their
port budgets count from the reference register that sign-off's own constraints chose in that mode and
corner (read from its ``effective.sdc``). The top's timing models are written with both levels' sign-off
netlists and parasitics, the tile flat in each tile's place, and the tile now has hand-off models of its
own from its sign-off parasitics. ``make handoff`` collects sign-off's netlists and a SPEF per corner.

Each model is timed as the one cell of a chip netlist against the routed block's port slack with the
same constraints on sign-off's parasitics. A raw model gave some ports more slack than the block, on
either side; each such port's arcs are shifted by the excess and 0.02 ps (an output's delay divided by
the 0.95 early derate), and the written model is timed again and may give no port more slack (the old
check allowed 5 ps).

Largest excess of a raw model over sign-off's port slack, on the setup and the hold side, at SS, TT and
FF, and after the margins (every level's own checks or hand-off targets):

====================  ========================  ========================  ========================  ==========
Level                 SS                        TT                        FF                        After
====================  ========================  ========================  ========================  ==========
``ciu_tile``          +0.49, +0.62 ps           +0.41, +0.60 ps           +0.43, +0.62 ps           -0.02 ps
``ciu_tile_900``      +0.87, +1.12 ps           +0.81, +1.09 ps           +0.78, +1.10 ps           -0.02 ps
``ciu_tile_900c``     +0.36, +0.48 ps           +0.33, +0.45 ps           +0.31, +0.44 ps           -0.02 ps
``ciu_top_900``       +7.75, +6.02 ps           +4.52, +4.67 ps           +2.78, +3.66 ps           0.00 ps
``ciu_top_900_eco``   +7.76, +6.04 ps           +4.52, +4.68 ps           +2.78, +3.66 ps           0.00 ps
``ciu_top_900b``      +7.25, +6.44 ps           +4.07, +5.09 ps           +2.65, +3.91 ps           0.00 ps
``ciu_top_900c``      +3.81, +6.33 ps           +2.22, +4.75 ps           +1.40, +3.64 ps           0.00 ps
``ciu_top_eco``       +2.16, +7.03 ps           +1.50, +5.06 ps           +0.96, +4.28 ps           0.00 ps
====================  ========================  ========================  ========================  ==========

At the tops the largest excesses are at the scan inputs (``scan_in[1]`` setup, ``scan_in[5]`` hold); at
the tiles at the scan outputs' hold and the beat inputs' setup. "0.00 ps" after the margins is a port
whose model slack equals the block's. One output of revision B's SS model, ``scan_out[5]``, gave 1.45 ps
more setup slack and 1.54 ps less hold slack; the first margin script took the early derate on both
sides, called it impossible and stopped the top's views, and now takes the late derate on the setup
side.

Bad inputs (``make check-handoff-tests``, run in ``make signoff``): the 800 MHz tile's raw FF model
fails the model check ("ciu_tile_FF beat_data[100] max: the model gives 0.407 ps more slack than
sign-off's timing of the routed block", and more), and its FF constraints read with the flow's own
parasitics fail their check ("port slack differs by 3.267 ps at root_data[14] min, more than 0.01 ps").

Release 1.1's top, the hand-off constraints' clock arrival at the reference register with the flow's
extraction (as released before) and with sign-off's (now):

=====  ======  ==========================================  ==========================================
Clock  Corner  Flow's extraction: mean, early, late (ps)   Sign-off's: mean, early, late (ps)
=====  ======  ==========================================  ==========================================
clk    SS      486.6, 452.1, 521.0                         502.4, 468.1, 536.8
clk    FF      341.5, 318.1, 364.9                         355.8, 330.2, 381.4
hclk   SS      83.7, 76.9, 90.5                            85.9, 78.0, 93.1
hclk   FF      49.8, 45.7, 53.6                            51.5, 47.2, 55.5
=====  ======  ==========================================  ==========================================

The constraints released before counted the record inputs' minimum delay from an early arrival of
318.1 ps at FF; sign-off's timing counts from 330.2 ps in this timer, so a chip that closed hold against
the old views launched record data about 12 ps earlier than sign-off assumed. The new constraints and
models carry sign-off's arrival. Revision B's and C's tops: 535.2 ps mean at SS (496.6, 574.4) and
378.0 ps at FF (352.0, 405.5); release 1.3's and 1.4's tops: 507.9 ps at SS (468.5, 547.2) and 358.3 ps
at FF (331.8, 384.8).

Revision B's and revision C's trunk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's extraction gives the 160 nm trunk the resistance of a 32 nm wire (run record "Revision B of
the grade's top"). ``make trunk-arrival`` writes revision B's constraints again at the same reference
registers on the flow's own extraction, which gives the trunk its width:

=====  ======  ===================  ===================  ============================
Clock  Corner  Sign-off's           Flow's extraction    Difference, early and late
               extraction, mean,
               early, late (ps)
=====  ======  ===================  ===================  ============================
clk    SS      535.2, 496.6, 574.4  484.7, 444.2, 511.3  -52.4, -63.1 ps
clk    FF      378.0, 352.0, 405.5  306.6, 280.9, 321.6  -71.1, -83.9 ps
hclk   SS      85.3, 77.3, 93.3     85.5, 77.5, 93.4     +0.2, +0.1 ps
hclk   FF      51.5, 47.1, 55.9     51.5, 47.1, 55.9     0.0, 0.0 ps
=====  ======  ===================  ===================  ============================

The difference holds the trunk's and every other difference of the two extractions, which this run does
not tell apart. The integration notes (section Revision B) ask the chip to keep 71.1 ps more
hold margin at the ``clk`` outputs and 63.1 ps more setup margin at the ``clk`` inputs than the views
ask, until an extraction that follows the trunk's width is agreed.

Early runs in CI
----------------

``make test`` now runs sign-off's early check on every level: the 800 MHz tile, release 1.0's top, the
grade's tile and revision C's tile on their placement, release 1.1's top on its patched netlist, and the
grade's top, revision 0x02, revision B and revision C's top on their synthesized netlists (revision C's
top on revision B's, which it shares). The first early run of the grade's top with ``scan_en`` freed
failed (``sdc``: "input_delay/shift: scan_en: no [[timing.port]] gives input_ns"), before the tops'
configurations gave it a budget. In the development build each new early run took 37 to 128 s and passed.

The landing checks moved to a prologue that patches every revision's sources, then four lanes, the
grade's tile and the early runs of its tops in a lane of their own: on a clean clone of commit 2db10d3 with an empty HOME, beside a
whole sign-off of release 1.0's top at 12 jobs, 33 passed and 0 failed in 1,973 s (32.9 minutes); the
three-lane run of commit 95e675d had taken 2,567 s beside a sign-off, with 1,931, 1,722 and 2,567 s in
its lanes. Alone, on a clean clone of commit 961dcd8 with an empty HOME, 33 passed and 0 failed in 1,345 s (22.4
minutes; 22.5 with the package step), over the 20 minutes aimed at.

In that run the lanes took 1,344, 1,202, 1,106 and 819 s. Revision B's bench and the mutants of its change
(187 s) and revision C's white-box check (25 s) then moved to the fourth lane. On a clean clone of
commit 82a9ca0 with an empty HOME, alone, 33 passed and 0 failed in 1,128 s (18.8 minutes; 18.9 with the
package step), the lanes at 1,105, 1,126, 1,113 and 1,038 s.
