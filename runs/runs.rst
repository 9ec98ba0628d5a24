Runs
====

One row for each run that reached a stage. Times are at SS (0.63 V, 100 C) with 5% derates and the
setup uncertainty, on estimated wires up to global routing and on extracted wires after detailed
routing; final rows give sign-off's own figures for the final views. Hold is the worst hold slack at SS and FF
together; before the clock tree it is ideal and not yet repaired. Overflow is that of global
placement, and on routed rows that of global routing. Area is the standard-cell area without taps,
fill and decaps (at the top, the top's own cells). The records beside this table describe the runs
that decided something.

=======================================  ======  ========  ========  ========  ========  ====  =======  ==============
Run                                      Stage   WNS (ps)  TNS (ps)  Hold      Overflow  DRC   Area     Record
=======================================  ======  ========  ========  ========  ========  ====  =======  ==============
tile, 9,067 flops, clock gates fixed     place   +72.9     0         -9.9      n/r       n/a   5,779    tile_placement
tile, 9,067 flops, clock gates fixed     clock   +41.1     0         +2.6      n/r       n/a   6,098    tile_placement
tile, 9,067 flops, clock gates sized     place   +59.1     0         -9.9      n/r       n/a   5,760    tile_placement
tile, 9,067 flops, clock gates sized     clock   +41.2     0         +2.1      n/r       n/a   6,063    tile_placement
tile, 8,833 flops                        place   +34.7     0         -9.9      0.099     n/a   5,599    tile_placement
tile, 8,833 flops                        clock   +29.4     0         +4.1      0.099     n/a   5,927    tile_placement
tile, 3 MACs, no port buffers            route   +55.3     0         +6.7      0         0     6,129    tile_route
tile, 3 MACs, port buffers               route   +49.2     0         +7.5      0         0     6,093    tile_route
tile, 2 MACs, hold margin 10 ps          route   +40.4     0         +7.1      0         0     6,334    tile_route
tile, 2 MACs, hold margin 10 ps          final   +50.7     0         +5.7      0         0     6,334    tile_route
tile, 2 MACs, hold margin 16 ps          groute  +39.1     0         +16.0     0         n/a   6,530    tile_route
tile, 2 MACs, hold margin 16 ps          route   +41.8     0         +12.8     0         0     6,530    tile_route
tile, 2 MACs, hold margin 16 ps          final   +51.9     0         +9.9      0         0     6,530    tile_route
top, scan_en budget 560 ps               place   -332.8    -3,600    -9.3      0.099     n/a   3,917    top_placement
top, scan_en budget 0                    place   +118.2    0         -9.4      n/r       n/a   3,963    top_placement
top, west block regions                  place   +100.7    0         -9.4      n/r       n/a   4,145    top_placement
top, west block regions, new tile views  place   +103.4    0         -9.4      0.097     n/a   4,161    top_placement
top, 40 um west block, regions kept      route   +68.2     0         +7.6      0         0     6,323    top_route
top, port buffers, regions kept          groute  n/r       n/r       n/r       10,493    n/a   n/r      top_route
top, regions end after placement         route   +73.5     0         +7.3      0         0     6,268    top_route
top, clock ECO on extracted wires        final   +83.2     0         +1.7      0         0     6,262    top_route
top, rebuilt from synthesis              final   +62.6     0         +1.7      0         0     6,215    top_route
tile, whole sign-off, be814f8            final   +51.9     0         +9.9      0         0     6,530    signoff_both
top, whole sign-off, be814f8             final   +62.6     0         +1.7      0         0     6,215    signoff_both
tile, clean make signoff, 2e38b36        final   +51.9     0         +9.9      0         0     6,530    signoff_clean
top, clean make signoff, 2e38b36         final   +62.6     0         +1.7      0         0     6,215    signoff_clean
ECO, one 48-bit adder                    route   +12.4     0         +6.5      0         0     6,318    eco_counters
ECO, 48-bit adder, high word held        route   -32.7     -94.1     +6.5      0         0     6,319    eco_counters
ECO, carry select                        route   +48.8     0         +5.2      0         0     6,328    eco_counters
ECO, whole sign-off                      final   +65.9     0         +4.0      0         0     6,328    eco_counters
tile, clean make signoff, 12f6b41        final   +51.9     0         +9.9      0         0     6,530    signoff_clean_1_1
top 1.0, clean make signoff, 12f6b41     final   +62.6     0         +1.7      0         0     6,215    signoff_clean_1_1
ECO, clean make signoff, 12f6b41         final   +65.9     0         +4.0      0         0     6,328    signoff_clean_1_1
tile 900, 1.1 layout at 1.111 ns         final   -97.2     -8,619    +9.9      0         0     6,530    grade_900
tile 900, synthesis at 1.111 ns          place   +63.4     0         +1.9      0.099     n/a   5,887    grade_900
tile 900, synthesis at 1.111 ns          clock   +37.4     0         +2.2      0.099     n/a   6,137    grade_900
tile 900, synthesis at 1.111 ns          groute  +27.4     0         +16.0     1         n/a   6,599    grade_900
tile 900, synthesis at 1.111 ns          route   +32.3     0         +12.4     1         0     6,599    grade_900
tile 900, whole sign-off                 final   +47.5     0         +10.2     1         0     6,599    grade_900
top 900 T1, 800 MHz settings             route   +33.2     0         -1.7      n/r       0     6,537    grade_900
top 900 T2, groute hold margin 20        route   +29.3     0         -2.0      n/r       0     6,792    grade_900
top 900 T3, hold repair in clock ECO     final   +36.1     0         +7.0      n/r       0     6,703    grade_900
top 900 T4, release 1.1's pins           route   +13.5     0         +12.2     n/r       0     6,639    grade_900
top 900 T5, no SLVT in groute repair     route   +16.5     0         +11.8     n/r       0     6,683    grade_900
top 900 T6, setup repair in clock ECO    route   +30.6     0         +11.6     69        0     6,683    grade_900
top 900 T6, whole sign-off               final   +29.4     0         +10.2     69        0     6,683    grade_900
tile, clean make signoff, 4ccd7c7        final   +51.9     0         +9.9      0         0     6,530    signoff_clean_1_2
top 1.0, clean make signoff, 4ccd7c7     final   +62.6     0         +1.7      0         0     6,215    signoff_clean_1_2
ECO, clean make signoff, 4ccd7c7         final   +65.9     0         +4.0      0         0     6,328    signoff_clean_1_2
tile 900, clean make signoff, 4ccd7c7    final   +47.5     0         +10.2     1         0     6,599    signoff_clean_1_2
top 900, clean make signoff, 4ccd7c7     final   +29.4     0         +10.2     69        0     6,683    signoff_clean_1_2
tile 900 H1, hold by need, no spares     route   +37.9     0         +6.0      0         0     6,265    spares_900
tile 900 H1, hold by need, no spares     final   +48.3     0         +5.3      0         0     6,265    spares_900
tile 900 H2, groute margin -0.1 ps       route   +37.9     0         +6.1      0         0     6,248    spares_900
tile 900 S4, 16 islands of 20 cells      place   +47.3     0         +1.9      n/r       n/a   5,922    spares_900
tile 900 S4, 16 islands of 20 cells      clock   +31.1     0         +2.8      n/r       n/a   6,244    spares_900
tile 900 S4, 16 islands of 20 cells      groute  +34.4     0         +1.3      0         n/a   6,243    spares_900
tile 900 S4, 16 islands of 20 cells      route   +39.9     0         +6.1      0         0     6,300    spares_900
tile 900 S4, whole sign-off              final   +47.6     0         +5.1      0         0     6,303    spares_900
top 900 A, no spares                     groute  -2.5      -2.5      +5.7      n/r       n/a   6,219    spares_900
top 900 B, spares at 100, 1.2 margins    groute  -64.9     -379.2    +10.0     n/r       n/a   6,600    spares_900
top 900 S1, spares at y = 100            route   -22.0     -143.6    +5.9      n/r       0     6,624    spares_900
top 900 S2, spares alternating           groute  -136.9    -2,194    +5.4      n/r       n/a   6,593    spares_900
top 900 S3, scan_en setup not repaired   route   +18.8     0         +5.2      n/r       0     6,401    spares_900
top 900 S4, islands at channels, taps    groute  -2.1      -2.1      +5.2      657       n/a   6,291    spares_900
top 900 S4, islands at channels, taps    route   +23.4     0         +5.0      657       0     6,454    spares_900
tile, clean make signoff, 6752390        final   +51.9     0         +9.9      0         0     6,530    signoff_clean_1_3
top 1.0, clean make signoff, 6752390     final   +62.6     0         +1.7      0         0     6,215    signoff_clean_1_3
ECO, clean make signoff, 6752390         final   +65.9     0         +4.0      0         0     6,328    signoff_clean_1_3
tile 900, clean make signoff, 6752390    final   +47.6     0         +5.1      0         0     6,303    signoff_clean_1_3
top 900, clean make signoff, 6752390     final   +22.9     0         +5.1      657       0     6,457    signoff_clean_1_3
rev 0x02 L1, M5 open to changed nets     route   n/r       n/r       n/r       n/r       0     6,457    metal_revision
rev 0x02 L2, M5 for HWDATA[31] only      route   n/r       n/r       n/r       n/r       0     6,457    metal_revision
rev 0x02 L3, sign-off 1, equiv, frozen   final   n/r       n/r       n/r       n/r       n/r   6,457    metal_revision
rev 0x02 L3, sign-off 2, no record       final   +22.9     0         +5.1      n/r       0     6,457    metal_revision
rev 0x02 L3, whole sign-off              final   +22.9     0         +5.1      n/r       0     6,457    metal_revision
tile, clean make signoff, 55ca7ee        final   +51.9     0         +9.9      0         0     6,530    signoff_clean_1_4
top 1.0, clean make signoff, 55ca7ee     final   +62.6     0         +1.7      0         0     6,215    signoff_clean_1_4
ECO, clean make signoff, 55ca7ee         final   +65.9     0         +4.0      0         0     6,328    signoff_clean_1_4
tile 900, clean make signoff, 55ca7ee    final   +47.6     0         +5.1      0         0     6,303    signoff_clean_1_4
top 900, clean make signoff, 55ca7ee     final   +22.9     0         +5.1      657       0     6,457    signoff_clean_1_4
rev 0x02, clean make signoff, 55ca7ee    final   +22.9     0         +5.1      n/r       0     6,457    signoff_clean_1_4
rev B B1, release 1.3's islands          route   n/r       n/r       n/r       n/r       n/r   n/r      revision_b
rev B B3, 29 islands, trunk at 160 nm    groute  +5.1      0         +5.5      349       n/a   6,288    revision_b
rev B B3, 29 islands, trunk at 160 nm    route   +27.9     0         +4.3      349       0     6,288    revision_b
rev B B3, sign-off                       final   n/r       n/r       -7.4      349       n/r   n/r      revision_b
rev B B5, input hold margin 21 ps        final   +3.2      0         +6.1      349       0     6,474    revision_b
rev B, clean make signoff, 4ccb5e6       final   +3.2      0         +6.1      349       0     6,474    signoff_clean_1_5
rev B, release sign-off, 2f57a98         final   +3.2      0         +6.1      349       0     6,474    signoff_clean_1_5
tile 900c, gates, flow's pins            route   +48.3     0         +0.4      n/r       0     6,214    revision_c
tile 900c, gates, flow's pins            final   n/r       n/r       n/r       n/r       n/r   n/r      revision_c
tile 900c, release 1.3's pins, recovery  clock   +15.0     0         +2.9      n/r       n/a   6,176    revision_c
tile 900c, release 1.3's pins, recovery  route   +30.2     0         +2.5      n/r       0     6,242    revision_c
tile 900c, release 1.3's pins, recovery  final   +35.0     0         +5.4      n/r       0     6,306    revision_c
tile 900c, release 1.3's pins            route   +38.4     0         -5.9      n/r       0     6,184    revision_c
tile 900c, no 12x clock buffer           route   +42.1     0         -2.6      n/r       0     6,210    revision_c
tile 900c, no 12x clock buffer           final   +52.4     0         +5.9      n/r       0     6,275    revision_c
top 900c, tile with recovery             final   -1.9      n/r       +6.1      n/r       n/r   6,474    revision_c
top 900c, SLVT hops, final tile          final   +13.0     0         +6.1      n/r       0     6,474    revision_c
top 900c, revision B's layout            final   +13.0     0         +6.1      n/r       0     6,474    revision_c
tile 900c, clean clone, fe796be          final   +52.4     0         +5.9      n/r       0     6,275    revision_c
top 900c, clean clone, fe796be           final   +13.0     0         +6.1      n/r       0     6,474    revision_c
tile, window and scan_en                 final   +51.9     0         +9.9      n/r       0     6,530    checks_restored
tile 900, window and scan_en             final   +47.6     0         +5.1      n/r       0     6,599    checks_restored
tile 900c, window and scan_en            final   +52.4     0         +5.9      n/r       0     6,275    checks_restored
top 900b, window and scan_en             final   +3.2      0         +6.1      n/r       0     6,474    checks_restored
top 900c, window and scan_en             final   +13.0     0         +6.1      n/r       0     6,474    checks_restored
ECO, window and scan_en                  final   +65.9     0         +4.0      n/r       0     6,328    checks_restored
top 1.0, window and scan_en              final   +62.6     0         +1.7      n/r       0     6,215    checks_restored
top 900, window and scan_en              final   +22.9     0         +5.1      n/r       0     6,457    checks_restored
rev 0x02, window and scan_en             final   +22.9     0         +5.1      n/r       0     6,457    checks_restored
=======================================  ======  ========  ========  ========  ========  ====  =======  ==============

n/r: not recorded in that run. DRC waits for routing.

Records
-------

``tile_placement.rst``
   The tile from synthesis to its trial clock tree: outline, placed timing, worst paths and insertion
   delay.

``tile_route.rst``
   The tile from its clock tree to routed final views and sign-off: port buffers, scan and lockup
   listings, the move to two MAC units and the hold margin.

``top_placement.rst``
   The top from synthesis to global placement of its own cells: the scan enable budget and the west
   block regions.

``top_route.rst``
   The top from its clock tree to the final views: the scripted trunk and H-tree, the register roots
   delayed to the tiles' insertion, the spine entrance's congestion, the clock ECO and the sign-off
   figures.

``checks.rst``
   The project's checks, each seen to fail on a bad input.

``own_checks.rst``
   Flat timing, SLVT share, scan shift and the four-state reset test, with their figures.

``workload_fifo_depth.rst``
   The workload's throughput against the result FIFO depth and the number of MAC units.

``checks_restored.rst``
   Sign-off of every level with power and drop on the sustained window and ``scan_en`` timed in the
   shift mode, the hand-off views from sign-off's parasitics with their margins, revision B's clock
   arrival under both extractions, and sign-off's early run of every level in CI.

``power_breakdown.rst``
   Release 1.3's tile and revision B's top by group and by register group, with the share of cycles in
   which each group's clock is open and in which it loads.

``revision_c.rst``
   Revision C of the grade: the new clock gates, the tile's layouts and their power, the top's scan hops
   and the figures before and after.

``port_hold_1_0.rst``
   Why the own flat timing and sign-off differed on release 1.0's port hold at FF.

``mutants.rst``
   The mutant runs of both levels, the cases and bench phases added for them and the survivors.

``signoff_both.rst``
   The whole sign-off of both levels and the own checks on one commit.

``signoff_clean.rst``
   ``make signoff``, ``make handoff`` and the release runs from a clean checkout of one commit, with
   the figures against the earlier whole runs.

``top_views.rst``
   The top's abstract and timing models and the standalone constraints of both levels: how each is
   made and checked, the arrivals that the budgets assume, and the model's arcs against sign-off.

``eco_counters.rst``
   Release 1.1's counter ECO on the routed 1.0 top: the stage, its figures against the goals and what
   failed on the way.

``signoff_clean_1_1.rst``
   ``make signoff`` of release 1.1 from a clean checkout, with the hand-off and release runs.

``signoff_clean_1_2.rst``
   ``make signoff`` of release 1.2 from a clean checkout: every level of both grades, with the time of
   each step.

``grade_900.rst``
   The 900 MHz grade: the 1.1 layout timed at 1.111 ns, the tile's flow at the grade's period, and the
   top's six runs to its pins, hold and SLVT share.

``signoff_clean_1_3.rst``
   ``make signoff`` of release 1.3 from a clean checkout, with the grade's hashes, the spare checks
   and the time of each step.

``metal_revision.rst``
   Revision 0x02 in metal: the changed points, the ECO stage on the hashed base, the routing and
   sign-off attempts, the figures before and after, the ``TILE_ENABLE`` leaf and the masks.

``signoff_clean_1_4.rst``
   ``make signoff`` of release 1.4 from a clean checkout, with the revision's sign-off and own checks
   and the time of each step.

``revision_b.rst``
   Revision B of the grade's top: why the trunk's rule was not drawn and why the extractions
   disagreed, the trunk drawn by the flow, what the two extractions make of it, the new islands, the
   input FIFO's hold, the runs and the figures before and after.

``signoff_clean_1_5.rst``
   ``make signoff`` of release 1.5 from a clean checkout: seven levels with their hashes, the one failed
   own check of release 1.0's top, and the time of each step.

``spares_900.rst``
   Release 1.3's layouts of the grade: the hold lack of each repair step, hold by need, the spare
   islands, the top's runs to a clean global route and the hold buffers before and after.

``grazing_depth.rst``
   The depth of one grazing contact in float64 against the square of the largest ``|D|`` or ``|r|``,
   and the model's answer for it.

Pictures
--------

``ciu_tile_place.png`` and ``ciu_top_place.png`` are written by ``make pictures`` from the placed DEF
files, and ``ciu_tile_route.png`` by ``make tile-picture`` from the tile's final GDS (M3 red, M4 green,
M5 blue, M6 orange). In the tile, red is the split unit, green the result FIFOs and root output, blue the record
buffer, orange the alignment, purple the polynomial builder and cyan the polynomial queue. In the top,
red is the record input, green the dispatcher, blue the return unit, orange the register block and
purple the spine's beat registers; the twelve tiles are hatched.
``ciu_top_route.png`` is written by ``make top-picture`` from the top's final GDS with the tiles' own
layout in place (M4 red, M5 green, M6 blue, M7 orange); the spine runs along the middle and the west
block at the left edge.
``ciu_tile_900_route.png`` and ``ciu_top_900_route.png`` are the 900 MHz grade's, written by
``make pictures-900`` in the same way, and ``ciu_tile_900_spares.png`` and ``ciu_top_900_spares.png``
its placed levels with the spare islands in red and the groups above in the next colours.
``ciu_top_900_eco_registers.png`` is written by ``make pictures-metal`` from the revision's final DEF:
the register block with its two spare islands in red, the register block's cells in green and the
revision's changed nets in black.
``ciu_top_900b_route.png``, ``ciu_top_900b_trunk.png`` and ``ciu_top_900b_spares.png`` are revision
B's, written by ``make pictures-900b``: the final GDS's M6 and M7, the final DEF's trunk and H-tree wiring
in black over the placed cells with the islands in red and the clock buffers in green, and the placed
top with its 29 islands in red.
