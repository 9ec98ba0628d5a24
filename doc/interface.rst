Virga-CIU interface
===================

The curve intersection unit (``ciu_top``) takes test records from the
traversal unit on ``rec_*`` and returns root records on ``root_*``, both on the
compute clock ``clk``. A bus master controls and observes it through AHB-Lite
registers on the fabric clock ``hclk``, which is asynchronous to ``clk``. The
scan ports serve manufacturing test only. The arithmetic that turns a test
record into its root records is given in the specification, section
Arithmetic, and the reference model computes it.

Ports
-----

=================  ====  =====  =====  ==========================================
Port               Dir   Width  Clock  Function
=================  ====  =====  =====  ==========================================
clk                in    1             compute clock, 1.25 ns
rst_n              in    1      clk    compute reset, synchronous, active low
rec_valid          in    1      clk    a test record is offered
rec_ready          out   1      clk    the CIU can take a record
rec_data           in    832    clk    test record
root_valid         out   1      clk    a root record is offered
root_ready         in    1      clk    the traversal unit can take a record
root_data          out   64     clk    root record
hclk               in    1             fabric clock, 2.5 ns
ahb_hresetn        in    1      hclk   fabric reset, synchronous, active low
ahb_hsel           in    1      hclk   slave select
ahb_htrans         in    2      hclk   transfer type
ahb_hwrite         in    1      hclk   1 for a write
ahb_hsize          in    3      hclk   transfer size, must be 2 (word)
ahb_haddr          in    12     hclk   byte offset of the register
ahb_hwdata         in    32     hclk   write data
ahb_hready         in    1      hclk   the previous transfer on the bus is done
ahb_hreadyout      out   1      hclk   this slave's ready
ahb_hresp          out   1      hclk   0 OKAY, 1 ERROR
ahb_hrdata         out   32     hclk   read data
scan_en            in    1             scan shift, 0 in functional operation
scan_in            in    12            scan chain inputs
scan_out           out   12            scan chain outputs
=================  ====  =====  =====  ==========================================

``rec_ready``, ``root_valid`` and ``root_data`` depend only on the CIU's
registers, never on ``rec_valid`` or ``root_ready`` in the same cycle.

Records
-------

A test record is 832 bits in the layout of the specification, section Data
formats, table Test record. Its tag is bits 831:800. A root record is 64 bits in
the layout of table Root record in the same section. The rules below use the
root record's tag (bits 31:0), interval start (37:32), depth (40:38), kind
(42:41, with 0 root, 1 cluster, 2 none and 3 invalid) and last bit (43).

Test record input
-----------------

A record is taken at a rising edge of ``clk`` at which ``rec_valid`` and
``rec_ready`` are both high, and each record taken is one test. The CIU sets no
rule on ``rec_valid`` and ``rec_data`` in other cycles, so a record that is
offered and withdrawn before it is taken is never seen.

``rec_ready`` is low while the two-entry input FIFO is full, and high at every
other time once it has risen after a compute reset. A record offered
then waits at the port and is taken in the first cycle in which ``rec_ready``
is high again. Records can be taken one a cycle into the FIFO, and leave it for
the tiles at one every two cycles.

Every record is accepted whatever its contents. A record with an infinity or
NaN in a floating-point field, or one whose values leave the ranges of the
specification, returns a single record of kind invalid.

Root record output
------------------

A root record is taken at a rising edge of ``clk`` at which ``root_valid`` and
``root_ready`` are both high. Once ``root_valid`` is high it stays high, with
``root_data`` unchanged, until the record is taken. Only a compute reset
withdraws a record that is offered. ``root_ready`` may change in any cycle.

While ``root_ready`` is low, the output FIFO fills, the tiles stop being
pulled, their contexts stop when their result FIFOs are full, and ``rec_ready``
falls once the input FIFO is full. No pattern of ``root_ready`` loses,
duplicates or reorders a record.

The root records obey these rules:

1. Every test returns between one and six root records. Each carries the test
   record's tag, and exactly the last of them has bit 43 set.
2. The records of the tests leave in the order in which the test records were
   taken, and the records of two tests never interleave.
