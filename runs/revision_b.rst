Revision B of the grade's top
=============================

Revision B (``ciu_top_900b``) lays out the 900 MHz grade's top again from RTL
with revision 0x02's lock and ``ID`` 0x43495503, the clock trunk drawn at its
rule and the west block's spare islands on a grid. The grade's tile is
release 1.3's, with its hashes. All runs used six threads.

Why the rule was not drawn
--------------------------

Release 1.3's clock stage creates ``clock_trunk`` at three times the least
width and assigns it to the trunk's 11 nets. Its DEF carries the rule with a
96 nm width on M6 and M7, but every M6 and M7 wire of those nets is written as
TAPER, at the layer's 32 nm::

    - clock_trunk
      + LAYER M6 WIDTH 96 SPACING 64
      + LAYER M7 WIDTH 96 SPACING 64
    - clock_trunk_1_out ( clock_trunk_1 Y ) ( clock_trunk_2 A ) + USE SIGNAL + NONDEFAULTRULE clock_trunk
      NEW M6 TAPER ( 126396 104848 ) ( 230508 * )

The kit's technology LEF lists the widths that M6 and M7 may take, and 96 nm
is not among them::

    PROPERTY LEF58_WIDTHTABLE
    " WIDTHTABLE 0.032 0.16 0.288 0.416 0.544 ; " ;

A wider wire also needs bar cuts as wide as the metal under and over it
(cut classes ``Vx_0p480`` of V5 and ``Vx_0p640`` of V6 for 160 nm). The router
keeps a wide rule on M6 and M7 at the least width and writes the wire as
TAPER, and its log says so after each detailed route (the lines are quoted in
the tools notes). The project's trunk check, run on release 1.3's final DEF
with the new rule's limits, fails on all 11 nets: 1,710.7 um of M6 and M7, all
32 nm wide, and 33 places closer than 72 nm to another net.

Why the extractions disagreed
-----------------------------

The 9% came from reading the layout back from DEF, not from sign-off. The
flow's databases carry the kit's cut resistances, which its parasitics
settings write into the technology; a database read from DEF alone has none,
and the flow's extraction then gives each cut about 28 ohm. Revision 0x02's
database was read from its spliced DEF.

===============================  ==========  ==========  =======
Layer                            Database    From DEF    Sign-off
===============================  ==========  ==========  =======
V1, V2, V3                       17.2 ohm    0           17.2 ohm
V4, V5                           11.8 ohm    0           11.8 ohm
V6                               8.2 ohm     0           8.2 ohm
===============================  ==========  ==========  =======

=============================================  ===========  ===========
Release 1.3's first trunk segment              Resistance   Capacitance
=============================================  ===========  ===========
flow's extraction of the routed database       1,451 ohm    12.5 fF
flow's extraction of the DEF (revision 0x02)   1,595 ohm    12.5 fF
sign-off's extraction of the DEF               1,459 ohm    14.1 fF
=============================================  ===========  ===========

The geometry of both databases was compared shape by shape on this net and is
equal. Against sign-off the flow's database differs in capacitance, not
resistance: the two use different engines on the kit's one set of rules, and
sign-off gives the trunk up to 13% more. The project's flat timing now reads
sign-off's netlist and parasitics of each corner, and fails where sign-off's
run read another DEF than the level's final one. On the released layouts that
raised the insertion by about 16 ps (README, own figures).

The trunk at its rule
---------------------

The flow draws the 11 nets before global routing (``flow/ciu_top/trunk.tcl``):
a least-width stack from each pin's M1 strip to a free M5 track, a V5 bar onto
the net's M6 track, and for the entry an M6 run, a V6 bar, an M7 run north and
a V6 bar onto the spine's track. The nets are held as special wiring through
both routes and become their own wiring at the rule before the database is
saved, so the DEF writes the M6 and M7 wires without TAPER::

    NEW M6 ( 21104 105808 ) ( 125264 * )
    NEW M5 TAPER ( 21132 105808 ) trunk_via56

Two first runs stopped in the detailed route: the router refused to set the
layers of a net held as special wiring, and the shapes, written by one session,
were keyed by another session's handles. After both fixes the router's check
of the final database found no violation, and the trunk check passes:

::

    trunk: 11 nets of rule clock_trunk, 1679.968 um on M6/M7, 0.000 um narrower than the rule (M6 width 0.160 spacing 0.072, M7 width 0.160 spacing 0.072 um)
    trunk check passed

The closest neighbour of any trunk wire is 85 nm away. A second build of the
level gave the same DEF and GDS, byte for byte.

What the two extractions make of it
-----------------------------------

The kit's rules describe M6 and M7 at 32 nm only. The flow's extraction
scales the resistance with the width; sign-off's takes the least width's
resistance per um whatever the width, and gives the wide wire less
capacitance than the flow's.

========================================  ===========  ============  ===========  ===========
104 um segment (``clock_trunk_1_out``)    1.3 flow     1.3 sign-off  B flow       B sign-off
========================================  ===========  ============  ===========  ===========
resistance                                1,394 ohm    1,400 ohm     436 ohm      1,453 ohm
capacitance                               13.6 fF      13.7 fF       22.5 fF      13.7 fF
========================================  ===========  ============  ===========  ===========

The clock ECO balances the taps on the flow's extraction, which puts every
tile's ``clk`` pin within 2.3 ps at SS. Sign-off times the trunk as slowly as a
narrow one, and reads the taps spread by 21 ps.

========================================  =================  =================  =================
Arrival (derated), ps                     Release 1.3,       Revision B,        Revision B,
                                          sign-off           sign-off           flow's extraction
