Virga-CIU specification
=======================

The curve intersection unit (CIU) of a ray-tracing core tests a ray against a
hair segment. The segment is a cubic Bezier curve with a radius at each control
point. The unit reports each interval of the curve parameter t that holds a
root of

.. math::

   f(t) = u(t)^2 + v(t)^2 - r(t)^2

where (u, v) is the curve projected into the ray's frame and r(t) is the
radius. It is built as twelve copies of one tile, ``ciu_tile``, under a
control top, ``ciu_top``, in ASAP7 at 800 MHz. Both are hardened levels. Every
store is built from flip-flops.

The reference model in ``model/`` is the executable form of this document. Where
the two disagree, the disagreement is a fault in one of them and is resolved
here first.

Data formats
------------

Test record
~~~~~~~~~~~

A test record is 832 bits. All fields but the tag are IEEE 754 binary32.

========  ==============================================
Bits      Field
========  ==============================================
127:0     control point 0: x, y, z, r (x in bits 31:0)
255:128   control point 1
383:256   control point 2
511:384   control point 3
607:512   ray origin x, y, z (x in bits 543:512)
703:608   frame row 0: x, y, z
799:704   frame row 1: x, y, z
831:800   tag, returned unchanged
========  ==============================================

The top sends a record to a tile as two 416-bit beats. Beat 0 holds record
bits 415:0 and beat 1 holds bits 831:416.

Root record
~~~~~~~~~~~

A root record is 64 bits.

========  ================================================================
Bits      Field
========  ================================================================
31:0      tag of the test
37:32     interval start, in units of 1/64
40:38     depth d, 0 to 6; the interval is 2^-d wide
42:41     kind: 0 root, 1 cluster, 2 none, 3 invalid
43        last record of this test
63:44     first Bernstein coefficient of the interval, two's complement
========  ================================================================

Every test returns between one and six records, and exactly the last one has
bit 43 set. The records of a test are in increasing interval start.

========  ==========================================================
Kind      Fields
========  ==========================================================
root      the interval holds one coefficient sign change
cluster   a depth-6 interval with two or more sign changes
none      start 0, depth 0, coefficient b0 of the whole polynomial
invalid   start 0, depth 0, coefficient 0; the only record of its test
========  ==========================================================

Arithmetic
----------

Every step below is exact unless a rounding is named. RNE is round to nearest,
ties to even. ``>>>`` is an arithmetic right shift, which rounds toward minus
infinity.

Input screening
~~~~~~~~~~~~~~~

A field whose exponent is 0 is read as zero of its sign (denormals are flushed).
A record with an exponent of 255 (infinity or NaN) in any of its 25 floating
point fields is invalid. The tag is not screened.

Origin subtraction
~~~~~~~~~~~~~~~~~~

For each control point i and axis c, D[i][c] = P[i][c] - O[c] is formed in
binary32. The exact difference of the flushed operands is rounded to a 24-bit
significand with RNE and an unbounded exponent range. A result whose magnitude
is below 2^-126 is replaced by +0. A result whose magnitude is 2^128 or more
makes the record invalid. An exact zero is +0.

Shared exponent and alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shared exponent E is the largest biased exponent among the twelve D values
and the four radii r[i]. Zero values have exponent 0 and do not raise it. If
all sixteen are zero, E is 0.

Each of the sixteen values x is aligned to a 20-bit two's complement integer

.. math::

   a(x) = \mathrm{sign}(x) \cdot \mathrm{RNE}(|x| \cdot 2^{144 - E})

so that the largest magnitude lies in [2^17, 2^18] and bits 18 and 19 stay free
as guard bits. Rounding is applied to the magnitude, and the sign is applied
afterwards. The radius keeps its sign. The aligned values are written
``p[i][c] = a(D[i][c])`` and ``q[i] = a(r[i])``.

Frame conversion
~~~~~~~~~~~~~~~~

Each of the six frame entries F[k][c] is converted to a 20-bit two's
complement integer with 18 fraction bits, ``g[k][c] = sign * RNE(|F| * 2^18)``.
If the rounded magnitude is 2^19 or more (an entry of magnitude about 2 or
more), the record is invalid.

Products
~~~~~~~~

Every product in the unit is a 20 x 20 signed product rounded by 18 bits:

.. math::

   \mathrm{mul}(x, y) = \mathrm{RNE}\left(\frac{x \cdot y}{2^{18}}\right)

The rounding is on the exact two's complement product, so a tie goes to the
even integer whatever the sign.

Projection
~~~~~~~~~~

For each control point i,

.. math::

   u_i = \sum_{c} \mathrm{mul}(g[0][c], p[i][c]), \qquad
   v_i = \sum_{c} \mathrm{mul}(g[1][c], p[i][c])

If any u_i or v_i lies outside [-2^19, 2^19 - 1], the record is invalid. The
radii are used as aligned, ``r_i = q[i]``.

Bernstein coefficients
~~~~~~~~~~~~~~~~~~~~~~

For each of u, v and r, the ten products ``s_ij = mul(x_i, x_j)`` (i <= j)
enter the degree-six Bernstein coefficients of 20 f with integer weights:

===  ========================================
k    20 times coefficient k, for one of u, v, r
===  ========================================
0    20 s00
1    20 s01
2    8 s02 + 12 s11
3    2 s03 + 18 s12
4    8 s13 + 12 s22
5    20 s23
6    20 s33
===  ========================================

The full coefficient is ``c_k = U_k + V_k - R_k``, summed exactly. For every
record that passes the projection check, its magnitude stays below 2^26.

Normalisation
~~~~~~~~~~~~~

The smallest shift n in 0 to 7 for which every ``c_k >>> n`` lies in
[-2^19, 2^19 - 1] is applied to all seven, giving the polynomial's
coefficients ``b_0 ... b_6``. A shift never changes a sign, so the sign pattern
of the polynomial is that of the exact sums.

Split
~~~~~

A split forms one half of an interval whose coefficients are b_0 to b_6. The
left half is

.. math::

   l_k = \left(\sum_{j=0}^{k} \binom{k}{j} b_j\right) \ggg k

with each sum exact. The right half is the left half of the reversed
coefficients, reversed: ``r_k = l'_{6-k}`` where ``l'`` is formed from
``b_6 ... b_0``. Every result lies in [-2^19, 2^19 - 1].

Sign changes
~~~~~~~~~~~~

The sign of a coefficient is its bit 19, so zero counts as non-negative. The
sign changes V of an interval are the number of k in 0 to 5 for which the sign
of b_k differs from that of b_{k+1}.

Interval search
~~~~~~~~~~~~~~~

A valid polynomial is first tested over its whole interval [0, 1). With V = 0
the test returns one none record. With V = 1 it returns one root record for
start 0, depth 0. Neither case costs a split.

With V of 2 or more the search runs depth first, left half first. Each half
that a split forms is tested at once:

- V = 0: the half is dropped;
- V = 1: a root record is written for the half;
- V of 2 or more at depth 6: a cluster record is written for the half;
- V of 2 or more below depth 6: the half is the next interval to split.

When a left half is split further, its parent is pushed on the context's stack,
because the parent's right half is still to come. When a half is not split
further, the next split is the right half of the same parent if the half was a
left one, and otherwise the right half of the parent popped from the stack.
When a right half is finished and the stack is empty, the test ends. If it
wrote no record, it returns one none record.

A half of depth d and index m (0 to 2^d - 1) has start m * 2^(6-d). The
record's coefficient field is the half's b_0.

A subdivision never adds sign changes, and at most three intervals of any depth
can carry two or more of the six possible changes. A test therefore makes at
most 30 splits, writes at most six records and pushes at most five parents.

Precision
~~~~~~~~~

The model is exact by definition. Against a float64 evaluation of f, the
alignment's step is 2^(E-144), between 2^-18 and 2^-17 of the largest ``|D|``
or ``|r|``. Where every radius is at least 1/64 of the largest distance
``|P_i - O|`` of a control point from the ray origin, root intervals agree
with a float64 evaluation of f, except at grazing contacts, where ``|f|``
stays within about 2^-15 of the square of the largest ``|D|`` or ``|r|``
around its sign changes. There a root can be missed or given to the next
interval. Agreement means that every float64 sign change of f, sampled on a
grid of 4,096 steps, falls in a root interval (one change each) or a cluster
interval, within 2^-10 in t. The traversal unit keeps this ratio by moving the
origin close to the segment. Below it, roots can land on the wrong side of an
interval boundary by about 0.001 to 0.003 in t. The ratio comes from the model's
statistics script, which takes 2,000 random cases for each power of two from
2^-3 to 2^-12, all of them clean: the curve passes within 0.7 of the radius
(hits) or no nearer than 1.4 of it (misses), and ``|f|`` at both ends is at
least 0.3 r^2. All of them agreed down to 2^-6. Grazing contacts are too rare
to show in a run of that size.

Tile
----

Units
~~~~~

==================  =====================  ===============================================
Unit                Module                 Function
==================  =====================  ===============================================
record buffer       ``ciu_rec_buffer``     beat pin registers and two record slots
alignment           ``ciu_align``          screening, origin subtraction, alignment, frame
polynomial builder  ``ciu_poly_build``     54 multiply-adds on ``MAC_COUNT`` units
MAC unit            ``ciu_mac``            20 x 20 product, rounding, weight, accumulate
polynomial queue    ``ciu_poly_queue``     four built polynomials
split unit          ``ciu_split``          two contexts in a three-stage loop
split stack         ``ciu_split_stack``    six parents for each context
result FIFO         ``ciu_result``         records of finished tests, one per context
root output         ``ciu_root_out``       receipt order, ``root_done`` and pulls
==================  =====================  ===============================================

``MAC_COUNT`` is 2 to 4, and the tile uses 2. The builder finishes one
polynomial every ceil(54 / ``MAC_COUNT``) cycles once its pipeline is full,
27 cycles at 2. The split loop, not the builder, limits a tile on the
workload: with 16-record result FIFOs the workload run gave 0.376 tests a
cycle at 2 units and 0.375 at 3, while synthesis gave 30,043 cells at 2 units
and 31,763 at 3. Two units come nearest the planned 29,000 cells.

Split loop
~~~~~~~~~~

The loop has three stages: select (a new polynomial, the half just formed or
the stack top, and the side to form), sum (the seven exact sums) and test
(shift, sign changes, decision, push). The two contexts take turns, and each
issues at most one split every three cycles. ``split_event`` is high in each
cycle in which a split issues, and never in two cycles of one context less than
three apart.

Contexts take tests in the order in which the polynomial queue delivers them.
The split unit moves the queue's oldest polynomial into a register of its own
as soon as that register is free, and the test waits there for a context. When
both contexts are idle and have room for the test, context 0 takes it. A
context that finishes starts its next test at once, whatever the state of the
other context's tests.

Each context writes its records to its own result FIFO, which holds at least
six records, so that a six-record test always completes. A context holds back
its newest record until it knows whether another follows. It starts a test
only while its FIFO, counting the record held back, has room for every record
that the test can write: one for a test without a split, and otherwise as many
as the polynomial has sign changes. No test writes more, because the two halves
of a split never carry more sign changes than their parent. A started test
therefore never waits for room, and the three-cycle recurrence holds whatever
the output does. Each result FIFO holds 16 records. Records leave the top in
receipt order over all twelve tiles, so a tile whose oldest test is still
being searched holds back the finished tests of the others, and their result
FIFOs fill. The bench's workload run gave these rates for the whole block:

=============  ======================
FIFO depth     tests a cycle
=============  ======================
10             0.335
12             0.365
14             0.369
16             0.375
=============  ======================

16 is used, for 4% of margin over the specification's 0.36. A tile can then
hold up to 32 finished tests, and the top's count FIFO for each tile is 32
deep.

Receipt order and pulls
~~~~~~~~~~~~~~~~~~~~~~~

