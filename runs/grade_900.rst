900 MHz grade
=============

The 900 MHz grade closes release 1.1's tile and top at 1.111 ns at SS in the
outlines, tile places, clock entry and pins of release 1.1 (specification,
section 900 MHz grade). Both levels run the 800 MHz flow in their own build
folders with ``GRADE=900``, which gives the constraints the grade's clock and
budgets and the flow the settings of ``flow/ciu_tile/grade_900.tcl`` and
``flow/ciu_top/grade_900.tcl``.

Starting point
--------------

The routed 1.1 tile, timed at 1.111 ns with its extracted parasitics, missed
setup by 97.2 ps at 149 endpoints (TNS -8,619 ps), worst from the record
buffer's ``head_high`` to the alignment gaps. The routed 1.1 top missed by
25.4 ps at 8 endpoints: the 48-bit counters' carries and the compute reset
into the root return's ``remaining`` count. The specification lists the
groups.

Tile
----

Synthesis at 1.111 ns met the period in its own estimate with 5 ps to spare,
from 30,874 cells against 30,043 at 1.25 ns (4,975.5 to 5,041.5 um^2), and
filled 60.4% of the fixed core after the floorplan's 15% growth. The 800 MHz
flow then closed the tile with no setting changed. The only grade setting of
the tile lifts the floorplan's stop from 61% to 65% after growth, since the
grade takes the utilization that its closure needs (review row R21). The 1.1
tile's failing groups all closed, with the split loop's three-cycle recurrence
unchanged, so no RTL change and no useful skew were needed.

==============================  ============  ============  ============
Stage (worst setup at SS,       Setup         Hold          Area (um^2)
hold at SS and FF)
==============================  ============  ============  ============
place                           +63.4 ps      +1.9 ps       5,886.8
clock                           +37.4 ps      +2.2 ps       6,137.2
global route                    +27.4 ps      +16.0 ps      6,599.1
detailed route                  +32.3 ps      +12.4 ps      6,599.1
sign-off                        +47.5 ps      +10.2 ps      6,599.3
==============================  ============  ============  ============

The routed tile is 33.3% LVT, 60.5% RVT and 6.2% SLVT (800 MHz: 32.5%, 62.8%
and 4.6%). Global routing ended with an overflow of 1 track, detailed routing
with no violation.

Top
---

The top took six runs. Each changed one thing, read from the paths of the run
before.

===================================  ==============  ==============  ==========  =======
Run (clock ECO stage)                Setup at SS     Hold            SLVT share  Area
===================================  ==============  ==============  ==========  =======
T1 800 MHz settings                  +33.2 ps        -1.7 ps (FF)    19.6%       6,537.3
T2 hold margin 20 at global route    +29.3 ps        -2.0 ps         17.9%       6,792.3
T3 hold repair in the clock ECO      +33.2 ps        +8.1 ps         18.5%       6,702.9
T4 release 1.1's pins                +13.5 ps        +12.2 ps        23.4%       6,639.3
T5 no SLVT in global route's repair  +16.5 ps        +11.8 ps        10.8%       6,682.8
T6 setup repair in the clock ECO     +30.6 ps        +11.6 ps        10.8%       6,682.8
===================================  ==============  ==============  ==========  =======

- T1 missed hold at FF by 1.7 ps from ``rec_data`` into the input FIFO's first
  entry. Those registers are clocked 53 ps after the register that the
  interface's port budget counts from (at 320 ps at FF), so a path from the
  pin needs 65 ps of delay. Global routing's repair left +10 ps, and detailed
  routing took 12 ps of it.
- T2 raised the hold margin of global routing's repair to 20 ps. Hold reached
  +16.9 ps there and fell to -2.2 ps after detailed routing, for 255 um^2 more
  area, so the setting was dropped.
- T3 repairs hold a second time in the clock ECO, on extracted wires, with a
  margin of 8 ps. Sign-off's timing checks gave +36.1 ps setup and +7.0 ps hold.
  The pin placer had placed every pin afresh for the new netlist, and the
  abstract differed from release 1.1's at 937 pins.
- T4 takes each signal pin's shape from release 1.1's abstract. Global
  routing's repair then chased the spine's beat paths to the far column
  (``u_mid_beat`` to tiles 5 and 11, ten BUFx2 repeaters over about 400 um,
  -33 ps before repair) with SLVT cells, which raised the SLVT share from 9%
  to 24% and left -24.9 ps there. Detailed routing gave those paths back, but
  the share stayed over the 20% at which the specification's plan stops adding
  SLVT.
