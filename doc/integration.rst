Virga-CIU integration notes
===========================

The curve intersection unit is delivered as one hard macro, ``ciu_top``, of
844.1 x 209.5 um in ASAP7. It holds twelve hardened ``ciu_tile`` macros and
the control top, about 365,000 cells in all, and runs at 800 MHz. Each
ray-tracing core instantiates one. Its ports and registers are specified in
the interface document, and its floorplan, clocking and sizes in the
specification.

Views
-----

The Makefile builds every view from a clean checkout, and the README lists
its targets and the state of sign-off.

=========  ========================================================================
View       Contents
=========  ========================================================================
GDS        ``ciu_top`` with the twelve tiles merged, and ``ciu_tile`` alone
LEF        abstract of ``ciu_tile``: outline, pins and obstructions, supply pins on M6
Liberty    timing models of ``ciu_tile`` at SS (0.63 V, 100 C), TT and FF
netlist    routed Verilog of ``ciu_top`` and ``ciu_tile``, with scan stitched
SPEF       extracted parasitics of ``ciu_top`` and ``ciu_tile``
SDC        constraints of both levels for the modes ``func`` and ``shift``
=========  ========================================================================

``make handoff`` collects them in one folder. No abstract or timing model of
``ciu_top`` itself is built yet.

The timing models cover the functional mode. Sign-off checks setup and hold
in both modes at SS and FF, with extracted parasitics and 5% on-chip
variation, and the README gives its state.

Instantiation
-------------

``ciu_top`` has no parameters. The macro is placed as drawn, with the record
and root ports on its west edge facing the traversal unit, and the AHB-Lite
and scan ports on the south edge near the west end. The compute clock pin is
at the southwest corner. The block routes signals on M1 to M7 and its grid on
M8 and M9, so chip wires do not cross it. ``scan_en`` must be tied low, or driven low, in functional
operation.

Clocks and resets
-----------------

=====  ========  =========  ===============================================
Clock  ``func``  ``shift``  Source
=====  ========  =========  ===============================================
clk    800 MHz   100 MHz    the core's clock root, at the southwest corner
hclk   400 MHz   100 MHz    the fabric clock, asynchronous to ``clk``
=====  ========  =========  ===============================================

The block's compute clock tree has at most 595 ps of insertion delay and 100
ps of skew over every register. The chip's tree balances to the ``clk`` pin
with the latency that the Liberty model gives.

Both resets are active low and synchronous to their own clock, so each must be
driven from a register on that clock. ``rst_n`` must stay low for at least 16
``clk`` cycles and ``ahb_hresetn`` for at least 4 ``hclk`` cycles, with the
clock running. Either reset may be applied alone at any time, and the
interface document says what each does to the other domain. A counter read
completes only while ``clk`` runs. After scan shift both resets must be applied
before functional use.

Port budgets
------------

The budgets are the part of the period that the chip may use outside the
block, from the clock edge at the pin. Every output comes from registers, and
no path runs from an input to an output.

=======================================  =====  ============  =============
Ports                                    Clock  Input delay   Output delay
=======================================  =====  ============  =============
``rec_valid``, ``rec_data``,             clk    560 ps
``root_ready``
``rec_ready``, ``root_valid``,           clk                  500 ps
``root_data``
``ahb_*`` inputs                         hclk   1,100 ps
``ahb_hreadyout``, ``ahb_hresp``,        hclk                 1,000 ps
``ahb_hrdata``
=======================================  =====  ============  =============

Power grid
----------

The block has two supplies, VDD and VSS, fed from the bump array directly
above it. Each rail needs a bump every 50 um in both directions, with the VSS
bumps offset by 25 um in both directions from the VDD bumps, about 51 bumps of
each rail over the block. Each bump lands on the block's M9 straps, which feed
its M8 and M9 grid, and the tiles are fed through M7 straps to their M6 supply
pins. The static drop inside the block is at most 3% of each rail with the
sustained workload's activity, 2% in the top's grid and 1% inside a tile. The
drop in the package and bumps is outside this budget.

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
Chains 0 to 7 hold about 10,300 flip-flops each (estimate), so one load takes
about 103 us.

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
- N / 18 tests a cycle in the polynomial builders (``MAC_COUNT`` 3)
- 1 / R tests a cycle at the root output

The interface gives no bound on latency, which grows with the splits of the
tests ahead in the same tile and with back pressure on ``root_ready``.
