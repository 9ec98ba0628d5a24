Checks seen failing
===================

Each check that the flow adds was run once on a bad input, made in a scratch copy of a placed database
or constraint file, and failed. The good inputs pass.

Stage checks
------------

The placement stage of each block fails on a constraint pattern that matches nothing, on a gap in the
constraints, on an unconnected supply pin and on an illegal macro. The tile was checked with a copy of
its functional SDC in which ``root_inputs`` also names ``root_push`` and ``split_event`` has no output
delay, and with the supply pin of one cell disconnected:

::

    check failed: constraint matches nothing: get_ports root_push
    check failed: constraints leave gaps (build/ciu_tile/reports/bad.check_setup):
    Warning: There is 1 output port missing set_output_delay.
      split_event
    Warning: There is 1 unconstrained endpoint.
      split_event
    unconnected supply pin _36001_/VDD
    check failed: 1 supply pins unconnected
    Error: stage_checks.tcl, 17 3 stage checks failed

The first version of the pattern check missed ``root_push``, because ``get_ports`` still returned
``root_pull`` from the same list; each pattern is now queried alone. The first supply check caught the
lockup latches and repair buffers that the stage added after the last ``global_connect``.

On the top, ``u_tile3`` was turned and moved onto the north row:

::

    check failed: macros u_tile8 and u_tile3 overlap
    check failed: macros u_tile9 and u_tile3 overlap

The first macro check also demanded the rows' site grid in x and failed on all good tiles, since
macros are placed on the routing tracks; it now asks for the manufacturing grid and the row pitch.

Floorplan and scan check
------------------------

``scripts/check_floorplan.tcl`` was run on a tile database with ``beat_data[5]`` moved to the north
edge and the scan input of chain 3's first flop cut, and on a top database with ``u_tile0`` not
mirrored:

::

    floorplan check failed: pin beat_data[5] on the north edge
    floorplan check failed: chain 3 is not stitched from scan_in to a lockup latch at scan_out
    floorplan check failed: chains hold 7729 of 8833 scan flops

    floorplan check failed: u_tile0 in the south row is R0, not MX

Its first version also failed on the good tile and top, because repair had put buffers into some
chains and at the top's scan outputs; the chain trace now passes through buffers and inverters.

Once the outlines were fixed, the check also holds each die to its fixed size. A copy of the placed
tile with its die widened by four sites (0.216 um) failed, and
the built tile and top passed (floorplans rebuilt from the fixed figures were identical to the earlier
ones, DEF for DEF):

::

    floorplan check failed: die 130.356 x 87.480 um, fixed at 130.14 x 87.48 um

Bit-slice check
---------------

One scripted register was moved by one site (54 nm) in a copy of the placed tile:

::

    bitslice: u_split.g_context\[1\].u_stack.g_entry\[4\].value\[0\]$_DFF_P_ at (66.096 34.290) MX, scripted (66.042 34.290) MX
    bitslice: 2254 scripted registers, 1 off their sites
    Error: check_bitslice.tcl, 7 bitslice check failed

Equivalence
-----------

The first equivalence run compared a placed netlist synthesized from an earlier state of the RTL with
a reference from a later one, in which the polynomial builder had changed, and failed:

::

    "verdict": "NOT-EQUIVALENT",
    "why": "the designs differ at root_data[10] in frame 22",

With the netlist and the reference from the same RTL, ``make ci`` proves the placed tile equal to its
RTL in 12 s (mode replace, ``scan_en`` held at 0, scan outputs removed from both). The whole of
``make ci`` from an empty tile folder, synthesis to the floorplan check, took 35 s.

Views and standalone constraints
--------------------------------

The three checks on the hand-off views were run on bad copies in a scratch folder (run record "Views
of the top and standalone constraints"). ``flow/check_sdc.tcl`` read the top's functional SS file
with one record input budget 5 ps smaller, and the source constraints in place of the written file:

::

    check failed: port slack differs by 5.000 ps at rec_data[105] max, more than 0.01 ps

    check failed: ciu_top_func_SS.sdc loads the sign-off command's procedures
    check failed: port slack differs by 521.045 ps at rec_data[42] max, more than 0.01 ps

``scripts/check_abstract.py`` read the router's abstract without the bloat option and a copy of the
good abstract with ``ahb_haddr[0]`` moved up by 0.5 um:

::

    abstract: FAIL M1 is not blocked over the whole block
    abstract: FAIL M9 is obstructed over the supply pins
    abstract: 8 failures

    abstract: FAIL pin ahb_haddr[0] has [('M5', (40.032, 0.5, 40.056, 0.584))], the layout [('M5', (40.032, 0.0, 40.056, 0.084))]

``flow/ciu_top/model_timing.tcl`` timed the FF model in place of the SS one and failed on 1,024 port
sides, the first:

::

    check failed: ciu_top_SS ahb_haddr[0] max: the model gives 224.4 ps more slack than the routed block