- T5 keeps global routing's setup repair to LVT and RVT cells. The share fell
  to 10.8% and the flow's setup rose, but on extracted wires the compute reset
  into ``u_return.remaining[1]`` kept +10.1 ps (two hold buffers and nine LVT
  gates after the reset's inverters) and the scan hops between tiles +16.5 ps.
- T6 repairs setup again in the clock ECO on extracted wires, with SLVT
  allowed and a margin of 30 ps. It swapped 8 cells' threshold and resized
  one, and the worst extracted setup rose to +30.6 ps (the scan hop from tile 2
  to tile 3 in the functional mode), with the reset path at +30.7 ps. The
  ECO's hold repair added 2,315 hold buffers with a margin of 8 ps.

Global routing of T6 ended with an overflow of 69 tracks on 68 edges, which
detailed routing cleared (release 1.1's top: 40). Every run kept the 800 MHz
builds as they were: after each, the final DEFs of the 800 MHz tile, the 1.0
top and the 1.1 top hashed as before.

Sign-off
--------

Both levels were signed off whole on the layouts of commit ab17676
(``signoff run signoff/ciu_tile_900.toml -j 8 --record``, then
``signoff/ciu_top_900.toml -j 12 --record``, 24 minutes):

::

    SIGNOFF PASS ciu_tile_900: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ciu_top_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first whole run of the tile failed only ``record``, because
``runs/signoff.csv`` had no rows for the new level yet; the run with
``--record`` wrote them. ``make own-checks-900`` then passed on the grade:

::

    vt: ciu_tile build/ciu_tile_900/final/ciu_tile.v: 40237 cells, LVT 33.3%, RVT 60.5%, SLVT 6.2% (limit 25%), ...: pass
    vt: ciu_top build/ciu_top_900/final/ciu_top.v: 49748 cells, LVT 34.2%, RVT 55.0%, SLVT 10.8% (limit 25%), ...: pass
    scan shift: all 12 chains pass
    reset: pass
    counters: pass, 70 reads of a counter and COUNTER_HIGH, ...
    flat: ss func clk insertion 523.7 ps (limit 595), skew 50.0 ps over 121000 registers (limit 100)
    flat: ff func clk insertion 361.6 ps (limit 595), skew 52.1 ps over 121000 registers (limit 100)
    flat: ss, tt and ff, func and shift, pass
    bitslice: 2254 scripted registers, 0 off their sites
    floorplan checks passed                                      (tile and top)
    abstract: outline and 1017 pins equal to build/ciu_top_eco/views/ciu_top.lef
    floorplan: die, 4028 rows, 12 tiles and 11 clock entry and trunk buffers equal to build/ciu_top_eco/final/ciu_top.def

Before and after
----------------

==============================  ==================  ==================  ==================
Figure                          1.1 at 1.25 ns      1.1 at 1.111 ns     900 MHz grade
==============================  ==================  ==================  ==================
tile setup at SS                +51.9 ps            -97.2 ps            +47.5 ps
tile hold at FF                 +9.9 ps                                 +10.2 ps
top setup at SS                 +65.9 ps            -25.4 ps            +29.4 ps
top hold at FF                  +4.0 ps                                 +10.2 ps
flat setup, registers, SS       +41.8 ps                                +32.3 ps
flat hold, registers, FF        +6.5 ps                                 +11.5 ps
flat insertion, SS              516.4 ps                                523.7 ps
flat skew, SS                   58.0 ps                                 50.0 ps
tile cells (synthesis)          30,043                                  30,874
top's own cells (synthesis)     17,161                                  17,089
tile utilization (sign-off)     60.2%                                   60.8%
SLVT share, tile and top        4.6% and 13.1%                          6.2% and 10.8%
power at TT, workload           81.9 mW                                 95.9 mW (goal 98)
energy a test, workload         285 pJ                                  297 pJ
tile power at TT                5.49 mW                                 6.41 mW
static drop, tile and top       0.27% and 1.74%                         0.24% and 2.02%
mutants, all and control, top   93% and 90%                             93% and 90%
==============================  ==================  ==================  ==================

The power goal of 98 mW is the specification's; the grade's power is 17% over
release 1.1's, of which the clock's 12.5% is most. Energy a test is each
sign-off's workload energy over the workload's 4,000 tests. The drop of
2.02% at the top lies under the 2.08% estimated in the specification and
its 2.25% share.

What was not done
-----------------

No useful skew, RTL change or Vt recovery was needed. Run T6's 2,315 hold
buffers were placed by a margin, not by need, and were not traded against
power. With release 1.1's pins, the worst extracted setup of run T4
(+23.6 ps, the compute reset into ``remaining``) lay 12.5 ps under run T3's
sign-off figure, and the grade's sign-off setup of +29.4 ps stays under T3's
+36.1 ps.