``ciu_root_out`` keeps the context of each accepted test in receipt order.
When the oldest test is finished, the tile pulses ``root_done`` for one cycle
with ``root_count``, the number of its records (1 to 6), and moves to the next
test. Tests are reported in the order in which the tile received their
records. The top then pulls exactly that many records, one per ``root_pull``
cycle. A record pulled in cycle n appears with ``root_valid`` high in cycle n
+ 2. ``root_valid`` is low in every other cycle.

Credits
~~~~~~~

The tile holds two record slots. After reset the top holds two credits for
each tile. The tile pulses ``beat_credit`` for one cycle when a slot is freed.
The top sends a record only while it holds a credit for the tile, and the
record's two beats go to that tile in order, beat 0 then beat 1, with no beat
for another record of the same tile between them.

Tile ports
~~~~~~~~~~

All are on the south edge and registered at the pin inside the tile. One
input also goes further: ``beat_valid`` enables the clock gate of the beat data
register directly, so that the 416 data flip-flops load only on this tile's
beats and do not toggle with the other tiles' traffic on the shared bus.

=============  ====  =====  ================================================
Port           Dir   Width  Function
=============  ====  =====  ================================================
clk            in    1      compute clock
rst_n          in    1      synchronous reset, active low, retimed by the top
enable         in    1      run permission; low only once the top has drained the tile
beat_valid     in    1      a beat for this tile is on ``beat_data``
beat_index     in    1      0 for record bits 415:0, 1 for bits 831:416
beat_data      in    416    beat bus, shared by all tiles
beat_credit    out   1      pulse: a record slot was freed
root_done      out   1      pulse: the oldest test's records are ready
root_count     out   3      their number, 1 to 6, valid with ``root_done``
root_pull      in    1      send the next record
root_valid     out   1      the pulled record is on ``root_data``
root_data      out   64     root record
split_event    out   1      a split issued
scan_en        in    1      scan shift
scan_in        in    8      scan chain inputs
scan_out       out   8      scan chain outputs
=============  ====  =====  ================================================

The registers behind ``enable`` and ``rst_n`` are on the free-running clock.
The rest of the tile runs on clocks gated by the registered ``enable`` (section
Clock gating).

Top
---

Units
~~~~~

==============  ====================  ==================================================
Unit            Module                Function
==============  ====================  ==================================================
record input    ``ciu_rec_in``        two-entry input FIFO; cuts a record into two beats
dispatcher      ``ciu_dispatch``      credits, tile choice by round robin, order FIFO
spine stage     ``ciu_spine_stage``   one register stage of a spine bus
return unit     ``ciu_return``        count FIFOs, pulls in dispatch order, output FIFO
register block  ``ciu_regs``          AHB-Lite slave on ``hclk``
synchroniser    ``ciu_sync``          two-stage synchroniser wrapper
clock gate      ``ciu_clock_gate``    wrapper of the kit's ICG cell, test enable on ``scan_en``
==============  ====================  ==================================================

Dispatch
~~~~~~~~

The dispatcher sends each accepted record to an enabled tile that holds a
credit, choosing round robin from the tile after the last one chosen, and
writes the tile number to the order FIFO. A record's two beats leave in
consecutive cycles, so the beat bus carries at most one record every two
cycles. A tile whose enable register bit is 0 gets no new record.

Root return
~~~~~~~~~~~

Root records leave ``root_data`` in the order in which their test records
entered ``rec_data``, and within a test in increasing interval start. The top
keeps a FIFO of ``root_count`` values for each tile, as deep as the number of
finished tests that a tile can hold. The return unit reads the order FIFO,
waits for that tile's count, pulls exactly that many records and moves on. The
return bus has the same number of register stages from every tile, and the
return unit grants a pull only while the output FIFO has room for every record
in flight.

Tile enable and drain
~~~~~~~~~~~~~~~~~~~~~

The ``enable`` pin of tile t falls only when its register bit is 0 and the tile
has been drained for 16 consecutive cycles after the cleared bit reaches the
compute domain: every credit is back, no beat is
in flight, no order FIFO entry names the tile, and no pulled record is still on
its way to the output FIFO. The 16 cycles exceed the longest pull to output
FIFO latency, so a record pulled in the last cycle has arrived before the
tile's clock stops. When the register bit returns to 1, ``enable`` rises, and
the dispatcher waits 8 cycles after that before it sends the tile a beat, so
that the tile's clock runs before the first beat reaches it.

Ports
~~~~~

=================  ====  =====  =====  ==========================================
Port               Dir   Width  Edge   Function
=================  ====  =====  =====  ==========================================
clk                in    1      west   compute clock, at the southwest corner
rst_n              in    1      west   compute reset, synchronous, active low
rec_valid          in    1      west   a test record is offered
rec_ready          out   1      west   the record is taken when both are high
rec_data           in    832    west   test record
root_valid         out   1      west   a root record is offered
root_ready         in    1      west   the record is taken when both are high
root_data          out   64     west   root record
hclk               in    1      south  fabric clock
ahb_hresetn        in    1      south  fabric reset, synchronous, active low
ahb_hsel           in    1      south  AHB-Lite select
ahb_htrans         in    2      south  transfer type
ahb_hwrite         in    1      south  write
ahb_hsize          in    3      south  transfer size
ahb_haddr          in    12     south  address
ahb_hwdata         in    32     south  write data
ahb_hready         in    1      south  previous transfer done
ahb_hreadyout      out   1      south  this slave's ready
ahb_hresp          out   1      south  0 OKAY, 1 ERROR
ahb_hrdata         out   32     south  read data
scan_en            in    1      south  scan shift
scan_in            in    12     south  scan chain inputs
scan_out           out   12     south  scan chain outputs
=================  ====  =====  =====  ==========================================

Registers
~~~~~~~~~

Every register is 32 bits wide, at a word-aligned address.

=======  ===============  ====  ============  ==============================================
Offset   Name             Type  Reset         Fields
=======  ===============  ====  ============  ==============================================
0x000    ID               RO    0x43495501    identification
0x004    TILE_ENABLE      RW    0x00000FFF    bit t enables tile t; bits 31:12 read 0
0x008    STATUS           RO    see fields    bits 11:0 tile ``enable`` pins, bit 16 compute reset active
0x010    TESTS            RO    0             test records accepted
0x014    RECORDS          RO    0             root records returned
0x018    ROOTS            RO    0             returned records of kind root
0x01C    CLUSTERS         RO    0             returned records of kind cluster
0x020    INVALIDS         RO    0             returned records of kind invalid
0x024    SPLITS           RO    0             splits issued by all tiles
0x028    COUNTER_HIGH     RO    0             bits 47:32 of the last OKAY counter read
=======  ===============  ====  ============  ==============================================

The six counters live in the compute domain, are 48 bits wide, count modulo
2^48, and are cleared by ``rst_n``. A counter read returns bits 31:0, and the
same capture loads bits 47:32 into ``COUNTER_HIGH`` in the fabric domain, which
``ahb_hresetn`` clears (interface description, section High word). Release 1.0
had 32-bit counters and no register at 0x028. A record counts when ``root_valid`` and ``root_ready``
are both high, a test when ``rec_valid`` and ``rec_ready`` are both high.

Counter reads use a request and acknowledge handshake across the clocks, and
the transfer is held in wait states until the acknowledge returns. The compute
side loads its snapshot register only on a new request while it is out of
reset, so the snapshot keeps its value through a compute reset.

ERROR responses (two cycles, as AHB-Lite defines) are given for:

- an access to an offset that the table does not name;
- an access whose ``ahb_hsize`` is not 2 (word);
- a write to a read-only register;
- a counter read while the compute domain is in reset, as seen through the
  synchroniser, and a counter read that is waiting when that indication rises.

A counter request is not raised until the previous acknowledge is seen low.
All other accesses complete with no wait state.

Clocks, resets and modes
------------------------

=============  =====  =======  =========================================
Clock          Port   Period   Domain
=============  =====  =======  =========================================
compute clock  clk    1.25 ns  everything but the register block
fabric clock   hclk   2.5 ns   AHB-Lite register block, asynchronous
=============  =====  =======  =========================================

====== ======= ======= =========
Mode   clk     hclk    scan_en
====== ======= ======= =========
func   1.25 ns 2.5 ns  0
shift  10 ns   10 ns   1
====== ======= ======= =========

Both resets are active low and synchronous to their own clock. Datapath
registers have no reset.

``rst_n`` must be low for at least 16 ``clk`` cycles. It clears every test,
record, credit and counter in the compute domain. The top retimes it to the
tiles through registers along the spine, and ``rec_ready`` stays low until the
last tile is out of reset. A counter read in the fabric domain during this
time ends with ERROR. The fabric domain keeps its tile enables.

``ahb_hresetn`` must be low for at least 4 ``hclk`` cycles. It returns the
register block to idle and ``TILE_ENABLE`` to 0xFFF and abandons a waiting
counter read. The compute domain keeps running, and drops its acknowledge
when the request falls.

No port accepts a transfer while the logic behind it is in reset:
``rec_ready`` and ``root_valid`` are low, and the register block drives
``ahb_hreadyout`` high with OKAY and ignores transfers.

Every register is a scan flip-flop. Each tile has eight chains, ended by a
lockup latch. The top links chain k of every tile in series, south row west to
east and then north row east to west, between ``scan_in[k]`` and
``scan_out[k]`` for k of 0 to 7. The top's own registers form chains 8 to 10
on ``clk`` and chain 11 on ``hclk``.

Clock gating
------------

Each register group takes its clock through a gate of its own
(``ciu_clock_gate``), so that the clock pulses only in the cycles in which the
group loads. The workload's power, and the static drop that is figured from
it, rest on these gates. A gated clock pulses only in the cycles that the table
gives and stays low in every other cycle. The rules apply in functional mode,
since ``scan_en`` opens every gate in scan shift.

Inside a tile, the tile is enabled while its registered ``enable`` is high and
in reset while its registered ``rst_n`` is low. Both pin registers take the
free-running clock (section Tile ports).

============================  ===========================================  =============================================
Gated clock                   Registers                                    Pulses in a cycle in which
============================  ===========================================  =============================================
tile control clock            state, valid bits, pointers and counts of    the tile is enabled or in reset
                              every tile unit
beat data clock               ``beat_index`` and ``beat_data`` pin         ``beat_valid`` is high at the pin and the
                              registers                                    tile is enabled, or the tile is in reset
MAC stage clock, four a unit  operand, product and accumulator stages      an operation enters the stage and the tile is
                                                                           enabled, or the tile is in reset
other tile data clocks        record slots, alignment stages, builder      the group loads and the tile is enabled, or
                              banks and coefficients, queue entries,       the tile is in reset
                              split loop stages, stack entries, result
                              FIFO entries, ``root_data``
top data clocks               FIFO entries, spine data stages, output      the group loads, or the reset that the group
                              record register                              sees is asserted (``rst_n``, and for a spine
                                                                           stage the spine's retimed copy, one cycle
                                                                           later)
event counter clock           one counter                                  the counter's step is not zero, or ``rst_n``
                                                                           is low
register block clocks         ``TILE_ENABLE``, read data and               the register loads, or ``ahb_hresetn`` is low
                              ``COUNTER_HIGH``
counter snapshot clock        ``snapshot``                                 the compute side first sees a counter request
                                                                           and ``rst_n`` is high
order and pointer clocks,     root output's order and select rings and     the group can load and the tile is enabled, or
eight a tile (revision C)     counters, result stores' pointers, counts    the tile is in reset (section Revision C of
                              and count entries                            the 900 MHz grade)
============================  ===========================================  =============================================

A tile that is disabled and out of reset therefore has no clock beyond its two
pin registers, and a MAC stage takes no clock between operations. Neither rule
shows at the ports: a disabled tile has been drained, and each run of an
accumulator starts by discarding the old value. A gate that opens too often
changes only the power.

Every gate but one is open while its domain's reset is asserted, so that the
reset reaches a stopped tile and the registers that it clears. The counter
snapshot's gate has no reset term, so that the snapshot keeps its value
through a compute reset (section Registers).

Floorplan
---------

Tile floorplan
~~~~~~~~~~~~~~

