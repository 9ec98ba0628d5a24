Views of the top and standalone constraints
===========================================

The integrator places ``ciu_top`` 64 times and times it from its views, but
the hand-off had no abstract or timing model of the top, and its constraints
could not be read without the sign-off command, whose procedure places the
port budgets at the mean clock arrival. Commits c00389d to 5cda5d5 add both.
All figures below come from ``make -j2 top-views tile-sdc top-sdc`` on
5cda5d5, run in
a scratch folder whose ``final`` folders link to the routed databases of both
levels, the same ones that the run record "Sign-off of both levels" signed
off (``-o`` kept make from rebuilding them). The 27 sessions took 1.5 minutes.

Standalone constraints
----------------------

``flow/standalone_sdc.tcl`` reads the routed layout of a level with its
parasitics, reads the source constraints of a mode with the tree built, and
records the worst slack through every port. It then writes the source file
again with each ``at_mean_arrival`` budget as a number: the late arrival of
the reference register (the register nearest the mean, as the source picks
it) is added to every late-side budget and its early arrival to every
early-side one. ``flow/check_sdc.tcl`` reads the written file into a fresh
session of the same layout and compares every port's slack.

The first version left the top's outputs up to 26 ps off. The timer
credits the output checks with the pessimism of the clock path that the
reference register shares with the launching register (``root_data[0]`` at
SS: 25.98 ps, the trunk up to ``clock_trunk_4``), and a plain number has no
clock path to share. Each output delay now takes that credit back. Taking it
from the worst path alone left ``ahb_hrdata[3]`` 2.6 ps off at SS, because
registers on other branches launch it too, so the credit is now taken over
every launching register. Inputs get no such credit.

=====  =====  ======  =====  =============================
Level  Mode   Corner  Ports  Largest slack difference (ps)
=====  =====  ======  =====  =============================
top    func   SS      1,013  0.001
top    func   TT      1,013  0.000
top    func   FF      1,013  0.000
top    shift  SS      1,013  0.001
top    shift  TT      1,013  0.001
top    shift  FF      1,013  0.001
tile   func   SS      509    0.000
tile   func   TT      509    0.000
tile   func   FF      509    0.000
tile   shift  SS      509    0.001
tile   shift  TT      509    0.001
tile   shift  FF      509    0.001
=====  =====  ======  =====  =============================

The check failed, as it should, on the top's SS file with one input budget
5 ps smaller (``port slack differs by 5.000 ps at rec_data[105] max``) and on
the source file itself, which loads the sign-off command's procedures and,
without a tree, counts its budgets from the clock edge (521.045 ps off). A
plain OpenSTA 3.1 session, with no sign-off procedure loaded, read the top's
functional SS file and gave ``rec_data[5]`` 363.2 and 76.8 ps and
``root_data[0]`` 507.2 and 82.5 ps of setup and hold slack, as the router's
timer does.

The reference registers and arrivals are in the integration notes, section
Port budgets. Sign-off picked other registers in its own sessions (at SS
``u_dispatch.u_order.g_entry[79].word[2]`` for ``clk`` and
``u_regs.read_data[9]`` for ``hclk``, mean arrival 502.1 and 83.6 ps, against
486.6 and 83.7 ps here).

Abstract
--------

The router's abstract with every occupied layer blocked also blocks M8 and M9
over the whole block, which would keep the chip's grid off the supply pins.
``flow/ciu_top/abstract.tcl`` keeps M1 to M7 blocked, replaces the M8
obstruction by the grid's 17 straps and drops the M9 obstruction, where the
34 VDD and 34 VSS straps stand as pins. ``scripts/check_abstract.py`` holds the
LEF to the routed DEF and to the floorplan:

::

    abstract: 844.128 x 209.52 um, 902 pins west, 113 south, corner pin clk, 34 VDD and 34 VSS shapes on M9, 17 straps on M8, M1-M7 blocked
    abstract: pass