3. Within a test the records leave in increasing interval start, and their
   intervals do not overlap.
4. A record of kind none or invalid is the only record of its test and has
   start 0 and depth 0. A record of kind cluster has depth 6.
5. Every record equals the reference model's for its test record, whichever
   tile computed it and whatever the traffic, tile enables or back pressure.

The interface sets no bound on latency. Every test taken is answered as long
as ``root_ready`` is high from time to time.

Tile enables
------------

Bit t of ``TILE_ENABLE`` allows tile t to receive records. Each bit crosses
into the compute domain through its own two-stage synchroniser, so bits that
change in one write can take effect in different ``clk`` cycles, about two to
three cycles after the write.

When a bit is cleared, the dispatcher stops choosing the tile. A record whose
first beat has already gone to the tile is completed there, and every test
that the tile holds, running or finished, returns its records in order. The
tile's ``enable`` pin falls once the tile has been drained for 16 consecutive
cycles after the cleared bit reaches the compute domain (the specification,
section Tile enable and drain), and ``STATUS`` bit t
follows two to three ``hclk`` cycles later. Software that must know that the
tile has stopped polls ``STATUS``. A tile that holds finished tests keeps its
pin high until they have been pulled, however long ``root_ready`` is held low.

When the bit is set again after the pin has fallen, the pin rises and the tile
gets no beat in the next 8 cycles. When it is set again before the pin has
fallen, the pin stays high and the tile can receive a record at once.

With every bit clear, records wait in the input FIFO and ``rec_ready`` falls
when it is full. The tests already sent still return. Records are taken again
once a bit is set.

Which enabled tile receives a record is not visible at the ports and changes no
record and no order. The throughput falls in proportion to the tiles that are
disabled.

Registers
---------

Every register is 32 bits wide at a word-aligned byte offset on ``ahb_haddr``.
An offset that the table does not name, including an unaligned one, is not a
register.

=======  ============  ======  ============  ===========
Offset   Name          Access  Reset value   Reset by
=======  ============  ======  ============  ===========
0x000    ID            RO      0x43495501
0x004    TILE_ENABLE   RW      0x00000FFF    ahb_hresetn
0x008    STATUS        RO      0x00000FFF    ahb_hresetn
0x010    TESTS         RO      0x00000000    rst_n
0x014    RECORDS       RO      0x00000000    rst_n
0x018    ROOTS         RO      0x00000000    rst_n
0x01C    CLUSTERS      RO      0x00000000    rst_n
0x020    INVALIDS      RO      0x00000000    rst_n
0x024    SPLITS        RO      0x00000000    rst_n
0x028    COUNTER_HIGH  RO      0x00000000    ahb_hresetn
=======  ============  ======  ============  ===========

============  =====  ======  =====  ======================================================
Register      Bits   Access  Reset  Meaning
============  =====  ======  =====  ======================================================
ID            31:0   RO      fixed  identification, 0x43495501
TILE_ENABLE   11:0   RW      0xFFF  bit t allows tile t to receive records
TILE_ENABLE   31:12  RO      0      read as 0, written values are ignored
STATUS        11:0   RO      0xFFF  bit t is tile t's ``enable`` pin, through a two-stage
                                    synchroniser
STATUS        15:12  RO      0      read as 0
STATUS        16     RO      0      compute reset indication, through a two-stage
                                    synchroniser
STATUS        31:17  RO      0      read as 0
TESTS         31:0   RO      0      test records taken, bits 31:0 of the count
RECORDS       31:0   RO      0      root records taken, bits 31:0 of the count
ROOTS         31:0   RO      0      root records of kind root taken, bits 31:0
CLUSTERS      31:0   RO      0      root records of kind cluster taken, bits 31:0
INVALIDS      31:0   RO      0      root records of kind invalid taken, bits 31:0
SPLITS        31:0   RO      0      splits issued by all tiles, bits 31:0
COUNTER_HIGH  15:0   RO      0      bits 47:32 of the count returned by the last counter
                                    read that ended OKAY
COUNTER_HIGH  31:16  RO      0      read as 0
============  =====  ======  =====  ======================================================

Revision 0x02
~~~~~~~~~~~~~

