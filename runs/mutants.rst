Mutants of the top's bench
==========================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and runs the bench's nine runs on each. It was run at the top
with ``signoff run signoff/ciu_top.toml --only mutants -j 4``.

First run
---------

With the first complete bench, 26 of 30 general mutants were caught, exactly
at the bar of 85%, and 17 of 20 control mutants. Two survivors sat in the
origin subtraction of the alignment unit:

::

    survivor 2 (all): rtl/tile/ciu_align.sv:128: exponent_gap[3] inverted in 'exponent_gap > 8'd27'
    survivor 23 (all): rtl/tile/ciu_align.sv:172: normalised[1] stuck at 0 in '|normalised[2:0]'

No case had an exponent gap of 20 to 23 between a control point and the
origin, and only one directed record and three workload records rounded on
the sticky bit alone, none of them in both subtractor lanes.

Fix
---

The case generator gained 36 directed subtraction corners: gaps of 20 to 31
with one operand just above the alignment's rounding boundary, and
differences whose rounding rests on bit 1 of the normalised remainder, each
in both lanes, with the end radius set so that one step of error in a
difference changes a record.

======================  ==========  ==========
Bar                     before      after
======================  ==========  ==========
all, at least 85%       26 of 30    29 of 30
control, at least 70%   17 of 20    17 of 20
======================  ==========  ==========

Survivors at both levels
------------------------

The tile's mutant check draws from the tile's modules and runs the same nine
runs, with the tile tested where it stands. The whole sign-off of commit
be814f8 (run record "Sign-off of both levels") left these survivors. The
numbers are each check's own.

=====  =======  ======  ==================================================  =========================
Level  Draw     Number  Mutant                                              Outcome
=====  =======  ======  ==================================================  =========================
top    all      12      ``ciu_regs``: bit 29 of SPLITS stuck at 0 at the    survives, out of reach
                        snapshot's input
top    control  99      ``ciu_mac``: ``!rst_n`` inverted in a stage clock   survives, clock only
                        gate's enable (tile 7, stage 3)
tile   all      26      the same, unit 0, stage 1                           survives, clock only
top    control  104     ``ciu_tile``: ``!reset_n_q`` stuck at 1 in the      survives, clock only
                        control clock gate's enable (tile 5)
tile   control  96      ``ciu_tile``: ``enable_q`` stuck at 1 there         survives, clock only
top    control  105     ``ciu_root_out``: ``!accept_valid`` inverted in     caught, random run
                        the count of unreported tests (tile 8)
tile   all      21      ``ciu_align``: lane 1's minuend key not flushed     equivalent
tile   control  98      ``ciu_root_out``: ``used`` reset to 1               equivalent at the ports
tile   control  102     ``ciu_split``: context 0's room for one record      caught, backpressure run
                        stuck at 0
=====  =======  ======  ==================================================  =========================

Counter bit 29 (top 12). SPLITS must pass 2^29, about 45 million cycles at
twelve splits a cycle, before a read can show the bit. A preset of the counter
near its wrap would reach it, but only from inside the design, and sign-off
keeps the bench at the ports: the same bench runs on the netlists, where the
counter has no name. It stays as the long-counter survivor that the bars
allow for.

MAC stage gate (top 99, tile 26). The enable becomes "operation and enabled, or
out of reset", so the stage takes a clock in every cycle out of reset and none
in reset. Its registers have no reset, and each run of the accumulator starts
with a load, so no record changes. Tile control gate (top 104, tile 96). The
gate stays open, so the control registers keep their clock while the tile is
disabled. A disabled tile has been drained and gets no beat or pull, so no port
changes. These four break rows of the specification's clock gating rules
(section Clock gating, added in this round), and only the power shows them.
All nine runs pass on each of them in both checks below.

The project's own white-box check (``make check-whitebox``, run record "Own checks", section White-box
checks) reaches inside the RTL and fails on every one of these five, each applied by hand to a copy of
the RTL:

=====  =======  ======  ==============================================  ==========================================
Level  Draw     Number  Mutant                                          White-box check
=====  =======  ======  ==============================================  ==========================================
top    all      12      SPLITS bit 29 stuck at 0                        counter test fails on two reads
top    control  99      ``!rst_n`` inverted in a MAC stage gate         tile enable, workload and compute reset
                                                                        runs fail
