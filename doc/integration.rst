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

The Makefile builds every view from the routed databases of both levels and
the parasitics that each level's sign-off extracted, and ``make handoff``
collects them in ``build/handoff``. The README lists its targets and the
state of sign-off. Views are never committed.

=================================  =======  ======================================  ==========================================
File                               Corner   Made by                                 Checked
=================================  =======  ======================================  ==========================================
``ciu_top.gds``                    all      ``make eco-final``, the ECO'd top's     sign-off's DRC and LVS of the ECO'd top
                                            layout with the tile's own GDS in each
                                            tile
``ciu_tile.gds``                   all      ``make tile``                           sign-off's DRC and LVS of the tile
``ciu_top.lef``                    all      ``make eco-views``, the router's        outline, all 1,015 signal pins against
                                            abstract of the ECO'd top, M8 and M9    the routed layout, their edges and
                                            rewritten to the grid                   layers, M1 to M7 blocked, M8 straps, M9
                                                                                    supply pins, and outline and every pin
                                                                                    equal to release 1.0's abstract
``ciu_tile.lef``                   all      ``make tile``, from the routed tile     read by the top's layout and its sign-off
``ciu_top.v``, ``ciu_tile.v``      all      each level's sign-off, from its final   sign-off's checks of the level
                                            DEF, scan stitched
``ciu_top_<corner>.spef``,         SS, TT,  each level's sign-off, its extraction   sign-off's timing of the level
``ciu_tile_<corner>.spef``         FF       at that corner
``ciu_top_<corner>.lib``           SS, TT,  ``make eco-views``, written from the    each port's slack as one cell of a chip
                                   FF       ECO'd top with every tile flat, with    netlist against sign-off's timing of the
                                            the sign-off netlists and parasitics    routed block with the hand-off
                                            of both levels, one session a corner    constraints: no port has more slack, on
                                                                                    either side
``ciu_tile_<corner>.lib``          SS, TT,  ``make tile-handoff-views``, from the   as for the top
                                   FF       routed tile with its sign-off
                                            parasitics
``<level>_<mode>_<corner>.sdc``    SS, TT,  ``make tile-sdc eco-sdc``, from the     each port's slack against the source
                                   FF       source constraints at the clock         constraints', both on sign-off's
                                            arrival of sign-off's parasitics and    parasitics
                                            reference registers
=================================  =======  ======================================  ==========================================

The timing models of both levels describe the functional mode, with
``scan_en`` left free so that the scan arcs are kept at the functional period.
The tiles are read flat when the top's models are written, so arcs through
them come from their routed layout and parasitics. The models are written
without port drivers, so the chip's own cells drive the pins. Each model is
first timed as the one cell of a chip netlist against sign-off's timing of
the routed block, port by port, and every arc of a port that gave more slack
on either side is shifted by that amount and 0.02 ps, divided by the 0.95
early derate: a longer setup or hold constraint for an input, a longer or
shorter delay for an output. The written model is then timed again and may
give no port more slack than the block. Each output pin also carries the wire
capacitance of its net inside the block, which a chip's timer adds to the
load a second time, so outputs read later than in the routed block.

The source constraints in the repository place the port budgets at the mean
clock arrival of the block's registers through a procedure of the sign-off
command, so they cannot be read without it. The hand-off constraints carry
the same clocks, uncertainties, derates, exceptions, drivers and loads, with
every port delay written as a number at the clock arrival of the reference
register that sign-off's own constraints chose for that mode and corner, on
sign-off's parasitics, one file for each level, mode and corner. The output
delays also keep the credit for the clock path that the reference register
shares with the launching registers, so that a port can carry a delay of its
own. Each file names its reference register. The driver lines are skipped
where ``::timing_view`` is set, for writing timing views.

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
insertion delay, latest register            532.4 ps     378.5 ps
skew over 121,000 registers                 64.1 ps      64.6 ps
mean arrival at the top's own registers     502.4 ps     355.8 ps
==========================================  ===========  ===========