The metal-only revision of the 900 MHz grade (level ``ciu_top_900_eco``)
changes two registers. Every other register and transfer is as above.

============  =====  ======  =====  ======================================================
Register      Bits   Access  Reset  Meaning
============  =====  ======  =====  ======================================================
ID            31:0   RO      fixed  identification, 0x43495502, low byte the revision
TILE_ENABLE   31     W1S     0      ``LOCK``. A write with bit 31 = 1 sets it together
                                    with bits 11:0, a write with 0 leaves it, and only
                                    ``ahb_hresetn`` clears it.
TILE_ENABLE   30:12  RO      0      read as 0, written values are ignored
============  =====  ======  =====  ======================================================

While ``LOCK`` is set, a write to ``TILE_ENABLE`` changes nothing and gets the
ERROR response of a write to a read-only register. The write in the transfer
right behind the one that sets ``LOCK`` is refused in the same way. Software
that writes 0xFFFFFFFF to enable every tile locks the register in this
revision, so it should write 0x00000FFF. Bit 31 of every write to
``TILE_ENABLE`` must be driven to 0 or 1.

The compute reset indication is a ``clk`` register that is 1 from the first
``clk`` edge at which ``rst_n`` is sampled low to the first edge at which it is
sampled high. ``STATUS`` shows it two to three ``hclk`` cycles late. The
synchronisers behind ``STATUS`` restart from the reset values at a fabric
reset, so a read of ``STATUS`` in the first two ``hclk`` cycles after
``ahb_hresetn`` rises can return 0x00000FFF in place of the current state.

Revision B
~~~~~~~~~~

Revision B of the 900 MHz grade's top (level ``ciu_top_900b``) has the
registers and transfers of revision 0x02, ``LOCK`` included, with one
difference.

============  =====  ======  =====  ======================================================
Register      Bits   Access  Reset  Meaning
============  =====  ======  =====  ======================================================
ID            31:0   RO      fixed  identification, 0x43495503, low byte the revision
============  =====  ======  =====  ======================================================

Revision C
~~~~~~~~~~

Revision C of the 900 MHz grade (levels ``ciu_tile_900c`` and
``ciu_top_900c``) changes only the tiles' clock gating and layout. Its
registers, transfers, ports, records and ``ID`` (0x43495503) are those of
revision B, so software sees no difference and cannot tell the two apart.

Transfers
---------

A transfer starts in an address phase in which ``ahb_hsel``, ``ahb_hready``
and ``ahb_htrans[1]`` are high. NONSEQ and SEQ are served alike, so a burst is
served one word at a time. IDLE and BUSY, and cycles with ``ahb_hsel`` low, get
OKAY with no wait state and have no effect. A write takes effect at the end of
its data phase, and a read in the next transfer returns the written value.

========================================================  ===========  ========
Transfer                                                  Wait states  Response
========================================================  ===========  ========
read of ID, TILE_ENABLE, STATUS or COUNTER_HIGH           0            OKAY
write of TILE_ENABLE                                      0            OKAY
counter read, compute domain out of reset                 1 to 16      OKAY
counter read while ``STATUS`` bit 16 is 1                 0            ERROR
counter read waiting when ``STATUS`` bit 16 rises         up to 16     ERROR
write to ID, STATUS, COUNTER_HIGH or a counter            0            ERROR
write of TILE_ENABLE while LOCK is set or being set by    0            ERROR
the transfer before (revisions 0x02 and B)
offset that the register table does not name              0            ERROR
``ahb_hsize`` other than 2                                0            ERROR
========================================================  ===========  ========

An ERROR response takes two cycles, as AHB-Lite defines. In the first,
``ahb_hreadyout`` is low and ``ahb_hresp`` high, and in the second both are
high. A transfer that gets ERROR has no effect. ``ahb_hrdata`` is valid only in
the last cycle of an OKAY read.

Counters
--------

The six counters live in the compute domain. They are 48 bits wide, count
modulo 2^48 and are cleared only by ``rst_n``. At the workload's rate of about
7.6 splits a cycle, SPLITS wraps after about 12.8 hours, and after about 12.2
hours at the tiles' sustained maximum of eight splits a cycle.

