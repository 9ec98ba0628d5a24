Revision 0x02 in metal
======================

Revision 0x02 adds ``LOCK`` to ``TILE_ENABLE`` bit 31 and reads ``ID`` as
0x43495502 (specification, section Metal-only revision). It is the level
``ciu_top_900_eco``, built by ``make metal`` from the 900 MHz grade's top of
release 1.3 after ``sha256sum -c eco/base_900.sha256`` has passed. The change
record ``flow/ciu_top/metal_eco_900.json`` names each spare, its pins' nets
and the pins that move. Figures are from the sign-off run with ``--record``
on the sources of commit e314ff3 (SIGNOFF PASS, 30 checks passed, 25.8 minutes
at 12 jobs) and from the project's own timing sessions on sign-off's DEF and
parasitics of both levels, unless a line says otherwise.

Stage
-----

The revision's RTL is synthesized at the grade's period (17,098 cells against
the base's 17,082) and compared with the base's synthesized netlist. The
comparison found nine points: the D inputs of ``write_pending``,
``ahb_hreadyout``, ``ahb_hresp`` and ``error_tail``, ``ahb_hrdata[0]`` and
``[1]``, and three bits of the return unit's ``remaining`` count, which the two
syntheses built apart from the same RTL. ``ahb_hrdata[31]`` lies behind the new
register, which the comparison cannot pair. The record lists all of them and
the stage stops on any other.

The ECO stage reads the base's final DEF in a scratch session, joins the 16
spares, moves 8 base pins, writes the changed netlist, makes the 47,375
unchanged nets special with their own shapes, removes the wires of the 36
changed nets and routes them. Detailed routing took 2.7 s and the whole
session 4.8 s (1.4 GB) at six threads. The changed nets' wiring is then
spliced into the base DEF, every other line of which is kept as it is, and
the final stage reads the result for the checks, the netlist, the parasitics
and the GDS.

::

    metal ECO: 9 changed points as recorded
    metal ECO: 16 spares used, 8 pins moved, 36 nets changed
    metal ECO: 47375 nets held as special wires
    metal ECO: 36 changed nets spliced, 16 of them new, 47450 nets

The detailed route of the changed nets left no violation and drew 460 um of
wire (M2 74 um, M3 188 um, M4 168 um, M5 30 um).

The picture shows the register block (x = 0 to 60 um, y = 0 to 45 um) with
the two islands in red, the register block's cells in green and the 36 changed
nets in black. The long legs run to the ``HWDATA[31]`` pin at x = 3.9 um and to
the ``ahb_hrdata[31]`` port buffer at x = 36.3 um on the south edge, and to the
west island's two gates.

.. image:: ciu_top_900_eco_registers.png
   :width: 600
   :alt: register block of the revision with its spare islands and the changed nets

What failed on the way
----------------------

- The first RTL of the change refused writes on ``LOCK`` alone. The lock test,
  written from the change's description, showed the write right behind the one
  that sets the lock getting OKAY and clearing it (design review R41). The
  refusal now uses ``LOCK`` or ``write_pending`` and ``HWDATA[31]``, one OAI21
  more.
- The released bench's two writes of 0xFFFFFFFF and 0xFFFFF5A5 locked the
  register in the revision, and its AHB test failed with 40 errors (R42). Those
  writes now carry bit 31 = 0 and keep their checks.
- Comparing the revision's RTL with the base's synthesized netlist gave 16
  points, among them ``ahb_hrdata[10]`` to ``[23]``, at values of the read source
  that the register never holds. The comparison is now between the two
  synthesized netlists, as the record says.
- The first routing let every changed net use M5, and three did. The second
  kept M5 to ``HWDATA[31]`` but drew 15 M1 wires. Routing now starts at M2, and
  only ``HWDATA[31]`` reaches M5, 30 um of it from its pin.
- The first sign-off failed two checks. ``equiv`` found the three
  ``remaining`` bits' next states differing from the revision's synthesized
  netlist, which the layout does not implement: the layout keeps the base's
  logic. ``files.synth`` is now the base's synthesized netlist with the same
  change (``make`` builds it from the record), and ``rtl`` proves the layout
  against the revision's RTL. ``frozen`` counted 34 new VIA12 vias as changes
  on M1 (R44), so M1 left the frozen list. The mask comparison shows the drawn
  M1 mask unchanged, since every landing lies on a cell pin.
- The floorplan check on the final database read no routing layer limit,
  since a database read from DEF holds none; the load step sets the grade's.
- A picture target started from the top level built the revision against the
  800 MHz levels, and its changed points failed. The revision's file rules now
  exist only with the grade's variables, and its targets pass them.
- The stage's guard on base wiring was seen to stop with the allowed layers
  narrowed to M2 and M3: ``_00001_ has base wiring on M4, which the change may
  not touch``. All 20 changed base nets lie on M1 to M5 (M1 only as VIA12
  landings, M5 only on ``port_net8330``).

Before and after
----------------

========================================  ======================  ======================
Figure                                    Release 1.3 top         Revision 0x02
========================================  ======================  ======================
setup slack at SS, both modes             +22.9 ps                +22.9 ps
hold slack at FF, both modes              +5.1 ps                 +5.1 ps
``hclk`` worst setup at SS                +767.2 ps               +661.9 ps
                                          (``counter_index[2]``)  (``write_pending``)
``hclk`` worst hold at FF                 +9.2 ps (``waiting``)   +5.6 ps (``LOCK``'s D)
``LOCK`` D, setup SS and hold FF                                  +1,190.0 ps, +5.6 ps
``LOCK`` scan input, hold FF shift                                +21.7 ps
``write_pending`` D, setup SS, hold FF    +796.2 ps, +11.7 ps     +661.9 ps, +45.2 ps
``ahb_hrdata[31]``, setup SS, hold FF     +1,132.4 ps, +53.3 ps   +965.1 ps, +69.1 ps
cells added, removed, resized, moved      (goals 0 each)          0, 0, 0, 0
nets rerouted                             (goal 100)              36
spares used, register block               0 of 32                 16 of 32 (east 14,
                                                                  west 2)
spares left, all islands                  340 less 68 ties, 272   256
masks changed                                                     V1, M2, V2, M3, V3, M4,
                                                                  V4, M5
power at TT, workload                     93.12 mW                93.12 mW
static drop                               1.99%                   1.99%
mutants caught, all and control           93.3% and 90%           96.7% and 90%
coverage, lines and branches              pass                    pass
scan chain 11                             100 flops               101 flops, inverting
========================================  ======================  ======================

The sign-off figures are sign-off's; the ``hclk``, ``LOCK`` and port lines come
from the project's timing sessions on sign-off's DEF and parasitics of each
level, since sign-off reports the worst path of the design only, which lies
outside the register block in both levels. The mutant figure
rises because the register block's new logic adds mutants that the lock test
catches. The same survivors as in release 1.3 remain.

Leaf of the ``TILE_ENABLE`` gate
--------------------------------

The lock's clock pin joins ``clknet_0__07702_``. Its other twelve sinks arrive
0.4 to 0.7 ps later at FF and lose 0.2 to 0.7 ps of hold on their D inputs,
whose worst is ``TILE_ENABLE`` bit 3 at +9.4 ps. Bit 2's scan input now comes
from the lock and gains 6.4 ps.

=================  ===================  ===================  ===================
Sink               Clock at FF          Hold at D, FF        Hold at SI, FF
=================  ===================  ===================  ===================
bit 0              56.1 -> 56.5 ps      13.3 -> 13.0 ps      21.2 -> 21.3 ps
bit 1              56.0 -> 56.4 ps      11.4 -> 11.2 ps      16.0 -> 16.0 ps
bit 2              56.1 -> 56.5 ps      12.4 -> 12.2 ps      20.0 -> 26.4 ps
bit 3              55.9 -> 56.3 ps      9.6 -> 9.4 ps        22.9 -> 22.8 ps
bit 4              56.0 -> 56.4 ps      10.3 -> 10.0 ps      23.4 -> 23.4 ps
bit 5              56.3 -> 56.9 ps      10.4 -> 9.9 ps       21.9 -> 21.1 ps
bit 6              56.3 -> 57.0 ps      12.2 -> 11.6 ps      21.2 -> 21.3 ps
bit 7              56.4 -> 57.1 ps      13.2 -> 12.7 ps      21.0 -> 21.4 ps
bit 8              56.4 -> 57.1 ps      13.5 -> 12.8 ps      22.4 -> 21.9 ps
bit 9              56.2 -> 56.8 ps      10.9 -> 10.5 ps      21.8 -> 21.8 ps
bit 10             56.1 -> 56.5 ps      11.0 -> 10.7 ps      25.1 -> 24.5 ps
bit 11             56.0 -> 56.4 ps      11.9 -> 11.6 ps      21.8 -> 21.7 ps
``LOCK``           57.5 ps              5.6 ps               21.7 ps
=================  ===================  ===================  ===================

Masks
-----

The mask comparison (``make metal-masks``) finds every cell below the top,
the tiles included, equal to the base's, every instance in its place, and the
top's own shapes changed on eight layers. On M1 the new VIA12 landings add
0.038 um^2 of top-level shapes, all inside cell pins, so the M1 mask is the
same. These eight are the masks that the fab makes again.

========  =====  ===========  ===========  ===========
Layer     GDS    Base shapes  New shapes   XOR (um^2)
========  =====  ===========  ===========  ===========
M1        19/0   125,980      125,994      mask same
V1        21/0   3,718,870    3,718,884    0.0311
M2        20/0   467,023      467,128      1.1827
V2        25/0   243,547      243,606      0.0418
M3        30/0   452,520      452,678      3.2312
V3        35/0   125,619      125,664      0.0264
M4        40/0   229,338      229,409      4.1436
V4        45/0   91,807       91,808       0.0029
M5        50/0   137,916      137,918      1.3463
========  =====  ===========  ===========  ===========

V5 to V9 and M6 to M9, their labels and pins, are equal.

Checks
------

Every own check of the grade's top ran on the revision (``make
own-checks-metal``): flat timing in both modes at SS, TT and FF, insertion and
skew over every register, the SLVT share, scan shift through all 12 chains
(chain 11 with 101 flops), the four-state reset with ``ID`` 0x43495502 and
``LOCK`` read as 0, the white-box gating monitors on four bench runs with the
lock test's 41 locked writes judged, the counter and reset-overlap checks, the
slice check of the tile, the floorplan check (6,762 of 6,762 scan flops in the
chains, 33 spare flops outside them), the spare check against the change
record, the mask comparison and the abstract against release 1.1's. Their
figures are in the clean run's record. The 23 mutants of the change
(``make metal-mutants``) are all caught through the ports by the lock and AHB
tests.

Not checked: the tester's description of chain 11 is not written here, and no
scan capture or ATPG was run, as for every level. The spare check's reach
figure stays that of the islands, not of the spares left.