These are the project's flat timing check on the ECO'd layout with sign-off's
parasitics of both levels, without derates, for the first two rows, and the
hand-off constraints' arrival, also on sign-off's parasitics, for the third
(run record "Checks restored at every level"). The port budgets count from the
mean arrival at the top's own registers (see Port budgets), so the chip's tree
must deliver ``clk`` to the traversal unit's registers at the pin's arrival
plus that mean. The Liberty models give the same arrival in their arcs.

Both resets are active low and synchronous to their own clock, so each must be
driven from a register on that clock. ``rst_n`` must stay low for at least 16
``clk`` cycles and ``ahb_hresetn`` for at least 4 ``hclk`` cycles. Both clocks
must run while either reset is low. At power-up both are applied with both clocks running, and they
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

=======================================  =====  =================  =============
Ports                                    Clock  Input delay        Output delay
=======================================  =====  =================  =============
``rst_n``, ``rec_valid``, ``rec_data``,  clk    560 ps
``root_ready``
``rec_ready``, ``root_valid``,           clk                       500 ps
``root_data``
``ahb_*`` inputs                         hclk   1,100 ps
``ahb_hreadyout``, ``ahb_hresp``,        hclk                      1,000 ps
``ahb_hrdata``
``scan_in[0]`` to ``scan_in[10]``        clk    560 ps
``scan_out[0]`` to ``scan_out[10]``      clk                       100 ps
``scan_in[11]``                          hclk   1,100 ps
``scan_out[11]``                         hclk                      100 ps
``scan_en``, shift mode                  clk    1,000 to 2,000 ps
=======================================  =====  =================  =============

The arrival is that of the register that sign-off's own constraints choose,
the one nearest the mean over the block's own registers, the tiles' left out.
Late-side budgets count from its late arrival and early-side ones from its
early arrival. With the parasitics that sign-off extracts, the clocks arrive
as follows at release 1.1's top, and the hand-off constraints hold these
arrivals as numbers (run record "Checks restored at every level").

=====  ======  ============  ========================================================  ===========
Clock  Corner  Mean arrival  Reference register                                        Early, late
=====  ======  ============  ========================================================  ===========
clk    SS      502.4 ps      ``u_dispatch.g_tile[0].wake_count[3]``                    468.1, 536.8
clk    FF      355.8 ps      ``u_return.g_count[0].u_counts.g_entry[14].word[1]``      330.2, 381.4
hclk   SS      85.9 ps       ``u_regs.read_data[1]``                                   78.0, 93.1
hclk   FF      51.5 ps       ``u_regs.read_data[1]``                                   47.2, 55.5
=====  ======  ============  ========================================================  ===========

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
Power and drop, sustained window    ``ciu_top``     ``ciu_tile``
at TT
==================================  ==============  ==============
total power, tiles included         84.41 mW        5.659 mW
leakage                             0.84 mW         0.053 mW
static drop, share                  1.76%, 2%       0.27%, 1%
==================================  ==============  ==============

