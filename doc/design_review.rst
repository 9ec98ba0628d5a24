Virga-CIU design review
=======================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Each fault below
was shown with a failing case, and the plan, which is now the specification,
was changed as the fix says. No requirement was eased. R13 and R14 were found
on a second reading of the plan and are entered as the specification now
handles them. Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Twenty splits a test could not be reached. A split subdivided an
       interval with two or more sign changes, a subdivision never adds
       changes, and at most three intervals of a depth qualify, so a test
       made at most 1 + 2 + 3 + 3 + 3 + 3 = 15 splits. The 0.40 tests a cycle
       had no basis.
     - high
     - A split now forms and tests one half of an interval, so a subdivision
       is two splits and a test makes at most 30. Records leave in increasing
       t without sorting, and the stack holds parents whose right half is
       pending.
     - The model's split-count bound over random and six-change polynomials.
       ``+test=workload`` prints ``splits_per_test`` and checks SPLITS against
       the model.
   * - R2
     - In-order release stopped a context. With one result buffer per context,
       a context that finished a short test waited for an older long one.
       Tests alternating 25 and 15 splits gave 0.32 tests a cycle, and an
       exponential spread with a mean of 20 gave 0.30.
     - high
     - A result FIFO for each context and a FIFO of context numbers in receipt
       order. A context that finishes starts its next test at once.
     - ``+test=workload`` on a workload with a stated, wide split-count
       spread, ``tests_per_cycle`` at least 0.36.
   * - R3
     - A result queue of fewer than six records never completed a six-root
       test, since ``root_done`` waited for all of a test's records
       (coefficients 428516, -522565, 524287, -407484, 260251, -142735, 69641
       give six roots). With one count register per tile, two finished tests
       of one tile overwrote each other's count.
     - high
     - ``root_done`` pulses once per test in receipt order, each result FIFO
       holds at least six records, and the top keeps a count FIFO for each
       tile as deep as the tests that a tile can hold.
     - ``+test=backpressure``: six-root tests into every tile with
       ``root_ready`` held low, and tests finishing back to back in one tile
       while another is drained.
   * - R4
     - The alignment lost precision and overflowed. With the origin among the
       aligned values, a hair 1 unit from an origin near x = 1000 lost its
       0.01 radius to a 0.004 step. With one guard bit, u = 6.58 wrapped to
       -1.42 and gave a false root, and a frame entry of 2.5 wrapped to -1.5.
     - high
     - P - O is formed in FP32 before alignment, the shared exponent covers
       the twelve differences and four radii, two guard bits are kept, and a
       frame entry of magnitude 2 or more or any 20-bit overflow makes the
       record invalid.
     - ``+test=directed``: the wrap case, far-from-origin cases, frame entries
       of 1.99 and 2.0, overflow cases. The model's ratio study for the
       smallest exact radius to distance ratio.
   * - R5
     - The tile outline held neither its flip-flops nor the west block. About
       6,250 scan flip-flops take 2,280 um^2 of the planned 2,900 um^2, and
       six 90 um tiles left a 10 um west block for 2,500 flip-flops.
     - high
     - Outline sized from the flip-flop count (specification, section Sizes
       and margins): tile about 110 x 73 um, west block about 30 um, die
       about 715 x 178 um. Storing records after alignment is the first
       saving to weigh, and the first synthesis settles the outline.
     - Run records "Tile placement and trial clock tree" (first synthesis:
       cell and flip-flop counts and the outline) and "Workload throughput and
       the result FIFO depth" (counts at the chosen configuration). The
       floorplan check of the landing checks (1.5:1, 60%, pins on one edge,
       4:1 top).
   * - R6
     - Clock insertion had no margin. The farthest tile pin is 745 to 795 um
       from the corner, 290 to 370 ps of trunk, and a gated tile needs 210 to
       260 ps, which gives 500 to 630 ps against 595 ps. Sign-off's latency
       figure at the top counts only the top's registers.
     - medium
     - Trunk built by script on double-width M6 and M7, one gate level in the
       tile and its insertion near 200 ps, measured at its first clock tree.
       The 595 ps and 100 ps limits are checked over every register by the
       project's flat timing script.
     - Run records "Tile placement and trial clock tree" (201 ps at the first
       tree) and "Tile routing and sign-off" (168 ps mean when routed). Flat
       timing at SS and FF in the run records "Own checks" and "Top clock tree
       and routing".
   * - R7
     - The builder and a two-entry polynomial queue cost throughput. At two
       MAC units the builder is busy 81% of cycles, and a one-tile model gave
       0.346 tests a cycle with 30% of tests without a split and 0.324 with
       50%.
     - medium
     - Four-entry polynomial queue. The workload's split-count distribution
       is stated with it, and ``MAC_COUNT`` is chosen with the workload run in
       view.
     - ``+test=workload`` at the chosen ``MAC_COUNT``.
   * - R8
     - Hold at FF between the west block and columns 0 to 2. The clock paths
       part within 90 um of the entry, about 300 ps unshared at FF. With 5%
       derates and the corner shift, the beat register's 35 to 40 ps of clock
       to output fell short of about 60 ps, which needed about 2,500 hold
       buffers.
     - medium
     - The west beat register and the column 0 control registers sit at the
       spine's west end on column 0's tap. Every register path across a
       tile's edge is timed flat, with the real skew inside it, and judged.
     - Flat hold slack at FF on the boundary paths: +56.1 ps from the top
       into the tiles and +29.2 ps from the tiles to the top (own checks
       record). The top-to-tile skew, 42.9 ps at SS and 30.7 ps at FF, is
       reported without a limit.
   * - R9
     - Disabling a tile lost a record. The dispatcher sent two beats at t and
       t + 1 while the tile's enable fell at t + 1, the beats landed on a
       stopped tile at t + 3 and t + 4, and the order FIFO waited forever. A
       stopped tile could not answer pulls for its finished tests either.
     - high
     - The top lowers a tile's ``enable`` pin only once the tile is drained:
       every credit back, no beat in flight and no order-FIFO entry naming
       it.
     - ``+test=tile_enable``: a tile disabled in each cycle around a dispatch
       to it, and while it holds finished tests.
   * - R10
     - A synchronous reset did not reach a stopped tile. From a random start
       with tile 3 stopped, ``rst_n`` alone left its pin registers at random.
       A stuck ``beat_credit`` raised its credits every cycle, and a random
       beat phase mixed halves of two records.
     - high
     - The registers behind ``enable`` and ``rst_n`` run on the free-running
       clock, every clock gate is open while its domain's reset is asserted,
       and each beat carries ``beat_index``.
     - ``+test=reset_compute`` with tiles stopped before the reset. A run from
       a random start state in sign-off's gate simulation, and the four-state
       reset check of the run record "Own checks".
   * - R11
     - A counter read that met the start of a compute reset stalled the bus.
       The request rose in the 2 to 3 ``hclk`` cycles before the synchronised
       reset indication, no acknowledge came, and ``ahb_hreadyout`` stayed
       low for the whole reset.
     - medium
     - A waiting read ends with ERROR when the synchronised indication rises,
       and no new request is raised until the acknowledge is seen low.
     - ``+test=reset_compute``: counter reads starting in each ``hclk`` cycle
       around both edges of ``rst_n``.
   * - R12
     - The output carries one record a cycle, so at 0.36 tests a cycle the
       workload can average at most 2.78 records a test.
     - low
     - None in the design, since the limit comes from the port. It is stated
       with the throughput, and the workload reports its records a test.
     - ``+test=workload`` prints ``records_per_test``.
   * - R13
     - A tile's clock could stop before its last pulled record had left and
       start too late for its first beat. A tile with one test left is
       disabled, the last pull is in cycle 0 and ``enable`` falls in cycle 1,
       so the clock stops within the fixed read latency. On wake, ``enable``
       and the first beat reach the tile on the same edge and beat 0 is lost.
     - high
     - ``enable`` falls only after 16 consecutive drained cycles, which include
       no pulled record in flight, and the dispatcher sends no beat in the 8
       cycles after ``enable`` rises (specification, section Tile enable and
       drain).
     - ``+test=tile_enable``.
   * - R14
     - A compute reset during a counter read could return corrupt data with
       OKAY. The snapshot register reloaded during the reset because clock
       gates are forced open, and ``hclk`` took the data before the reset
       indication arrived.
     - high
     - The snapshot register loads only on a new request while the compute
       domain is out of reset, so it keeps its value through a compute reset
       (specification, section Registers).
     - ``+test=reset_compute``: counter reads around each edge of ``rst_n``.