======== ==============================================================
Counter  Counts
======== ==============================================================
TESTS    each ``clk`` edge at which ``rec_valid`` and ``rec_ready`` are high
RECORDS  each ``clk`` edge at which ``root_valid`` and ``root_ready`` are high
ROOTS    as RECORDS, for records of kind root
CLUSTERS as RECORDS, for records of kind cluster
INVALIDS as RECORDS, for records of kind invalid
SPLITS   each split issued by any tile, up to twelve in one cycle
======== ==============================================================

TESTS, RECORDS, ROOTS, CLUSTERS and INVALIDS count a handshake within two
``clk`` cycles of it. SPLITS counts a split within 16 ``clk`` cycles of its
issue in the tile. Once every test has been answered and the ports have been
idle for 16 cycles, RECORDS equals ROOTS + CLUSTERS + INVALIDS plus the records
of kind none, TESTS equals the number of records with bit 43 set, and SPLITS
equals the sum of the reference model's split counts of the tests.

A counter read crosses the clocks by a request and acknowledge handshake. The
register block raises the request after the address phase, the compute side
copies the addressed counter into its snapshot register at the ``clk`` edge at
which it first sees the request and raises the acknowledge, and the read
completes once the acknowledge has crossed back. Each counter read makes its
own request. The request and the acknowledge each pass a two-stage synchroniser,
so a read sees typically 5 to 7 wait states. A new request is not raised until
the previous acknowledge has been seen low, so a counter read that directly
follows another one sees up to 11. No counter read is held for more than 16
wait states while ``clk`` runs with a period of 1.25 ns or less.

When a counter update and the snapshot fall on the same ``clk`` edge, the
snapshot takes the value before the update, and the update appears in the next
read. All 32 bits come from one edge. A read therefore returns a value that
includes every handshake at a ``clk`` edge before the ``hclk`` edge that
samples its address phase and none made after its last cycle. Reads of two
counters are taken at different edges, so during
traffic their values are not consistent with each other.

The snapshot register loads only on a new request while the compute domain is
out of reset, so it keeps its value through a compute reset.

High word
~~~~~~~~~

A counter read returns bits 31:0 of the snapshot. The same ``hclk`` edge that
ends the read with OKAY loads bits 47:32 of the same snapshot into
``COUNTER_HIGH``, which holds them until the next counter read that ends OKAY.
Software that reads a counter and then ``COUNTER_HIGH`` gets one 48-bit value
taken at one ``clk`` edge, provided that no other counter read ends OKAY and no
fabric reset is asserted in between. Where several masters or an interrupt
handler read counters, software must make the pair of reads atomic. ``COUNTER_HIGH`` belongs to the fabric domain and is read like ID,
with no wait state and no request to the compute side.

=============================================  ===========================================
Event                                          ``COUNTER_HIGH`` afterwards
=============================================  ===========================================
counter read that ends OKAY                    bits 47:32 of the value that the read
                                               returned
read of ``COUNTER_HIGH`` in the transfer       the high word of that counter read, since
that directly follows a counter read           it is loaded with the read's last wait state
counter read that ends in ERROR, at once or    unchanged, also when the acknowledge and
after waiting (compute reset)                  the indication are seen at the same edge
counter read abandoned by a fabric reset       0
fabric reset first sampled at the edge that    0. The read has returned its low word, but
ends a counter read's last cycle               the reset clears the high word.
fabric reset                                   0, until a counter read ends OKAY
compute reset                                  unchanged. The counters clear, and the next
                                               OKAY counter read loads their new high word.
write to ``COUNTER_HIGH``                      unchanged, and the write gets ERROR
read of ``COUNTER_HIGH`` while ``STATUS`` bit  OKAY with no wait state, returning the held
16 is 1                                        value
=============================================  ===========================================

Resets
------

Both resets are synchronous to their own clock and active low. Neither reaches
into the other domain, which sees only the effects given below.

============  =============  ==================================================
Reset         Minimum        Clears
============  =============  ==================================================
rst_n         16 ``clk``     every test, record, credit and counter, the input
              cycles         and output FIFOs, and the counter handshake's
                             compute side. Tile ``enable`` pins return high.
