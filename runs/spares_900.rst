Spare cells and hold by need
============================

Release 1.3 lays out both levels of the 900 MHz grade again with islands of
spare cells and with hold repaired by need (specification, sections Spare
cells and Hold repair). Outlines, tile places, rows, clock entry and the top's
pins are release 1.2's. The 800 MHz grade is unchanged.

Hold lack
---------

Before the first layout, each register data pin of the release 1.2 layouts was
timed with the parasitics of every repair step and with sign-off's at FF
(``make hold-lack``; the same commands were first run from a scratch copy of
``scripts/hold_lack.tcl``, then again from the committed script with the same
figures). Lack is how much a step's slack exceeds sign-off's, on the pins
within 40 ps of a hold miss.

::

  ciu_tile_900 (release 1.2)
  hold lack: 28568 pins, worst sign-off hold 9.3 ps
  hold lack: placement 15624 pins, median 0.3 ps, 99% 5.0 ps, 99.9% 8.9 ps, largest 29.4 ps
  hold lack: groute    15624 pins, median 0.3 ps, 99% 4.4 ps, 99.9% 6.7 ps, largest 24.2 ps
  hold lack: extract   15624 pins, median 0.6 ps, 99% 3.4 ps, 99.9% 3.9 ps, largest 5.1 ps
  ciu_top_900 (release 1.2)
  hold lack: 25447 pins, worst sign-off hold 10.8 ps
  hold lack: placement 8294 pins, median 0.2 ps, 99% 6.2 ps, 99.9% 12.8 ps, largest 16.1 ps
  hold lack: groute    8294 pins, median 0.4 ps, 99% 10.6 ps, 99.9% 14.3 ps, largest 23.4 ps
  hold lack: extract   8294 pins, median 0.5 ps, 99% 3.6 ps, 99.9% 4.4 ps, largest 4.7 ps

The estimates miss by up to 29 ps on a few pins, so the last repair had to be
on extracted wires. The tile had none after detailed route, so it gained a
hold stage (``flow/ciu_tile/hold.tcl``) with a 6 ps margin; the top's clock
ECO repairs with 5 ps; global routing repairs only the misses that its
estimate sees.

Hold-only trial
---------------

A first tile run with the new margins and no spares (H1) left global routing
with a margin of 0, at which the router's repair still padded 1,355 pins that
met hold narrowly (506 buffers). A margin of -0.1 ps (H2) left that padding
out; the hold stage then added 1,452 buffers against 1,181, for 235 fewer in
all and 17 um^2 less area, with the same +6.1 ps at FF on extracted wires.
Sign-off's slack check on H1 gave +48.3 ps setup and +5.3 ps hold.

Spares
------

The first layout with spares (S1) placed 16 islands of 21 cells in each
level. It failed in three ways that the flow and checks did not expect:

- Each tie cell and its net had one name, which the gate-level simulation's
  netlist reader refused (``Cannot add cell ... because a signal with the same
  name was already created``). Tie nets are now ``spare_<island>_tie_<k>_net``.
- The floorplan checks counted every scan flop into the chains and failed on
  "chains hold 6761 of 6793 scan flops". Spare flops are now counted apart.
- The flow's constraint check failed on the spare flops' tied clock pins
  (unclocked register pins). It now accepts those pins, and only those.

The review (design review, R31 to R40) then found the reach too long for a
change with its gates counted, the spare flop's clock source wrong, and one
BUFx4 an island too few. The islands became 20 cells with two BUFx4, the
tile's reach 33 um and the top's spine islands alternate between its halves.

Top runs
--------

Every top run used the release 1.2 settings but for the hold margins and the
spares. Global routing's repair decided each run.

===============================  ==============  ==============  ==============
Run                              Global route    Clock ECO       Cause
                                 (setup, SS)     (setup, SS)
===============================  ==============  ==============  ==============
A  no spares                     -2.5 ps         not run         reference
B  spares at y = 100, 1.2        -64.9 ps        not run         scan hops
   margins
