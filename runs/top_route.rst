Top clock tree and routing
==========================

``make top-final`` takes the placed top through its clock stage, global and detailed routing, the
clock ECO and the final views, and merges the tile's GDS into each tile's place. The die is now
844.1 x 209.5 um, with the routed tile of 130.14 x 87.48 um and a west block of 40 um. All runs here
used six threads, and the whole chain from placement to GDS takes under ten minutes.

Clock tree
----------

The compute clock enters at the southwest corner. Eleven SLVT buffers carry it north through the
west block, east along the spine's centre line to the array's midpoint, and through a repeater to the
centre of each half. Each half's centre drives the taps of its three columns and, beside each tap, a
root for the column's registers and one for its clock gates; a buffer beside the west centre feeds the
two roots of the west block. Each tap drives the ``clk`` pins of its two tiles and nothing else. The
trunk and the H-tree are routed on M6 and M7 under a rule of three times the least width and double
spacing. Correction, from the revision B work: the router does not draw that rule, since 96 nm is not
in the width table of M6 and M7, and every M6 and M7 wire of the trunk is 32 nm wide in this layout
and in every later one up to revision 0x02 (run record "Revision B of the grade's top"). The tree builder then works on the 12 root
nets and the 546 nets behind clock gates only.

Each root is delayed by buffers until the mean arrival of its registers matches the tiles' clk pin
plus the middle of the tile's insertion (the shortest and longest clock tree paths of its slow view),
and the root's own size trims the rest. The clock stage does this on estimated wires, and the clock
ECO does it again on the extracted routed wires, together with the choice of each tap's buffer.

===================================  ==========================  ==========================
Tile ``clk`` pins (derated)          SS, late                    FF, early
===================================  ==========================  ==========================
columns 0 to 5, after the clock ECO  349.6 to 351.9 ps           213.7 to 225.0 ps
===================================  ==========================  ==========================

=======================================  ======  ======  ======  ======  ======  ======
Tap (SS, ps)                             0       1       2       3       4       5
=======================================  ======  ======  ======  ======  ======  ======
clock stage, estimated, derated          312.3   313.4   311.3   313.2   311.6   310.6
routed before the ECO, flat, no derate   334.2   319.2   337.2   327.9   312.1   327.0
after the clock ECO, derated             350.0   351.1   349.6   350.1   352.3   350.2
=======================================  ======  ======  ======  ======  ======  ======

Once routed, the taps that the clock stage had balanced on estimated wires spread by 25 ps, the
centre taps of each half earliest. The flat timing script over both levels' final views gives:

=========================================  =========  =========  ======
Quantity                                   SS         FF         Limit
=========================================  =========  =========  ======
insertion, every register                  516.4 ps   357.1 ps   595 ps
skew over every register                   58.0 ps    50.9 ps    100 ps
top to tile registers, worst port          42.9 ps    30.7 ps    30 ps
=========================================  =========  =========  ======

The last row still fails. The script takes the late arrival on one side against the early arrival on
the other, and without derates those differ by about 21 ps at the registers of either level (10 ps at
a tile's ``clk`` pin), so a port meets 30 ps only if both sides' means agree to about 5 ps. The worst
ports are beat bits of the west and midpoint beat registers, whose 417 flops sit behind one clock gate
each and spread by up to 15 ps. Flat hold from the record inputs is -5.9 ps at FF, which the script
does not judge; sign-off, which times the ports from the top's own mean arrival, passes them.

Spine entrance
--------------

The first routed tops failed global routing with up to 12,000 tracks of overflow, all within 25 um of
the spine's entrance between tiles 0 and 6, through which every wire between the west block and the
tiles passes. Widening the west block from 30 to 40 um did not help. The cause was the placement
regions: the legalizer and the tree builder treated them as fences and moved every cell that was not
a member, such as port, repair and hold buffers and the split counter's logic, tens of microns out of
them onto the entrance. After the regions end with global placement, the nets across the entrance fell
from about 2,900 to 660.

Before the fix, the global router found 1% of the die asking for more than detailed routing could
fill, up to 986% near (41.0, 120.8) um, with 2,922 nets crossing x = 41 um. After it, 40 gcell edges
exceeded their adjusted capacity, all with free tracks left, and 663 nets crossed there.

Other fixes on the way: the west block's unnamed logic joins its region when all of a gate's inputs or
all of its loads are the region's (12,138 cells instead of 5,359), the west beat register spreads along
the spine's west end, each port gets a buffer beside its pin, and chains 8 to 10 follow one path
through the entrance. Only hold repair may use the kit's hold buffers: the clock stage then adds 2,875
of them where it added 7,300 plain buffers, almost all on the record inputs, whose hold is measured
from the registers' mean arrival with 5% derates on a 500 ps tree. The repair on the global routes adds
3,275 more for its 10 ps margin.

Sign-off
--------

``signoff run signoff/ciu_top.toml --only timing,layout,logic`` passes all 19 checks on the final
views, rebuilt from synthesis with the tile's present views: setup +62.6 ps (func, SS), hold +1.7 ps
(FF, both modes), clock latency 502 ps and skew 61 ps over the top's own registers, port skew 38 ps,
static drop 1.73% against the top's 2% with the bump array's 396 feed points, no router violation,
692 mm of wire, 81.8 mW with the tiles.

===================================  ===========  ===========  =========  ==========  =====
Run                                  Setup (SS)   Hold         Overflow   Area        DRC
===================================  ===========  ===========  =========  ==========  =====
first routed top, regions kept       +68.2 ps     +7.6 ps      0          6,323 um2   0
regions ended after placement        +73.5 ps     +7.3 ps      0          6,268 um2   0
with the clock ECO, final            +83.2 ps     +1.7 ps      0          6,262 um2   0
rebuilt from synthesis, final        +62.6 ps     +1.7 ps      0          6,215 um2   0
===================================  ===========  ===========  =========  ==========  =====

Setup and hold are sign-off's on the final rows and the flow's on the others; DRC is the router's.
The repair on the global routes adds about 1,300 um2, mostly buffers that sharpen the edges into the
tiles' pins.

Not checked
-----------

``signoff run --only decks`` passes on the merged GDS: DRC on 357 of the die's 1,785 windows of
10 um (24 minutes; 187,164 markers lie in the 13 rules that stock blocks also break), and LVS, which
traces the top's metal to every cell pin and takes each tile as its pins. Windows that the draw left
out are unchecked, the trunk's wide wires among them where no window fell. The tiles are timed by
their Liberty views at the top; only flat timing reads their routed netlist and parasitics. The clock
ECO balances at SS only, so the tile ``clk`` pins spread by 13 ps at FF.
