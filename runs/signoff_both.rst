Sign-off of both levels
=======================

Both levels were rebuilt from their sources on commit be814f8 with ``make
tile top``, and ``signoff run`` ran whole on the tile and then on the top,
followed by the slice check and the own checks, as ``make signoff`` runs them.
The tile took 19 minutes and the top 50 minutes on six jobs, most of the top's
in its DRC deck and its mutant check.

::

    SIGNOFF PASS ciu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS ciu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    bitslice: 2254 scripted registers, 0 off their sites
    scan shift: all 12 chains pass
    reset: pass
    flat: ss FAILS: top-to-tile skew 42.9 ps at u_tile4/beat_data[98]
    flat: ff FAILS: top-to-tile skew 30.7 ps at u_tile7/beat_data[175]

The top's run recorded its figures in ``runs/signoff.csv`` (``--record``), so
its ``record`` check had nothing to compare yet.

==============================  ==============  ==============
Figure                          ciu_tile        ciu_top
==============================  ==============  ==============
setup slack, SS                 +51.9 ps        +62.6 ps
hold slack, FF                  +9.9 ps         +1.7 ps
clock latency (own registers)   167.9 ps        502.1 ps
clock skew (own registers)      29.0 ps         60.8 ps
port register skew              7.5 ps          38.1 ps
synthesized cells               30,043          16,287
placed cells                    39,491          44,162
utilization                     60.2%           82.0%
die                             130.14 x 87.48  844.13 x 209.52
power, workload at TT           5.49 mW         81.83 mW
static drop                     0.27%           1.73%
DRC markers beyond stock rules  0               0
mutants, all and control        93% and 85%     97% and 85%
==============================  ==============  ==============

The top's utilization counts the tiles. The check of levels found the tile's
own run passing on the same GDS and RTL, and all levels hold 376,678 cells.

Own checks
----------

=====================================  ============================  =======
Check                                  Figure                        Result
=====================================  ============================  =======
SLVT share, tile final                 4.6% of 39,491 cells          pass
SLVT share, top final                  13.3% of 44,162 cells         pass
scan shift, 12 chains                  120,872 flops                 pass
four-state reset                       203 clk and 105 hclk cycles   pass
flat setup and hold, SS                +41.8 ps and +10.4 ps         pass
flat hold between registers, FF        +3.8 ps                       pass
flat insertion, SS and FF              516.4 ps and 357.1 ps         pass
flat skew, SS and FF                   58.0 ps and 50.9 ps           pass
top to tile skew, SS and FF            42.9 ps and 30.7 ps           fail
=====================================  ============================  =======

The flat script also reports, without judging, a hold of -5.9 ps at FF from
``rec_data[142]`` into the input FIFO, a port path that the top's sign-off
judges against its budget and passes.

The top-to-tile skew stays pending. Its worst ports are the beat registers'
bits, 417 flip-flops behind one clock gate each at the west end and at the
spine's midpoint, and about 21 ps of the figure is the gap between the late
and early arrivals that the script compares without derates. Root buffers
balanced to the tiles' mean insertion, then rebalanced on extracted wires by
the clock ECO, brought it from 59.8 to 42.9 ps at SS.