It checks the outline, that every signal pin of the layout is in the LEF with
the same shape and layer, that ``clk``, ``rst_n``, ``rec_*`` and ``root_*``
lie on the west edge on M4 or M6 with ``clk`` the southernmost, that
``hclk``, ``ahb_*`` and ``scan_*`` lie on the south edge on M5 west of
41.08 um (the west block's east edge), the supply pins' use and shapes
against the layout, full-block obstructions on M1 to M7, straps alone on M8
and none on M9. It failed on the router's abstract without the bloat option
(M1 to M7 not blocked, M9 obstructed) and on a copy with one pin moved by
0.5 um. The router and OpenROAD both read the abstract after the kit's
technology LEF as a block of 1,017 pins and 30 obstruction shapes.

Timing models
-------------

``flow/ciu_top/views.tcl`` reads the top's netlist and the tile's, links them,
reads the top's SPEF and the tile's SPEF once for each of the 12 instances,
and writes the model from the top's standalone functional constraints of the
corner, with ``scan_en`` free and without port drivers. A second way, the
top's database with the tiles as their own timing models, as the top's
sign-off reads them, was written for SS and compared table by table:

=========================================  ==============================
Arcs, every table entry                    Tiles as models against flat
=========================================  ==============================
``scan_in[0..7]`` setup and hold           within 0.34 ps
``scan_out[0..7]`` from ``clk``            within 1.1 ps
``scan_en`` setup and hold                 within 0.16 ps
``clk`` clock tree paths                   within 0.45 ps
``clk`` minimum pulse width                within 2.4 ps
``clk`` minimum period                     1,134.0 ps against 1,208.2 ps
every other arc                            equal
=========================================  ==============================

The arcs through the tiles agree, but only the flat read sees the tiles'
own register paths in the minimum period, so the flat read stays. The SS
model written with the port drivers came out identical byte for byte to the
one without, so this writer does not count the drivers into the arcs; the
models are still written without them. A plain OpenSTA 3.1 session read the
SS model into the same chip netlist and gave the four ports of the table
below the same slacks as the router's timer, to 0.1 ps.

``flow/ciu_top/model_timing.tcl`` makes a chip netlist whose one cell is the
model, with ports of the block's names, reads the same standalone
constraints and compares every port's slack with the routed block's. It fails
where the model gives a port more than 5 ps more slack than the block.

======  ============  ===========  ======================
Corner  Check         Model minus  At
                      block (ps)
======  ============  ===========  ======================
SS      input setup   -5.9         ``rec_valid``
SS      input hold    +2.5         ``scan_in[7]``
SS      output setup  -12.5        ``ahb_hrdata[11]``
SS      output hold   -1.6         ``ahb_hrdata[8]``
TT      input setup   -3.2         ``scan_in[7]``
TT      input hold    +2.9         ``scan_in[7]``
TT      output setup  -7.8         ``ahb_hrdata[9]``
TT      output hold   -1.4         ``scan_out[2]``
FF      input setup   -3.0         ``scan_in[1]``
FF      input hold    +2.8         ``scan_in[1]``
FF      output setup  -5.8         ``ahb_hrdata[9]``
FF      output hold   -0.9         ``scan_out[2]``
======  ============  ===========  ======================

The largest difference of each kind is given. Outputs are
slower in the model because each output pin carries the wire capacitance of
its net inside the block (3.85 fF at ``ahb_hrdata[11]``, whose net the block
loads with 6.85 fF in all), which the chip's timer adds again. With the FF
model in place of the SS one the check failed on 1,024 port sides.

Arcs against sign-off
---------------------

The table compares a few paths at SS and FF. The model's arc is the setup or
hold value, or the clock-to-output delay with the block's own insertion, at
the slews and loads of the chip netlist. The slacks are sign-off's (from
``build/signoff/ciu_top/timing/func/CORNER/sta.tsv`` of the run of record),
the routed block's in the router's timer with the standalone constraints, and
the model's in the chip netlist.

=======================  ======  =========  ========  =============  =======
Path                     Corner  Model arc  Sign-off  Routed block   Model
=======================  ======  =========  ========  =============  =======
``rec_data[5]`` setup    SS      -232.5     361.1     363.2          363.1
``rec_data[5]`` setup    FF      -220.9     508.5     508.0          507.9
``rec_data[5]`` hold     SS      366.4      69.9      76.8           76.9
``rec_data[5]`` hold     FF      295.2      11.7      14.4           14.4
``root_data[0]`` late    SS      680.6      552.7     507.3          507.0
``root_data[0]`` late    FF      450.6      624.1     605.6          605.3
``root_data[0]`` early   SS      583.4      128.2     82.5           82.2
``root_data[0]`` early   FF      390.9      66.7      46.6           46.3
``ahb_hwrite`` setup     SS      271.2      n/r       968.5          968.8
``ahb_hwrite`` setup     FF      123.5      n/r       1,150.6        1,150.8
``ahb_hwrite`` hold      SS      4.5        55.5      57.3           56.9
``ahb_hwrite`` hold      FF      12.6       20.9      21.6           21.2
``ahb_hrdata[0]`` late   SS      419.5      1,102.1   1,089.7        1,078.9
``ahb_hrdata[0]`` late   FF      214.0      1,266.7   1,260.1        1,254.9
``ahb_hrdata[0]`` early  SS      179.8      102.7     94.0           92.7
``ahb_hrdata[0]`` early  FF      101.4      51.4      47.5           47.0
=======================  ======  =========  ========  =============  =======

All figures are in ps. n/r: no endpoint's worst path in sign-off starts at
``ahb_hwrite``, so its file holds no setup slack for it.

The model follows the routed block within 1.3 ps on these paths, except the
late ``ahb_hrdata[0]`` (10.8 ps at SS and 5.2 ps at FF) for the reason above.
The inputs here agree with sign-off within 7 ps. ``root_data[0]`` reads about
45 ps more slack at sign-off at SS, and 18 to 20 ps at FF. With sign-off's SS
reference registers written into the source constraints in the router's
timer, it reads 529.3 and 108.5 ps, so the reference choice gives about half
of it; the rest lies in sign-off's own extraction and timer, which this run
did not examine. Over all ports at
SS, the routed block reads between 6.8 ps less and 12.9 ps more input slack
than sign-off, and 4 to 60 ps less output slack. At FF one output
(``ahb_hrdata[28]`` hold) reads 1.4 ps more than at sign-off.

Not run or not checked
----------------------

- ``make handoff`` itself ran once this record was written, on the clean
  rebuild of both levels (run record "Clean sign-off and release"), and built
  every view and constraint file above.
- No chip-level placement or routing has read the abstract.
- The models describe the functional mode only.
- Sign-off's figures are those of the endpoints whose worst path starts or
  ends at a port, which for an input can be looser than the port's own
  worst path. No fresh sign-off timing was run.
- The written constraints were not read by the sign-off command.
