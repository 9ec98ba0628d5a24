Revision C of the 900 MHz grade
===============================

Revision C is a power recovery in the tile. The new tile, ``ciu_tile_900c``,
has eight more clock gates and a clock tree without 12x buffers below its
root, in release 1.3's outline with its pins, slice sites, scan chains and
spare plan. It is placed under revision B's routed top, unchanged, as
``ciu_top_900c``. All flow runs used six threads, and every figure below is
sign-off's unless it says otherwise.

Where the power went
--------------------

The run record "Power breakdown of the 900 MHz grade" gives release 1.3's tile
by group. Of its 6.25 mW, 0.44 mW was in 393 registers that sit only behind
the tile's control gate, which the workload holds open, so they take every
clock edge (0.42 mW of it their clock pins), and 0.66 mW in the buffers of
the free-running clock. Five groups of them, in the root output's order and
select rings and in the result stores' counts, took 0.26 mW and load a new
value in under 0.2% of cycles. The eight new gates take these groups and the
counters and pointers beside them, 316 registers in all.

Tile
----

Four layouts of the new tile were signed off or measured for power. Every one
has the same RTL.

================================================  ========  ========  ==========  =======  ======
Tile                                              Power     Setup SS  Hold FF     Area     Hold
                                                  (mW)      (ps)      (ps)        (um^2)   buffers
================================================  ========  ========  ==========  =======  ======
release 1.3 (``ciu_tile_900``)                    6.250     +47.6     +5.1        6,300    3,260
gates, pins placed by the flow                    5.738     n/r       n/r         6,277    n/r
gates, release 1.3's pins, power recovery at 50%  5.821     +35.0     +5.4        6,303    3,632
gates, release 1.3's pins                         5.790     n/r       n/r         6,274    3,252
gates, release 1.3's pins, no 12x clock buffer    5.705     +52.4     +5.9        6,273    3,404
================================================  ========  ========  ==========  =======  ======

n/r: not recorded, since the run measured power alone. Area is the flow's
standard-cell area at its final stage.

The first layout placed its pins where the flow put them, and its LEF
differed from release 1.3's in 510 pin shapes, which revision B's top could
not take. The floorplan now takes every signal pin's shape from release 1.3's
abstract when a revision asks for it, and the LEF of the signed-off tile is
byte for byte release 1.3's.

Power recovery by sizing after the clock tree (``repair_timing
-recover_power 50``) was tried once. It cut the area at the clock stage from
6,214 to 6,176 um^2 but left +15 ps of setup, so the repairs at global route
and after routing added more back, and the tile ended 0.031 mW above the same
layout without it, with 380 more hold buffers. It was taken out.

The free-running clock's leaf buffers then fed one to four clock gates each,
most of them 12x cells switching at every edge. A placement estimate of the
clock tree, built again from the same placement with each cell set, gave:

============================================  =====================  ===========
Cells below the root                          Free clock's buffers   Latency (ps)
============================================  =====================  ===========
4x, 6x, 8x and 12x, LVT (release 1.3's)       61, 0.525 (estimate)   182 to 202
4x, 6x and 8x, LVT                            76, 0.443 (estimate)   176 to 193
4x and 6x, LVT                                85, 0.496 (estimate)   197 to 211
4x, 6x and 8x, RVT, with a 12x RVT root       61, 0.395 (estimate)   222 to 238
============================================  =====================  ===========

The estimate uses the slow corner and the tree's own activity, so only its
differences count. The RVT tree would have added 40 ps to the tile's
insertion delay, which the top's flat limit of 595 ps at SS (557.9 ps in
revision B) cannot take. The tree without 12x cells is the one that the tile
now uses. Signed off, the free clock's buffers take 0.548 mW against 0.650
mW, and the tile 5.705 mW.

=============================================  =============  =============
Group (mW at TT with the workload)             Release 1.3    Revision C
=============================================  =============  =============
clock gates                                    0.186 (97)     0.200 (105)
clock buffers on the free-running clock        0.656 (78)     0.548 (76)
clock buffers below the control gate only      0.196 (13)     0.043 (6)
clock buffers below a unit's gate              0.243 (353)    0.247 (480)
registers, clock pins (own estimate)           1.142          0.814
registers, data and output                     1.008          1.011
logic                                          1.928          1.987
hold buffers                                   0.249 (3,260)  0.272 (3,404)
repair buffers                                 0.581          0.514
leakage                                        0.059          0.069
total                                          6.250          5.705
=============================================  =============  =============