The review also checked the following and found no fault: the record and
root-record layouts and the beat split, the Bernstein weights and the product
counts (24 + 30), six stack entries (at most five are used), the pin densities
on the tile's edge and the top's west edge, about 620 spine signals against
about 1,090 tracks, the split loop at about 0.75 ns of logic at SS, and a
static drop near 1% at the top on a rough power estimate.

Release 1.1 counter ECO
-----------------------

The plan of the counter ECO (specification, section Release 1.1 counter ECO)
was reviewed in the same way, against the requirements, the specification and
the interface description alone, before the ECO's RTL was final. The rows
below are its findings and what became of them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R15
     - A stale acknowledge after overlapping resets could answer the next
       counter read. The fabric reset ends first, a SPLITS read in the first
       fabric cycle raises a request before ``STATUS`` bit 16 is seen, ends in
       ERROR, and the compute side, just out of reset, acknowledges late. The
       next TESTS read was claimed to take that acknowledge and return the
       SPLITS snapshot.
     - high
     - None needed. The stale acknowledge does occur, but a waiting read
       raises its request only while the synchronised acknowledge is low, so
       the stale one holds the new request back. A probe swept the release
       of ``rst_n`` from 1 ns before to 12 ns after the fabric reset's, at 14
       clock phases and with the first read in each of the first three
       cycles: 2,226 cases on the 1.0 RTL and 4,452 on the 1.1 RTL, with no
       wrong read. With that condition removed, or with the request kept up
       after the ERROR, the probe fails.
     - ``make check-reset-overlap`` on both releases.
   * - R16
     - ``COUNTER_HIGH`` could load on a read that ends in ERROR. When the
       acknowledge and the compute reset indication are seen at the same
       ``hclk`` edge, the read ends in ERROR but the read data gate opens and
       the planned register took bits 47:32 of a value never returned.
     - medium
     - ``COUNTER_HIGH`` holds when the indication is seen at the capturing
       edge (specification, section Release 1.1 counter ECO).
     - White-box counter test: the two seen in the same cycle, forced, must
       end in ERROR with the word unchanged (it failed on the first RTL).
   * - R17
     - A fabric reset first sampled at the edge that ends a counter read's
       last cycle clears ``COUNTER_HIGH`` after the low word was returned,
       and a second master's counter read between the two reads pairs the
       low word with another counter's high word. Neither case was stated.
     - low
     - The interface description states both: the high word reads 0 after
       that reset, and a pair of reads must be atomic where several masters
       or an interrupt handler read counters.
     - White-box counter test: a fabric reset at 12 points of a counter read,
       one at the last edge.
   * - R18
     - The plan's growth figures did not follow: about 930 new cells are 5 to
       6% of the top's own cells, not 0.8%, and about 125 um^2, not 100.
     - low
     - Figures corrected to the measured ones (specification, section Release
       1.1 counter ECO; run record "Release 1.1 counter ECO").
     - The ECO's sign-off figures and the run record.
   * - R19
     - The cell targets did not say what they count. Space for the new cells
       comes from filler, so counting fill would fail "cells removed" and
       "cells moved" at once.
     - medium
     - The targets count logic cells and buffers, as sign-off's [frozen]
       figures do, and filler and decap cells are placed again.
     - The ECO's sign-off goals.
   * - R20
     - SPLITS' worst-case wrap time used twelve splits in every cycle, which
       the tiles cannot sustain (at most eight a cycle).
     - low
     - The interface description gives 12.2 hours at eight splits a cycle.
     - None needed (a figure).
   * - R21
     - 900 MHz grade. The tile's floorplan stops when the synthesized cells
       with 15% growth fill more than 61% of the fixed core. The 1.1 tile
       filled 59.7%, and synthesis at 1.111 ns adds 2.8% of cells, so the
       grade could stop at the floorplan with the RTL and outline both fixed.
     - high
     - The grade's floorplan accepts up to 65% after growth, since its
       utilization is what its closure gives. The floorplan check reports
       the grade's figure instead of holding it to 60%.
     - The grade's floorplan stage (60.4% after growth) and the floorplan
       check of the grade's tile.
   * - R22
     - The grade's tile port table gave the top 461 ps (1,111 - 650), so its
       rows summed to 922 ps, not 1,111. By the 800 MHz rule the top's share
       is the tile's external delay, 650 ps. The spine's spare time at
       1.111 ns was also 0.3 ps off.
     - medium
     - Corrected in the specification (section 900 MHz grade), which also
       states that flat slack, not the budget, judges the interface.
     - Flat timing check of the grade, every path across a tile's edge.
   * - R23
     - A synthesis estimate that meets 1.111 ns leaves out the 5% derates
       and the clock skew of the routed tile, which were about 90 ps on the
       worst 1.1 path (estimate), so it does not show closure.
     - medium
     - None in synthesis. The grade is judged at each stage of its own flow
       and by sign-off's extracted slack.
     - Grade's tile flow stage table and sign-off (run record "900 MHz
       grade").
   * - R24
     - The plan did not say how the grade's top is built. Run as the 1.1
       ECO, which locks every 1.0 cell and repairs only slew and hold, the
       counter carries (23 to 25 ps short) and the compute reset into
       ``remaining`` (16 ps short) could not be repaired.
     - medium
     - The grade's top is a full flow from the synthesis of the 1.1 RTL at
       1.111 ns, with setup and hold repair at every stage, in a build
       folder of its own. The ECO is not used for the grade.
     - Grade's top sign-off (setup at SS on every endpoint) and its
       equivalence check against the 1.1 RTL.
   * - R25
     - Useful skew on the alignment gaps, the worst 1.1 group at 1.111 ns,
       would move the miss to the shifts and lane sums that they feed
       (already 81 ps short), cut hold on paths into the group, and is
       bounded on port registers.
     - medium
     - No useful skew was needed: synthesis at the grade's period closed
       every group (specification, section 900 MHz grade).
     - Grade's tile sign-off.
   * - R26
     - The drop estimate scaled only by the clock (1.96% at the top). Current
       follows power, so at the 98 mW goal the top's drop is about 2.08%,
       0.17 points under its 2.25% share.
     - low
     - Estimates corrected in the specification.
     - Grade's sign-off drop at both levels.
   * - R27
     - The power goal of 98 mW equals its own estimate (97.7 mW), so the
       goal has no margin on paper.
     - low
     - None on paper. The goal is the specification's, and sign-off measures
       the workload's power at TT.
     - Grade's top sign-off power and the run record's energy per test.
   * - R28
     - The clock insertion estimate used the first floorplan's 110 x 73 um
       tiles. With the built tiles the path is about 898 um, not 766, and the
       margin to 595 ps falls to 36 to 126 ps (estimates).
     - low
     - None on paper. The flat timing check measures insertion and skew over
       every register at SS, TT and FF for both grades.
     - Flat timing check of the grade.
   * - R29
     - The grade's budgets for the compute reset and scan ports were given
       only as "as at 800 MHz", and ``scan_out`` had none in the
       specification.
     - low
     - The specification states them: reset and scan inputs take the
       interface's input budget, scan outputs keep 300 ps at a tile and
       100 ps at the top.
     - Grade's sign-off port budgets in both modes.
   * - R30
     - A hold buffer put on the beat bus's stem ahead of its fan-out would add
       its SS delay to the far tile's setup, which has about 57 ps at
       1.111 ns.
     - low
     - Hold repair at the top runs on the routed tree with setup checked at
       SS, and the flat check reads every path across a tile's edge.
     - Flat timing check of the grade (setup at SS, hold at FF).

