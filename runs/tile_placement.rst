Tile placement and trial clock tree
===================================

``make tile`` ran synthesis, floorplan, placement, the trial clock tree and the tile's views on six
threads: synthesis took 6 s, floorplan and placement 16 s, the clock tree 11 s and the three timing
views 8 s each. The split unit's registers were placed by the bit-slice script before global
placement, and the scan chains were stitched after it.

Outline
-------

Synthesis gave 29,922 cells, 8,833 of them registers, and 4,847.5 um2. The swap to scan flops adds
644 um2. With 15% of growth for clock tree and repair at 60% utilization, the core is 125.55 x 83.70 um
and the die 127.71 x 85.86 um (1.49:1), against the first estimate of 110 x 73 um for 6,200 flops. The placed
design fills 53.1% of the core, which leaves the growth. The earlier RTL with 9,067 registers gave a
die of 129.33 x 86.94 um.

Placed timing
-------------

The placed tile meets the clock with 34.7 ps to spare at SS, with scan flops, clock gates, 5% derates
and 38 ps of uncertainty, and no endpoint fails. The worst paths are the split unit's sum stage, the
MAC units' product stage and the record buffer to the alignment:

=======  ==========================================  ================================================
Slack    From                                        To
=======  ==========================================  ================================================
+34.7    ``u_split.op_triple[44]``                   ``u_split.sum_coef[117]``
+37.7    ``u_split.op_triple[1]``                    ``u_split.sum_coef[98]``
+37.9    ``u_poly_build.g_unit[1].u_mac.carry_in1``  ``u_poly_build.g_unit[1].u_mac.product2[21]``
+43.6    ``u_rec_buffer.head_low[376]``              ``u_align.aligned_radii[58]``
=======  ==========================================  ================================================

The sum path arrives at 1,148.9 ps against 1,183.6 ps required (setup 28.4 ps, uncertainty 38 ps).
The cells are 37.2% LVT, 57.2% RVT and 5.6% SLVT, well under the specification's SLVT limit. No path
needed an RTL change.

Two flow faults showed in the first runs and were fixed. Repair picked the platform's weakest cells
(NOR2xp33, HB1xp67) until the layout's dont-use list matched synthesis. The RTL's clock gates are
ICGx1 cells, and barring ICG cells from repair kept them at that size: freeing them to be sized cut
the worst insertion delay from 289 ps to 255 ps on the same RTL.

Trial clock tree
----------------

The tree is built on the placed tile with the LVT buffers BUFx4 to BUFx12f, then hold and setup are
repaired. On the current RTL the insertion delay at SS, with the late derate, is 157.8 ps at the
earliest register and 201.1 ps at the latest (``u_result.g_context[1].g_record[9].value[36]``), a skew
of 43.3 ps, against the budget of about 200 ps. After the tree the tile meets setup by 29.4 ps
and hold by 4.1 ps at SS and FF, with 5,927 um2 of cells.

=====================================  ==========  ============  ==========
Tree                                   Latest      Setup WNS     Area
=====================================  ==========  ============  ==========
9,067 flops, clock gates at ICGx1      289 ps      +41.1 ps      6,098 um2
9,067 flops, clock gates sized         255 ps      +41.2 ps      6,063 um2
8,833 flops, one gate level            201 ps      +29.4 ps      5,927 um2
=====================================  ==========  ============  ==========

In the earlier RTL every register group's gate sat behind the tile's root gate, two gate levels where
the specification counts one, and the latest path ran through the root buffer, the root gate, four buffer
levels, the unit's gate and a leaf buffer. The current RTL feeds every group's gate from the
free-running clock and folds the registered enable into its enable, so the latest path now runs through
the root buffer, two buffer levels, the unit's gate (``u_result.g_context[1].g_record[9].u_gate``) and
a leaf buffer. The mean late insertion over all 8,833 registers is 195.9 ps. On one placement
of the 9,067-flop tile the tool's default tree reached 222 ps, and limits on skew (40 ps), on the
sinks' slew (40 ps) and on the cluster size (16 and 30 sinks) gave 229 ps to 240 ps, so the flow keeps
the default.

Not checked
-----------

All figures rest on estimated wires: the tile is not routed. Hold was repaired only after the tree.
The FF library of RVT XOR2 and XNOR2 cells lacks some arcs that the SS library has, and the timer
passes them by, so FF hold through those cells is unverified.