The register clock pins gave 0.33 mW and the clock buffers 0.26 mW. Gates,
hold buffers, logic and leakage took 0.10 mW more, and the repair buffers 0.07
mW less. The tile's setup slack at SS
rose from +47.6 to +52.4 ps and its hold slack at FF from +5.1 to +5.9 ps.
Its clock latency in the trial tree fell from 187 to 206 ps to 176 to 193 ps.
The energy of the workload run fell from 77.4 to 70.7 nJ a tile.

The routed tile with the new gates (red), the root output's gated registers
(green) and the result stores' gated registers (blue), beside the split loop
(orange), the builder (purple), the alignment (light blue) and the record
buffer (magenta):

.. image:: ciu_tile_900c_gates.png
   :width: 600

Top
---

The top is revision B's final layout with the new tile in each tile's place.
Sign-off times the tiles by their Liberty views. The first timing of the top
used a tile that had power recovery (the third row above) and missed setup at
SS in the functional mode by 1.9 ps, on the scan hop from tile 3 to tile 4 on
chain 0. A scripted stage swapped the twelve LVT buffers of the three
shortest scan hops to the SLVT cells of the same size, which moved no cell
and changed no wire. Timed with the signed-off tile, that top passed at +13.0
ps, but the same paths of the unchanged layout already keep
+26.4 ps (chain 0) and +29.1 ps (chain 4), and the worst path is chain 1's hop
from tile 3 to tile 4 at +13.0 ps (``build/signoff/trial_top_noswap``,
``--only slack``), so the stage was taken out again. The top's final DEF is
revision B's, byte for byte, and its GDS differs only inside the tile cell::

    slack  max  setup  0  0.012994  u_tile4/scan_in[1]  u_tile3/scan_out[1]
    slack  max  setup  0  0.026350  u_tile4/scan_in[0]  u_tile3/scan_out[0]
    slack  max  setup  0  0.029091  u_tile4/scan_in[4]  u_tile3/scan_out[4]

Sign-off's ``[frozen]`` check refuses a start that equals the final layout, so
the top has no ``[frozen]`` table, and the build's hash check stands in for
it. The tiles' macro power comes from the tile's own run: 12 x 5.705 mW.

Before and after
----------------

Sign-off figures of the signed-off runs, and the project's own checks on
sign-off's parasitics (``make own-checks-900c``). Revision B's are those of
run record "Clean sign-off and release 1.5".

==========================================  =======================  =======================
Figure                                      Release 1.3 tile,        Revision C
                                            revision B top
==========================================  =======================  =======================
tile power at TT, workload                  6.250 mW                 5.705 mW (goal 5.75)
top power at TT, workload                   93.24 mW                 86.70 mW (goal 87.5)
of it the twelve tiles                      75.00 mW                 68.46 mW
of it the top's own cells                   18.24 mW                 18.23 mW
energy a test (4,000 tests)                 288.7 pJ                 268.4 pJ
tile setup at SS, hold at FF                +47.6 ps, +5.1 ps        +52.4 ps, +5.9 ps
top setup at SS, hold at FF                 +3.2 ps, +6.1 ps         +13.0 ps, +6.1 ps
top's worst setup path                      scan hop tile 3 to 4,    scan hop tile 3 to 4,
                                            functional mode          chain 1, functional mode
tile clock gates                            97                       105
tile clock buffers                          444                      562
tile hold buffers                           3,260                    3,404
tile cells (final netlist)                  36,448                   36,367
SLVT share, tile and top                    4.8%, 10.7%              7.6%, 10.7%
static drop, tile and top                   0.24%, 2.01%             0.21%, 2.00%
flat setup and hold, registers              +47.5 ps, +5.1 ps        +48.6 ps, +5.9 ps
flat setup and hold, across a tile's edge   +160.4 ps, +28.6 ps      +135.8 ps, +10.1 ps
flat setup and hold, ports                  +47.6 ps, +8.6 ps        +47.6 ps, +8.6 ps
clock insertion at SS and FF                557.9 ps, 397.6 ps       557.9 ps, 397.6 ps
clock skew at SS and FF                     73.5 ps, 67.4 ps         83.9 ps, 77.4 ps
==========================================  =======================  =======================