The figures are sign-off's for the ECO'd top and the tile, with the activity
of the bench's workload run between the completions of its first and its last
tenth of tests, and the bumps above as feed points (run record "Checks
restored at every level"). The block's leakage is the top's own 0.198 mW and
twelve tiles'. Leakage at SS, and power at any corner other than
TT, were not measured.

Scan
----

The block has twelve chains, all shifted with ``scan_en`` high at 100 MHz.
The tester changes ``scan_en`` between 1 ns and 2 ns after a rising ``clk``
edge, counted from the clock's arrival at the block's registers (section Port
budgets), so that it settles before the next edge at every scan enable and
clock gate test enable, in the tiles too. Sign-off times that window in the
shift mode, and the project's flat check times it through the tiles'
netlists. Against the edge at the ``clk`` pin, the flat check allows a
change from 0.43 ns to 9.46 ns after an edge on release 1.1's top at SS (0.34
ns to 9.72 ns at FF), from 0.45 ns to 8.43 ns on revision B's top (8.45 ns
on revision C's) and from 0.35 ns to 8.58 ns on release 1.3's (8.57 ns on
release 1.4's), so ``scan_en`` must settle at the pin at least 0.54 ns before
the next edge at 800 MHz and 1.57 ns at the 900 MHz grade, at SS. The
hand-off constraints give the tester's window as input delays from the edge
at the pin at each corner, for example 1.50 ns to 2.57 ns at SS on revisions B
and C (run record "Checks restored at every level").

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
on a workload that averages 20 splits and at most 2.78 root records a test,
with the split counts in the shares and random order that the specification
gives (section Throughput). Test lengths that come in runs, or repeat with a
period that divides 12 or 24, can bring the rate down to about 0.28 tests a
cycle.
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
the hand-off constraints from each level's sign-off run, collects every file
of the table above in ``build/handoff``, and does the same for the grade in
``build/handoff_900`` and its revisions beside it. The flow is deterministic at its pinned thread count, so a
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
for release 1.1. The grade also runs at any longer ``clk`` period, 1.25 ns
included; a counter read's wait states, given in the interface description for
periods up to 1.25 ns, grow with longer ones.

Only timing and power differ. The traversal-unit budgets apply to ``rst_n``,
``rec_*``, ``root_ready`` and ``scan_in[0]`` to ``scan_in[10]`` (inputs) and to
``rec_ready`` and ``root_*`` (outputs).

====================================  ======================  ======================
Figure                                800 MHz (release 1.1)   900 MHz (revision B)
====================================  ======================  ======================
``clk`` period in ``func``            1.25 ns                 1.111 ns
traversal-unit input delay            560 ps                  500 ps
traversal-unit output delay           500 ps                  450 ps
``clk`` to ``hclk`` crossing bound    1,250 ps                1,111 ps
``hclk``, AHB-Lite and scan outputs   unchanged               unchanged
mean ``clk`` arrival, own registers   502.4 ps SS, 355.8 FF   535.2 ps SS, 378.0 FF
flat insertion, latest register       532.4 ps SS             557.9 ps SS
flat skew over every register         64.1 ps SS              73.5 ps SS
power at TT, sustained window         84.41 mW                96.19 mW
energy a test, sustained window       280.5 pJ                284.3 pJ
static drop at the top                1.76%                   2.03%
====================================  ======================  ======================

The arrivals come from the hand-off constraints of each grade's top, on
sign-off's parasitics, the insertion and skew from the project's flat timing
check, and power, energy and drop from each top's sign-off on the workload's
sustained window, the energy over the window's 3,200 tests (run record
"Checks restored at every level"). Release 1.3's and release 1.4's tops of the
grade take 96.06 mW, 284.0 pJ a test and 2.01% on the same window, and their
hand-off constraints carry a mean ``clk`` arrival of 507.9 ps at SS and
358.3 ps at FF (same record). The grade's timing models and constraints are written from its own
routed layout and sign-off's parasitics and hold the 900 MHz period and
budgets as numbers. No model gives any port more slack than sign-off's timing
of the routed block.

The tiles of the two grades are not interchangeable: each grade's top was
closed with its own tile, whose views are in the grade's folder. Resets,
registers and throughput in cycles are as for release 1.1, and so are the scan
chains but for the top's own chains 8 to 10, which hold 2,220, 2,220 and 2,221
flops (release 1.1: 2,295, 2,183 and 2,183). Chains 8 and 9 of the grade
therefore pass their data through uncomplemented.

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
with it (see Scan test of revision 0x02 below).

The change used 16 spares of the register block's two islands: the east
island keeps one flop and one BUFx4, the west island 14 of its 16. The other
15 islands are untouched, 256 spares in all. A further change to the register
block would draw mainly on the west island, 20 um from the registers.

