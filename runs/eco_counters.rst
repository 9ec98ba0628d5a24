Release 1.1 counter ECO
=======================

The ECO widens the six event counters to 48 bits and adds ``COUNTER_HIGH``
on the routed top of release 1.0, with the tiles, the pins and every unchanged
cell left in place (specification, section Release 1.1 counter ECO). The
stage is ``flow/ciu_top/counter_eco.tcl`` with ``flow/eco_patch.tcl``, run by
``make eco-final`` from the 1.0 database ``build/ciu_top/6_clock_eco.odb``,
whose final DEF must hash to the value in ``eco/released_top.sha256``.

What the stage did
------------------

The patched RTL was synthesized with the 1.0 script (16,890 cells). The
equivalence comparison of the 1.0 synthesized netlist against the patched RTL,
with the RTL's X free, named three register inputs whose logic changed
(``ahb_hreadyout``, ``ahb_hresp`` and the error tail), in 36 s. With the 129
new registers and the 32 ``ahb_hrdata`` outputs that read them, that made 293
endpoints, whose cones in the new netlist hold 802 gates. A first comparison
against the new netlist instead of the RTL also named ``u_return.remaining``,
whose 1,333-gate cone differs only where the RTL indexes past the twelfth
count FIFO and gives X; comparing against the RTL leaves it as released.