The tile is a 1.5:1 rectangle of 130.14 x 87.48 um, placed at 60%
utilization. Its outline is derived in section Sizes and margins and has been
fixed since the RTL froze. The long edges run east to west. Every pin is on the
south edge, and the pins are grouped by interface.

=======  =========================================================  ===============
Group    Pins                                                       South edge
=======  =========================================================  ===============
beat     ``beat_valid``, ``beat_index``, ``beat_data``              west two thirds
clock    ``clk``                                                    centre
root     ``root_done``, ``root_count``, ``root_pull``,              east third
         ``root_valid``, ``root_data``
control  ``rst_n``, ``enable``, ``beat_credit``, ``split_event``,   east third
         ``scan_en``, ``scan_in``, ``scan_out``
=======  =========================================================  ===============

The units are placed in data-flow order from the beat pins to the root pins.

================================  ===================================================
Unit                              Region
================================  ===================================================
record buffer and alignment       southwest, behind the beat pins
polynomial builder and MAC units  centre west
polynomial queue                  centre
split unit and split stack        east half, in bit-slice columns that run north
                                  from the pins
result FIFOs and root output      southeast corner, beside the root pins
================================  ===================================================

The bit-slice columns hold the coefficient registers, the loop's pipeline
registers and the stack entries, one column for each bit position of the sums.
Carries then pass between neighbouring columns, and the split loop closes inside
the split unit's region. A project script places these registers before global
placement, and a second script checks after routing that each of them is at
its scripted site.

The tile routes on M1 to M6. M1 and M2 carry the rails and M5 and M6 the
straps. The supply pins are on M6.

Top floorplan
~~~~~~~~~~~~~