Scan test of revision 0x02
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tester shifts with ``scan_en`` high and ``clk`` and ``hclk`` at a period
of 10 ns or more, the specification's shift mode (100 MHz). ``scan_en`` rises
and falls in the window that section Scan gives. It also opens every clock
gate.
Every flop shifts at the rising edge of its chain's clock, and no chain mixes
the two clocks. The shift simulation runs both clocks in phase from one source
and leaves every other input unknown, the resets included.

Each chain ends on a lockup latch that is transparent while its clock is low,
and the tile chains also pass the latch at the end of each tile. The latches
add no shift cycle. A bit that is set up at ``scan_in[k]`` before rising edge
n is taken by the chain's first flop at edge n and by its last flop at edge
n + L - 1, where L is the chain's length in flops. It shows at
``scan_out[k]`` from the falling edge after edge n + L - 1 until the falling
edge after edge n + L, and the tester strobes it in that low phase (the shift
simulation strobes 3 ns after the falling edge). A load therefore shifts the
bit for the last flop first, and an unload gives the last flop's bit first.
Every chain flop is an SDFHx1, SDFHx2 or SDFHx3, whose only output is QN, and
the wiring between the flops adds no inversion. A chain of an odd number of
flops therefore returns the complement of every bit that was shifted in. The longest chains take 14,280
shift cycles, 142.8 us at 100 MHz.

The tables below were printed by ``scripts/scan_table.py`` from the final
netlists of the revision's top (level ``ciu_top_900_eco``) and the grade's
tile (level ``ciu_tile_900``). The script follows each chain with the tracing
of the scan shift simulation and fails where a chain cannot be followed, mixes
the clocks, does not end on a lockup latch, passes the tiles out of order or
differs in length or inversion from what the shift simulation checks.
Inversions count the flops' inverting outputs and every hop between two chain
elements that inverts.

=====  ===============  ================  =====  ======  =======  ==========  =============  =========================  ============
Chain  Scan-in          Scan-out          Clock  Flops   Latches  Inversions  Scan-out bit   Lockup latch               Opens at
=====  ===============  ================  =====  ======  =======  ==========  =============  =========================  ============
0      ``scan_in[0]``   ``scan_out[0]``   clk    14,280  12       14,280      as shifted in  ``u_tile6/scan_lockup_0``  falling edge
1      ``scan_in[1]``   ``scan_out[1]``   clk    14,280  12       14,280      as shifted in  ``u_tile6/scan_lockup_1``  falling edge
2      ``scan_in[2]``   ``scan_out[2]``   clk    14,280  12       14,280      as shifted in  ``u_tile6/scan_lockup_2``  falling edge
3      ``scan_in[3]``   ``scan_out[3]``   clk    14,280  12       14,280      as shifted in  ``u_tile6/scan_lockup_3``  falling edge
4      ``scan_in[4]``   ``scan_out[4]``   clk    14,280  12       14,280      as shifted in  ``u_tile6/scan_lockup_4``  falling edge
5      ``scan_in[5]``   ``scan_out[5]``   clk    14,280  12       14,280      as shifted in  ``u_tile6/scan_lockup_5``  falling edge
6      ``scan_in[6]``   ``scan_out[6]``   clk    14,280  12       14,280      as shifted in  ``u_tile6/scan_lockup_6``  falling edge
7      ``scan_in[7]``   ``scan_out[7]``   clk    14,280  12       14,280      as shifted in  ``u_tile6/scan_lockup_7``  falling edge
8      ``scan_in[8]``   ``scan_out[8]``   clk    2,220   1        2,220       as shifted in  ``scan_lockup_8``          falling edge
9      ``scan_in[9]``   ``scan_out[9]``   clk    2,220   1        2,220       as shifted in  ``scan_lockup_9``          falling edge
10     ``scan_in[10]``  ``scan_out[10]``  clk    2,221   1        2,221       complement     ``scan_lockup_10``         falling edge
11     ``scan_in[11]``  ``scan_out[11]``  hclk   101     1        101         complement     ``scan_lockup_11``         falling edge
=====  ===============  ================  =====  ======  =======  ==========  =============  =========================  ============