S1 spares at y = 100             -65.2 ps        -22.0 ps        scan hops
S2 spares alternating, 60 um     -136.9 ps       stopped         ``scan_en``
S3 S2, ``scan_en`` setup left    -3.5 ps         +18.8 ps        spare check:
   out of repair                                                 56.8 um
S4 islands at the channels and   -2.1 ps         +23.4 ps        closed
   taps, six threads
===============================  ==============  ==============  ==============

A and B differ only by the spares, and B and S1 only by the hold margins, so
the margins did not cause S1's miss. In S1 the repair before global routing
strung eight buffers on the hop from ``u_tile3/scan_out[0]`` to
``u_tile4/scan_in[0]`` (229 ps) where A strung four (145 ps), and the setup
repair, which works from the worst end, stopped there:

::

  S1  u_tile3/scan_out[0] 1211.24 -> u_tile4/scan_in[0] 1440.14, slack -65.17 (8 buffers)
  A   u_tile3/scan_out[0] 1217.63 -> u_tile4/scan_in[0] 1362.83, slack +10.13 (4 buffers)

In S2 the worst end was ``scan_en`` into ``u_tile11`` (-664 ps after the
buffering, a tree of 30 buffers over 800 um), which sign-off never times at
the functional period. The flow now leaves ``scan_en``'s setup out of repair at
the grade's top (specification, Scan enable in repair); S3 closed setup, and
the spare check found two ``g_status`` flops that placement put 26 um up the
channel between tiles 6 and 7, 56.8 um from the nearest island. S4 puts the
spine's islands at the five channels and the six clock taps, alternately south
and north, and closed with the farthest register 50.6 um from an island.

Hold buffers
------------

=============  ============  =====================  =====================
Level          Stage         Release 1.2            Release 1.3
=============  ============  =====================  =====================
tile           clock tree    1,692                  2,478
tile           global route  5,910 (margin 16 ps)   0 (margin -0.1 ps)
tile           hold stage    none                   782 (margin 6 ps)
tile           all           7,602                  3,260
top            clock tree    3,459                  3,442
top            global route  2,842 (margin 10 ps)   469 (margin -0.1 ps)
top            clock ECO     2,315 (margin 8 ps)    2,735 (margin 5 ps)
top            all           8,616                  6,646
=============  ============  =====================  =====================

The top's clock ECO adds more than release 1.2's 2,315, since global routing
no longer pads ahead of it, but 1,970 fewer in all. Over the twelve tiles and
the top, release 1.3 has 54,074 fewer hold buffers.

Sign-off and own checks
-----------------------

Whole sign-off runs of S4, each recording its figures (``--record``), gave
SIGNOFF PASS on both levels; every own check of the grade then passed
(``make own-checks-900``)::

  SIGNOFF PASS ciu_tile_900: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ciu_top_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  setup/func/SS 0.022861 ns (at least 0), u_tile3/scan_out[0] to u_tile4/scan_in[0]
  hold/func/FF 0.0051 ns (at least 0), rec_data[447] to u_rec_in.u_fifo.g_entry[0].word[447]$_DFF_P_/D
  power_mw 93.123 (at most 98)
  flat: ss func clk insertion 512.8 ps (limit 595), skew 48.8 ps over 121000 registers (limit 100)
  spares: largest register-to-island distance 29.9 um at u_poly_build.live_value[4][1]$_DFF_P_ (limit 33.0), 9528 registers
  spares: largest register-to-island distance 50.6 um at g_status[7].u_west.q[2]$_SDFF_PP0_ (limit 55.0), 6765 registers
  scan: 4 chains hold 6761 of 6761 scan flops, 34 spare flops outside them
  abstract: outline and 1017 pins equal to build/ciu_top_eco/views/ciu_top.lef

The worst setup path at the top is again a scan hop between tiles, which
sign-off times at the functional period through the tile's model.