The top is 844.1 x 209.5 um, close to 4:1 (the first estimate was about
715 x 178 um, before the first synthesis gave the tile's size). The twelve tiles stand in two
rows of six along the long east-west axis, facing a horizontal spine about
32 um high. The north row is placed as drawn, with its pins to the south. The
south row is mirrored about the x axis, with its pins to the north. Tiles are
numbered 0 to 5 in the south row and 6 to 11 in the north row, west to east,
and tiles t and t + 6 form column t. The channels between neighbouring tiles
are plain and 4 um wide, within the 10 um limit.

===========  ==================================================================
Region       Contents
===========  ==================================================================
west block   about 40 um wide, between the west edge and column 0: record
             input, dispatcher, return unit and output FIFO, with their
             logic, and the register block at its south end beside the
             AHB-Lite pins
spine        beat bus with its west and midpoint registers, return bus stages,
             and the credit, count, pull, enable, reset and split lines
columns      two tiles each, with the column's clock tap in the spine between
             them
===========  ==================================================================

The west beat register and the control registers that talk to column 0 sit at
the spine's west end and are clocked beside column 0's tap. Their clock paths
to the tiles that they drive are then mostly shared, and hold needs little
repair. The west block is wider than first planned because the spine's
entrance, 32 um high between tiles 0 and 6, crowded at 30 um.

=====  ======================================================================
Edge   Pins
=====  ======================================================================
west   ``clk`` at the southwest corner, ``rst_n``, ``rec_*``, ``root_*``
south  ``hclk``, ``ahb_*``, ``scan_en``, ``scan_in``, ``scan_out``, all below
       the west block
=====  ======================================================================

The scan ports sit at the west end because chain k of the tiles starts and ends
there (section Clocks, resets and modes).

The top routes signals on M1 to M7 and crosses the tiles only on M7. M7 straps
connect to the tiles' M6 supply pins, and M8 and M9 carry the power grid.

Clock tree
----------

The compute clock enters at the southwest corner. A trunk runs north through
the west block to the spine and east along the spine to the midpoint of the
tile array. From there an H-tree, balanced in delay, reaches six taps, one in
the spine between the two tiles of each column. Each tap drives the ``clk``
pins of its two tiles. Beside it, on the same branch, root buffers feed the
spine registers of its column, and on the west branch the registers of the
west block. Each root is delayed by buffers until its registers take the clock
with the tile registers, whose insertion the tile's slow view gives. The trunk
and the H-tree are built by script on M6 and M7 under a non-default rule. In
release 1.3 and before the rule asks for three times the least width and
double spacing, which the router does not draw, so their wires are 32 nm
wide. Revision B draws them at 160 nm (section Revision B of the 900 MHz
grade's top, Trunk rule).

Inside a tile the clock passes exactly one level of clock gates. The registered
``enable`` is combined into the enable of each register group's gate rather
than gating the clock a second time, and the pin registers of ``enable`` and
``rst_n`` take the clock before the gates.

The fabric clock enters on the south edge and clocks only the register block
and scan chain 11, through a small tree of its own in the west block.

The compute clock's limits hold at SS and FF.

===============================================================  ======
Quantity                                                         Limit
===============================================================  ======
insertion delay from the ``clk`` port, every register            595 ps
skew over every register of every tile                           100 ps
===============================================================  ======

Sign-off's latency figure at the top counts only the top's own registers, so
these limits are checked by the project's flat timing script over the top and
every tile together. The tile's own insertion delay is measured at its first
clock tree.

The skew between a top register and the tile registers it talks to has no
limit of its own. The interface between the top and the tiles is judged by the
slack of every register path that crosses a tile's edge, in both directions,
timed flat with the real skew inside it: setup and hold at SS and at FF, in the
functional and the shift mode, with the 5% derates and the 38 ps and 8 ps
uncertainties. The flat timing script reports the skew as a figure (see Port
budgets).

Power
-----

The supplies come from the bump array above the block. Each rail has a bump
every 50 um in both directions, and the VSS bumps are offset from the VDD bumps
by 25 um in both directions. Each bump is a feed point on the M9 straps under
its pad. The top's grid runs on M8 and M9, and its M7 straps connect the grid
to every tile's M6 supply pins. Inside the tile, M5 and M6 straps feed the M1
and M2 rails.

The static drop of each rail is at most 3% with the activity of the sustained
workload. Because the drops of the two levels add, the limit is shared as 1%
inside a tile, from its M6 supply pins to its cells, and 2% at the top, from
the bumps to the tiles' supply pins and to the top's own cells. Each level's
sign-off checks its own share.

Sizes and margins
-----------------

The figures below are derived from this specification and the ASAP7 library
before the first synthesis. A figure that follows from the specified stores
and formats alone is marked as specified, and any other as an estimate.
Measured figures are kept in the run records. The scan flip-flop is 1.35 x
0.27 um (0.3645 um^2).

Tile flip-flops
~~~~~~~~~~~~~~~

=====================  ==========================================  ======  ==========
Store                  Bits                                        Flops   Basis
=====================  ==========================================  ======  ==========
input pin registers    ``beat_data`` 416, ``beat_valid``,          421     specified
                       ``beat_index``, ``root_pull``, ``enable``,
                       ``rst_n``
output pin registers   ``root_data`` 64, ``root_count`` 3,         71      specified
                       ``root_valid``, ``root_done``,
                       ``beat_credit``, ``split_event``
record slots           2 x 832                                     1,664   specified
polynomial queue       4 x (7 x 20 coefficients, 32 tag, 1 flag)   692     specified
split stack            2 contexts x 6 entries x 140                1,680   specified
split loop             2 x 190 context state, 151 select stage,    703     estimate
                       172 sum stage
result FIFOs           2 x 6 x 64                                  768     specified
MAC pipeline           3 x 80 operands and product, 8 x 20 u and   589     estimate
                       v, 7 x 27 coefficient sums
alignment and control  adder pipeline, shared exponent, order      300     estimate
                       FIFO, state
total                                                              6,888   estimate
=====================  ==========================================  ======  ==========

A context's state holds its parent's seven coefficients (140 bits), the tag
(32), the depth, index and side (10), the count of records written (3), the
stack pointer (3) and its state (2). The sum stage holds the seven exact sums,
which are 20 + k bits wide for coefficient k (161 bits). The coefficient sums of
the builder stay below 2^26 and take 27 bits. The result FIFOs are counted at a
depth of six, the least that holds a test of six records, and each further
entry in both adds 128 flip-flops.

Tile outline
~~~~~~~~~~~~

The tile holds about 29,000 cells (estimate). Each cell that is not a
flip-flop takes about 0.1 um^2, and the clock tree and timing repair add about
15% to these cells. The outline follows at 60% utilization and 1.5:1. Storing
each record after alignment, as 22 aligned 20-bit values, the tag and a flag
(473 bits), saves 2 x 359 flip-flops and is the first saving to weigh.

=====================================  ================  ====================
Quantity (estimate)                    Raw record slots  Aligned record slots
=====================================  ================  ====================
flip-flops                             6,900             6,200
flip-flop area                         2,510 um^2        2,260 um^2
other cells                            22,100            22,800
their area with 15% growth             2,540 um^2        2,620 um^2
cell area                              5,050 um^2        4,880 um^2
outline area at 60%                    8,420 um^2        8,140 um^2
outline at 1.5:1                       112 x 75 um       110 x 74 um
=====================================  ================  ====================

The floorplan starts from 110 x 73 um (8,030 um^2). The aligned slots would
fill it to 61% and raw slots to 63%, so the outline is set from the first
synthesis's flip-flop and cell counts.

The outline is fixed at RTL freeze. The synthesized tile, with its flip-flops
as their scan twins, takes 5,669 um^2 of cells. Grown by 15% and placed at 60%,
it needs a core of 10,866 um^2, which at 1.5:1 is 127.7 x 85.1 um. Rounded up
to an even number of rows, the core is 316 rows of 0.27 um by 2,370 sites of
0.054 um.

=================  =====================  ===============
Level              Core                   Die
=================  =====================  ===============
tile               127.98 x 85.32 um      130.14 x 87.48 um
top                841.968 x 207.36 um    844.128 x 209.52 um
=================  =====================  ===============

Both have a 1.08 um margin on every side. The top's core is the west block
(40 um), six tiles and five 4 um channels plus one margin, rounded up to whole
sites, and two tile heights and the 32.4 um spine (32 um rounded up to an even
number of rows). The floorplan scripts use these figures and stop if the
synthesized cells would fill the tile's core beyond 61% after growth or the
tile rows would not fit the top. The floorplan check holds both built layouts
to them.

Top outline
~~~~~~~~~~~

The die is 30 + 6 x 110 + 5 x 5 = 715 um wide (west block, six tiles and five
channels) and 2 x 73 + 32 = 178 um high (two tiles and the spine), a ratio of
4.0. The tiles cover 76% of it. With 112 x 75 um tiles it would grow to
727 x 182 um at the same ratio. The top's own logic is about 17,000 cells and
the whole block about 12 x 29,000 + 17,000 = 365,000 cells (estimates).
The built tile is 130.14 x 87.48 um with about 9,500 registers (a store by
store count of the RTL, larger than the first estimate), and with a 40 um west block
the built die is 844.1 x 209.5 um (run record "Top clock tree and routing").

The west block holds about 2,500 flip-flops (estimate), mostly the two-entry
input FIFO (1,664) and the record and root port registers. Their 910 um^2 take
less than a third of the 3,200 um^2 of cells that a 30 x 178 um block holds at
60%.

Pins and tracks
~~~~~~~~~~~~~~~

==============================  =======  ========  =================  ==============
Edge or channel                 Signals  Length    Tracks             Tracks a pin
==============================  =======  ========  =================  ==============
tile south edge, beat group     418      73 um     1,527 on M5        3.7
tile south edge, other groups   91       37 um     764 on M5          8.4
top west edge                   902      178 um    3,708 on M4        4.1
top south edge                  113      30 um     625 on M5          5.5
spine, along its length         603      32 um     1,167 on M4, M6    1.9
==============================  =======  ========  =================  ==============

The spine carries the beat bus (416 data bits and ``beat_index``), a
``beat_valid`` for each tile, the 65-bit return bus, and for each tile
``beat_credit``, ``root_done``, ``root_count``, ``root_pull``,
``split_event``, ``enable`` and ``rst_n``. Its signal count is an estimate,
and supply vias take part of its tracks.

Throughput
~~~~~~~~~~

The block must sustain 0.36 tests a cycle on a workload that averages 20
splits a test, so each tile must average one test every 12 / 0.36 = 33.3
cycles. The workload takes even split counts from 0 to 30 in fixed shares
(per 100 tests: 2 each for 0 to 6, 3 each for 8 and 10, then 4, 5, 6, 8, 9 and
10 for 12 to 22, and 11 each for 24 to 30) in random order. Tiles are chosen
round robin and records leave in receipt order, so test lengths that come in
runs, or repeat with a period that divides 12 or 24, send the long tests to
the same tiles and can bring the rate down to about 0.28 tests a cycle.

========================  =====================================  ===================  =======
Resource                  Capacity                               Need                 Load
========================  =====================================  ===================  =======
split loops               24 contexts x 1/3 split a cycle / 20   0.36 tests a cycle   90%
                          splits = 0.40 tests a cycle
beat bus                  one record every 2 cycles = 0.5 a      0.36 records a       72%
                          cycle                                  cycle
builder, MAC_COUNT 2      27 cycles a test                       33.3 cycles a test   81%
builder, MAC_COUNT 3      18 cycles a test                       33.3 cycles a test   54%
builder, MAC_COUNT 4      14 cycles a test                       33.3 cycles a test   42%
root output               1 record a cycle                       0.36 R records a     36% R
                                                                 cycle
========================  =====================================  ===================  =======

R is the workload's average number of records a test. The split loops leave
11% of margin (0.40 / 0.36). Contexts that wait for a polynomial and results
that wait for their turn in receipt order spend it, so queue and FIFO depths
are set from the workload run, which measures it. The four-entry polynomial
queue lets the builder work ahead during runs of long tests. The root output
limits R to 1 / 0.36 = 2.78 on average.

Clock insertion
~~~~~~~~~~~~~~~

With 110 x 73 um tiles the path from the clock entry to the farthest tile pin
is as follows. The H-tree part runs from the array midpoint to the centre of
columns 3 to 5 (172.5 um) and on to column 5 (115 um).

=====================================================  ======
Segment                                                Length
=====================================================  ======
trunk north to the spine's centre line                 89 um
trunk east to the midpoint of the tile array           373 um
H-tree to column 5's tap                               288 um
tap to the tile's ``clk`` pin                          16 um
total                                                  766 um
=====================================================  ======

At 0.3 to 0.4 ps/um on the double-width trunk the wire costs 230 to 310 ps
(estimate). A tile's tree with one gate level takes about 200 ps (estimate), so
the insertion delay is 430 to 510 ps against the limit of 595 ps, a margin of
85 to 165 ps. The tile's tree is measured at its first clock tree, and its
figure replaces this estimate.

Port budgets
~~~~~~~~~~~~

Every tile input and output is registered at the pin, and the tile is
constrained with 700 ps of input and output delay on every signal port. A path
between a top register and a tile pin register is shared as follows, with the
38 ps of setup uncertainty taken from the tile's share.

=====================================  ============  =========================
Path                                   Top's share   Tile's share
=====================================  ============  =========================
top register to tile input register    700 ps        1,250 - 700 - 38 = 512 ps
tile output register to top register   700 ps        512 ps
=====================================  ============  =========================

The 700 ps was derived from the plan's 30 ps of skew between a top register
and the tile registers it talks to. The built tree gives 42.9 ps at SS and
30.7 ps at FF on the worst tile port, and the worst beat bit does not keep to
the split. Its top side takes 846 ps from the launching register's clock pin to
the tile pin at SS (clock to output and 15 repeaters along the spine), and its
tile side 109 ps to the pin register, with the capture clock 64 ps ahead of the
launch clock. The 700 ps input and output delays therefore bind only the
tile's own sign-off, where they keep the pin register paths short. The
interface itself is judged by flat slack on every path across a tile's edge.

=================================  ==============  ==============
Boundary paths, flat, worst        Setup at SS     Hold at FF
=================================  ==============  ==============
top register to tile register      +195.4 ps       +56.1 ps
tile register to top register      +229.9 ps       +29.2 ps
=================================  ==============  ==============

These figures come from the flat timing check on the layout built from the
flow of this release. Hold at SS is +128.8 ps and +88.7 ps, and the scan hops
from tile to tile through the lockup latches hold by about half a period in the
shift mode. A path that misses is repaired at its cause, with hold buffers on
the tile side of the top's beat registers or a local tree for a beat bank, and
never by a budget.

The top's own ports leave the following
inside the block.

==================================  =====  ===========  =========================
Ports                               Clock  External     Inside
==================================  =====  ===========  =========================
``rec_*``, ``root_ready`` inputs    clk    560 ps       1,250 - 560 - 38 = 652 ps
``root_*``, ``rec_ready`` outputs   clk    500 ps       1,250 - 500 - 38 = 712 ps
AHB-Lite inputs                     hclk   1,100 ps     2,500 - 1,100 - 75 =
                                                        1,325 ps
AHB-Lite outputs                    hclk   1,000 ps     2,500 - 1,000 - 75 =
                                                        1,425 ps
==================================  =====  ===========  =========================

Static drop
~~~~~~~~~~~

================  =====  ===================================================
Level             Share  Measured from
================  =====  ===================================================
tile              1%     its M6 supply pins to its cells
top               2%     the bumps to the tiles' supply pins and own cells
block             3%     the bumps to any cell
================  =====  ===================================================

The 715 x 178 um die lies under about 51 bumps of each rail, and each tile
under about 3.2 (estimates that depend on where the bump array falls). No point
of the M9 grid is more than 25 x sqrt(2) = 35 um from a bump of each rail.

Scan chains
~~~~~~~~~~~

With about 6,900 flip-flops a tile's eight chains hold about 860 each, and
chain k of the top, through all twelve tiles, about 10,300 (estimates). One
load at 100 MHz then takes about 103 us.

Release 1.1 counter ECO
-----------------------

Release 1.1 widens the six event counters from 32 to 48 bits and adds
``COUNTER_HIGH``. At the workload's 0.376 tests a cycle and 20.24 splits a test
(run record "Clean sign-off and release"), SPLITS counts 6.1e9 splits a second
and a 32-bit count wraps every 0.70 s, so software that samples once a second
cannot count its wraps. A 48-bit count wraps after 12.8 hours. The tiles, the
pins, the outline and every other register keep their 1.0 behaviour and layout.

The change is made as an ECO on the routed 1.0 top. The 1.0 RTL, bench and
scripts are kept, so the 1.0 database still rebuilds, and the 1.1 RTL and
bench changes are patches applied to a copy.

Logic
~~~~~

================================  =====  ==========================================
Registers                         Flops  Change
================================  =====  ==========================================
counter bits 47:32, six counters  96     new, behind each counter's own clock gate
snapshot bits 47:32               16     new, behind the snapshot gate
``COUNTER_HIGH``                  16     new, behind the read data gate, cleared by
                                         ``ahb_hresetn``
read source, bit 2                1      new, selects ``COUNTER_HIGH``
``ahb_hreadyout``, ``ahb_hresp``  3      next state changed: 0x028 is a register
and the error tail
================================  =====  ==========================================

The read source is coded so that its bits 1:0 keep their 1.0 values and bit 2
marks ``COUNTER_HIGH``, so no 1.0 register but the three above changes its
next state. The snapshot takes all 48 bits at one ``clk`` edge and is held
until the request falls, as in 1.0, and the read data register and
``COUNTER_HIGH`` load at the same ``hclk`` edge on the synchronised
acknowledge. The crossing is therefore qualified in the same way as the 32-bit
one, with 16 more bits.

The counter's increment is a carry select. The low 32 bits add the registered
step as in 1.0, the high 16 bits form their increment beside them, and the low
word's carry out picks the incremented or the held high word. The longest path
of the change therefore stays a 32-bit carry plus one multiplexer, from
``step_q`` to bit 47 within one 1.25 ns cycle at SS. A plain 48-bit adder, as
synthesis built it, missed that cycle by 33 ps in the ECO's first layout. The
high word is not pipelined, because a carry that lags one cycle would let a
read see bit 32 before the carry into it.

``COUNTER_HIGH`` loads on the same gated clock as the read data, and holds
when the compute reset indication is seen at the edge that takes the
acknowledge, because that read ends in ERROR.

Layout
~~~~~~

The ECO stage reads the routed 1.0 top and builds the patch into it:

- The patched RTL is synthesized with the 1.0 script. An equivalence
  comparison of the 1.0 synthesized netlist against the patched RTL, with the
  registers paired by name and the RTL's X taken as either value, names the
  register inputs whose logic changed. The patch then takes, from the new
  netlist, the fan-in cone of every new register, of those inputs, and of every
  output that reads a new register (the 32 ``ahb_hrdata`` bits).
- The cones are built into the database with new names for their gates and the
  synthesized names for their registers, the changed inputs and outputs are
  moved to them, and the 1.0 gates that then drive nothing are removed. The
  same patch applied to the 1.0 synthesized netlist gives the netlist that the
  ECO'd layout is compared with.
- Every 1.0 cell is locked. The new cells are placed at the mean of the cells
  they connect to and legalised around the locked ones, each new load takes the
  nearest net of its source's buffer tree, and each new register takes the
  nearest leaf of its clock gate's tree.
- Each new register is a scan flop, stitched into the chain of the nearest 1.0
  scan register of its clock, behind it.
- Slew and hold are repaired with new buffers only, then the changed nets are
  routed incrementally, fill is placed again, and the final views, the
  parasitics and the merged GDS are written as for release 1.0.

The static drop and the area change little. The new high bits toggle once in
2^32 events, so the workload's power and drop move by a few tenths of a
percent at most, and the patch adds about 6% to the top's 16,287 own cells
but only about 115 um^2 (2%) to their 6,215 um^2 of cell area, in the west
block and the spine, where the counters and the register block lie. The space
comes from filler and decap cells, which the stage places again.

Targets of the ECO
~~~~~~~~~~~~~~~~~~

The ECO's sign-off starts from the routed 1.0 top and holds the ports, pins,
pin order, outline and the place of every 1.0 cell, except the gates that the
patch removes. Its own targets follow from the change. They count logic cells
and buffers, not filler, decap or tap cells:

========================  =======  ================================================
Figure                    Bound    Derivation
========================  =======  ================================================
cells added               1,100    129 registers, about 800 gates of the new
                                   cones (the high word's incrementer and
                                   multiplexer with the low word's carry out, in
                                   each counter), and up to one slew or hold
                                   buffer for each new register
cells removed             150      the 1.0 gates that drive only the 32 read data
                                   outputs and the three changed registers, with
                                   their buffers
cells moved               0        every 1.0 cell is locked
nets rerouted             1,600    the nets of the new cells (about 850), the 1.0
                                   nets that gain a load (about 350) or a clock
                                   or scan pin, and margin for the router's
                                   neighbours
========================  =======  ================================================

The limits of release 1.0, the outline and the throughput included, hold
unchanged.

900 MHz grade
-------------

The 900 MHz grade is the block of release 1.1 closed at a compute clock of
1.111 ns at SS. Function, RTL, outlines, tile rows, spine, clock entry and the
top's pins are those of release 1.1, so that a chip can take either grade with
one abstract. The fabric clock, the shift mode and the clock uncertainty
(38 ps setup, 8 ps hold) do not change, and the 800 MHz grade stays as
released. The grade's levels are ``ciu_tile_900`` and ``ciu_top_900``. Their
modules keep the names ``ciu_tile`` and ``ciu_top``.

The constraints and the flow take the grade from the variable ``GRADE``, which
is 800 unless it is set to 900. The grade builds in folders of its own and
changes no setting of the 800 MHz builds.

Budgets
~~~~~~~

The tile's port budgets fall from 700 ps to 650 ps. The 800 MHz tile, timed at
1.111 ns, needs at most 268 ps inside from an input pin (``beat_valid`` to the
pin register's clock gate) and 191 ps to an output pin, so both fit the 423 ps
that a 650 ps budget leaves.

=====================================  ============  =========================
Path                                   Top's share   Tile's share
=====================================  ============  =========================
top register to tile input register    650 ps        1,111 - 650 - 38 = 423 ps
tile output register to top register   650 ps        423 ps
=====================================  ============  =========================

As at 800 MHz, the budgets bind only the tile's own sign-off, and the interface
is judged by flat slack on every path across a tile's edge. The spine's worst
path into a tile had 195.7 ps to spare on the 1.1 layout at 1.25 ns, which
leaves 56.7 ps at 1.111 ns if its delays stay.

The traversal-unit interface keeps its share of the cycle, rounded up. The
compute reset and the scan inputs take its input budget, as at 800 MHz, where
they had 560 ps. The chains end on lockup latches that open at the falling edge,
so the scan outputs keep their budgets of both grades: 300 ps at a tile's
``scan_out`` and 100 ps at the top's, in every mode.

==================================  =====  ===========  =========================
Ports                               Clock  External     Inside
==================================  =====  ===========  =========================
``rec_*``, ``root_ready``,          clk    500 ps       1,111 - 500 - 38 = 573 ps
``rst_n``, ``scan_in`` inputs
``root_*``, ``rec_ready`` outputs   clk    450 ps       1,111 - 450 - 38 = 623 ps
AHB-Lite inputs and outputs         hclk   unchanged    unchanged
==================================  =====  ===========  =========================

Each crossing between ``clk`` and ``hclk`` is bounded to one compute period,
1,111 ps. The port budgets count from the mean clock arrival at the registers,
so they assume no insertion delay. They assume that the registers on port paths
lie within sign-off's port skew of the mean, as at 800 MHz. The insertion
delay of a tile register, from the top's ``clk`` pin, stays within 595 ps at SS
and the skew over every register within 100 ps, and the flat timing check holds
both.

The static drop is shared as 0.75% in the tile and 2.25% at the top. The
800 MHz grade measured 0.27% and 1.74%. Current follows power at a fixed
supply, so at the power goal below (98 / 81.9 of release 1.1's) they become
about 0.32% and 2.08% (estimates), which leaves the top 0.17 points.

What limits the grade
~~~~~~~~~~~~~~~~~~~~~

The routed 800 MHz tile of release 1.1, timed at 1.111 ns with its extracted
parasitics at SS, misses setup by 97.2 ps at 149 endpoints (TNS -8,619 ps).
The split loop is not the worst of them.

=============================================  =========  ==========
Endpoints (register group)                     Failing    Worst
=============================================  =========  ==========
alignment gaps (``u_align.gap``)               80         -97.2 ps
split sums (``u_split.sum_coef``)              16         -91.1 ps
alignment shifts and lane sums                 16         -81.3 ps
MAC accumulators and their carries             9          -72.7 ps
split operands (``op_triple``,                 21         -61.1 ps
``op_half_pair``)
other                                          7          -14.8 ps
=============================================  =========  ==========

The worst path runs from the record buffer's ``head_high`` to the alignment
gaps: 90 ps from a clock pin behind a 45-register leaf, a 30-gate compare of
AO and OA cells (mostly SLVT already), then six LVT full adders (``FAx1``)
in a ripple, about 220 ps, and the capture clock arrives 36 ps before the
launch clock. The split sums come from the stack's ``level`` registers through
the loop's adders, and the MAC accumulators through their 26-bit adds. The
1.1 netlist was synthesized for 1.25 ns, so synthesis at 1.111 ns is the first
remedy: it met 1.111 ns in its own estimate with 3% more cells (30,874
against 30,043).

The routed 1.1 top, timed at 1.111 ns with the grade's port budgets, misses
setup by 25.4 ps at 8 endpoints: the carry into the high words of two 48-bit
counters (``u_split_count``, ``u_return``), 23 to 25 ps short, and the compute
reset into the root return's ``remaining`` count, 16 ps short.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis maps for the grade's period with LVT cells first, then RVT and
SLVT, and its flip-flops are LVT. Repair may take any of the three. LVT has no
cap. SLVT is capped at 25% of the cells at each level, and the project's Vt
check reads the synthesized and routed netlists of both levels against it.
The 800 MHz grade used 4.6% SLVT in the tile and 13.1% at the top, so the cap
leaves room. Where repair pushes a level's SLVT share over 20%, the flow's
first remedy is sizing and useful skew on the failing group, not more SLVT.
At the grade's top, global routing's setup repair takes LVT and RVT cells
only, since with SLVT it raised the share to 24% on paths that its wires
limit, and the clock ECO repairs the last paths on extracted wires with all
three.

Power
~~~~~

With the workload at TT, the 900 MHz grade must stay at or below 98 mW:
release 1.1's 81.9 mW scaled by the clock (92.1 mW) and about 6% for faster
cells. Energy per test is reported for both grades, from each sign-off's
workload energy and the workload's test count.

Scan enable in repair
~~~~~~~~~~~~~~~~~~~~~

The flow leaves ``scan_en`` free at every stage, so that its repairs see the
hold of the shift paths. At the grade's top it leaves the setup of paths from
``scan_en`` out of repair: timed at 1.111 ns, its 800 um tree to the far tiles
missed by up to 664 ps after global routing's buffering, and the setup repair,
which works from the worst end, stopped there and left real paths unrepaired.

Sign-off holds ``scan_en`` at 0 in the functional mode. In the shift mode the
constraints leave it free and time its tree at the 10 ns period, from the pin
to every scan enable and clock gate test enable. At a top the tester changes
``scan_en`` between 1 ns and 2 ns after a ``clk`` edge at the registers, and
its paths to the register block's ``hclk`` registers are bound by the shift
period, as a crossing must be bound. At a tile it arrives within the tile's
input budget. Sign-off times each level with the tiles as their timing views,
and the project's flat check times the whole tree through the tiles'
netlists (run record "Checks restored at every level").

Hold repair
~~~~~~~~~~~

Hold is repaired where it is needed. The constraints already hold 8 ps of
hold uncertainty and a 5% early derate, so a repair's margin covers only what
its own timer lacks against sign-off's extracted timing at FF. That lack was
measured on the release 1.2 layouts: each register's data pin was timed with
the estimates of every repair step and with sign-off's parasitics at FF alone,
on the same netlist and clock tree, and the table gives how much the step's
slack exceeds sign-off's on the pins within 40 ps of a hold miss (15,624 in
the tile, 8,294 at the top).

======================  ============================  ==========  ==========
Step                    Timer                         Tile lack   Top lack
                                                      (99.9%,     (99.9%,
                                                      largest)    largest)
======================  ============================  ==========  ==========
clock tree              placement estimate            8.9, 29.4   12.8, 16.1
global route            global routing estimate       6.7, 24.2   14.3, 23.4
after detailed route    extraction with the flow's    3.9, 5.1    4.4, 4.7
                        rules
======================  ============================  ==========  ==========

The estimates miss by up to 29 ps on a few long scan and beat wires, so no
margin at those steps would make their repair the last one. The last repair is
therefore made on extracted wires after detailed routing, with a margin of the
largest lack rounded up: 6 ps in the tile, in a hold stage after detailed
route, and 5 ps at the top, in its clock ECO. The repairs before it fix only
the misses that their own timer sees. At global route that margin is set just
below zero (-0.1 ps), since at zero the repair also pads pins that meet hold
narrowly. Release 1.2 repaired with 16 ps at the tile's global route and
10 ps and 8 ps at the top's global route and clock ECO.

The last repair times its own new buffers on estimated wires, so once they are
routed the stage extracts again and fails, keeping no database, if any hold
misses at either corner. Every repair times both modes at once, with scan
enable left free, and repairs setup before hold. The table's lack is that of
each level timed alone; across the tiles' edges the flat timing check judges
hold from both netlists and their parasitics.

Spare cells
-----------

The 900 MHz grade is the base of the next tape-out, so both of its levels
carry spare cells for a change in metal only. They stand in islands placed
after global placement, beside the logic that they can serve, and take no part
in the function. The 800 MHz grade keeps its released layouts, which have no
spares.

Changes served
~~~~~~~~~~~~~~

An island is sized for the changes that a metal-only fix most often needs at
each level. Each change is counted in cells of the island's kinds.

=====  =========================================  ========================  =====
Level  Change                                     Gates                     Flops
=====  =========================================  ========================  =====
top    bit of ``TILE_ENABLE`` or another field    write enable and reset    1
       at an existing offset, with its read       term at D (NAND2, INV),
       term                                       read term (OAI21 or
                                                  AO22), 3 to 4
top    register at a new offset                   address and error         2
                                                  decode, read select and
                                                  read term, about 10
top    field that reaches the compute clock       as above                  +2
top    changed dispatch or return FIFO threshold  one INV a changed         0
                                                  constant bit, or XNOR2
                                                  and NAND2, 1 to 3
top    counter enable                             AOI21 or NAND2 and        0
                                                  INV, 1 to 2
tile   control or split-and-test state term       AOI or OAI and INV,       0
                                                  1 to 3
tile   state term with a new flop                 2 to 3                    1
=====  =========================================  ========================  =====

An island holds two flops and fourteen gates, so that two small changes, or a
register at a new offset, fit in one island. A field that reaches the compute
clock needs its synchroniser's two flops too, so the register block has two
islands. NAND2 and NOR2 give any two-level term, the complex gates save a
level on a decode or a read term, the XNOR2 serves compares, and each of the
two BUFx4 drives the long leg of one change.

==================================  ======  ====================================
Cell                                Count   Use
==================================  ======  ====================================
``SDFHx1_ASAP7_75t_L``              2       flop of a field or state bit
``NAND2x1_ASAP7_75t_R``             2       decode and terms
``NOR2x1_ASAP7_75t_R``              2       decode and terms
``AOI22x1``, ``OAI22x1``,           1 each  read terms, two-level terms in one
``AO22x1`` (RVT)                            level
``AOI21x1``, ``OAI21x1`` (RVT)      1 each  enables and qualified terms
``XNOR2x1_ASAP7_75t_R``             1       compares
``INVx2_ASAP7_75t_R``               2       polarity
``BUFx4_ASAP7_75t_R``               2       drive of a long leg
``TIELOx1_ASAP7_75t_R``             4       tie-offs, 12 inputs each at most
==================================  ======  ====================================

The 16 spares have 40 inputs, so four tie cells serve them. An island is 20
cells, about 9 um long in one row.

Reach
~~~~~

A change takes a net from its driver out to an island, through one or two
spare gates, and back to a register, with the island's BUFx4 driving the way
back. The delay that this adds at SS is taken from the kit's NLDM tables with
the signal wires' 0.173 fF/um and 32.3 ohm/um and the 5% late derate
(``scripts/spare_reach.py``, driver taken as a x1 inverter). Even beside the
island the gate and the buffer add about 81 ps.

==========  ===================  ===================
Distance    One spare gate       Two spare gates
==========  ===================  ===================
0 um        80.8 ps              98.8 ps
20 um       130.8 ps             143.9 ps
30 um       155.5 ps             167.2 ps
40 um       180.7 ps             190.7 ps
55 um       219.7 ps             227.5 ps
==========  ===================  ===================

A change fits where the path's setup slack covers that delay with 20 ps to
spare for the change's own extraction. In the release 1.2 layouts, timed at
SS with sign-off's parasitics, the tile's control and state registers have at
least 184 ps (``count_used`` of the result FIFOs; the stack's ``level`` has
228 ps and the split loop's control 449 ps or more). A one-gate change within
164 ps reaches 33 um, so every tile register must lie within 33 um, measured
along x and y, of the centre of a complete island.

At the top, the register block on ``hclk`` has over 500 ps on every register
but the synchronisers' first stages, and a new flop starts a path with the
whole cycle. Both take a one-gate change at 55 um (220 ps), so every top
register must lie within 55 um of an island. The dispatch and return FIFO
control (85 to 195 ps) and the counters (100 to 141 ps) are tighter. Their
terms with 150 ps or more fit within 27 um of an island, which in the
release 1.3 layout holds for 459 of their 760 registers (the median is 25 um,
the farthest 45 um). Below that (the return unit's ``remaining`` count at
32 ps, its output ``valid`` and ``current_tile`` at 85 ps, the tests counter
at 100 ps and the return counters' pointers at 113 to 116 ps) no change in
metal alone fits, since sizing a cell is a change in the base layers.

Count and places
~~~~~~~~~~~~~~~~

Islands follow the logic. In the tile, twelve stand on a grid of four columns
by three rows (32 by 29 um pitch), which keeps every point of the core within
31 um of one, and four more stand in the split-and-test area, two beside its
control columns and two in its loop, where a state-term change is most likely.
At the top, the register block has two islands at the west block's south end,
three more stand up the west block (50 um apart) beside the record input,
dispatch and return logic, and twelve stand along the spine: one at its west
end, one at each of the six clock taps and one at the mouth of each of the
five channels between tiles, where placement puts the tile-facing registers
that do not fit the spine. They stand alternately in its south half
(y = 97 um) and its north half (y = 113 um), clear of the clock trunk's rows
(103.4 to 106.7 um), about 67 um apart. The last one, at the sixth tap, takes
a flop added at the spine's east end.

=====  =======  =====  ==================  ==============
Level  Islands  Cells  Share of the level  Places
=====  =======  =====  ==================  ==============
tile   16       320    1.04% of 30,874     4 x 3 grid and
                                           split-and-test
top    17       340    1.99% of 17,089     west block and
                                           spine
=====  =======  =====  ==================  ==============

The shares are of the synthesized cells of release 1.2. The places are listed
in each level's plan of spare islands, which the placement stage and the
spare check both read.

Tie-offs and protection
~~~~~~~~~~~~~~~~~~~~~~~

Every input of a spare is on a tie-low cell of its own island, never floating,
and every output is left open. A spare flop is tied like the rest, its clock
pin too. On the clock tree it would take a sink that the tree builder must
balance, toggle every cycle in twelve tiles and need the protection below,
which the tree builder does not accept on a sink.

A change that uses a spare flop joins its clock pin to a leaf net of the same
clock gate as the registers of its synthesized patch, never simply the
nearest leaf: the register block's nearest leaves belong to the read-data and
snapshot gates, and in the tile the nearest leaf of an island in the split
area is often a data gate's. The tile's control registers (``busy``,
``count_used``, the stack ``level``) sit on the root gate's leaves, within
5 um of the split-and-test islands. A flop at the spine's east end takes a
leaf of column 5's register tree (``clock_registers_4``), 134 um away, or
the change adds a leaf buffer in metal from a spare BUFx4. A new clock leg
adds load to its leaf and shifts that leaf's other sinks (about 8 ps at FF
for 54 um on a BUFx4 leaf), so the change's sign-off times every sink of the
leaf.

The design's flops have no reset pin, so a spare flop takes its reset through
a spare gate at its D input. Spare flops are scan flops, outside every chain
with scan enable and scan input tied low. A change may stitch one into the
nearest chain in metal, or leave it out and list its untested faults.

The placement stage creates the islands after scan stitching, so the stitcher
never sees them, and holds them in place while the logic is legalized around
them. Each spare and tie net is marked do-not-touch in the database, so that
no later repair sizes, buffers or removes it. No spare is a sink of the clock,
so the tree builder never reaches one. The flow's constraint check accepts
the spare flops' clock pins as the only unclocked register pins.

Metal-only change
~~~~~~~~~~~~~~~~~

A change starts from the grade's final database, whose DEF and GDS hashes are
committed, and touches the routing layers and their vias only (M2 to M7 at the
top, M2 to M6 in the tile, with V1 where a pin is reached). Cells, fill, M1
and the M8 and M9 grid stay as they are.

1. The changed RTL is synthesized and compared with the base's netlist by
   changed points, as in the release 1.1 ECO.
2. Each new gate of the patch is mapped onto a spare of its function at the
   nearest island with one free: an AND or OR as NAND2 or NOR2 with an INV,
   a mux as AO22 with an INV on its select, a compare as XNOR2.
3. The spare's inputs are taken off their tie net and joined to the patch's
   nets, and its output drives the changed load. A flop's clock is joined as
   above.
4. Only the changed nets are routed, with the rest held: incremental global
   route, the changed nets' wires removed, detailed route. Where other wires
   must keep their masks, the held nets are given as special nets in a scratch
   session read from the DEF, and the changed nets' wiring is joined into the
   patched DEF.
5. Sign-off judges the result with a ``[frozen]`` table whose start is the
   base's final DEF, with ``keep = ["base_layers", "pins", "pin_order",
   "outline"]`` and ``layers`` naming every layer that the change may not
   touch, so that no cell, fill or pin moves and no base layer changes.
   Section Metal-only revision gives the layers of revision 0x02.

Metal-only revision
-------------------

Revision 0x02 of the 900 MHz grade adds a lock to ``TILE_ENABLE`` and the
revision to ``ID``, in metal and vias only, on the grade's committed base. It
is the level ``ciu_top_900_eco``. The tiles, the top's pins and abstract, and
every cell, place and fill cell of ``ciu_top_900`` stay as they are. The
released levels keep ``ID`` 0x43495501 and have no lock.

Registers of the revision
~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ===============  ====  ============  ==============================================
Offset   Name             Type  Reset         Fields
=======  ===============  ====  ============  ==============================================
0x000    ID               RO    0x43495502    identification, low byte the metal revision
0x004    TILE_ENABLE      RW    0x00000FFF    bit t enables tile t, bit 31 ``LOCK``; bits
                                              30:12 read 0
=======  ===============  ====  ============  ==============================================

``LOCK`` reads as the lock's state. A write with ``HWDATA[31]`` = 1 sets it
together with bits 11:0 of the same transfer, and a write with 0 leaves it.
Only ``ahb_hresetn`` clears it. While it is set, a write to ``TILE_ENABLE``
changes nothing and ends with the two-cycle ERROR of a write to a read-only
register. The write in the transfer right behind the one that sets the lock is
refused too, since the address phase of the second is the data phase of the
first. A fabric reset wins over a write that sets the lock in the same data
phase, so the lock stays clear. Bit 31 of every write to ``TILE_ENABLE`` must
be driven to 0 or 1, since an unknown bit 31 makes the lock unknown. Every other transfer behaves as in release 1.1, and ``LOCK`` lives in
the fabric domain alone, so no crossing is added. The reference model computes the
arithmetic only and holds no registers, so the change has no model patch. The
testbench's own register expectations carry it.

=====================================================  ===========  ========
Transfer in revision 0x02                              Wait states  Response
=====================================================  ===========  ========
write of ``TILE_ENABLE``, ``LOCK`` clear               0            OKAY
write of ``TILE_ENABLE``, ``LOCK`` set or being set    0            ERROR
by the transfer before
=====================================================  ===========  ========

Logic of the change
~~~~~~~~~~~~~~~~~~~

The base's register block decides each transfer in its address phase into
four registers (``write_pending``, ``ahb_hreadyout``, ``ahb_hresp`` and
``error_tail``) and reads ``ID`` and ``TILE_ENABLE`` through a read mux. The
change keeps that logic and adds terms at the registers' D inputs and at the
read data's port buffers, so no base gate changes function. Let W be the
base's next state of ``write_pending``, which is 1 for exactly the writes that
the released rules accept, and let

    locked = LOCK or (``write_pending`` and ``HWDATA[31]``).

A write that W accepts while locked becomes a refused one: ``write_pending``
takes W and not locked, ``ahb_hreadyout`` takes its base value and not
(W and locked), and ``ahb_hresp`` and ``error_tail`` take their base values or
(W and locked). A refused write never opens the ``TILE_ENABLE`` clock gate, so
``LOCK`` and bits 11:0 keep their values. ``LOCK`` itself is a flop on that
gate, which opens only in reset and for an accepted write, so its D input is
``HWDATA[31]`` and not in reset. The read data changes in three bits: bit 31
adds ``LOCK`` while ``TILE_ENABLE`` is read, and bits 1:0 of ``ID`` flip,
since the base's bit 0 is 1 and bit 1 is 0 there. An XNOR2 with the base's
``ID`` select does each flip.

The synthesized revision differs from the base's synthesized netlist at the
four D inputs and at ``ahb_hrdata[0]`` and ``ahb_hrdata[1]``. Bit 31 is behind
the new register, which the comparison cannot pair, and three bits of the
return unit's ``remaining`` count come out of the two syntheses in different
but equivalent logic. The change record lists all of them, and the ECO stage
stops where the comparison finds another.

Mapping onto spares
~~~~~~~~~~~~~~~~~~~

The change takes 16 of the register block's 32 spares: 14 of the east island
(x = 26.5 to 35.0 um, y = 30.0 um), which stands 9 um north of the changed
registers, and 2 of the west island (x = 7.5 to 16.0 um). The distance is that
to the farthest pin that the spare is joined with. Every changed path is in
the ``hclk`` domain, whose registers have at least 500 ps of setup slack at SS
in the base, and the reach table's two-gate delay at 40 um is 190.7 ps, so the
mapping is not limited by setup. It is placed to keep the new wires short and
the port's new load on one island. A spare's distance is measured along x
and y to the farthest pin of the nets that it joins.

===========================  ================  ==========================================  ========
Spare                        Cell              Function                                    Distance
===========================  ================  ==========================================  ========
``spare_registers_east_0``   SDFHx1 (LVT)      ``LOCK`` register                           18.9 um
``spare_registers_east_12``  INVx2             ``LOCK`` from the flop's QN                 7.6 um
``spare_registers_east_14``  BUFx4             ``HWDATA[31]`` port buffer                  60.7 um
``spare_registers_east_13``  INVx2             ``HWDATA[31]`` inverted                     4.3 um
``spare_registers_east_4``   NOR2x1            ``LOCK`` next state                         9.6 um
``spare_registers_east_10``  OAI21x1           locked                                      20.1 um
``spare_registers_east_2``   NAND2x1 (as INV)  W inverted                                  16.5 um
``spare_registers_east_5``   NOR2x1            ``write_pending`` next state                17.4 um
``spare_registers_east_7``   OAI22x1 (as INV)  base ``ahb_hreadyout`` next state inverted  9.3 um
``spare_registers_east_9``   AOI21x1           ``ahb_hreadyout`` next state                19.5 um
``spare_registers_east_8``   AO22x1            ``ahb_hresp`` next state                    19.0 um
``spare_registers_west_8``   AO22x1            ``error_tail`` next state                   31.0 um
``spare_registers_east_11``  XNOR2x1           ``ahb_hrdata[0]``                           19.0 um
``spare_registers_west_11``  XNOR2x1           ``ahb_hrdata[1]`` inverted                  23.6 um
``spare_registers_east_6``   AOI22x1           ``ahb_hrdata[31]`` inverted                 4.4 um
``spare_registers_east_3``   NAND2x1 (as INV)  ``ahb_hrdata[31]``                          35.5 um
===========================  ================  ==========================================  ========

A gate whose inputs are all on one net serves as an inverter. The longest
chain added to a path is four gates, from the ``HWDATA[31]`` pin through the
buffer, the inverter, the locked term and the ``write_pending`` term. That path
starts at the input budget of 1,100 ps, and its base slack of 796 ps at SS
(``write_pending``'s D input, on sign-off's parasitics) covers the reach
table's 227.5 ps for two gates at 55 um with room for two more. The change leaves the east
island with one flop and one BUFx4, and the west island with 14 of its 16
spares.

Clock, reset and scan of the lock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``LOCK`` flop's clock pin joins ``clknet_0__07702_``, the leaf driven by
the ``TILE_ENABLE`` clock gate's buffer, whose twelve sinks are the
``TILE_ENABLE`` registers (design review R32). The new leg adds one flop pin
and about 10 um of wire to the leaf, about 2.3 fF, which delays its other
sinks by 1 to 2 ps at FF. Their hold at FF comes from ``HWDATA`` inputs with about 10 ps of
slack and from scan hops with about 20 ps, so every sink of the leaf is timed
again at sign-off (R38), and the run record lists them before and after. A
miss there would take one of the register block's three remaining BUFx4 as a
delay on the failing input, which serves at most three of the twelve.

The design's flops have no reset pin, so ``ahb_hresetn`` enters at D: the NOR2
of ``HWDATA[31]`` inverted and the base's inverted fabric reset gives
``HWDATA[31]`` and not in reset. The gate opens in reset, so the first
``hclk`` edge with ``ahb_hresetn`` low clears ``LOCK``.

The flop is stitched into chain 11, the ``hclk`` chain, between
``TILE_ENABLE`` bit 0 and bit 2, whose hop it takes over: bit 0's QN drives the
flop's scan input, and the flop's QN drives bit 2's. Scan enable comes from the
buffer that serves bits 0 to 4. All three flops are on the same leaf, so each
hop's hold slack in shift mode is the flop's clock-to-output less its hold
time, the hold uncertainty of 8 ps and a skew of under 1 ps, about 12 to 16 ps
at FF, and its setup has most of the 10 ns shift period.
Chain 11 grows from 100 to 101 flops, with ``LOCK`` the 85th from
``scan_in[11]``, and since each flop inverts, the chain that passed its data
through unchanged now inverts it. The tester's chain description changes
accordingly.

Nets and layers
~~~~~~~~~~~~~~~

The change joins 36 nets: 16 new nets from the spares' outputs, 12 base nets
that gain or lose a pin (the four D nets, three read data nets, the ``ID`` and
``TILE_ENABLE`` selects, the inverted fabric reset, ``write_pending``'s QN
and bit 0's QN), the ``TILE_ENABLE`` leaf, the scan enable buffer's net, the
``HWDATA[31]`` input, and five tie nets (the east island's four and the west
island's third) whose spares leave them. The goal of
100 rerouted nets leaves room for the router to cross these without touching
others, which the held wires prevent in any case.

Each changed net is routed again from scratch, on M2 to M4 with V1 to the
cells' M1 pins, while every other net is held as special wiring. The one
exception is ``HWDATA[31]``, whose pin lies on M5 at the south edge, so that
net alone may use M5 and V4. The stage stops if a changed net's base wiring
lies on any other layer, since removing it would change a frozen mask. No M1
wire is drawn, but each V1 via carries its M1 landing, which sign-off counts as
a change on M1, so M1 is among the layers that may change. The masks that may
change are therefore M1 to M5 and V1 to V4, and the mask comparison of the
GDS lists those that do. V5 to V9 and M6 to M9 stay as they are, and the
``[frozen]`` table names them. Cells, their places and the fill cells are the
base layers, held by ``base_layers``, and the pins by ``pins`` and
``pin_order``.

Revision B of the 900 MHz grade's top
-------------------------------------

Revision B (level ``ciu_top_900b``) is a full-layer step of the grade's top.
It is laid out anew from its RTL on the grade's tile of release 1.3, whose DEF
and GDS keep their hashes, and it keeps the grade's limits, clocks, modes,
outline, tile places, clock entry, pins and abstract. Three things change
against release 1.3's top.

================================  ==========================================
Change                            Reason
================================  ==========================================
revision 0x02's ``LOCK`` in the   the next tape-out carries the function of
RTL, ``ID`` 0x43495503            the metal-only revision in all layers
clock trunk and H-tree drawn at   release 1.3 assigns the rule but draws
their non-default rule            every trunk wire at the least width
spare islands planned again       release 1.3's islands hold 351 of the
                                  827 FIFO control and counter
                                  registers within their reach
================================  ==========================================

The function is that of section Metal-only revision. ``TILE_ENABLE`` bit 31 is
``LOCK``, set by a write with bit 31 high, cleared only by ``ahb_hresetn``,
and a locked write, or the write right behind the one that sets ``LOCK``, gets
the ERROR response and changes nothing. Only ``ID`` differs, so that software
tells the two apart. The interface description gives the registers (section
Revision B). No released level, bench or ``ID`` changes. The RTL, bench,
four-state and white-box changes are patches applied after those of revision
0x02, which change the ``ID`` alone. The stitcher places the lock flop like any
other register of the register block, so chain 11 holds 101 flops with
``LOCK`` the 94th from ``scan_in[11]``, and inverts, as in revision 0x02. The
integration notes describe every chain.

Trunk rule
~~~~~~~~~~

The compute clock crosses about 850 um of trunk and H-tree on M6 and M7
between the entry and the farthest tap, in eight segments of about 100 um
between repeaters. At the least width of 32 nm the kit's extraction rules give
M6 11.9 ohm/um and M7 12.5 ohm/um, and the first segment of release 1.3's
trunk, 104 um with the least-width stacks to its pins, has 1,459 ohm and
14.1 fF in sign-off's parasitics, about 9 ps of wire delay at SS. The trunk's wires also run for hundreds of
microns beside signal wires of the spine at the least spacing, where a
neighbour's switching moves the clock's edge at every sink of the array.

The plan's rule, three times the least width, is not a width of these layers.
The kit's width table for M6 and M7 allows 32, 160, 288, 416 and 544 nm only,
and the router keeps a wide rule there at the least width, since a wide wire
also needs bar vias as wide as the metal. Release 1.3 and revision 0x02
therefore carry the rule in their DEF with every M6 and M7 trunk wire written
as TAPER at 32 nm. Revision B takes the least wide width of the table.

=====  ======  =======  ==========================================
Layer  Width   Spacing  Vias
=====  ======  =======  ==========================================
M6     160 nm  72 nm    V5 bar 24 x 160 nm under it, V6 bar to M7
M7     160 nm  72 nm    V6 bar 160 x 32 nm, as wide as the M7 wire
M2-M5  least   least    library vias, pin stacks only
=====  ======  =======  ==========================================

The spacing is the kit's spacing for wires wider than 33 nm, which is more
than double the least spacing (64 nm). At five times the width the wire's
resistance falls to about 2.4 ohm/um, and a segment with its pin stacks, which
the rule does not widen, to about 470 ohm. With about a third more
capacitance its wire delay falls to about 4 ps, and the repeaters' larger load
takes back 2 to 6 ps a stage at SS, so the insertion to the farthest tap falls
by about 25 to 35 ps (estimate). The wider spacing halves the coupling to its
neighbours. Release 1.3's insertion of 528.7 ps at SS with sign-off's
parasitics left 66 ps to the limit of 595 ps.

The kit's extraction rules describe M6 and M7 at 32 nm only. The flow's
extraction scales the resistance with the width, and gives a 104 um segment of
revision B's trunk 436 ohm and 22.5 fF. Sign-off's gives the same segment the
resistance per um of the least width, 1,453 ohm, and 13.7 fF, so sign-off
times the wide trunk as slowly as a narrow one, a pessimism in its figures
that no check of the project removes. Both extractions and the arrival at
each tap are given in the run record "Revision B of the grade's top".

The flow draws the wires itself before global routing. Each trunk and H-tree
net gets one M6 track along the spine, 0.7 um or more above the trunk
buffers' row, and nets whose spans overlap take tracks at least five apart.
Each pin climbs a stack of least-width wires and library vias from its M1
strip to a free M5 track, which meets the net's M6 track through a bar via.
The entry's net runs east on M6 beside the entry buffer, north on M7 beside
the first trunk buffer and east on the spine's track, with bar vias at both
corners. Every wire keeps 100 nm from the supply grid's straps and vias and
80 nm on M4 and M5. The drawn wires are held as special wiring through global
and detailed routing, so that the router routes the rest around them, and
become the nets' own routed wiring at the rule before the routed database is
saved, extracted or written to DEF. The clock ECO draws them again after it
resizes or moves taps.

A project check measures every M6 and M7 wire of the rule's nets on the final
DEF, its width and its distance to every other net's shape on the layer, and
fails where one is under the rule.

Spare islands
~~~~~~~~~~~~~

Revision B keeps the island of section Spare cells, whose two scan flops,
fourteen gates and four tie-low cells stand in one row about 9 um long. The
two islands of the register block and the twelve of the spine keep their
release 1.3 places. The west block gets fifteen islands in place of three, so
that every FIFO control and counter register with 150 ps of setup slack or
more lies within the reach of a one-gate change through a spare, wherever
placement puts it in the block.

=================  =======  =====  ==================================
Part               Islands  Cells  Places
=================  =======  =====  ==================================
register block     2        40     as in release 1.3
west block         15       300    two columns, 24 um pitch
spine              12       240    as in release 1.3
top                29       580    3.40% of 17,039 synthesized cells
=================  =======  =====  ==================================

Release 1.3 has 17 islands with 340 cells (1.99%). The changes that the west
block's islands serve, a FIFO threshold or a counter enable, need no flop, but
every island keeps the same cells, since the plan of spare islands and the
spare check know one kind of island.

The reach is that of a one-gate change, measured to the island's centre. A
two-gate change (a threshold as XNOR2 and NAND2) with 150 ps reaches 13.8 um,
and at the grid's farthest point, 19.1 um from a centre, it needs 162 ps. A
spare can also stand up to 4.5 um from its island's centre along the row, which
takes about 10 ps of the 20 ps kept for the change's own extraction at the
farthest point. Such a change is judged on its own figures, as revision 0x02's
were, and its registers are not counted as planned.

Terms
^^^^^

The FIFO control and counter registers fall into the terms below. All of them
stand in the west block's placement region, which spans x from 1.1 to
41.1 um and y from 41.1 to 208.4 um.

==========================  =========  ==================================================
Term                        Registers  Contents
==========================  =========  ==================================================
dispatch order FIFO         24         pointers, ``count``, ``valid`` and ``full`` of
                                       ``u_dispatch.u_order``
dispatch credits            24         ``credit`` of each tile
dispatch outstanding tests  96         ``outstanding`` of each tile
dispatch drain and wake     120        ``drain_count``, ``wake_count`` and ``pin`` of
                                       each tile
dispatch choice             14         ``last_tile``, ``target_tile``, ``second_beat``,
                                       ``returned_q``, ``returned_tile_q``
record input FIFO           10         control of ``u_rec_in.u_fifo``,
                                       ``release_count``, ``released``
return count FIFOs          204        pointers, ``count`` and ``valid`` of the twelve
                                       count FIFOs
return output FIFO          15         control of ``u_return.u_output``,
                                       ``root_valid``, ``popped_q``
return order                17         ``next_valid``, ``next_tile``,
                                       ``current_valid``, ``current_tile``,
                                       ``remaining``, ``reserved``
tests counter               49         count and ``step_q`` of ``u_rec_in.u_tests``
return counters             196        records, roots, clusters and invalids counts
                                       with their ``step_q``
splits counter              58         ``u_split_count`` sums, count and ``step_q``
==========================  =========  ==================================================

Reach by slack
^^^^^^^^^^^^^^

A change fits where the register's setup slack covers the change's delay with
20 ps to spare (section Spare cells, Reach). Each register's reach is that of
a one-gate change within its own setup slack at SS in release 1.3's
sign-off, in the functional mode.

==========  ========
Slack       Reach
==========  ========
100.8 ps    0 um
110 ps      3.7 um
120 ps      7.7 um
130 ps      11.6 um
140 ps      15.5 um
150 ps      19.6 um
168 ps      27.0 um
200 ps      39.7 um
==========  ========

The 27 um that section Spare cells, Reach, gives to terms with 150 ps is the
reach of the change's delay alone. With the 20 ps kept for the change's own
extraction, 27 um needs 168 ps, and 150 ps reaches 19.6 um. Below 100.8 ps no
change fits even beside an island. Between 100.8 and 150 ps a change fits only
where the register happens to stand near an island, and below about 119 ps
its reach is shorter than half an island plus the islands' place tolerance.

Places
^^^^^^

Global placement runs before the islands are made, and its result follows
every change of the netlist. A placement of revision B's netlist put these
registers a median of 24 um from their places in release 1.3, and the
dispatch's tile registers moved north by 45 to 75 um, so islands set on
release 1.3's register places would miss many of them. The west block's
islands therefore stand on a grid that keeps every point of the placement
region within 19.5 um of an island. Every register with 150 ps or more is then
within its reach wherever it is placed.

The islands stand in two columns with an island every 24 um, the east column
12 um lower than the west one. The farthest point of the region is 19.1 um
from an island's centre, while the best such grid with seven islands in each
column leaves a point 20.0 um away. The islands stand clear of the trunk
buffers' rows (103.4 to 106.7 um), the nearest at 101.1 and 113.3 um.

======  ======  ========================================
Column  x (um)  y (um)
======  ======  ========================================
west    8.1     53, 77, 101, 125, 149, 173, 197
east    34.1    41.3, 65, 89, 113, 137, 161, 185, 208.3
======  ======  ========================================

Registers in reach
^^^^^^^^^^^^^^^^^^

The plan of spare islands lists each term's registers with their reach,
written by ``scripts/spare_reach.py`` from release 1.3's sign-off slack, and
holds every register whose reach is 19.5 um or more within it. The spare
check measures each register's distance to the nearest complete island on
the layout, counts the registers in reach by term, and fails where a planned
register lies beyond its reach, where a register of a term has no reach in
the plan, or where the plan gives a reach to a register that the layout
lacks.

On release 1.3's placement the islands of revision B hold 726 of the 827
registers within their reach, against 351 for release 1.3's islands. Planned
registers have a reach of 19.5 um or more. The counts of revision B are
estimates until its own layout is checked.

==========================  =========  ==============  =======  ===========  ==========  =========
Term                        Registers  Slack (ps)      Planned  Release 1.3  Revision B  No change
                                                                islands      islands
==========================  =========  ==============  =======  ===========  ==========  =========
dispatch order FIFO         24         89.6 to 235.1   14       16           17          5
dispatch credits            24         150.7 to 217.6  24       19           24          0
dispatch outstanding tests  96         94.8 to 215.0   37       25           83          5
dispatch drain and wake     120        120.8 to 237.2  76       32           111         0
dispatch choice             14         118.0 to 240.2  6        6            12          0
record input FIFO           10         116.0 to 202.1  6        7            8           0
return count FIFOs          204        101.1 to 263.0  131      68           174         0
return output FIFO          15         44.3 to 188.5   4        3            5           7
return order                17         25.6 to 236.3   9        7            9           7
tests counter               49         126.7 to 206.9  43       29           48          0
return counters             196        69.6 to 241.1   115      108          185         2
splits counter              58         121.4 to 228.1  36       31           50          0
all terms                   827                        501      351          726         26
==========================  =========  ==============  =======  ===========  ==========  =========

Release 1.3's islands hold 325 of the 501 planned registers. At a uniform
27 um, the measure of section Spare cells, Reach, they hold 498 of the 827
registers, with a median distance of 25.2 um and the farthest at 45.1 um.
That section counts 760 registers, a list that these terms do not reproduce.
Of the 300 registers with 100.8 to 150 ps, 225 lie within their reach on
release 1.3's placement with the new islands.

No change in metal alone serves the registers below, since their slack does
not cover a spare gate and buffer even beside an island.

=========================================  ==========================  ==============
Registers                                  Term                        Slack (ps)
=========================================  ==========================  ==============
``u_return.remaining[2:0]``                return order                25.6 to 65.3
``u_return.u_output.valid``                return output FIFO          44.3
``u_return.u_clusters.step_q``             return counters             69.6
``u_return.u_roots.step_q``                return counters             71.4
``u_return.u_output.read_pointer[3:2]``    return output FIFO          73.5 and 82.5
``u_return.u_output.count[3:0]``           return output FIFO          84.6 to 94.3
``u_dispatch.u_order.read_pointer``, bits  dispatch order FIFO         89.6 to 93.2
1, 2, 3, 5 and 6
``u_return.next_tile[3:0]``                return order                90.1 to 98.9
``u_dispatch.g_tile[10].outstanding``,     dispatch outstanding tests  94.8 to 100.4
bits 2, 3, 4 and 7
``u_dispatch.g_tile[2].outstanding[7]``    dispatch outstanding tests  100.4
=========================================  ==========================  ==============

The last two rows depend on placement, since the outstanding counts of the
other ten tiles have 114.9 ps or more. Every reach rests on release 1.3's
slack. Before a
change in metal, the plan's reach is written again from revision B's own
sign-off slack and the spare check run on its final layout.

Extraction of the trunk
~~~~~~~~~~~~~~~~~~~~~~~

The flow's own extraction and sign-off's use the kit's one set of extraction
rules, with different engines. On release 1.3's trunk they agree on
resistance within 0.6% (1,451 ohm on the first segment in the flow's
database, 1,459 ohm in sign-off's parasitics), but sign-off gives the trunk
nets up to 13% more capacitance (14.1 fF against 12.5 fF on the same
segment). The flow's databases carry the kit's cut resistances, which its
parasitics settings write into the technology (17.2 ohm for V1 to V3, 11.8
ohm for V4 and V5, 8.2 ohm for V6 and V7), and sign-off sets the same values
before it extracts the DEF. A database read from the DEF alone has none, and
the flow's extraction then gives each cut about 28 ohm. That gave the trunk's
first segment 1,595 ohm in revision 0x02's database, which was read from its
spliced DEF.

The project's own timing after routing therefore reads the netlist and the
parasitics of each corner that sign-off extracted from the DEF. On the
released layouts this raises the insertion by about 16 ps at SS and FF over
the figures that came from the flow's databases.

Revision C of the 900 MHz grade
-------------------------------

Revision C is a power recovery in the tile. The new tile, level
``ciu_tile_900c``, is placed under revision B's routed top as level
``ciu_top_900c``. The grade's power at TT with the workload is 93.2 mW in
revision B, and the twelve tiles take 75 mW of it (6.25 mW each), so the tile
is where a saving pays twelve times. Leakage is below 1% of the tile's power,
so the recovery is in dynamic power.

================================  ==========================================
Changes                           Stays
================================  ==========================================
eight clock gates in each tile    the tile's function at its ports and in its
for registers that load in few    registers, outline, pins, obstructions,
cycles but take every clock edge  slice sites, eight scan chains of 1,190
                                  flops and spare plan
the tile's clock tree takes no    the grade's limits, clocks, modes and port
12x buffer below its root         budgets
the tile's layout                 revision B's top layout, ``ID`` 0x43495503,
                                  bumps and abstract
================================  ==========================================

Software sees no difference (the interface description, section Revision B).

Breakdown
~~~~~~~~~

The run record "Power breakdown of the 900 MHz grade" splits release 1.3's
tile by group from sign-off's power of each instance and the workload's
activity of each pin. The clock buffers take 1.10 mW, of which 0.51 mW is in
the 59 leaf buffers of the free-running clock, the registers 2.18 mW, the
hold buffers 0.25 mW and the logic the rest. Every register group behind a
unit's clock gate takes the clock in few cycles, but 393 registers sit only
behind the tile's control gate, which the workload holds open, so they take
every edge.
Their own power is 0.44 mW, and 316 of them, in the result stores' pointers
and counts and in the root output's order and select rings and counters,
take a new value in under 7% of the workload's cycles (the busiest bit of
each group).

Clock gates
~~~~~~~~~~~

Each new gate is a ``ciu_clock_gate`` on the free-running clock, like every
other gate in the tile, so the clock still passes exactly one level of gates.
Its enable is the condition under which its registers can load, ANDed with the
registered ``enable`` and ORed with the registered reset, the same form as the
tile's other gates. The registers keep their own load conditions, so a gate
that is open changes nothing, and a gate that is closed stops only a clock
edge at which every register of its group would have held its value. In scan
shift ``scan_en`` opens every gate.

==========================================  ============================================  =========
Gate                                        Enable (before ``&& run || !rst_n``)          Registers
==========================================  ============================================  =========
``u_root_out.u_write_gate``                 ``accept_valid``                              72
``u_root_out.u_announce_gate``              ``announce``                                  36
``u_root_out.u_pull_gate``                  ``pull_finish``                               36
``u_root_out.u_count_gate``                 ``accept_valid || announce || pull_finish``   18
``u_result.g_context[c].u_pointer_gate``    ``write_valid[c] || read_pop[c]               29 each
                                            || done_pop[c]``
``u_result.g_context[c].u_count_gate``      ``write_valid[c] && write_last``              48 each
==========================================  ============================================  =========

The write gate serves the order bits and ``write_select``, whose loads both
need ``accept_valid``. ``used``, ``waiting`` and ``announced`` change only on
an accept, an announcement or the last pull of a test. In the result stores
the pointers, free counts, record counters and count pointers change only on
a write, a read or a count pop, and the count entries only on the last record
of a test. The split recurrence, the MACs and the record path keep their
gates and enables, so their three-cycle timing does not change.

With the workload each tile accepts about 0.031 tests a cycle, so the write,
announce and pull gates open in about 3% of cycles, the root output's count
gate in up to 9%, each context's pointer gate in about 8% at two records a
test, and each context's count gate in under 2%.

The white-box check binds a copy of each gated group's release 1.1 logic on
the tile's control clock beside the RTL and compares every bit after every
edge, in reset too, so a gate that is closed while its group must load shows
as a difference. It also requires each new gate to pulse in exactly the
cycles that its condition gives, so a gate that opens too often fails it as
well. In shift it requires a pulse of every gate in every cycle. The bench
never shifts at RTL, and the gate-level scan check covers the gates in
shift.

Plan and goals
~~~~~~~~~~~~~~

====================================  ==============  ====================================
Group                                 Expected        Basis
====================================  ==============  ====================================
316 registers behind the new gates    -0.30 mW        0.34 mW of their power at 1.3, about
                                                      90% of it from clock edges
leaf buffers behind the new gates     -0.10 mW        the gated nets' buffers switch in
                                                      the cycles their gate opens
eight new gates and their feeds       +0.05 mW        2 um^2 of gate each, fed by the free
                                                      clock's leaf buffers
free-running clock's buffers          -0.10 mW        0.66 mW at 1.3, 16% less in a
                                                      placement estimate without the 12x
                                                      buffer below the root
total                                 -0.45 mW        6.25 mW at release 1.3
====================================  ==============  ====================================

Power recovery by sizing on the slack that setup repair leaves was tried
after the clock tree and taken out again, because the repairs after routing
gave back more area and hold buffers than it saved (run record "Revision C of
the 900 MHz grade").

The goals follow with a margin for the new layout. Each tile must take at
most 5.75 mW at TT with the workload, and the top at most 87.5 mW, which is
revision B's 93.2 mW less twelve times the tile's saving of 0.5 mW, with 0.3
mW left for the top's own cells. These figures are of the whole workload run.
Sign-off now takes the sustained window, where release 1.3's tile takes 6.448
mW and the new tile 5.904 mW, and revision B's top 96.19 mW and revision C's
89.65 mW: the savings are those of the whole run, 0.544 mW a tile and 6.54 mW
at the top, but the goals, which stay as set, are missed (run record "Checks
restored at every level").

Top
~~~

The top keeps revision B's routed layout, whose final DEF and GDS must hash as
committed before revision C starts from them. The tile's LEF must equal release
1.3's in outline, pins and obstructions, so the flow takes each signal pin's
shape from release 1.3's abstract. The new tile's timing views differ, so a
port path of the top can move. Revision B's worst setup at SS, +3.2 ps, is
the scan hop from tile 3 to tile 4, which any change to the tile's clock or
scan timing moves. A miss at the top is mended by a scripted ECO stage on
revision B's routed database, never by a new top layout.

With the signed-off tile, every path of revision B's layout keeps a positive
slack. The worst is the scan hop from tile 3 to tile 4 on chain 1, +13.0 ps at
SS in the functional mode, against +3.2 ps with release 1.3's tile, and hold
at FF stays at +6.1 ps. The top's final views are therefore revision B's, copied
after their hashes are checked, so its final DEF is revision B's byte for
byte and no cell or wire changes. Sign-off's ``[frozen]`` check takes no
start that equals the final layout, so the top has no ``[frozen]`` table, and
the build's hash check holds the layout instead. Where a later tile makes a path miss, the stage of choice swaps
the cells of the failing path for another threshold of the same size and
pins, which moves no cell and changes no wire.