The first flop of each chain takes the bit at ``scan_in[k]``, and the last one
drives the lockup latch.

=====  ===============================================================  ===============================================================
Chain  First flop, after scan-in                                        Last flop, before the lockup latch
=====  ===============================================================  ===============================================================
0      ``u_tile0/u_rec_buffer.beat_data_q[165]$_DFF_P_``                ``u_tile6/u_rec_buffer.beat_data_q[103]$_DFF_P_``
1      ``u_tile0/u_rec_buffer.beat_data_q[46]$_DFF_P_``                 ``u_tile6/u_rec_buffer.beat_data_q[147]$_DFF_P_``
2      ``u_tile0/u_rec_buffer.beat_data_q[262]$_DFF_P_``                ``u_tile6/u_rec_buffer.beat_data_q[323]$_DFF_P_``
3      ``u_tile0/u_rec_buffer.beat_data_q[402]$_DFF_P_``                ``u_tile6/u_poly_queue.g_entry[2].data[155]$_DFF_P_``
4      ``u_tile0/u_poly_queue.g_entry[2].data[162]$_DFF_P_``            ``u_tile6/u_root_out.root_data[30]$_DFF_P_``
5      ``u_tile0/u_result.g_context[0].g_record[2].value[18]$_DFF_P_``  ``u_tile6/u_result.g_context[0].g_record[7].value[12]$_DFF_P_``
6      ``u_tile0/u_result.g_context[0].g_record[3].value[26]$_DFF_P_``  ``u_tile6/u_result.g_context[0].g_record[3].value[29]$_DFF_P_``
7      ``u_tile0/u_result.g_context[0].g_record[5].value[1]$_DFF_P_``   ``u_tile6/u_root_out.root_data[20]$_DFF_P_``
8      ``u_regs.u_enable_sync.stage1[1]$_SDFF_PP1_``                    ``u_west_beat.q[404]$_DFF_P_``
9      ``u_west_beat.q[195]$_DFF_P_``                                   ``u_rec_in.u_fifo.g_entry[1].word[710]$_DFF_P_``
10     ``u_rec_in.u_fifo.g_entry[1].word[294]$_DFF_P_``                 ``u_return.g_count[1].u_counts.g_entry[3].word[0]$_DFF_P_``
11     ``u_regs.error_tail$_SDFFE_PP0P_``                               ``u_regs.write_pending$_SDFF_PP0_``
=====  ===============================================================  ===============================================================

Revision B
----------

Revision B of the 900 MHz grade's top (level ``ciu_top_900b``) is laid out
anew in all layers on the grade's tile (level ``ciu_tile_900``). The
specification, section Revision B of the 900 MHz grade's top, gives what
changes against release 1.3's top.

For software, revision B has the registers and transfers of revision 0x02,
with ``LOCK`` as ``TILE_ENABLE`` bit 31 and the same rules for writes, and
``ID`` reads 0x43495503 (interface description, section Revision B). Software
tells the two revisions apart by the low byte of ``ID`` alone. Drivers written
for levels without ``LOCK`` need the change given for revision 0x02.

``make handoff`` writes revision B's views to ``build/handoff_900b`` beside
the released ones: the GDS of both levels, their netlists and SPEF at each
corner as sign-off wrote them, the top's abstract (equal to release 1.1's in
outline and 1,017 pins), the timing models of both levels at SS, TT and FF,
and the standalone constraints. The SPEF, models and constraints come from
sign-off's extraction, which gives the 160 nm trunk the resistance of a 32 nm
wire. With the flow's extraction, which gives the trunk its width, the clock
reaches revision B's reference registers earlier, by 52.4 ps (early arrival)
and 63.1 ps (late) at SS and by 71.1 ps and 83.9 ps at FF; part of that is the
two extractions' other differences, and ``hclk`` moves by 0.2 ps at most
(``make trunk-arrival``, run record "Checks restored at every level"). Until
an extraction that follows the trunk's width is agreed, the chip's timing of
revisions B and C should keep 71.1 ps more hold margin than the views ask at
the ``clk`` outputs at FF, and 63.1 ps more setup margin at the ``clk``
inputs at SS, where the block's registers may see the clock that much
earlier.

