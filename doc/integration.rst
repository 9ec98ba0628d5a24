Virga-CIU integration notes
===========================

The curve intersection unit is delivered as one hard macro, ``ciu_top``, of
844.1 x 209.5 um in ASAP7. It holds twelve hardened ``ciu_tile`` macros and
the control top, about 365,000 cells in all, and runs at 800 MHz. Each
ray-tracing core instantiates one. Its ports and registers are specified in
the interface document, and its floorplan, clocking and sizes in the
specification. These notes describe release 1.1, whose section at the end says
what changed from release 1.0.

Views
-----

The Makefile builds every view from the routed databases of both levels, and
``make handoff`` collects them in ``build/handoff``. The README lists its
targets and the state of sign-off. Views are never committed.

=================================  =======  ======================================  ==========================================
File                               Corner   Made by                                 Checked
=================================  =======  ======================================  ==========================================
``ciu_top.gds``                    all      ``make eco-final``, the ECO'd top's     sign-off's DRC and LVS of the ECO'd top
                                            layout with the tile's own GDS in each  (run record "Clean sign-off and release
                                            tile                                    1.1")
``ciu_tile.gds``                   all      ``make tile``                           sign-off's DRC and LVS of the tile (same)
``ciu_top.lef``                    all      ``make eco-views``, the router's        outline, all 1,015 signal pins against
                                            abstract of the ECO'd top, M8 and M9    the routed layout, their edges and
                                            rewritten to the grid                   layers, M1 to M7 blocked, M8 straps, M9
                                                                                    supply pins (run record "Views of the
                                                                                    top and standalone constraints"), and
                                                                                    outline and every pin equal to release
                                                                                    1.0's abstract
``ciu_top_SS.lib``, ``_TT``,       SS, TT,  ``make eco-views``, written from the    each port's slack as one cell of a chip
``_FF``                            FF       ECO'd top with every tile flat, one     netlist against the routed block's (same
                                            session a corner                        run record)
``ciu_tile.lef``,                  SS, TT,  ``make tile``, from the routed tile     read by the top's layout and its
``ciu_tile_*.lib``                 FF                                               sign-off; no check of their own
``ciu_top.v``, ``ciu_tile.v``      all      the final step of each level, scan      written from the databases that sign-off
                                            stitched                                passed; no check of the files themselves
``ciu_top.spef``,                  all      the final step of each level            read by the flat timing check and by
``ciu_tile.spef``                                                                   the views above; sign-off extracts its
                                                                                    own
``<level>_<mode>_<corner>.sdc``    SS, TT,  ``make tile-sdc eco-sdc``, from the     each port's slack against the source
                                   FF       source constraints and the routed       constraints' in the routed layout
                                            layout's clock arrival                  (run record "Views of the top and
                                                                                    standalone constraints")
=================================  =======  ======================================  ==========================================

The platform has one set of extraction rules, so one SPEF of each level
serves every corner.

The timing models of the top describe the functional mode, with ``scan_en``
left free so that the scan arcs are kept at the functional period. The
tiles are read flat when the models are written, so arcs through them come
from their routed layout and parasitics. The models are written without port
drivers, so the chip's own cells drive the
pins. Each output pin also carries the wire capacitance of its net inside
the block (3.85 fF at ``ahb_hrdata[11]``), which a chip's timer adds to the
load a second time, so outputs read up to 12.5 ps later than in the routed
block at SS. The scan inputs read up to 2.9 ps more hold slack than in the
routed block.

The source constraints in the repository place the port budgets at the mean
clock arrival of the block's registers through a procedure of the sign-off
command, so they cannot be read without it. The hand-off constraints carry
the same clocks, uncertainties, derates, exceptions, drivers and loads, with
every port delay written as a number at that arrival in the routed layout,
one file for each level, mode and corner. The output delays also keep the
credit for the clock path that the reference register shares with the
launching registers, so that a port can carry a delay of its own. Each file
names its reference register. The driver lines are skipped where
``::timing_view`` is set, for writing timing views.

Instantiation
-------------

``ciu_top`` has no parameters. The macro is placed as drawn, with the record
and root ports on its west edge facing the traversal unit, and the AHB-Lite
and scan ports on the south edge near the west end. The compute clock pin is
at the southwest corner. The block routes signals on M1 to M7, which its
abstract blocks over the whole outline, and its grid on M8 and M9. The M8
straps are obstructions and the M9 straps are the supply pins, where the
chip's grid joins the block. ``scan_en`` must be tied low, or driven low, in
functional operation.

Clocks and resets
-----------------

=====  ========  =========  ===============================================
Clock  ``func``  ``shift``  Source
=====  ========  =========  ===============================================
clk    800 MHz   100 MHz    the core's clock root, at the southwest corner
hclk   400 MHz   100 MHz    the fabric clock, asynchronous to ``clk``
=====  ========  =========  ===============================================

``clk`` enters on M4 at the west edge, 2.1 um above the southwest corner, and
``hclk`` on M5 at the south edge, 33.7 um from the west edge. The compute
clock runs from the pin along a buffered trunk to an H-tree over the spine, and
from its taps into each tile's ``clk`` pin. The specification limits its
insertion delay to 595 ps and its skew to 100 ps over every register of the
top and the tiles.

==========================================  ===========  ===========
Compute clock, flat over both levels        SS           FF
==========================================  ===========  ===========
insertion delay, latest register            516.4 ps     363.3 ps
skew over 121,000 registers                 58.0 ps      57.0 ps
mean arrival at the top's own registers     486.8 ps     341.7 ps
==========================================  ===========  ===========

These are the project's flat timing check on the ECO'd layout, without
derates for the first two rows, and the hand-off constraints' arrival for the
third (run record "Release 1.1 counter ECO"). The port budgets count from the mean arrival at the top's own
registers (see Port budgets), so the chip's tree must deliver ``clk`` to the
traversal unit's registers at the pin's arrival plus that mean. The Liberty
models give the same arrival in their arcs.

Both resets are active low and synchronous to their own clock, so each must be
driven from a register on that clock. ``rst_n`` must stay low for at least 16
``clk`` cycles and ``ahb_hresetn`` for at least 4 ``hclk`` cycles, with the
clock running. At power-up both are applied with both clocks running, and they
may be released in either order. Either reset may later be applied alone at
any time, and the interface document (section Resets) says what each does to
the other domain. A counter read completes only while ``clk`` runs. After scan
shift both resets must be applied before functional use, since shifting leaves
every register in an arbitrary state.

Port budgets
------------

The budgets are the part of the period that the chip may use outside the
block. They count from the clock's arrival at the block's own registers, not
from the edge at the clock pin, so the chip's registers at the other end are
taken to be clocked with the block's. Every output comes from registers, and
no path runs from an input to an output.

=======================================  =====  ============  =============
Ports                                    Clock  Input delay   Output delay
=======================================  =====  ============  =============
``rst_n``, ``rec_valid``, ``rec_data``,  clk    560 ps
``root_ready``
``rec_ready``, ``root_valid``,           clk                  500 ps
``root_data``
``ahb_*`` inputs                         hclk   1,100 ps
``ahb_hreadyout``, ``ahb_hresp``,        hclk                 1,000 ps
``ahb_hrdata``
``scan_in[0]`` to ``scan_in[10]``        clk    560 ps
``scan_out[0]`` to ``scan_out[10]``      clk                  100 ps
``scan_in[11]``                          hclk   1,100 ps
``scan_out[11]``                         hclk                 100 ps
``scan_en``                              clk    0
=======================================  =====  ============  =============

The arrival is that of the register nearest the mean over the block's own
registers, the tiles' left out. Late-side budgets count from its late
arrival and early-side ones from its early arrival. In the router's timer,
with the top's parasitics, the clocks arrive as follows.

=====  ======  ============  ==============================================  ===========
Clock  Corner  Mean arrival  Reference register                              Early, late
=====  ======  ============  ==============================================  ===========
clk    SS      486.6 ps      ``g_column[5].u_data.q[63]``                    452.1, 521.0
clk    FF      341.5 ps      ``u_dispatch.g_tile[7].wake_count[1]``          318.1, 364.9
hclk   SS      83.7 ps       ``u_regs.counter_index[1]``                     76.9, 90.5
hclk   FF      49.8 ps       ``u_regs.read_data[1]``                         45.7, 53.6
=====  ======  ============  ==============================================  ===========

The hand-off constraints hold these arrivals as numbers. Sign-off's own
session, with parasitics that it extracts itself, reads the mean arrival of
``clk`` as 502.1 ps at SS and 355.6 ps at FF, and picks other reference
registers. Its output slacks are up to 60 ps larger than with the hand-off
constraints, partly because its reference register shares more of the clock
tree with the launching registers, and its input slacks differ by up to
13 ps either way (run record "Views of the top and standalone constraints").

Power grid
----------

The block has two supplies, VDD and VSS, fed from the bump array directly
above it. Each rail needs a bump every 50 um in both directions, with the VSS
bumps offset by 25 um in both directions from the VDD bumps. With the first
VDD bump at (25, 25) um, as the top's sign-off places them, 68 VDD and 64 VSS
bumps fall over the block. Each bump lands on the block's M9 straps, which
feed its M8 and M9 grid, and the tiles are fed through M7 straps to their M6
supply pins. The static drop inside the block is at most 3% of each rail with the
sustained workload's activity, 2% in the top's grid and 1% inside a tile. The
drop in the package and bumps is outside this budget.

==================================  ==============  ==============
Power and drop, workload at TT      ``ciu_top``     ``ciu_tile``
==================================  ==============  ==============
total power, tiles included         81.9 mW         5.49 mW
leakage                             0.84 mW         0.053 mW
static drop, share                  1.74%, 2%       0.27%, 1%
==================================  ==============  ==============

The figures are sign-off's for the ECO'd top and the tile, with the activity
of the bench's sustained workload run and the bumps above as feed points. The block's leakage is the
top's own 0.198 mW and twelve tiles'. Leakage at SS, and power at any corner
other than TT, were not measured.

Scan
----

The block has twelve chains, all shifted with ``scan_en`` high at 100 MHz.

========  ======  =========================================================
Chains    Clock   Contents
========  ======  =========================================================
0 to 7    clk     chain k of every tile in series, south row west to east,
                  then north row east to west
8 to 10   clk     the top's compute-domain registers
11        hclk    the register block
========  ======  =========================================================

Each tile chain ends in a lockup latch, and no chain mixes the two clocks.
Chains 0 to 7 hold 14,280 flip-flops each, chain 8 holds 2,295, chains 9 and
10 hold 2,183 and chain 11 holds 100 (run record "Release 1.1 counter ECO"),
so one load takes 142.8 us.

Throughput
----------

The block sustains 0.36 tests a cycle, 288 million tests a second at 800 MHz,
on a workload that averages 20 splits and at most 2.78 root records a test.
That figure is the specification's target, and the README gives the measured
one. A workload with S splits and R records a test on average, with N of the
twelve tiles enabled, is bounded by the smallest of these rates, less what
queueing in the tiles loses:

- 2 N / (3 S) tests a cycle in the split loops
- 0.5 tests a cycle on the beat bus
- N / 27 tests a cycle in the polynomial builders (``MAC_COUNT`` 2)
- 1 / R tests a cycle at the root output

The interface gives no bound on latency, which grows with the splits of the
tests ahead in the same tile and with back pressure on ``root_ready``.

Registers
---------

The AHB-Lite register block (ID, ``TILE_ENABLE``, ``STATUS``, the 48-bit
event counters and ``COUNTER_HIGH``) is given in the interface document,
section Registers, with the outcome of every access.

Rebuilding the views
--------------------

Every view is built from a clean checkout with the installed tools that the
README names. ``make signoff`` builds both levels from the RTL, the 1.0 top
and then the ECO'd top, and both levels of the 900 MHz grade, and runs the
whole sign-off of every level, the slice checks and the own checks on every
top. ``make handoff`` then writes the ECO'd top's abstract and timing models and
the hand-off constraints, collects every file of the table above in
``build/handoff``, and does the same for the grade in ``build/handoff_900``. The flow is deterministic at its pinned thread count, so a
rebuild gives the same layout.

Release 1.1
-----------

Release 1.1 widens the six event counters to 48 bits and adds the read-only
register ``COUNTER_HIGH`` at offset 0x028. It was made as an ECO on the routed
1.0 top. The tiles, every pin, the outline, the floorplan and every 1.0 cell
but 83 removed gates keep their place, and no other register, response or
wait state changes. A chip that integrated release 1.0 needs no change beyond
the new views.

- The abstract did not change. ``make eco-views`` holds the ECO'd top's
  abstract to release 1.0's, and its outline and all pins, with their layers
  and shapes, are equal.
- The timing models and the hand-off constraints were written again from the
  ECO'd top. The clock arrival at the top's own registers moved by 0.2 ps, so
  the port budgets are unchanged.
- The top's own chains 8 and 11 hold the 129 new flip-flops, and a load still
  takes 142.8 us.
- Software reads a counter and then ``COUNTER_HIGH`` for the 48-bit value
  (interface document, section High word).

900 MHz grade
-------------

Release 1.2 adds a 900 MHz grade of the same block: the RTL and function of
release 1.1, closed with a compute clock of 1.111 ns at SS. Its abstract is
release 1.1's: ``make handoff`` holds the grade's abstract to the 1.1
abstract in outline and every pin, with its layer and shape, and the grade's
die, rows, tile places and clock entry buffers to the routed 1.1 top. A chip
floorplanned for one grade therefore takes the other. ``make handoff``
collects the grade's views in ``build/handoff_900``, with the same files as
for release 1.1.

Only timing and power differ. The traversal-unit budgets apply to ``rst_n``,
``rec_*``, ``root_ready`` and ``scan_in[0]`` to ``scan_in[10]`` (inputs) and to
``rec_ready`` and ``root_*`` (outputs).

====================================  ======================  ======================
Figure                                800 MHz (release 1.1)   900 MHz (release 1.3)
====================================  ======================  ======================
``clk`` period in ``func``            1.25 ns                 1.111 ns
traversal-unit input delay            560 ps                  500 ps
traversal-unit output delay           500 ps                  450 ps
``clk`` to ``hclk`` crossing bound    1,250 ps                1,111 ps
``hclk``, AHB-Lite and scan outputs   unchanged               unchanged
mean ``clk`` arrival, own registers   486.8 ps SS, 341.7 FF   488.2 ps SS, 341.2 FF
flat insertion, latest register       516.4 ps SS             512.8 ps SS
flat skew over every register         58.0 ps SS              48.8 ps SS
power at TT, workload                 81.9 mW                 93.1 mW
energy a test, workload               285 pJ                  288 pJ
static drop at the top                1.74%                   1.99%
====================================  ======================  ======================

The arrivals come from the hand-off constraints of each grade, the insertion
and skew from the project's flat timing check, and power, energy and drop
from each grade's sign-off (run records "900 MHz grade" and "Spare cells and
hold by need"). Release 1.2's layouts of the grade gave 494.6 ps and 346.5 ps,
523.7 ps, 50.0 ps, 95.9 mW, 297 pJ and 2.02%. The energy is the
workload's energy over its 4,000 tests. The grade's timing models and
constraints are written from its own routed layout and hold the 900 MHz
period and budgets as numbers. The models are within 2.2 ps of the routed
block at every port and corner (release 1.2: 3.7 ps).

The tiles of the two grades are not interchangeable: each grade's top was
closed with its own tile, whose views are in the grade's folder. Scan, resets,
registers and throughput in cycles are as for release 1.1.

Spare cells
-----------

From release 1.3 both levels of the 900 MHz grade carry islands of spare
cells for a change in metal only. The 800 MHz grade has none. Each island is
one row of 20 cells, about 9 um long: two scan flops, fourteen gates (NAND2,
NOR2, AOI22, OAI22, AO22, AOI21, OAI21, XNOR2, INV and two BUFx4) and four
tie-low cells that hold every spare input. Spare outputs are open and spare
flops are outside the scan chains and the clock tree. All spare instances are
named ``spare_<island>_<n>``, their tie cells ``spare_<island>_tie_<k>``.

======  =======  =====  ==================================================
Level   Islands  Cells  Places
======  =======  =====  ==================================================
tile    16       320    a 4 x 3 grid and four in the split-and-test area
top     17       340    two in the register block, three up the west block,
                        twelve along the spine at the channels and taps
======  =======  =====  ==================================================

The spares change nothing at the block's edge: the abstract, the timing
models and the standalone constraints keep the form of release 1.2, and the
abstract is still release 1.1's in outline and every pin. The spares add
leakage only, which the grade's power figure includes.

A fix is delivered as a metal-only ECO of the grade's final database, whose
DEF and GDS hashes are committed with the release. It changes the routing
layers and their vias only (M2 to M7 at the top, M2 to M6 in the tile), keeps
every cell, fill cell and pin, and comes with its own sign-off that holds the
base layers frozen. A chip team takes the new GDS and, if the change touches
timing at the ports, new timing models and constraints; the LEF abstract does
not change. The specification, section Spare cells, gives the procedure and
what each island can serve.

Revision 0x02
-------------

Release 1.4 adds ``ciu_top_900_eco``, revision 0x02 of the 900 MHz grade's
top, made in metal and vias only on the committed base of release 1.3. The
tile, the abstract (release 1.1's outline and 1,017 pins), every cell, place
and fill cell and the power grid are those of ``ciu_top_900``.

For software, ``ID`` reads 0x43495502, whose low byte is the revision, and
``TILE_ENABLE`` bit 31 is ``LOCK`` (interface description, section Revision
0x02). A write with bit 31 = 1 locks the register together with its enables,
and only ``ahb_hresetn`` unlocks it. Drivers written for the released levels,
which may write 0xFFFFFFFF to enable every tile, must write 0x00000FFF, and
every write must drive bit 31 to 0 or 1.

The fab makes eight masks again: V1, M2, V2, M3, V3, M4, V4 and M5. M1 and
every layer from V5 up are those of release 1.3, and so are the tile's GDS and
every cell below the top. ``make handoff`` writes the mask comparison into
``build/handoff_900_eco/masks.txt`` with the revision's GDS, netlist, SPEF,
abstract, timing models and standalone constraints. The models and
constraints are written from the revision's own layout. The paths that the
change touches are on ``hclk``: ``ahb_hrdata[0]``, ``[1]`` and ``[31]``,
``ahb_hwdata[31]`` and the AHB-Lite inputs into the four changed registers,
each with more than 600 ps of setup slack at SS (run record "Revision 0x02
in metal").

The ``LOCK`` flop is the 85th of scan chain 11's 101 flops from
``scan_in[11]``, between ``TILE_ENABLE`` bits 0 and 2, and the chain now
inverts the data it shifts. The tester's description of chain 11 changes
with it.

The change used 16 spares of the register block's two islands: the east
island keeps one flop and one BUFx4, the west island 14 of its 16. The other
15 islands are untouched, 256 spares in all. A further change to the register
block would draw mainly on the west island, 20 um from the registers.