The tile's clock pins now come earlier, so the hold across a tile's edge fell
from +28.6 to +10.1 ps (``u_tile2/u_root_out.root_data[18]`` into
``g_column[2].u_data`` at FF), and the skew over every register rose from 73.5
to 83.9 ps at SS, both within their limits. The top's timing model agrees with
the routed block within 3 ps at every corner, once the top's sessions read the
new tile's views. Scan shift passes through all 12 chains, whose lengths,
inversions and lockup latches are revision B's (integration notes, section
Revision C), and the four-state reset, white-box (four runs, with the new
gates' exact-pulse rule), slice, floorplan, trunk, spare and abstract checks
pass.

Sign-off's mutant run of the top counts a survivor in the new logic: with
``write_valid`` stuck at 1 in the count pointer's condition, the pointer
advances on a stale last-record bit in a cycle in which the pointer gate
opens for a read. The white-box check catches it (``build/wb900c_mut26``: the
result register apart from its ungated copy in tile 6), but no port-level
test does. The tile's control mutants fell from 90% to 85% caught (limit
70%).

Gate mutants (``make revision-c-mutants``, 10.6 minutes on four cores): of 40,
19 are caught at the ports, 9 that only widen a gate by the white-box rule, 6
that drop ``run`` are equivalent because a tile's enable falls only after it is
drained, and 6 that tie the test enable to 0 are left to the gate-level scan
check.

Sign-off
--------

Both levels were signed off in the development build with ``--record``, the
tile first, since the top's check of levels reads the tile's run
(``signoff run signoff/ciu_tile_900c.toml``, then
``signoff/ciu_top_900c.toml``)::

    SIGNOFF PASS ciu_tile_900c: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ciu_top_900c: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... power_mw=86.698 period_ns=1.111 setup_slack_ns=0.012994 hold_slack_ns=0.006064 ...

The tile's final DEF and GDS were built twice with the same hashes
(``eco/base_900c.sha256``), and the top's final DEF equals revision B's.

Commit fe796be was then cloned into a new folder with an empty build folder,
and with an empty environment but for ``PATH``, ``HOME`` and ``PYTHON_EXE``
it ran ``make top-900c``, ``make check-base-900c`` and the two sign-offs at
eight jobs, beside the landing checks of a second clone. ``make top-900c``
built every level that it needs (the 800 MHz tile, release 1.0's top, the ECO'd
top and its abstract, the grade's tile, revision B's top and revision C) in
16.5 minutes. Revision B's and revision C's final DEF and GDS equal the
committed hashes, and both sign-offs passed with their recorded figures, in
76 minutes from the clone::

    SIGNOFF PASS ciu_tile_900c: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ciu_top_900c: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The whole ``make signoff`` of all nine levels and ``make handoff`` were not
run from a clean checkout, so release 1.6 is not recorded.

What failed on the way
----------------------

- A make call for the top's GDS with revision C's tile folder but without the
  tile's revision variables rebuilt that folder from the released RTL (97
  clock gates, pins placed by the flow) while its sign-off ran. The run was
  stopped, the tile built again, and the top's variables now carry all of
  the tile's.
- The first rules of the top reused the generic rules of a top in revision C's
  folder, and a make call started a new top layout there. It was stopped at
  placement. Revision C's rules now start only from revision B's final
  database, and the variables that they pass name no top folder.
- The first whole sign-off of the top read a GDS merged with the tile's
  earlier layout, and LVS failed on the tile cell. The GDS was merged again
  and the run repeated.
- The next one failed its check of levels, since the tile's run that it read
  had failed only for the missing record row, and its ``[frozen]`` check,
  which refuses a start equal to the final layout. The tile was signed off
  again, the ``[frozen]`` table and its goals were taken out, and the top's
  run repeated.
- The top's timing model check first failed on every tile scan port by up to
  29.6 ps, because the top's settings read the grade's tile views. They now
  take the revision's (``TILE_VIEWS``).

Not checked
-----------

- No run was made with tiles disabled, where the new gates save nothing and
  their clock pins still toggle.
- The gate mutants that tie the test enable to 0 survive the bench and the
  white-box check. The gate-level scan shift check covers the gates in shift,
  but it was not run on those mutants.
- ``make signoff`` and ``make handoff`` were not run from a clean checkout
  with revision C. ``make handoff-900c`` ran in the development build.