The chains are tested as those of revision 0x02 (section Revision 0x02, Scan
test of revision 0x02), and their lengths, inversions and lockup latches are
the same. The ``LOCK`` flop (``u_regs.lock``) is the 94th of chain 11's 101
flops from ``scan_in[11]``, and the top's own chains start and end on other
flops, since the new layout stitched them anew. The tables below were printed
by ``scripts/scan_table.py`` from the final netlists of revision B's top
(level ``ciu_top_900b``) and the grade's tile (level ``ciu_tile_900``).

=====  ===============  ================  =====  ======  =======  ==========  =============  =========================  ============
Chain  Scan-in          Scan-out          Clock  Flops   Latches  Inversions  Scan-out bit   Lockup latch               Opens at
=====  ===============  ================  =====  ======  =======  ==========  =============  =========================  ============
0      ``scan_in[0]``   ``scan_out[0]``   clk    14,280  12       14,280      as shifted in  ``u_tile6/scan_lockup_0``  falling edge
1      ``scan_in[1]``   ``scan_out[1]``   clk    14,280  12       14,280      as shifted in  ``u_tile6/scan_lockup_1``  falling edge
2      ``scan_in[2]``   ``scan_out[2]``   clk    14,280  12       14,280      as shifted in  ``u_tile6/scan_lockup_2``  falling edge
3      ``scan_in[3]``   ``scan_out[3]``   clk    14,280  12       14,280      as shifted in  ``u_tile6/scan_lockup_3``  falling edge
4      ``scan_in[4]``   ``scan_out[4]``   clk    14,280  12       14,280      as shifted in  ``u_tile6/scan_lockup_4``  falling edge
5      ``scan_in[5]``   ``scan_out[5]``   clk    14,280  12       14,280      as shifted in  ``u_tile6/scan_lockup_5``  falling edge
6      ``scan_in[6]``   ``scan_out[6]``   clk    14,280  12       14,280      as shifted in  ``u_tile6/scan_lockup_6``  falling edge
7      ``scan_in[7]``   ``scan_out[7]``   clk    14,280  12       14,280      as shifted in  ``u_tile6/scan_lockup_7``  falling edge
8      ``scan_in[8]``   ``scan_out[8]``   clk    2,220   1        2,220       as shifted in  ``scan_lockup_8``          falling edge
9      ``scan_in[9]``   ``scan_out[9]``   clk    2,220   1        2,220       as shifted in  ``scan_lockup_9``          falling edge
10     ``scan_in[10]``  ``scan_out[10]``  clk    2,221   1        2,221       complement     ``scan_lockup_10``         falling edge
11     ``scan_in[11]``  ``scan_out[11]``  hclk   101     1        101         complement     ``scan_lockup_11``         falling edge
=====  ===============  ================  =====  ======  =======  ==========  =============  =========================  ============