ahb_hresetn   4 ``hclk``     the register block's transfer state, a waiting
              cycles         counter read, the handshake's fabric side,
                             ``TILE_ENABLE`` to 0xFFF and ``COUNTER_HIGH`` to 0
============  =============  ==================================================

The 16 ``clk`` cycles of ``rst_n`` (20 ns, 8 ``hclk`` cycles) are long enough
for three things. The reset reaches the farthest tile through the spine's
retiming registers and the tile's pin register a few cycles late and still
holds every tile register, with every clock gate open, for many cycles. The
fabric side sees the indication within one ``clk`` and three ``hclk`` cycles
(8.75 ns), ends a waiting counter read with ERROR and lowers its request one
``hclk`` cycle later (11.25 ns in all), so the compute side finds no stale
request when it leaves reset. The indication also lasts long enough that the
synchroniser cannot miss it.

The 4 ``hclk`` cycles of ``ahb_hresetn`` (10 ns) are long enough for the
compute side to see the request fall within three ``clk`` cycles and to drop
its acknowledge on the next edge (5 ns in all). The acknowledge is therefore
low before the fabric side's synchroniser leaves reset, and the first counter
read after the reset starts with the handshake idle. Both clocks must run
while either reset is low.

No port accepts a transfer while the logic behind it is in reset.

- After every ``clk`` edge at which ``rst_n`` is sampled low, ``rec_ready`` and
  ``root_valid`` are low. A record taken at the first such edge is cleared with
  every other test, and neither it nor a root record taken at that edge is
  counted.
- ``rec_ready`` is still low at the first edge at which ``rst_n`` is sampled
  high, and stays low until every tile has left reset. It rises within 16
  ``clk`` cycles after ``rst_n`` rises. ``root_valid`` stays low until a new
  test is answered.
- After every ``hclk`` edge at which ``ahb_hresetn`` is sampled low, the
  register block drives ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY and
  ignores every transfer. ``ahb_hrdata`` has no meaning.
- A transfer whose address phase is in the first ``hclk`` cycle after
  ``ahb_hresetn`` rises is served normally.

A compute reset alone leaves the fabric domain running. ``TILE_ENABLE`` keeps
its value, and the register block serves ID, ``TILE_ENABLE`` and ``STATUS``
normally. ``STATUS`` bit 16 is 1 for the reset's length, and bits 11:0 read 1
during it, since every ``enable`` pin is high. After the reset, the pin of a
tile whose ``TILE_ENABLE`` bit is 0 falls again after 16 drained cycles. Tests
taken before the reset are lost, and the traversal unit must send them again.

A counter read that meets a compute reset ends in one of two ways. If the
acknowledge is seen before the indication, the read ends with OKAY and a count
taken before the reset. If the indication is seen first, or in the same
``hclk`` cycle, the read ends with ERROR. A read never returns a value loaded
during the reset. A counter read that starts while ``STATUS`` bit 16 is 1 ends
with ERROR at once. One that starts after a read of ``STATUS`` has shown bit
16 back at 0 ends with OKAY and the count since the reset, unless another
compute reset begins.

A fabric reset alone leaves the compute domain running. Traffic, tests and
counters are not disturbed. ``TILE_ENABLE`` returns to 0xFFF, so the pin of a
disabled tile rises and the tile can receive records 8 cycles later. A waiting
counter read is abandoned with no response, and the compute side drops its
acknowledge when the request falls.

When both resets are asserted together, each domain is cleared as above. The
counters then read 0 and every tile is enabled.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or
resource. Where the order is free, either outcome is correct and the testbench
accepts both.

=====================================  ============================================================
Requests                               Outcome
=====================================  ============================================================
record offered, input FIFO full        ``rec_ready`` is low and the record waits. A record that
                                       leaves the FIFO in that cycle makes room for the next cycle.
record taken, record leaving the FIFO  both happen in the same cycle
``root_ready`` low, records pending    the tiles stop being pulled, nothing is lost
output FIFO room, pulls in flight      a pull is granted only while the FIFO has room for every
                                       record already pulled
pull, a later test finishing (tile)    independent. The pull returns the next record of the oldest
                                       reported test, and the finishing test's ``root_done`` is
                                       queued in the top's count FIFO.
