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
A record with an exponent of 255 (infinity or NaN) in any of its 26 floating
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

The full coefficient is ``c_k = U_k + V_k - R_k``, summed exactly. Its magnitude
stays below 2^26.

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
alignment's resolution is 2^-17 of the largest |D| or |r|. The smallest radius
to distance ratio at which the unit's root intervals agree with float64 is
given with the workload in the verification plan.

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

``MAC_COUNT`` is 2 to 4 (default 3). The builder finishes one polynomial every
ceil(54 / ``MAC_COUNT``) cycles once its pipeline is full.

Split loop
~~~~~~~~~~

The loop has three stages: select (a new polynomial, the half just formed or
the stack top, and the side to form), sum (the seven exact sums) and test
(shift, sign changes, decision, push). The two contexts take turns, and each
issues at most one split every three cycles. ``split_event`` is high in each
cycle in which a split issues, and never in two cycles of one context less than
three apart.

Contexts take tests in the order in which the polynomial queue delivers them.
When both are idle, context 0 takes the next test. A context that finishes
starts its next test at once, whatever the state of the other context's tests.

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

All are on the south edge and registered at the pin inside the tile.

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
The rest of the tile runs on a clock gated by the registered ``enable``. Every
clock gate is open while its domain's reset is asserted, so that a reset reaches
a stopped tile.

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
has been drained for 16 consecutive cycles: every credit is back, no beat is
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
=======  ===============  ====  ============  ==============================================

The six counters live in the compute domain, count modulo 2^32, and are
cleared by ``rst_n``. A record counts when ``root_valid`` and ``root_ready``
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