=====  ===============================================================  ===============================================================
Chain  First flop, after scan-in                                        Last flop, before the lockup latch
=====  ===============================================================  ===============================================================
0      ``u_tile0/u_rec_buffer.beat_data_q[165]$_DFF_P_``                ``u_tile6/u_rec_buffer.beat_data_q[103]$_DFF_P_``
1      ``u_tile0/u_rec_buffer.beat_data_q[46]$_DFF_P_``                 ``u_tile6/u_rec_buffer.beat_data_q[147]$_DFF_P_``
2      ``u_tile0/u_rec_buffer.beat_data_q[262]$_DFF_P_``                ``u_tile6/u_rec_buffer.beat_data_q[323]$_DFF_P_``
3      ``u_tile0/u_rec_buffer.beat_data_q[402]$_DFF_P_``                ``u_tile6/u_poly_queue.g_entry[2].data[155]$_DFF_P_``
4      ``u_tile0/u_poly_queue.g_entry[2].data[162]$_DFF_P_``            ``u_tile6/u_root_out.root_data[30]$_DFF_P_``
5      ``u_tile0/u_result.g_context[0].g_record[2].value[18]$_DFF_P_``  ``u_tile6/u_result.g_context[0].g_record[7].value[12]$_DFF_P_``
6      ``u_tile0/u_result.g_context[0].g_record[3].value[26]$_DFF_P_``  ``u_tile6/u_result.g_context[0].g_record[3].value[29]$_DFF_P_``
7      ``u_tile0/u_result.g_context[0].g_record[5].value[1]$_DFF_P_``   ``u_tile6/u_root_out.root_data[20]$_DFF_P_``
8      ``u_regs.u_enable_sync.stage1[5]$_SDFF_PP1_``                    ``u_west_beat.q[74]$_DFF_P_``
9      ``u_west_beat.q[44]$_DFF_P_``                                    ``u_rec_in.u_fifo.g_entry[0].word[283]$_DFF_P_``
10     ``u_rec_in.u_fifo.g_entry[1].word[134]$_DFF_P_``                 ``u_return.g_count[8].u_counts.g_entry[8].word[2]$_DFF_P_``
11     ``u_regs.enable_register[11]$_SDFF_PP1_``                        ``u_regs.enable_register[4]$_SDFF_PP1_``
=====  ===============================================================  ===============================================================

Revision C
----------

Revision C of the 900 MHz grade places a new tile (level ``ciu_tile_900c``)
under revision B's routed top (level ``ciu_top_900c``). The tile has eight more
clock gates and another clock tree, in release 1.3's outline with its abstract
unchanged, so the top's layout is revision B's, byte for byte, and only the
tile's layout and views differ. The specification, section Revision C of the
900 MHz grade, gives the change.

Software sees no difference. Registers, transfers and ``ID`` (0x43495503) are
those of revision B (interface description, section Revision C).

``make handoff`` writes revision C's views to ``build/handoff_900c`` beside the
released ones, as for revision B. The top's abstract equals release 1.1's, and
the tile's LEF equals release 1.3's. The tile's Liberty views differ from
release 1.3's in their timing, so a chip that timed revision B must time the
tiles again with the new views. At the top the worst setup slack at SS is now
+13.0 ps (a scan hop from tile 3 to tile 4) against +3.2 ps, and the worst hold
at FF stays +6.1 ps. At TT on the sustained workload window the top takes
89.65 mW (revision B: 96.19 mW), each tile 5.904 mW (release 1.3: 6.448 mW),
with a static drop of 2.01% at the top and 0.21% in a tile (run record
"Checks restored at every level"). The trunk margin of revision B applies.

The chains have the lengths, inversions and lockup latches of revision B, but
the tile's own stitch starts and ends on other flops. The tables below were
printed by ``scripts/scan_table.py`` from the final netlists of revision C's
top and tile.