pull, a record being written into the  independent. A result FIFO is read and written in the same
same result FIFO (tile)                cycle.
count FIFO, ``root_done``              the count FIFO is as deep as the tests that a tile can hold,
                                       so it is never full
``TILE_ENABLE`` bit cleared, dispatch  order free. A record that the dispatcher chose before it saw
in flight                              the bit completes on the tile, and any later record goes to
                                       another tile. The results are the same.
``TILE_ENABLE`` bit cleared, finished  the tests are pulled and returned in order before the pin
tests in the tile                      falls
``TILE_ENABLE`` bit set, pin falling   order free. If the pin has fallen it rises, and the tile gets
                                       no beat for 8 cycles. If not, it stays high.
enable pin rising, first beat          cannot meet. The first beat follows the rise by at least 8
                                       cycles.
enable pin falling, a pull or a beat   cannot meet. The pin falls only after 16 cycles with no
                                       pull, beat or order entry for the tile.
write of ``TILE_ENABLE``, read of it   the read returns the written value, with bits 30:12 as 0;
in the next transfer                   after a write refused with ERROR it returns the value before
write that sets ``LOCK``, write of     the second write gets ERROR and changes nothing
``TILE_ENABLE`` in the next transfer   (revisions 0x02 and B)
write that sets ``LOCK``, fabric       the reset wins: ``LOCK`` stays clear and ``TILE_ENABLE``
reset in its data phase                reads 0x00000FFF (revisions 0x02 and B)
``STATUS`` read, pin or reset change   order free. The read returns the old or the new value.
counter update, snapshot edge          the snapshot takes the value before the update
several events in one cycle            all are counted. SPLITS adds up to twelve in one cycle.
counter read, start of a compute       order free between OKAY with a count from before the reset
reset                                  and ERROR
counter read, end of a compute reset   ERROR while ``STATUS`` bit 16 still reads 1, then OKAY
counter read in the first two          order free: ERROR after up to 16 wait states, or OKAY with a
``hclk`` cycles after a fabric         count from after the compute reset
reset, during a compute reset
counter read, another counter read     the second waits for the first acknowledge to fall
                                       (up to 11 wait states)
counter read, fabric reset             the read is abandoned, and the first read after the reset
                                       starts with the handshake idle
counter read, ``COUNTER_HIGH`` read    the ``COUNTER_HIGH`` read returns the high word of the
                                       last counter read that ended OKAY before its data phase
``COUNTER_HIGH`` read, compute reset   OKAY with the held value, no wait state
record handshake, first edge of a      the record is cleared with every other test
compute reset
any transfer, first cycle after a      served normally
reset
=====================================  ============================================================

Tile ports
----------

The tile's ports and their rules are given in the specification, sections
Credits, Receipt order and pulls, Tile ports and Tile enable and drain. The top
is the only user of a tile. These rules hold at its pins in addition.

- ``root_done`` pulses once for each test, in receipt order, and can pulse in
  consecutive cycles.
- A tile does not pulse ``beat_credit`` for its empty slots after reset,
  because the top starts with two credits for it.
- The top never pulls more records than a tile has reported with
  ``root_done``, and never sends a record to a tile without a credit.
- While ``enable`` is low, every output of the tile is low, because the tile's
  last pulse ended at least 16 cycles before its clock stopped.

Release history
---------------

======== ==================================================================
Release  Change at the ports and registers
======== ==================================================================
1.0      first release. The counters are 32 bits wide, and offset 0x028 is
         not a register (ERROR).
1.1      the six counters are 48 bits wide, and ``COUNTER_HIGH`` at 0x028
         returns bits 47:32 of the last counter read. Nothing else changes.
1.4      revision 0x02 of the 900 MHz grade, in metal only: ``TILE_ENABLE``
         bit 31 is ``LOCK``, and ``ID`` reads 0x43495502. The released
         levels are unchanged.
1.5      revision B of the 900 MHz grade's top, in all layers: ``LOCK`` as
         in revision 0x02, and ``ID`` reads 0x43495503. The released levels
         are unchanged.
======== ==================================================================
