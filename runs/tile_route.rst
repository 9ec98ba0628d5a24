Tile routing and sign-off
=========================

The tile goes from its clock tree through global routing with repair on the guides, decap and filler
cells, detailed routing on M2 to M6, an antenna check and the final views (DEF, ODB, netlist,
parasitics and GDS), with timing of both modes at SS, TT and FF on extracted wires. ``make tile``
runs it, on eight threads. The ECO stage (``make TILE_ECO=1``) was not needed: the routed tile meets
every limit.

Stage times
-----------

From synthesis to the three timing views the tile took about 80 s of wall time on eight threads.
Detailed routing converged in 6 of its iterations, from 3,229 markers after the first to none.

=================================  =========
Stage                              Wall time
=================================  =========
synthesis                          6 s
floorplan                          2 s
placement and scan stitching       13 s
clock tree with repair             13 s
global route with repair           8 s
detailed route                     7 s
final views and extraction         3 s
GDS                                5 s
timing, both modes                 15 s
timing views, three corners        8 s
=================================  =========

Global routing left no overflow and wrote no congestion report, so the stock layer adjustment was
raised only on M2 and M3 (0.3 against 0.2 above), which carry the pin access of the register rows.
Setup at SS rose from +39.1 ps on the guides to +41.8 ps after detailed routing and extraction.

Runs
----

The first routed run (three MAC units) met timing at once but failed four sign-off checks that the
flow, not the design, had to answer for:

::

    FAIL  structure    fail latch: 8 latches not listed under [[allow]] what = "latch": scan_lockup_0, ...
    FAIL  equiv        fail registers: 8833 of 8838 registers' next states differ from the synthesised netlist
    FAIL  electrical   fail port_buffers: 10 ports meet logic with no buffer or pad between: beat_valid,
                       root_pull, scan_out[0], scan_out[1], scan_out[2] and 5 more
    ERROR power        the workload test=workload fails on the final netlist: ... 0.3354 tests a cycle

The scan insertion and the chains' lockup latches are now listed in the sign-off configuration, so
equivalence is judged with ``scan_en`` low. ``beat_valid`` and ``root_pull`` fed gates directly and
the scan outputs came straight from the lockup latches, so placement now puts a buffer on every port
that meets anything other than a buffer or an inverter (437 ports, mostly inputs that reached a flop
directly) and keeps it out of repair once it is legally placed. The power and drop checks waited on
the workload, whose throughput miss was closed in the RTL by deeper result FIFOs.

The RTL then moved to two MAC units and 16-record result FIFOs, and the flow ran again unchanged.
With a hold margin of 10 ps on the guides, sign-off's worst hold was 5.7 ps at FF, on the input
``beat_data[239]`` into its pin register. Flat timing of the whole block can read hold inside a tile
some 4 to 6 ps worse than the tile alone, so the margin was raised to 16 ps, for 196 um2 (3%) more
cells.

============================  ==========  ==========  ==========  ==========  ==========
Run                           Setup SS    Hold FF     Area        DRC         Sign-off
============================  ==========  ==========  ==========  ==========  ==========
three MACs, no port buffers   +63.5 ps    +7.9 ps     6,129 um2   0           4 checks fail
three MACs, port buffers      +55.4 ps    +7.2 ps     6,093 um2   0           power, ir
two MACs, hold margin 10 ps   +50.7 ps    +5.7 ps     6,334 um2   0           pass
two MACs, hold margin 16 ps   +51.9 ps    +9.9 ps     6,530 um2   0           pass
============================  ==========  ==========  ==========  ==========  ==========

Setup and hold are sign-off's figures (extracted wires, 5% derates, worst of both modes); DRC counts
the markers that sign-off judges, beyond those (16,534 and 16,711 in the last two runs) in the 11 rules
that stock ASAP7 blocks also break. In the last run the worst internal hold at FF is no longer the
limit: the worst is again an input, ``beat_data[320]`` into its pin register.

The last run's sign-off of timing, layout, logic and decks passed every check:

::

    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    figures: ... cell_area_um2=6529.9 wire_length_um=1.8681e+05 power_mw=5.4893 period_ns=1.25
      setup_slack_ns=0.051925 hold_slack_ns=0.009941

=====================================  ==================  ==================
Figure                                 Func mode           Shift mode
=====================================  ==================  ==================
setup slack at SS                      +51.9 ps            +4,551 ps
hold slack at SS                       +28.5 ps            +28.5 ps
hold slack at FF                       +9.9 ps             +9.9 ps
clock insertion at SS, mean            167.9 ps            167.9 ps
clock skew                             29.0 ps             29.0 ps
clock pin slew at TT, worst            32.3 ps             32.3 ps
port register skew at SS               7.5 ps              7.5 ps
=====================================  ==================  ==================

The workload's power at TT is 5.49 mW and the static drop 0.27% of VDD, against the tile's 1% share.
Cells fill 60.2% of the core.

Whole sign-off
--------------

The whole sign-off of the tile, with the top's testbench driving all twelve tiles, passed 26 checks
and failed only ``record``, because ``runs/signoff.csv`` had no row for the tile yet:

::

    PASS  bench        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    ERROR record       runs/signoff.csv has no row for ciu_tile: run once with --record, and commit it
    SIGNOFF FAIL ciu_tile (not signed off): 26 passed; failed: record

A second whole run with ``--record`` wrote the tile's 19 figures to ``runs/signoff.csv`` and ended
with ``SIGNOFF PASS ciu_tile: 26 passed``, in about 15 minutes.

The mutation run left five survivors, in the alignment's zero-exponent test, a MAC unit's and the root
gate's enable under reset, the root output's reset branch and the split unit's room count. Their
tests belong to the testbench. The workload measured 0.376 tests a cycle (20.24 splits and 2.18
records a test).

A second build of the whole tile flow in an empty folder wrote the same final DEF, byte for byte, and
the same figures at every stage, in 2 minutes on eight threads.

Routed tile
-----------

``ciu_tile_route.png`` shows M3 (red), M4 (green), M5 (blue) and M6 (orange) of the final GDS, pins
on the south edge. The die is 130.14 x 87.48 um and the core 127.98 x 85.32 um.

Not checked
-----------

The ECO stage ran once on a copy of the routed database with sign-off's parasitics, where it padded
hold on 1,790 endpoints and rerouted 270 nets without markers, but its result was not taken into
the tile. Flat timing with the top was not run here.