===============================  ==================  ==================
Figure (sign-off unless noted)   Release 1.2         Release 1.3
===============================  ==================  ==================
tile setup at SS, hold at FF     +47.5 ps, +10.2 ps  +47.6 ps, +5.1 ps
tile placed cells                40,237              36,448
tile cell area                   6,599.3 um^2        6,303.4 um^2
tile utilization                 60.8%               58.1%
tile hold buffers (flow)         7,602               3,260
tile spares and tie cells        none                320 in 16 islands
tile power at TT                 6.41 mW             6.25 mW
tile SLVT share (own check)      6.2%                4.8%
top setup at SS, hold at FF      +29.4 ps, +10.2 ps  +22.9 ps, +5.1 ps
top synthesized cells            17,089              17,082
top placed cells                 49,748              45,809
top cell area                    6,682.8 um^2        6,457.4 um^2
top hold buffers (flow)          8,616               6,646
top spares and tie cells         none                340 in 17 islands
top power at TT                  95.9 mW             93.1 mW
workload energy, a test          297 pJ              288 pJ
static drop, tile and top        0.24%, 2.02%        0.24%, 1.99%
top SLVT share (own check)       10.8%               11.8%
flat register setup and hold     +32.3 ps, +11.5 ps  +39.9 ps, +6.0 ps
flat insertion and skew at SS    523.7 ps, 50.0 ps   512.8 ps, 48.8 ps
===============================  ==================  ==================

Power fell by 2.7 mW. The twelve tiles take 75.0 mW against 77.0 mW
(12 x 6.25 and 12 x 6.41), and the top's own cells 18.1 mW against 18.9 mW:
both lost hold buffers, which toggle with their data. The spares do not
switch, since every input is tied, and add leakage only; the top's whole
leakage is 0.19 mW. The workload energy, 1,153.2 nJ over 4,000 tests, gives
288 pJ a test (release 1.1 at 800 MHz: 285 pJ).

On the new layouts the hold-lack measurement gave, for the tile, a largest
extraction lack of 4.4 ps (2.6 ps on pins within 15 ps of a miss). At the top
it gave up to 15.8 ps, all but 56 of the 1,452 pins over 5 ps in the input
FIFO, whose port budgets count from a reference register that the measuring
session picks for itself: it reads -0.3 ps at ``rec_data[447]`` where sign-off
reads +5.1 ps. Away from the FIFO, on pins within 15 ps of a miss, the lack
is at most 1.8 ps. The cause of the session's different reference was not
examined further, and the margins stay those of the release 1.2 measurement.

Checks seen failing
-------------------

The spare check's test builds a small layout that passes and 21 bad copies of
it, each of which must fail with its own message (``make check-spares-tests``,
in CI)::

  spare tests: pass  input left unconnected: spares: FAIL island w0 (register block): input spare_w0_2/A is unconnected
  spare tests: pass  spare output connected: spares: FAIL island e2 (result queue): output spare_e2_4/Y is on net u_split.next[0]
  spare tests: pass  island moved by 10 um: spares: FAIL island s1 (spine): centre (70.00, 30.00) is off its place (60, 30) by +10.00, +0.00 um, tolerance 3.0
  spare tests: pass  register farther than the limit: spares: FAIL register u_split.state[1]$_DFF_P_ at (105.54, 2.29) is 63.2 um from the nearest complete island, limit 40.0
  spare tests: 22 of 22 as expected

On release 1.2's tile, which has no spares, the check fails with "spare check
failed: 17 faults" (every island missing, no register distance measured). The
hash check failed as it should on a copy of ``eco/base_900.sha256`` with one
hash changed (``build/ciu_tile_900/final/ciu_tile.def: FAILED``, exit 1).

Unchecked
---------

No metal-only change was made on the spares, so the procedure and a
``[frozen]`` sign-off with ``base_layers`` are not exercised. The reach table
rests on single NLDM lookups with an x1 driver, not on a timed change.