The review found no fault in the carry at 800 MHz (about ten gate levels for a
48-bit increment), the new registers' place in the clock trees, or the scan
chains. The ECO's first layout nevertheless missed the carry by 33 ps at SS,
because synthesis built the 48-bit increment as a long chain, and the carry
select of the specification replaced it (run record "Release 1.1 counter
ECO").

The 900 MHz grade's plan was reviewed in the same way, from the requirements,
the specification and the grade's plan alone (R21 to R30). The review found no
fault in the inside budgets of 423, 573 and 623 ps, the rounding of the
interface budgets, the crossing bound of one compute period, the hold of the
scan hops through the lockup latches or the room under the SLVT cap.

The spare cells and the hold repair of the 900 MHz grade were reviewed from
the requirements, the specification and the two plans of spare islands alone,
with the placed layouts of release 1.2 for register places. The reviewer
worked four changes through the plan: a new register field with its read path,
a changed FIFO threshold, a tile state term with and without a flop, and a
flop at the spine's east end.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R31
     - The distance rule counted wire only, with two spare levels at 50 ps.
       From the NLDM tables a gate and the BUFx4 take 64 ps at a clean slew,
       and at 55 um the x1 driver's 158 ps slew makes the detour 215 ps, not
       148 ps. Counters with 100 to 141 ps and the lower FIFO control would
       not fit, nor would counter bits 27 to 35 um from their island.
     - high
     - The reach is now taken from the NLDM tables, gates and slews included
       (``scripts/spare_reach.py``): 33 um in the tile from its 184 ps
       control slack, 55 um at the top for the register block and new flops.
       The specification lists the top's terms that no metal-only change can
       serve.
     - Specification, Spare cells, Reach; the spare check holds each level's
       distance.
   * - R32
     - A spare flop's clock taken from the nearest leaf lands on the wrong
       gate: beside the register block island the nearest sinks are on the
       read-data and snapshot gates, so a new ``TILE_ENABLE`` bit would never
       take a write. In the tile the nearest leaf is often a data gate's.
     - high
     - The clock comes from a leaf of the same gate as the patch's
       synthesized registers. The specification names the tile's root-gate
       leaves (within 5 um of the split islands) and the east end's source.
     - Specification, Tie-offs and protection.
   * - R33
     - Nothing judged the wires of the last hold repair. Its new buffers are
       timed on estimated wires, whose lack is far above the 5 to 6 ps margin.
     - high
     - The tile's hold stage and the top's clock ECO extract again after
       routing and fail, keeping no database, on any hold miss.
     - Flow stages ``5_hold`` and ``6_clock_eco``; sign-off hold at FF.
   * - R34
     - One BUFx4 an island, yet two changes were said to fit: the second
       change's long leg on an x1 spare takes 145 ps at 55 um against 98 ps.
     - medium
     - Two BUFx4 in every island.
     - Spare plans; spare check of contents.
   * - R35
     - A register at a new offset needs a pending flop, the error decode and
       a read code besides the field: two flops and about ten gates. A field
       into the compute clock needs two more flops for its synchroniser.
     - medium
     - Separate rows in the table of changes; the register block has two
       islands.
     - Specification, Changes served; spare plan of the top.
   * - R36
     - The top's worst register was 54.82 um from its island against 55 um;
       with the 3 um place tolerance eleven ``g_status`` flops would pass the
       limit, and the spine islands stood only south of the trunk.
     - medium
     - Spine islands alternate between the south and north halves, one at
       each clock tap and channel mouth. In the routed top the farthest
       register lies 50.6 um from an island.
     - Spare check's largest distance on the routed top.
   * - R37
     - The two easternmost islands served no top register (80 and 152 um from
       the last one), and a flop there had no stated clock.
     - medium
     - The spine's islands end 72 um east of the last register; the
       specification gives the east-end flop's clock source.
     - Specification, Tie-offs and protection.
   * - R38
     - Moving a clock pin onto a leaf after hold closure shifts the leaf's
       other sinks, about 8 ps at FF for 54 um on a BUFx4 leaf, more than the
       6 ps tile margin.
     - medium
     - The change's sign-off times every sink of the leaf, as the
       specification now says.
     - Sign-off of the metal-only change.
   * - R39
     - The hold derivation gave no lack for the top's tile models against
       flat timing, nor the modes and the order of repairs.
     - low
     - The specification states both modes, setup before hold, and that
       hold across the tiles' edges is judged by flat timing.
     - Flat timing check at FF in both modes.
   * - R40
     - The spine's worst path into a tile is 195.4 ps in one section and
       195.7 ps in another.
     - low
     - None: the first is the 1.0 top at 1.25 ns and the second the 1.1 top,
       two layouts.
     - None.

The review found no fault in the tie count, the island's length, the shares,
the tile's coverage (29.8 um at worst), the islands' clearance of the clock
trunk, the unconditional scan-input hold arcs or the rounding of the margins.

Revision 0x02
-------------

The metal-only revision of the 900 MHz grade was reviewed from the
requirements, the specification with its section Metal-only revision and the
change record alone. The reviewer worked a lock set followed by a write and a
read on back-to-back transfers, the fabric reset in either cycle of an ERROR
response, a locked write with a wrong ``HSIZE``, the scan hops around the new
flop at FF in shift mode and the ``TILE_ENABLE`` leaf's other sinks at FF,
derived every gate's function from the record's pins and recounted the spares
and the nets. No logic fault was found in the mapping. The first two rows come
from the testbench's author, who wrote the lock test from the change's
description before the mapping.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R41
     - A write that sets ``LOCK`` followed at once by a write to
       ``TILE_ENABLE``: the second write's address phase is the first's data
       phase, ``LOCK`` is still 0 there, and the second write was accepted,
       overwriting bits 11:0 and clearing the lock with bit 31 = 0.
     - high
     - The refusal uses locked = ``LOCK`` or (``write_pending`` and
       ``HWDATA[31]``), one OAI21 more.
     - Lock test, back-to-back cases; mutants 17 to 23.
   * - R42
     - The released bench writes 0xFFFFFFFF to ``TILE_ENABLE`` and expects
       bits 31:12 ignored. In the revision that write sets ``LOCK``, so every
       later write of the test gets ERROR. Software written to release 1.1
       does the same.
     - medium
     - The two writes carry bit 31 = 0, their checks unchanged. The interface
       description tells software to write 0x00000FFF.
     - AHB test on the revision; integration notes.
   * - R43
     - Rerouting a changed base net from scratch removes all its base wiring.
       If any of it lay on M6 or M7, or on the clock trunk's layers, a frozen
       mask would change, and the ``TILE_ENABLE`` leaf is rebuilt under its
       twelve sinks.
     - medium
     - The ECO stage stops when a changed net's base wiring lies outside M2 to
       M5 and the vias below them (seen stopping on ``_00001_``'s M4 with the
       list narrowed to M2 and M3). All 20 changed base nets lie on M1 to M5,
       and the leaf's sinks are timed before and after.
     - ECO stage check; sign-off ``frozen``; run record, leaf table.
   * - R44
     - The specification froze M1 while allowing V1 landings outside pins,
       and sign-off counts each new VIA12 as a change on M1.
     - low
     - M1 is not frozen in the table, since every V1 via carries its M1
       landing. The mask comparison shows the drawn M1 mask unchanged: every
       landing lies on a cell pin.
     - Mask comparison, M1 covered by cells.
   * - R45
     - The net count's parts summed to 35, not 36, and the tie nets were not
       named.
     - low
     - Five tie nets, the east island's four and the west island's third.
       The count comes from the stage's list of changed nets.
     - Specification, Nets and layers; ECO stage log.
   * - R46
     - The leaf delay was put under 1 ps. A 10 um leg and a flop pin add
       about 2.3 fF, 1 to 2 ps at FF.
     - low
     - The specification says 1 to 2 ps and names the remedy for a miss.
     - Run record, leaf table.
   * - R47
     - Undefined: a fabric reset in the data phase of a write that sets
       ``LOCK``, an unknown ``HWDATA[31]`` on a write, the lock's place in
       chain 11 and its polarity, and what a spare's distance measures.
     - low
     - Reset wins, bit 31 must be driven, the place and polarity and the
       distance are given in the interface description and the
       specification.
     - Lock test; scan shift check; four-state reset check.

Revision B
----------

Revision B of the grade's top was reviewed from the requirements, the
specification with its section on revision B and the interface description
alone. The reviewer recomputed the trunk's resistance and delay from the kit's
extraction rules and Liberty at SS and FF, counted the M6 and M7 tracks that
the wide wires take beside the spine's signals and the tile crossings, searched
the west block for the point farthest from the new islands, worked the lock on
back-to-back transfers and a reset in each cycle, and the scan hops at FF in
shift mode. No finding was high. The review found no fault in the skew and the
balance of roots against taps (the trunk is common to both), the tracks (5 of
625 M7 tracks in the west block, none over the tiles, about 15 of 506 M6
tracks on the spine), the grid's farthest point, the counts by term, or the
lock's cases.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R48
     - The trunk's resistance was given as 10.3 ohm/um (1,070 ohm on the
       first segment), against the kit's 11.9 ohm/um and the section's own
       1,459 ohm, and the wide wire's as 2.1 ohm/um with the pin stacks left
       out, which the rule does not widen.
     - medium
     - Figures taken from the kit's rules and sign-off's parasitics: about
       2.4 ohm/um at 160 nm, about 470 ohm a segment with its stacks.
     - Specification, Trunk rule; run record, trunk table.
   * - R49
     - The kit's extraction rules describe M6 and M7 at 32 nm only, so no
       figure at 160 nm rests on them. Sign-off's extraction gives a 104 um
       segment of the wide trunk 1,453 ohm, the least width's resistance, and
       the flow's 436 ohm.
     - medium
     - Stated in the specification and the README as a pessimism of
       sign-off's clock figures that no check removes; both extractions and
       the arrivals at the taps are recorded. The own timing reads sign-off's.
     - Run record, trunk table (``make trunk-timing``).
   * - R50
     - The west block's islands serve one-gate changes at 150 ps, but a
       threshold change takes two gates, which reach 13.8 um at 150 ps and
       need 162 ps at the grid's farthest point.
     - medium
     - The coverage is stated for one-gate changes; a two-gate change is
       judged on its own figures.
     - Specification, Spare islands.
   * - R51
     - Reach is measured to an island's centre, but a spare can stand 4.5 um
       along the row, which takes about 10 ps of the 20 ps kept for
       extraction.
     - low
     - Stated with its cost; the spare check measures to the centre.
     - Specification, Spare islands.
   * - R52
     - The insertion gain of about 55 ps used the plan's 750 um path and left
       out the repeaters' larger load.
     - low
     - Restated as 25 to 35 ps (estimate); the measured figure is in the
       run record.
     - Run record, before and after.
   * - R53
     - The lock flop's scan hop was put at about 20 ps of hold at FF,
       leaving out its hold time and the 8 ps uncertainty.
     - low
     - About 12 to 16 ps, still positive.
     - Scan shift check; sign-off hold in shift mode.
   * - R54
     - Revision B gave no description of chain 11, whose length and order
       follow its own stitch.
     - low
     - 101 flops, ``LOCK`` the 94th, inverting; every chain in the
       integration notes.
     - Scan shift check; integration notes, Revision B.
   * - R55
     - The interface description said a read returns the written value
       after a refused write, labelled the lock rows revision 0x02 only,
       called ``LOCK`` RW and had no revision B in its history.
     - low
     - Rows qualified and labelled for both revisions, ``LOCK`` is W1S, and
       release 1.5 is in the history.
     - Lock test.
   * - R56
     - The channels were given as about 5 um wide in one section and 4 um in
       another, and the insertion margin did not say which parasitics gave
       it.
     - low
     - 4 um; the margin is now against sign-off's parasitics (66 ps).
     - Specification.