=====  ===============  ================  =====  ======  =======  ==========  =============  =========================  ============
Chain  Scan-in          Scan-out          Clock  Flops   Latches  Inversions  Scan-out bit   Lockup latch               Opens at
=====  ===============  ================  =====  ======  =======  ==========  =============  =========================  ============
0      ``scan_in[0]``   ``scan_out[0]``   clk    14,280  12       14,280      as shifted in  ``u_tile6/scan_lockup_0``  falling edge
1      ``scan_in[1]``   ``scan_out[1]``   clk    14,280  12       14,280      as shifted in  ``u_tile6/scan_lockup_1``  falling edge
2      ``scan_in[2]``   ``scan_out[2]``   clk    14,280  12       14,280      as shifted in  ``u_tile6/scan_lockup_2``  falling edge
3      ``scan_in[3]``   ``scan_out[3]``   clk    14,280  12       14,280      as shifted in  ``u_tile6/scan_lockup_3``  falling edge
4      ``scan_in[4]``   ``scan_out[4]``   clk    14,280  12       14,280      as shifted in  ``u_tile6/scan_lockup_4``  falling edge
5      ``scan_in[5]``   ``scan_out[5]``   clk    14,280  12       14,280      as shifted in  ``u_tile6/scan_lockup_5``  falling edge
6      ``scan_in[6]``   ``scan_out[6]``   clk    14,280  12       14,280      as shifted in  ``u_tile6/scan_lockup_6``  falling edge
7      ``scan_in[7]``   ``scan_out[7]``   clk    14,280  12       14,280      as shifted in  ``u_tile6/scan_lockup_7``  falling edge
8      ``scan_in[8]``   ``scan_out[8]``   clk    2,220   1        2,220       as shifted in  ``scan_lockup_8``          falling edge
9      ``scan_in[9]``   ``scan_out[9]``   clk    2,220   1        2,220       as shifted in  ``scan_lockup_9``          falling edge
10     ``scan_in[10]``  ``scan_out[10]``  clk    2,221   1        2,221       complement     ``scan_lockup_10``         falling edge
11     ``scan_in[11]``  ``scan_out[11]``  hclk   101     1        101         complement     ``scan_lockup_11``         falling edge
=====  ===============  ================  =====  ======  =======  ==========  =============  =========================  ============

=====  ===============================================================  ================================================================
Chain  First flop, after scan-in                                        Last flop, before the lockup latch
=====  ===============================================================  ================================================================
0      ``u_tile0/u_rec_buffer.beat_data_q[1]$_DFF_P_``                  ``u_tile6/u_rec_buffer.beat_data_q[140]$_DFF_P_``
1      ``u_tile0/u_rec_buffer.beat_data_q[47]$_DFF_P_``                 ``u_tile6/u_rec_buffer.beat_data_q[132]$_DFF_P_``
2      ``u_tile0/u_rec_buffer.beat_data_q[217]$_DFF_P_``                ``u_tile6/u_rec_buffer.beat_data_q[312]$_DFF_P_``
3      ``u_tile0/u_rec_buffer.beat_data_q[394]$_DFF_P_``                ``u_tile6/u_poly_queue.g_entry[0].data[154]$_DFF_P_``
4      ``u_tile0/u_result.g_context[0].g_record[3].value[19]$_DFF_P_``  ``u_tile6/u_result.g_context[0].g_record[1].value[13]$_DFF_P_``
5      ``u_tile0/u_result.g_context[0].g_record[5].value[12]$_DFF_P_``  ``u_tile6/u_result.g_context[0].g_record[15].value[30]$_DFF_P_``
6      ``u_tile0/u_result.g_context[0].g_record[3].value[28]$_DFF_P_``  ``u_tile6/u_result.g_context[0].g_record[5].value[23]$_DFF_P_``
7      ``u_tile0/u_result.g_context[0].g_record[3].value[14]$_DFF_P_``  ``u_tile6/u_root_out.root_data[7]$_DFF_P_``
8      ``u_regs.u_enable_sync.stage1[5]$_SDFF_PP1_``                    ``u_west_beat.q[74]$_DFF_P_``
9      ``u_west_beat.q[44]$_DFF_P_``                                    ``u_rec_in.u_fifo.g_entry[0].word[283]$_DFF_P_``
10     ``u_rec_in.u_fifo.g_entry[1].word[134]$_DFF_P_``                 ``u_return.g_count[8].u_counts.g_entry[8].word[2]$_DFF_P_``
11     ``u_regs.enable_register[11]$_SDFF_PP1_``                        ``u_regs.enable_register[4]$_SDFF_PP1_``
=====  ===============================================================  ================================================================