The stage locked every 1.0 cell, built the patch, removed the 83 gates that
then drove nothing (the old read data multiplexer, its repair buffers and the
three changed registers' next-state logic), and gave one port
(``ahb_hsize[1]``, which reached only an inverter) a buffer for its new loads.
New cells went to the mean of their connections and were legalised around the
locked cells; 463 of them moved more than 12 rows, at most 15.1 um, because
the west block is full near the register block. New loads moved to the
nearest net of their source's buffer tree (62 of them), new registers to the
nearest leaf of their clock gate's tree, and each joined the scan chain behind
the nearest released flop of the same clock gate. Repair added 3 slew buffers
and 54 hold buffers, and the router took the changed nets incrementally.

==========================  ==============  ==============================
Figure                      Release 1.0     Release 1.1 (ECO)
==========================  ==============  ==============================
setup slack, SS             +62.6 ps        +65.9 ps
hold slack, FF              +1.7 ps         +4.0 ps
static drop, top's share    1.73%           1.74%
power at TT, with tiles     81.8 mW         81.9 mW
mutants, all and control    97% and 90%     93% and 90%
top's own cell area         6,214.9 um^2    6,328.1 um^2 (layout flow)
cells added                                 989 (goal at most 1,100)
cells removed                               83 (at most 150)
cells resized, moved                        0 and 0 (moved: at most 0)
nets rerouted                               1,495 (at most 1,600)
top's own chains 8 to 11    2,183 x 3, 83   2,295, 2,183, 2,183, 100
==========================  ==============  ==============================

Sign-off's lines for the ECO'd top (``signoff run signoff/ciu_top_eco.toml
-j 12``, the full run before the clean one):

::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 83 changes
            note: clock_tree: frozen.except allows 129 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    figures: cells_added=989 cells_removed=83 cells_resized=0 cells_moved=0 nets_rerouted=1495

In the clean run of release 1.1 (run record "Clean sign-off and release
1.1"), on six threads, the ECO took 72 s from the synthesis of the patched RTL
to the merged GDS: 4 s of synthesis, 35 s of the changed-points comparison,
8 s to write the patch, 8 s for the stage itself, 4 s for the final views and
13 s for the GDS. A full rebuild of the top from its synthesis to its GDS took
156 s in the same run, and the ECO leaves every cell that such a rebuild would
place where release 1.0 signed it off.

What failed on the way
----------------------

- The first layout, with the counter as one 48-bit adder, met setup by
  12.4 ps in the flow. After the RTL fix for review row R16 synthesis built
  the adder as a longer chain, and the second layout missed by 32.7 ps
  (``u_return.u_roots.step_q`` to ``count[47]``, 40 gates). The carry select
  of the specification brought the flow's figure to +48.8 ps and sign-off's
  to +65.9 ps.
- Sign-off failed hold by 5.2 ps at FF on the scan hop from the new
  ``u_regs.snapshot[32]`` (on the snapshot gate's tree, clock at 335 ps) to
  ``u_regs.u_enable_sync.stage1[4]`` (on the free-running tree, 384 ps). The
  stitch took the nearest chain flop of any tree of the clock. It now prefers
  a flop of the same gate's tree, so a new flop splits a hop whose skew was
  already held, and the hold repair takes a margin of 10 ps, as at global
  route in the 1.0 flow (an earlier margin of 0.01 was read in picoseconds).
- Sign-off's electrical check found new gates on 13 input ports with no
  buffer between. The nearest-net step counted the port net itself; it now
  skips it, and a port without a buffer gets one.
- Sign-off's power and drop checks stopped: the new registers had been
  created with plain brackets in their names, where the database keeps those
  read from a netlist escaped, so the extracted parasitics named instances the
  layout did not have. The stage now escapes them as the reader does.
- With every 1.0 cell locked before the fill was removed, legalisation found
  no free site (6,831 short); the fill now goes first. Two released cells had
  moved by up to 0.16 um in an earlier run in which only the legalisation was
  locked; locking for the whole stage keeps every one in place.

Own checks on the ECO'd top
---------------------------

``make own-checks-eco`` ran every own check on the ECO'd top and the patched
sources and passed: SLVT share 13.1% (final netlist), scan shift through all
12 chains, the four-state reset, the white-box check (gating over 1,710 gates;
counters: "70 reads of a counter and COUNTER_HIGH, 36 more of COUNTER_HIGH,
every bit of the 48 seen at 0 and 1 in all six counters, each counter across
2^32 and 2^48"), the reset-overlap probe (4,452 cases, no wrong read), the
floorplan check, and flat timing at SS, TT and FF in both modes:

::

    flat: ss func setup wns 41.8 tns 0.0 ps
    flat: ss func clk insertion 516.4 ps (limit 595), skew 58.0 ps over 121000 registers (limit 100)
    flat: ff func hold wns 6.5 tns 0.0 ps
    flat: ff func clk insertion 363.3 ps (limit 595), skew 57.0 ps over 121000 registers (limit 100)

The mutants check draws two survivors in the changed code: 12 (SPLITS bit 29
read as 0, as in 1.0) and 16 (bit 33 of ROOTS stuck at 1 in the high word's
increment). No bench run reaches 2^29 events of SPLITS or 2^32 of ROOTS. Each
was applied by hand to a copy of the patched RTL, and the white-box counter
test failed on both:

::

    counters: SPLITS across 2^29 read 0000_0000000a with COUNTER_HIGH 00000000 (...), expected 0000_2000000a
    counters: ROOTS across 2^32 read 0003_00000002 with COUNTER_HIGH 00000003 (...), expected 0001_00000002

Survivors 99 and 104 are the tile's clock gate enables that release 1.0
listed.

Checks of the ECO seen failing
------------------------------

Each check that the ECO added was run once on a bad input and failed:

- the comparison of abstracts, on a copy of the ECO'd abstract with the pin
  ``ahb_haddr[0]`` moved by 36 nm: ``abstract: FAIL pin ahb_haddr[0]
  differs``, exit 1;
- the fingerprint of the released top, on a copy of ``eco/released_top.sha256``
  with one digit changed: ``build/ciu_top/final/ciu_top.def: FAILED``, exit 1;
- the reading of the changed-points comparison, on copies of its report with
  another reason and with two points undecided: the equivalence checker's
  NOT-EQUIVALENT verdict with its budget exhausted, and ``2 points undecided``,
  exit 1 each;
- the reset-overlap probe and the new white-box cases, on broken copies of
  ``ciu_regs.sv`` (design review, R15 and R16).