========================================  =================  =================  =================
``clock_trunk_4`` input, SS               185.3              195.3              174.9
taps, SS                                  299.2 to 325.1     317.9 to 338.5     295.7 to 302.0
tiles' ``clk`` pins, SS                   351.1 to 358.8     357.9 to 379.2     337.5 to 339.8
taps, FF                                  190.8 to 213.3     206.2 to 223.8     167.3 to 172.1
tiles' ``clk`` pins, FF                   214.4 to 231.9     227.6 to 245.0     190.0 to 191.3
========================================  =================  =================  =================

(``make trunk-timing``; the flow's columns from the same script on the flow's
SPEF.) On the flow's extraction the wide trunk brings the tiles' clock 12 to
20 ps earlier at SS and 24 to 41 ps at FF than release 1.3's on sign-off's; on
sign-off's it is later, since the taps were sized for the faster trunk.

Spare islands
-------------

The west block's three islands became fifteen on a grid (specification,
Spare islands), for 29 islands and 580 cells. A first placement with release
1.3's plan showed the FIFO control and counter registers a median of 24 um
from their release 1.3 places, so the grid covers the whole region rather
than the registers' old places. The spare check on the final layout::

    spares: 29 islands of 16 cells, 464 spares, 116 tie cells
    spares: largest register-to-island distance 47.8 um at u_mid_beat.q[71]$_DFF_P_ (limit 55.0), 6766 registers
    spares: 715 of 827 registers of 12 terms in reach of a complete island, 501 of 501 planned (reach 19.5 um or more)

Release 1.3's islands hold 351 of the same 827 registers within each one's
reach. The specification's earlier count, 459 of 760 at a uniform 27 um, is
not reproduced by these terms; at 27 um release 1.3's islands hold 498 of 827.

Hold at the input FIFO
----------------------

The first complete layout met setup and every check of sign-off but hold at
FF, which missed by 7.4 ps at 181 pins, all of them entries of the record
input FIFO (``rec_data[78]`` into ``u_rec_in.u_fifo.g_entry[0].word[78]``,
603 ps in all). The hold-lack measurement on that layout gave the failing
pins 18.4 to 25.2 ps less hold in sign-off than in the clock ECO's timer,
with sign-off's port budgets taken from its own reference (about 6.3 ps of
it). The clock ECO now repairs the record inputs to 21 ps beyond its margin
of 5 ps, which added 852 hold buffers (5,373 to 6,225), and sign-off's hold
passes with +6.1 ps.

Runs
----

======  ===========================================  =========================================
Run     Change                                       Result
======  ===========================================  =========================================
B1      first build, release 1.3's islands           detailed route stopped: layers asked of a
                                                     net held as special wiring
B2      layers set only on regular trunk nets        detailed route stopped: the trunk's shapes
                                                     keyed by another session's handles
B3      shapes keyed by net name, 29 islands         routed, trunk check passes; sign-off hold
                                                     -7.4 ps at FF at the input FIFO
B4      B3 rebuilt after a comment in the RTL patch  same DEF and GDS as B3
B5      input hold margin of 21 ps in the clock ECO  SIGNOFF PASS
======  ===========================================  =========================================

Before and after
----------------

Sign-off's figures and the project's checks on sign-off's parasitics, against
release 1.3's top measured the same way.

=========================================  ======================  ======================
Figure                                     Release 1.3             Revision B
=========================================  ======================  ======================
setup at SS, sign-off                      +22.9 ps                +3.2 ps
hold at FF, sign-off                       +5.1 ps                 +6.1 ps
flat setup and hold, registers             +47.5 ps, +5.1 ps       +47.5 ps, +5.1 ps
flat setup and hold, across a tile's edge  +166.5 ps, +23.4 ps     +160.4 ps, +28.6 ps
flat setup and hold, ports                 +31.1 ps, +5.2 ps       +47.6 ps, +8.6 ps
insertion, SS and FF                       528.7 ps, 375.6 ps      557.9 ps, 397.6 ps
skew, SS and FF                            51.6 ps, 59.0 ps        73.5 ps, 67.4 ps
trunk wire width on M6 and M7              32 nm (TAPER)           160 nm
first segment, sign-off's extraction       1,459 ohm, 14.1 fF      1,438 ohm, 14.8 fF
first segment, flow's extraction           1,451 ohm, 12.5 fF      423 ohm, 25.2 fF
entry to the taps, SS, sign-off            299.2 to 325.1 ps       317.9 to 338.5 ps
entry to the taps, SS, flow's extraction   not measured            295.7 to 302.0 ps
global route, edges over capacity          541 (560 tracks)        64 (65 tracks)
placed cells, synthesized cells            45,809, 17,082          45,863, 17,027
hold buffers                               6,651                   6,225
SLVT share of the top                      11.8%                   10.7%
spare islands, cells                       17, 340                 29, 580
FIFO control and counter registers in      351 of 827              715 of 827
reach
power at TT, static drop                   93.1 mW, 1.99%          93.2 mW, 2.01%
=========================================  ======================  ======================

The worst setup path of revision B is a scan hop from tile 3 to tile 4,
timed in the functional mode, where sign-off reads the taps 21 ps apart; in
release 1.3 it was also a hop between tiles. Every figure passes its limit.
The flow's own figures for revision B on its extraction, which follows the
wide wires, are in the flow's logs only, and no sign-off figure rests on them.

Not checked
-----------

No extraction that follows the width of M6 and M7 wires was run with
sign-off's engine; the kit's rules have no such data. The DRC deck runs on
sign-off's sampled windows, so the trunk's bar vias are checked where a window
falls on them and by the router's check of the final database everywhere.
The islands' reach rests on release 1.3's slack, and a change in metal will
write it again from revision B's sign-off.