tile   all      26      the same                                        the same
top    control  104     ``!reset_n_q`` stuck at 1 in the control gate   tile enable and compute reset runs fail
tile   control  96      ``enable_q`` stuck at 1 there                   the same
=====  =======  ======  ==============================================  ==========================================

Sign-off's mutant check runs only its own bench, so its figures below stay as they are and still count
these five as survivors.

Count of unreported tests (top 105). The tile counts the tests that it has
taken and not yet reported with ``root_done``. Under the mutant a report that
meets no new test leaves the count alone, and one that meets a new test lowers
it. The count then grows by one for each test reported alone and, having six
bits, wraps to zero when the 64th such test is taken, so the tile does not
report that test until it takes another. In the nine runs no tile met a zero
count with a test waiting at the end of its traffic, so a stall only delayed a
record until the tile's next test. The random run now starts with 64 lone
tests through every tile: 768 tests without a split, one every three cycles,
so that each tile reports each test before it takes the next. The 64th test of
tile 8 then waits for good:

::

    ERROR cycle 5323 t=6654375: traffic not drained after 3000 cycles: 0 tests not sent, 4 records outstanding, rec_ready 1

Minuend key (tile 21). The key only orders the minuend against the negated
origin. A flushed minuend gets key 0 in the design and its fraction bits
(below 2^23) under the mutant, while the other key is either 0 or at least
2^23, so the comparison comes out the same for every input. The ordering with
both keys was proved equal over all 2^64 operand pairs with Yosys
(``prep; sat -prove same 1 -verify`` on the key, swap and mutated key lines of
``ciu_align`` in a module of their own). The same proof with one bit of the
mutated key inverted finds a counterexample.

Order count reset (tile 98). ``used`` counts the tests taken and not yet
pulled to their last record, and the tile takes no new test while it equals
36, the depth of its receipt order. A context starts a test only with room for
its records in its own 16-record FIFO, so at most 32 tests are counted, and one
extra count never reaches 36. A copy of the bench that recorded the largest
count over the nine runs on the design saw 32, in the backpressure run, whose
new phase fills both result FIFOs of tiles 2 and 9.

Room for one record (tile 102). Context 0 never has room for a test without a
split, so context 1 takes all of them. Nothing is lost or reordered, and with
all twelve tiles enabled the top's order FIFO (128 tests) stops the input
before any tile's result FIFOs fill, so no run saw a tile hold fewer tests. The
backpressure run now offers one-record tests with ``root_ready`` low until the
input stops, through tile 2 alone and then through tiles 2 and 9. A tile holds
both full result FIFOs (16 records each), its polynomial queue (4) and its two
record slots, so the second tile must add at least 38 tests. The design gives
55 and 96 (41 more) and the mutant 39 and 64:

::

    ERROR cycle 9186 t=11483125: with root_ready low, one tile holds 39 one-record tests and two hold 64

Results
-------

Before is the whole sign-off of commit be814f8. After is ``signoff run
signoff/ciu_top.toml --only mutants -j 4`` and the same with
``signoff/ciu_tile.toml``, on the bench of commit bcaecd9.

======================  ==========  ==========  ===========  ==========
Bar                     top before  top after   tile before  tile after
======================  ==========  ==========  ===========  ==========
all, at least 85%       29 of 30    29 of 30    28 of 30     28 of 30
control, at least 70%   17 of 20    18 of 20    17 of 20     18 of 20
======================  ==========  ==========  ===========  ==========

The two new phases add about 6,400 cycles to the nine runs (random 5 to 9 us
of simulated time, backpressure 11 to 16 us, 105 to 114 us in all). Run one
after the other on the RTL, the random run went from 0.70 to 1.25 s and the
backpressure run from 1.31 to 1.70 s, so the nine runs take about 0.9 s more
than their 14 to 17 s. The top's mutant check took 993 s and the tile's 263 s
on four jobs, against 18.5 minutes for the top's first run.

``signoff run --only bench,coverage -j 4`` on both levels passes with the
coverage unchanged: 99.63% of lines and 99.67% of branches at the top, and
99.45% and 99.51% in the tile. The only lines missed are still the default
weight of ``ciu_mac``, which no schedule entry uses.

Not checked
-----------

Sign-off's runs do not check the clock gating rules. Its bench sees only the
ports, and no port shows a gate that opens too often. None of its runs takes a
counter past about 2^17 (the workload's 81,000 splits), so the counters' upper
bits are never read at 1 there. The white-box check covers the tile control
and MAC stage gates and the counters' upper bits, but not the other gated
clocks.
