Top placement
=============

``make top`` synthesized the top's own logic against the tile's SS timing view, built the floorplan
and placed the top's own cells. Synthesis gave 15,104 cells, 6,188 of them registers. The die is
819.50 x 206.28 um (3.97:1): a west block of 30 um, six columns of tiles 127.71 um wide with channels
of 4 um, and a spine of 32.13 um between the rows. The south row is mirrored about x, so that both
rows face the spine with their pins. The floorplan, placement and floorplan check take 26 s.

Scan enable budget
------------------

The first placement missed the clock by 332.8 ps on ten tiles, all on paths from ``scan_en`` to the
tiles' ``scan_en`` pins:

::

    560.00  569.78 v input external delay
   1120.90 ^ rebuffer9818/Y (BUFx6f_ASAP7_75t_SL)
   1127.11 ^ u_tile11/scan_en (ciu_tile)
   -193.43  clock network delay inside the tile, -224.22 library setup time
   -332.75  slack (VIOLATED)

The implementation flow leaves ``scan_en`` free, so that shift paths get hold repair, and so times it
as a data input at the compute clock. It had the 560 ps budget of the traversal unit's inputs, and the
buffer tree across the 800 um spine and the tile's own scan enable tree take the rest. The tester
sets ``scan_en`` long before it pulses the clocks, and in both sign-off modes it is held by case
analysis, so its budget is now 0 ps. The placement then met the clock by 118.2 ps.

West block
----------

Placed freely, the dispatcher and the return unit went into the spine near the first three columns,
where most of their wires go. The specification keeps them in the west block with the record input and puts
the register block at its south end beside the AHB-Lite pins. Two inclusive regions now hold them
there: ``registers`` (30 x 40 um) for ``u_regs`` and ``west_block`` above it for ``u_rec_in``,
``u_dispatch`` and ``u_return``. The regions cost 17.5 ps of setup slack (+100.7 ps) and about 180 um2
of repair cells.

=========================  ==========  ==========  ===========
Run                        Setup WNS   Hold        Own area
=========================  ==========  ==========  ===========
scan_en budget 560 ps      -332.8 ps   -9.3 ps     3,917 um2
scan_en budget 0           +118.2 ps   -9.4 ps     3,963 um2
west block regions         +100.7 ps   -9.4 ps     4,145 um2
=========================  ==========  ==========  ===========

With the current tile views the placed top meets setup by 103.4 ps. The worst paths run from one
tile's scan outputs to the next tile's scan inputs (``u_tile2`` to ``u_tile3``), which only the flow
times, since it leaves ``scan_en`` free. Hold is not yet repaired: the worst, -9.4 ps, is at the record input
FIFO behind ``rec_data``.

Not checked
-----------

The top has no clock tree yet, so the trunk, the tile taps and the 595 ps insertion limit are not
measured. The tiles are timed by their Liberty views, written from the tile's trial clock tree. The
top is not routed, so whether the router reaches the tiles' M5 pins under the abstract's M5
obstruction is open.
