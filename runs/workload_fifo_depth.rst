Workload throughput and the result FIFO depth
=============================================

The bench's workload run (``+test=workload``, 4,000 tests of 20.24 splits and
2.18 records each on average) measured 0.335 tests a cycle with 10-record
result FIFOs, against the specification's 0.36. A single tile in the same
top reached 0.0323 tests a cycle, and each of twelve reached 0.0280.

Cause
-----

The loop limits a tile to about 0.033 tests a cycle at 20 splits a test, so
the tiles themselves were fast enough. The loss came from in-order return.
While the oldest test is still being searched in one tile, the finished tests
of the other eleven wait in their result FIFOs. A context starts a test only
with room for all the records it may write, which is as many as the
polynomial's sign changes, so full FIFOs stopped the other tiles' contexts.

Fix
---

Deeper result FIFOs in the tile, with the top's count FIFOs at twice that
depth. Each depth was built and run with the same bench and cases:

=============  ==============  ======================
FIFO depth     tests a cycle   whole run, with ramps
=============  ==============  ======================
10             0.3354          0.3320
12             0.3647          0.3596
14             0.3693          0.3639
16             0.3754          0.3686
=============  ==============  ======================

Depth 16 was taken, for 4% of margin. It adds 12 records of 64 bits to each
tile, about 770 flip-flops.

Not checked here: the figure with a changed ``MAC_COUNT``, and the cell count
after the change, which the next synthesis gives.

Number of MAC units
-------------------

With 16-record FIFOs, the same run and a synthesis of the tile at the slow
corner (the project's synthesis script, three threads) were repeated for two
and three MAC units:

===========  ==============  =======  =========
MAC units    tests a cycle   cells    registers
===========  ==============  =======  =========
2            0.3762          30,043   9,520
3            0.3754          31,763   9,692
===========  ==============  =======  =========

The loop, not the builder, limits a tile on this workload, so two units lose
nothing and come nearest the planned 29,000 cells. The tile uses two.