Revision C
----------

Revision C of the grade was reviewed from the requirements, the specification
with its section on revision C, the interface description and the change's
RTL alone. Each of the eight gates was worked for a register that must load
while its gate is closed, in reset, with the tile disabled, with an accept, an
announcement and a pull in the same cycle, at the last pull of a test and at
pointer wrap, in both contexts, and the patched and unpatched root output and
result stores were run side by side on random stimulus for 0.8 million cycles
with no register apart. No finding was high for the function. The review
found no fault in the enables in reset and in scan shift, in the register
counts behind each gate (72, 36, 36 and 18 in the root output, 29 and 48 per
context in the result stores), or in the split loop, on which no new enable
sits.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R57
     - The plan's savings added up to 0.45 mW a tile, which gives 5.80 mW
       against the goal of 5.75 mW, and 87.8 mW at the top against 87.5 mW.
     - high
     - The goals stay the specification's. The clock tree without 12x
       buffers was added to the plan, and the routed tile was measured at
       5.705 mW (-0.545 mW).
     - Tile sign-off, power goal; top sign-off, power goal.
   * - R58
     - Hold and setup between the new gated branches and the rest of the
       tile had no figure, and the hold buffers no line in the plan.
     - medium
     - Sign-off times every path of the routed tile at SS and FF in both
       modes; the run record gives the worst slacks and the hold buffers
       (3,404 against 3,260, +0.023 mW).
     - Tile sign-off, slack; run record, before and after.
   * - R59
     - The claim that the split loop's three-cycle timing does not change
       had no figure, although the control clock's tree changes.
     - medium
     - The claim is replaced by the tile's setup slack at SS, +52.4 ps
       against +47.6 ps, with the slice check on the routed tile.
     - Tile sign-off, slack; slice check; split recurrence assertion in the
       bench.
   * - R60
     - The top's mend covered setup at SS in the functional mode only, and
       named no mend for a hold miss.
     - medium
     - The top's sign-off in both modes at all corners and the project's flat
       timing with insertion and skew are in the run record: +13.0 ps setup
       at SS and +6.1 ps hold at FF on revision B's unchanged layout, so no
       stage is needed. A hold miss would take a slower threshold of the same
       footprint.
     - Top sign-off; own flat timing.
   * - R61
     - The white-box monitors found missed loads but not a gate that opens
       too often, which changes only the power that the revision rests on.
     - medium
     - Each new gate must now pulse in exactly the cycles that its condition
       gives. A gate held open now fails the check, and the mutants of the
       change that only widen a gate are caught by it.
     - White-box check; revision C mutants.
   * - R62
     - The 316 registers were said to load in under 3% of cycles, but the
       root output's counters and the free counts change in about 6%, and no
       gate's expected duty was given.
     - low
     - Under 7% (busiest bit), and each gate's duty is in the specification.
     - Gating tally of the workload run.
   * - R63
     - A disabled tile saves nothing from the new gates, whose eight clock
       pins still toggle, so its power could rise.
     - low
     - No run with disabled tiles was made; listed as open.
     - None.
   * - R64
     - Revision C keeps revision B's ``ID``, and the interface description
       did not say so.
     - low
     - The interface description has a section on revision C.
     - Specification.
