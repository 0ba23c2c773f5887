Design specification
====================

Pegomancy-SMMU is the system MMU of the SoC. It translates the 39-bit virtual
addresses of four AXI4 master clusters (TSN Ethernet DMA, display, GPU and
PCIe) into 40-bit physical addresses, using three-level page tables with 4 KB
pages. Each cluster has its own translation unit with a micro-TLB, and the four
units share a TLB, a table walker and a fault queue. The block is built in IHP
SG13G2 for a core clock of 115 MHz. The top level ``smmu`` contains four placed
copies of the hardened partition ``smmu_tu`` (instances ``u_tu0`` to
``u_tu3``) and 11 SRAM macros. Synthesized, the four partitions and the top's
own logic hold about 74,000 cells, and about 100,000 once placed with scan and
repair.

The ports, link messages, in-memory tables, registers, ordering and latencies
are fixed in the interface specification. This specification describes the
structure that produces them, its floorplan, clocking and timing budgets, and
the kit update that follows sign-off.

Data flow
---------

A request from cluster K enters unit K on ``sK_axi_``. The unit looks up its
stream ID (AxUSER) and virtual page in the micro-TLB, checks the page's
permissions against the access and, on a hit, sends the request with its
physical address on ``mK_axi_``. Read data and write responses return the same
way unchanged.

On a micro-TLB miss the unit keeps the request in its pending buffer and sends
one miss for the page on its ``miss_`` link. At the top, the miss arbiter takes
one miss per cycle from the four links and reads the stream-table cache, which
gives the stream's ASID and level-1 table, together with the shared TLB. A
shared-TLB hit goes back to the unit as a fill on ``fill_``. A shared-TLB miss
starts a walk, which reads the three descriptor levels through the walk caches
and the walk master ``w_axi_``. The walk result is written into the shared TLB
and sent as a fill to the units that wait for the page. The unit writes the
fill into its micro-TLB and releases the pending requests of the page.

Faults found by a walk or by a unit's permission check are written as 16-byte
records to a ring in memory through ``w_axi_``, and ``irq`` tells software that
records are waiting. Software configures the block and starts invalidations
through the APB register file, which runs on ``pclk``.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Planned
     - Synthesized, 1.0
     - Placed, 1.0
     - Routed, 1.0
     - Synthesized, 1.1
     - Placed, 1.1
     - Routed, 1.1
   * - cells in one partition
     - 16,000 of logic, 20,700 placed
     - 15,949
     - 20,678
     - 22,843
     - 15,949
     - 19,986
     - 22,386
   * - cells in the top's own logic
     - 14,000 of logic, 22,000 placed
     - 10,153
     - 21,989
     - 29,046
     - 10,196
     - 19,774
     - 24,000
   * - unique cells
     - 30,000 of logic, 42,700 placed
     - 26,102
     - 42,667
     - 51,889
     - 26,145
     - 39,760
     - 46,386
   * - cells of four partitions and the top
     - 104,700 as placed
     - 73,949
     - 104,701
     - 120,418
     - 73,992
     - 99,718
     - 113,544
   * - micro-TLB entries (``UTLB_ENTRIES``)
     - 16, accepted range 12 to 22
     - 17
     - 17
     - 17
     - 17
     - 17
     - 17
   * - pending-buffer entries per unit
     - 16
     - 16
     - 16
     - 16
     - 16
     - 16
     - 16
   * - shared-TLB entries
     - 2,048 (4 ways of 512 sets)
     - 2,048
     - 2,048
     - 2,048
     - 2,048
     - 2,048
     - 2,048
   * - walks in flight
     - 4
     - 4
     - 4
     - 4
     - 4
     - 4
     - 4

The first estimate of 78,000 cells as placed counted the logic alone, four
partitions of 16,000 cells and 14,000 at the top. It left out the cells that
implementation adds to the logic. Placement adds the scan-enable trees, tie
cells, port buffers and repair buffers, and routing adds the clock trees, hold
cells and antenna diodes. These make the placed partition 29% larger than its
logic and the routed one 43% in release 1.0, and 25% and 40% in release 1.1.
The top's own logic came out at 10,153 cells (10,196 in release 1.1), below
its estimate, but its ports, tied memory pins, memory buses and partition
crossings about double it as placed. The planned figures above are those of
the placed design. Release 1.0's routed design holds 120,418 cells. Release
1.1's figures are those of the layouts of commit 0f3da08, built with six
threads on the original kit, whose routed design holds 113,544 cells. That is
5.7% fewer than release 1.0, within release 1.1's target of 114,397 (5%
fewer). Release 1.2 adds spare cells (section Spare cells). Its routed design
holds 120,764 cells: 6,705 spares and their tie cells (960 in each partition
and 2,865 at the top) and 114,059 others, 515 more than release 1.1.

``UTLB_ENTRIES`` was swept over its accepted range on one RTL. Each entry
costs about 200 cells, and 17 entries bring the partition nearest 16,000
cells, so 17 is the parameter's default.

Every instance of both levels falls in one class of the table below, by the
name that its step of the flow gives it or by its master. Release 1.1's
columns are the final layouts of commit 0f3da08 on the original kit, and
release 1.2's those of the release 1.2 build, with six threads on the original
kit, after setup repair (placed) and at the end of the flow (routed). Release
1.0's counts are in the run record Cells by class.
A class that one release lacks shows 0 there. Repair buffers are grouped by
the signal that their net carries, traced through buffers and inverters, and
hold cells by the endpoints that they pad. Fill cells, macros and partitions
stand apart from the totals. The cell-class script prints the table from both
levels' layouts (``make smmu-cells``).

.. list-table:: Cells by class
   :header-rows: 1

   * - Class
     - ``smmu_tu`` routed, 1.1
     - ``smmu_tu`` placed, 1.2
     - ``smmu_tu`` routed, 1.2
     - ``smmu`` routed, 1.1
     - ``smmu`` placed, 1.2
     - ``smmu`` routed, 1.2
   * - synthesized registers and clock gates
     - 5,318
     - 5,318
     - 5,318
     - 3,345
     - 3,345
     - 3,345
   * - synthesized gates
     - 8,442
     - 9,150
     - 8,546
     - 5,835
     - 5,956
     - 5,874
   * - gates rebuilt by timing repair
     - 1,560
     - 990
     - 1,413
     - 142
     - 62
     - 116
   * - scan-enable tree
     - 776
     - 762
     - 776
     - 495
     - 481
     - 481
   * - tie cells
     - 653
     - 714
     - 657
     - 839
     - 827
     - 827
   * - port buffers
     - 635
     - 641
     - 634
     - 2,529
     - 2,531
     - 2,478
   * - setup and electrical repair
     - 3,110
     - 2,359
     - 3,395
     - 7,074
     - 6,499
     - 7,087
   * - scan enable (repair)
     - 0
     - 0
     - 0
     - 240
     - 113
     - 259
   * - resets (repair)
     - 74
     - 28
     - 75
     - 58
     - 57
     - 63
   * - test mode (repair)
     - 0
     - 0
     - 0
     - 16
     - 0
     - 27
   * - master buses to the partitions (repair)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - translated buses to the east ports (repair)
     - 0
     - 0
     - 0
     - 2,101
     - 1,971
     - 2,124
   * - interconnect AXI ports (repair)
     - 357
     - 301
     - 365
     - 0
     - 0
     - 0
   * - miss and fill link (repair)
     - 42
     - 48
     - 48
     - 1,100
     - 985
     - 1,069
   * - memory buses (repair)
     - 0
     - 0
     - 0
     - 1,155
     - 1,129
     - 1,168
   * - walk, APB and interrupt ports (repair)
     - 0
     - 0
     - 0
     - 150
     - 150
     - 150
   * - scan chains (repair)
     - 34
     - 13
     - 35
     - 193
     - 162
     - 171
   * - clock-gate enables (repair)
     - 8
     - 0
     - 8
     - 23
     - 0
     - 22
   * - other logic (repair)
     - 2,595
     - 1,969
     - 2,864
     - 2,038
     - 1,932
     - 2,034
   * - clock tree
     - 1,014
     - 0
     - 1,015
     - 818
     - 0
     - 835
   * - tree buffers (clock)
     - 1,014
     - 0
     - 1,015
     - 812
     - 0
     - 817
   * - memory tree and its delays (clock)
     - 0
     - 0
     - 0
     - 6
     - 0
     - 9
   * - partition clock delays (clock)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 9
   * - hold cells
     - 450
     - 0
     - 307
     - 1,385
     - 56
     - 1,545
   * - scan data between registers (hold)
     - 32
     - 0
     - 60
     - 160
     - 0
     - 415
   * - scan ports and registers (hold)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - memory inputs (hold)
     - 0
     - 0
     - 0
     - 282
     - 56
     - 270
   * - partition inputs (hold)
     - 0
     - 0
     - 0
     - 545
     - 0
     - 231
   * - output ports (hold)
     - 0
     - 0
     - 0
     - 126
     - 0
     - 230
   * - input ports (hold)
     - 387
     - 0
     - 241
     - 225
     - 0
     - 271
   * - register data (hold)
     - 31
     - 0
     - 6
     - 47
     - 0
     - 128
   * - antenna diodes
     - 428
     - 0
     - 428
     - 1,538
     - 0
     - 1,515
   * - router repair (diodes)
     - 0
     - 0
     - 0
     - 395
     - 0
     - 396
   * - partition pins (diodes)
     - 0
     - 0
     - 0
     - 1,143
     - 0
     - 1,119
   * - partition inputs (diodes)
     - 428
     - 0
     - 428
     - 0
     - 0
     - 0
   * - spare cells and their tie cells
     - 0
     - 960
     - 960
     - 0
     - 2,865
     - 2,865
   * - total
     - 22,386
     - 20,894
     - 23,449
     - 24,000
     - 22,622
     - 26,968
   * - cell area of the total (um2)
     - 499,069
     - 487,117
     - 514,417
     - 391,018
     - 391,446
     - 434,986
   * - fill and decap, apart
     - 34,695
     - 0
     - 33,842
     - 97,437
     - 0
     - 94,739
   * - SRAM macros, apart
     - 0
     - 0
     - 0
     - 11
     - 11
     - 11
   * - partitions, apart
     - 0
     - 0
     - 0
     - 4
     - 4
     - 4

The partition's logic keeps its size through placement, since timing repair
rebuilds gates in place of as many (about 1,150 in release 1.0 and 1,560 in
release 1.1). Release 1.0's largest additions have these causes:

- Setup and slew repair: the lookup key registers fan out to the comparators
  of every micro-TLB entry and to the pending entries' registers, and select
  lines with up to 147 loads drive the AND-OR multiplexers of the entries.
  Most of the partition's 3,339 repair cells sit on these nets.
- The scan enable reaches 5,318 scan and clock-gate pins. The stitch builds a
  tree at a fanout of 8 (571 buffers routed), and repair adds 419 cells on the
  net. At the top, the timing-driven global placement removes the stitch's
  tree, and repair rebuilds the net with 836 cells.
- Each flop without a reset has its reset pin tied high, up to eight pins to
  a tie cell (714 tie cells in the partition). At the top the unused pins of
  the SRAMs (BIST inputs, bit masks and unused data bits) are tied too, each
  by its own tie cell, which makes 2,632 tie cells where eight pins to a tie
  cell would need about 260.
- Every switching port has a buffer (638 in the partition, 2,330 at the top,
  most of them on the AXI buses between the die edges and the partitions).
- At the top the translated buses run about 1.2 mm to the east ports. Under
  the 1.0 ns slew limit they take 2,405 repeaters, about four to a net, where
  687 sufficed without a limit. The buses to and from the macros take 1,347
  and the miss and fill link 1,108.
- Hold cells pad the port paths, whose budgets start at 0 ns. At the top
  861 of 2,094 sit between the partitions' master-side outputs and the west
  ports, and 109 ahead of the memory inputs.
- Each partition input has a diode beside its pin (428), and the top places
  one at each partition input and at each gate that a partition output drives
  (3,317), against 262 that the router's own antenna repair adds.

Against the layouts before the slew limits (20,585 and 18,890 cells placed),
the partition grew by 93 cells and the top by 3,099, most of them
repeaters on the translated buses (541 to 2,342 placed).

Release 1.1 routes 6,874 fewer cells than release 1.0, most of them at the
top. There the SRAM pins share tie cells (2,632 tie cells to 839), a gate on a
partition output gets a diode only where the partition's wire climbs to
Metal4 or Metal5 (3,317 partition-pin diodes to 1,143), and hold cells fall
from 2,094 to 1,385. The partition routes 457 fewer cells. Its scan enable,
whose tree repair now keeps, takes 214 fewer, and the hold cells, the logic
with its repair, the tie cells and the clock tree each take 29 to 78 fewer.
The run record Cells by class, section Release 1.1, gives every class
that moved and its cause.

Translation unit
----------------

Requests cross the partition from west to east. They come in on ``s_axi_`` at
the west edge and leave on ``m_axi_`` at the east edge, and the miss and fill
link uses the south edge. All partition outputs are driven by flops, outgoing
ready signals included. An input reaches a flop through at most the load
enable of its channel's register, which leaves most of the cycle to the
top's wiring. An incoming ready drives that load enable directly, because a
registered ready would present a transfer twice or halve the rate.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - slave interface
     - skid registers on the five ``s_axi_`` channels
   * - request select
     - one AR or AW per cycle into the lookup, round-robin, with write data
       kept in AW order
   * - micro-TLB
     - fully associative, ``UTLB_ENTRIES`` entries (17) with a 52-bit tag
   * - permission check
     - read, write, execute and privilege against AxPROT in the lookup cycle
   * - pending buffer
     - 16 entries for requests that missed or wait behind an older request
   * - miss and fill port
     - one outstanding miss per page, and fault reports, on ``miss_``, with
       fills and invalidations on ``fill_``
   * - master interface
     - skid registers on the five ``m_axi_`` channels
   * - response path
     - R and B back to the master, merged with local error responses

Slave interface
~~~~~~~~~~~~~~~

Each of the five ``s_axi_`` channels passes through a two-entry skid register
(``skid_buffer``). Ready and valid signals toward the master come from flops,
and each channel still carries one transfer per cycle. While ``fill_enable``
is low the AW and AR channels accept nothing. A count of writes whose AW has
been accepted and whose last W beat has not enables the W channel, so a beat
is taken only for a write that the unit holds, and a disabled unit holds none
of a write that it refused.

Request select
~~~~~~~~~~~~~~

Request select passes one AR or AW per cycle into the lookup and alternates
between them when both wait. It loads the key register with the stream ID
(AxUSER[8:0]) and the virtual page (address bits 38:12). W beats are not looked
up. They stay in the slave interface, in AW order, until their write issues.

Micro-TLB
~~~~~~~~~

The micro-TLB has ``UTLB_ENTRIES`` entries, 17 by default. Each entry holds a
52-bit tag of stream ID (9 bits), ASID (16) and virtual page (27), with the
physical page (28 bits), the four permissions and a valid bit. Each entry
compares all 52 tag bits against one key under a mask. A
lookup masks the ASID. An invalidation masks the stream ID and page for type 1,
the stream ID alone for type 2, and all bits for type 0. Lookups and
invalidations therefore share the comparators.

A fill overwrites the entry that holds its stream ID and page, or else the
entry that the replacement pointer names. The pointer moves round the entries
in turn, so the entry replaced is the one that took a new page longest ago.
The key in the lookup stage is also
compared against the fill written in the same cycle, so a request that meets
the fill of its page counts as a hit and sends no miss.

The compare across all entries, the one-hot select and the permission check
share one cycle, next to the 64-bit data channels. The tag flops, the key
register and the select logic are therefore placed as one group.

Permission check
~~~~~~~~~~~~~~~~

The selected entry's permissions are checked against the access type and AxPROT
in the lookup cycle, by the rules in the interface specification (section
Translation). A pending request is checked in the same way when the translation
of its page arrives. A request that fails is marked faulted, and the unit sends
a fault report for it on ``miss_``, so that permission faults reach the fault
queue as walk faults do.

Pending buffer
~~~~~~~~~~~~~~

A request takes a pending entry when it misses, or when it hits but an older
unissued request of its ID and direction waits (for a write, any older
unissued write). A hit stores its translation in the entry at once. Each
entry's translation register takes the fill's physical page when the fill
marks that entry and the lookup's otherwise, so a hit and the fill of another
page are both stored in the same cycle. An entry is
waiting, translated or faulted. A translation fill marks the waiting entries of
its page translated, or faulted where the permissions deny the access, and a
fault fill marks them faulted.

An entry issues only when it is the oldest unissued entry of its ID and
direction. Writes issue in arrival order whatever their IDs, because AXI4 write
data carries no ID and must reach the interconnect in AW order. Hits can
therefore pass a miss only on other IDs. A write that waits keeps its W beats in
the master by backpressure, and the unit has no write-data buffer beyond its
skid registers. When all 16 entries are in use, a request that needs one stalls
the lookup and the slave interface stops accepting AR and AW. Request select
takes a new AR or AW while one entry is free, or while two are free when the
lookup stage holds a new request, which may take one at the end of the cycle.

Miss and fill port
~~~~~~~~~~~~~~~~~~

The port sends one miss for each page (stream ID and virtual page) that has
pending requests and no miss outstanding, and a fault report for each request
that fails its permission check. Both use ``miss_``. Misses are taken from the
waiting entries of the pending buffer rather than from the lookup stage, so
entries that an invalidation returns to waiting miss again by the same path.
Fills, faults, retries and invalidations arrive on ``fill_``, which is ready
whenever the unit is out of reset, so the top does not wait on a unit. A retry
makes the port send the miss again. ``miss_idle`` tells the top that the unit
is empty, and ``fill_ack`` reports a finished invalidation. The message rules
are in the interface specification (section Miss and fill link).

Master interface
~~~~~~~~~~~~~~~~

The five ``m_axi_`` channels pass through skid registers, so the valids and
payloads toward the interconnect come from flops, and ``m_axi_awready``,
``m_axi_wready`` and ``m_axi_arready`` drive the load enables directly. A
counter for each direction holds the number of transactions issued and not yet
answered (last R beat, or B).

Response path
~~~~~~~~~~~~~

R and B pass from ``m_axi_`` back to ``s_axi_`` unchanged, and the response
path merges the local error responses of faulted and refused requests into
them. A local error waits until the outstanding counter of its direction is
zero, and no later transaction of that direction issues until the master has
accepted the error response. A local SLVERR therefore cannot overtake the
response of an older transaction with the same ID.

Invalidation in the unit
~~~~~~~~~~~~~~~~~~~~~~~~

An invalidation arrives on ``fill_`` and passes from the fill input register
through the key register like a lookup. In the key-register stage the unit
clears the matching micro-TLB entries through the masked compare, returns its
unissued pending entries to waiting, forgets its outstanding misses and looks
the entries up again. It then waits until both outstanding counters are zero and pulses
``fill_ack``. The acknowledge has its own wire, because ``miss_`` stays closed
while an invalidation runs.

Issue stops from the cycle when the invalidation is in the fill input
register, because the micro-TLB and the pending entries keep their old
translations until the invalidation has passed the key register. A request in
the lookup stage in that cycle takes a pending entry and returns to waiting
with the others, so it is not issued even when it hits.

Micro-TLB hit pipeline
~~~~~~~~~~~~~~~~~~~~~~

A micro-TLB hit reaches ``m_axi_`` three cycles after its handshake on
``s_axi_``, one cycle inside the requirement of 4. Each stage takes one
request per cycle, so the unit sustains one translation per cycle on hits.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Work
   * - 0
     - slave interface
     - AR or AW handshake on ``s_axi_``
   * - 1
     - request select
     - key register loaded with stream ID and page
   * - 2
     - micro-TLB and permission check
     - compare against all entries and the fill of this cycle, one-hot
       select, permission and order check
   * - 3
     - master interface
     - translated request in the ``m_axi_`` output register, valid asserted

Top level
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - miss arbiter
     - round-robin over the four ``miss_`` links, with the walker's writes
       taking the slot of their cycle
   * - stream-table cache
     - 256 words, direct-mapped on stream ID bits 7:0, giving the table base
       and ASID
   * - shared TLB
     - 4 ways of 512 sets, tags in four 512 x 64 macros, page and permissions
       in four 512 x 32 macros
   * - walker
     - single-stage, three levels, 4 KB pages, four walks in flight
   * - walk caches
     - level-1 and level-2 descriptors, one 256 x 64 macro each
   * - walk AXI master
     - ``w_axi_``, reads for walks and stream-table fetches, writes for fault
       records
   * - fault-queue writer
     - 16-byte records to a ring in memory, with ``irq``
   * - register file
     - APB slave on ``pclk`` with a handshake into ``clk``
   * - clear sequencer
     - writes the tag, stream-table cache and walk-cache words invalid after
       reset and in each invalidation

Miss arbiter
~~~~~~~~~~~~

Each link's miss is registered at the top's edge. The arbiter grants one of the
four input registers per cycle in round-robin order and starts its lookup. A
walk result that must be written into the shared TLB takes the slot of its
cycle, and no unit looks up in that cycle. Fault reports are passed to the
fault-queue writer. The arbiter holds all four ``miss_ready`` low while the clear
sequencer runs and while an invalidation is in progress.

Stream-table cache
~~~~~~~~~~~~~~~~~~

The stream-table cache is direct-mapped on stream ID bits 7:0 and is tagged
with bit 8. It is read in the same cycle as the shared-TLB macros, because
both indexes come straight from the miss. A stream-table miss fetches the
entry through a walk slot, writes it into the cache and runs the lookup again
before any walk starts. Two streams whose IDs share bits 7:0 share one word, so
each refetches the entry after the other has used it.

Shared TLB
~~~~~~~~~~

The set index is the low nine bits of the virtual page. The tag holds the ASID
and page bits 26:9, so a page walked for one stream serves all streams of its
ASID. All eight shared-TLB macros are read in the arbitration cycle, the read
data is registered beside the macros in the next cycle, and the ASID from the
stream-table cache joins the way compare in the cycle after.

No page may have two entries in the shared TLB. The way compare also matches against the walker's
writes in the cycles that its macro read could not see, and a new miss
joins a walk of the same page that is in flight or has just retired. The way
select is built so that two hits would still give one way's data, and an
assertion flags two hits. A walk result writes one tag macro and one data macro
of the way that the replacement policy picks. A fill takes a way of its set
that was invalid when its miss was looked up, if there was one, and which
valid way it replaces otherwise is free.

Walker
~~~~~~

The walker has four walk slots. A walk reads the level-1, level-2 and level-3
descriptors of its page, taking the first two from the walk caches when they
hold them, and finishes with a shared-TLB write and a fill to each unit that
waits. A second miss to the page of a walk in flight, with the same ASID, joins
the walk. The walk records each joined unit with the stream ID of that unit's
miss, and each unit's fill carries that stream ID.

A miss that needs a new walk while all four slots are busy gets a retry. A
unit whose second miss names the page of a walk that it has already joined
under another stream ID of the same ASID also gets a retry, and hits in the
shared TLB once the walk ends. A stream-table entry or descriptor with V = 0,
or a read that returns an error, ends the walk with a fault. The fault is
written as one record, with the details of the miss that started the walk, and
each joined unit gets a fault fill. A fault is not written into the shared TLB,
so a later miss to the page walks again.

A walk or stream-table fetch that is in flight when an invalidation starts is
marked stale. It completes its reads on ``w_axi_``, and its data is written to
no cache and sent to no unit. It is not run again, because its joined units
could then receive a translation made for another stream. Each unit sends its
misses again after the invalidation, with the stream IDs of its requests.

Walk caches
~~~~~~~~~~~

The two walk caches hold level-1 and level-2 descriptors, tagged by ASID and
the address bits that select them (38:30 for level 1, 38:21 for level 2). Each
is direct-mapped. The index is the low eight of those address bits XOR the
ASID's bits 7:0, so that the same region of different address spaces falls in
different words. A walk writes each level-1 or level-2 descriptor with V = 1
that it reads into its cache. An invalidation clears both caches whole.

Walk AXI master
~~~~~~~~~~~~~~~

The walk master carries the walk slots' descriptor reads and stream-table
fetches, and the fault-queue writer's records. Each slot has one read
outstanding at a time with its slot number as ARID, so responses can return in
any order between slots. Records are written one at a time. The AXI fields are
given in the interface specification (section Walk master).

Fault-queue writer
~~~~~~~~~~~~~~~~~~

The fault-queue writer takes the walks' faults and the units' fault reports,
builds a 16-byte record for each and writes it as a two-beat burst at the
producer index. ``FQ_PROD`` advances when an OKAY B response arrives, and a
record that memory refuses is dropped and sets ``FQ_STATUS.WRITE_ERROR``. A
record that finds the ring full is dropped and sets ``FQ_STATUS.OVERFLOW``.
The producer count is masked with the ring size of the present ``FQ_SIZE``
wherever it is used, and the register takes the masked count in every cycle,
so a write of ``FQ_SIZE`` reduces it modulo the new size and a smaller ring
never gets a record outside it. ``irq`` is driven from a flop on ``clk``.

Register file
~~~~~~~~~~~~~

The registers are in the ``clk`` domain. The APB end on ``pclk`` stores the
address, write data and strobes of a transfer in held registers and raises a
request, which reaches the ``clk`` end through a two-stage synchronizer. The
``clk`` end carries out the access and returns the read data and response with
an acknowledge, which reaches the APB end through a two-stage synchronizer on
``pclk``. The held registers are read only once the synchronized request or
acknowledge qualifies them. While the core is in reset, the APB end answers
each transfer itself with ``apb_pslverr``.

Clear sequencer
~~~~~~~~~~~~~~~

The macros' contents are undefined at power-up and survive a reset. After each
release of the core reset, and in each invalidation, the clear sequencer steps
a 9-bit index from 0 to 511, one step in each cycle, and writes an all-zero
word, whose valid bit is 0, into the macros below. ``STATUS.CLEAR_BUSY`` is set
for all 512 cycles. The miss arbiter accepts no miss meanwhile, and the walker
neither reads nor writes its caches, so no lookup or walk reads a tag or cache
word before this pass has cleared it.

.. list-table:: Words written by the clear
   :header-rows: 1

   * - Macros
     - Cycles
     - Address
   * - ``u_stlb_tag0`` to ``u_stlb_tag3``
     - all 512
     - the index, in all four macros at once
   * - ``u_stream_cache``, ``u_walk_cache_l1``, ``u_walk_cache_l2``
     - the first 256, while index bit 8 is 0
     - index bits 7:0
   * - ``u_stlb_data0`` to ``u_stlb_data3``
     - none
     - none

The 256-word macros are idle in the second half, because a second write would
only repeat the first, and nothing reads them before the pass ends. The data
macros are left out, because a data word is used only when the tag of its way
hits, and the only write that sets a tag valid is a walk's fill, which writes
the data word of the same way in the same cycle. A lookup that hits no way can
still pass an undefined data word on to its fill, so in a four-state
simulation a retry or fault fill can carry an unknown ``fill_ppn`` and
``fill_perm``. The units read both fields only in a translation.

Invalidation
~~~~~~~~~~~~

A write to ``INV_CMD`` starts the steps given in the interface specification
(section Invalidation). The top closes the miss links, drops the misses and
lookups it holds, marks walks and fetches in flight stale and runs the clear
sequencer. It then sends the invalidation to all four units and waits for
their acknowledges before it sets ``INV_STATUS.DONE``. The micro-TLBs are
cleared last, because lookups during the 512-cycle clear could otherwise refill
a micro-TLB that was already cleared. Pending requests that had not issued
return to waiting in their units and miss again, and the acknowledge waits for
all issued requests to be answered, so no transaction with an old translation
is outstanding when ``INV_STATUS.DONE`` is set.

Shared-TLB hit pipeline
~~~~~~~~~~~~~~~~~~~~~~~

The shared-TLB hit is counted at the unit's ports, as the testbench measures
it. A request that misses in the micro-TLB and hits in the shared TLB reaches
``m_axi_`` ten cycles after its handshake on ``s_axi_``. Less the three cycles
of a micro-TLB hit, that is 7 against the requirement of 10 (top testbench run
``test=directed`` at commit addfa78).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Level
     - Work
   * - 2
     - unit
     - micro-TLB miss, pending entry taken
   * - 3
     - unit
     - miss register at the partition edge drives ``miss_``
   * - 4
     - top
     - link input register
   * - 5
     - top
     - arbitration, address to the eight shared-TLB macros and the
       stream-table cache
   * - 6
     - top
     - macro read data registered beside the macros
   * - 7
     - top
     - ASID joins the way compare, compare against recent writes, way select
   * - 8
     - top
     - fill register drives ``fill_``
   * - 9
     - unit
     - fill input register; the pending entries of the page are marked
       translated and the fill is forwarded into issue
   * - 10
     - unit
     - request in the ``m_axi_`` output register; the micro-TLB entry is
       written at the end of this cycle

The plan counted a separate micro-TLB write cycle between the fill input
register and issue. The unit instead forwards the fill register straight into
issue, which saves that cycle.

Memories
--------

All macros are at the top, behind one wrapper for each size (``sram_512x64``,
``sram_512x32``, ``sram_256x64``). Words are written and read whole, so the
wrappers tie the bit masks high, the BIST inputs inactive and ``A_DLY`` to 1.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Count
     - Size (um)
   * - ``u_stlb_tag0`` to ``u_stlb_tag3``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4
     - 784.48 x 191.34
   * - ``u_stlb_data0`` to ``u_stlb_data3``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 4
     - 416.64 x 191.34
   * - ``u_walk_cache_l1``, ``u_walk_cache_l2``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 2
     - 784.48 x 118.78
   * - ``u_stream_cache``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1
     - 784.48 x 118.78

The macros cover 1.20 mm2. At the slow corner their clock-to-output time is
6.4 ns for 512 words and 5.2 ns for 256 words, of the 8.695 ns period. Their
input hold time is 0.85 ns on the address and 1.05 ns on the data input at the
slow corner (0.34 ns and 0.41 ns at the fast corner), on about 800 timed pins
of which 576 are data inputs. Read data is therefore registered in flops placed
along each macro's pin edge, with no logic between. The pins lie on the south
edge of a macro in orientation R0.

Shared-TLB words
~~~~~~~~~~~~~~~~

A shared-TLB entry is one word in the tag macro and one word in the data macro
of its way, at the set address, which is virtual page bits 8:0 (address bits
20:12). Bits not listed are written as zero and ignored on reading.

.. list-table:: Tag word (512 x 64)
   :header-rows: 1

   * - Bits
     - Field
   * - 17:0
     - virtual page bits 26:9 (address bits 38:21)
   * - 33:18
     - ASID
   * - 34
     - valid

.. list-table:: Data word (512 x 32)
   :header-rows: 1

   * - Bits
     - Field
   * - 27:0
     - physical page (address bits 39:12)
   * - 28
     - read permission
   * - 29
     - write permission
   * - 30
     - execute permission
   * - 31
     - unprivileged permission

Stream-table cache and walk-cache words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of these 256 x 64 macros holds one entry per word and is direct-mapped.
Bits not listed are written as zero and ignored on reading.

.. list-table:: Stream-table cache word (index stream ID bits 7:0)
   :header-rows: 1

   * - Bits
     - Field
   * - 27:0
     - physical page of the level-1 table
   * - 43:28
     - ASID
   * - 44
     - stream ID bit 8
   * - 45
     - valid

.. list-table:: Level-1 walk-cache word (index address bits 37:30 XOR ASID bits 7:0)
   :header-rows: 1

   * - Bits
     - Field
   * - 27:0
     - physical page of the level-2 table
   * - 43:28
     - ASID
   * - 44
     - address bit 38
   * - 45
     - valid

.. list-table:: Level-2 walk-cache word (index address bits 28:21 XOR ASID bits 7:0)
   :header-rows: 1

   * - Bits
     - Field
   * - 27:0
     - physical page of the level-3 table
   * - 43:28
     - ASID
   * - 53:44
     - address bits 38:29
   * - 54
     - valid

A walk-cache hit needs the valid bit, the ASID and the stored address bits to
match. The index bits need no tag, because they follow from the index and the
ASID.

Clocks, modes and resets
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Drives
   * - ``clk``
     - 115 MHz (8.695 ns)
     - 25 MHz (40 ns)
     - the top's logic, the macros and the four partitions
   * - ``pclk``
     - 50 MHz (20 ns), asynchronous to ``clk``
     - 25 MHz (40 ns)
     - the APB end of the register-file handshake

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - translation
   * - ``shift``
     - 1
     - 1
     - scan shift through all chains

The two clocks are timed as unrelated in both modes. Signals cross between them
only in the register-file handshake and in the reset clears described below.
``irq`` and all registers are on ``clk``. With ``test_mode`` at 1 the reset
synchronizers are bypassed and the resets act on the flops directly, because the
synchronizer flops are loaded by scan and would otherwise reset the chains.

Resets
~~~~~~

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low, asserted asynchronously and released through a two-stage
synchronizer (``reset_sync``) on the domain's clock. The partition's ``rst_n`` is
the output of the top's core synchronizer, so it is asserted at once and
released synchronously to ``clk``. Held address and data registers have no
reset, and the valid flags that qualify them do.

Each end of the register-file handshake is cleared asynchronously only by the
reset of its domain. The other domain's reset reaches it through a two-stage
synchronizer on the local clock as a synchronous clear, so that a reset of one
domain does not clear a flop of the running domain at an arbitrary point
of its clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Core domain (``clk``)
     - APB domain (``pclk``)
   * - ``rst_n`` alone
     - All flops with a reset are cleared at once, in the units, walker,
       fault-queue writer, register file and the core end of the handshake.
       After the release the clear sequencer runs.
     - The APB end is cleared synchronously. Transfers then complete with
       ``apb_pslverr`` and have no effect.
   * - ``presetn`` alone
     - The core end of the handshake is cleared synchronously. Translation,
       walks and the registers carry on.
     - The APB end is cleared at once, and ``apb_pready`` is low.
   * - both
     - cleared at once
     - cleared at once

No port accepts a transfer while the logic behind it is in reset, and none
accepts one before that logic's synchronizer has released it. The signals that
each port holds in reset are listed in the interface specification (section
Resets).

The minimum length of a reset is set by the synchronous clear that it causes in
the other domain. Counted in periods of that domain's clock, the clear needs
the steps below.

.. list-table::
   :header-rows: 1

   * - Step
     - Periods
   * - an edge of the first synchronizer stage samples the asserted reset
       cleanly (the first edge can fall on the assertion and resolve either
       way)
     - 2
   * - the second stage presents the synchronous clear
     - 1
   * - the clear holds while the two synchronizer stages that carry the
       handshake from the reset end flush the values that they held before
       the reset
     - 2
   * - total
     - 5

For ``rst_n`` the clear is on ``pclk``, so the minimum is 5 x 20 ns = 100 ns.
The core domain itself needs no more than this, because its flops and the
partitions' flops are cleared asynchronously, pipelines included, and the
100 ns cover more than 11 ``clk`` cycles. For ``presetn`` the clear is on
``clk`` and needs 5 x 8.695 ns = 43.5 ns. The interface specification sets the
same 100 ns for it, which covers this. The lengths apply in functional mode. In
shift mode the synchronizers are bypassed.

Floorplan
---------

The die is a rectangle about 1.5 times as wide as tall. The four partitions
stand in one column along the west edge, ``u_tu0`` at the south and ``u_tu3``
at the north, all in orientation R0. Plain channels of 56.70 um (15 rows, the
most whole rows within 60 um) separate them, and a fourth channel of the same
width under ``u_tu0`` takes that partition's south-edge pins. Each partition's
``s_axi_`` pins face the west edge across a strip of 30 um that holds the port
buffers, and its ``m_axi_`` pins face the macro field across a corridor.

The east part of the die is the macro field, which stands against a strip of
30 um at the east edge. Each shared-TLB tag macro takes a row of its own in the
north of the field. The four data macros follow two to a row, then the two
walk caches and the stream-table cache.

.. list-table:: Macro rows, from the north
   :header-rows: 1

   * - Row
     - Orientation
     - Macros, from west to east
   * - 1
     - R0
     - ``u_stlb_tag3``
   * - 2
     - MX
     - ``u_stlb_tag2``
   * - 3
     - R0
     - ``u_stlb_tag1``
   * - 4
     - MX
     - ``u_stlb_tag0``
   * - 5
     - R0
     - ``u_stlb_data1``, ``u_stlb_data0``
   * - 6
     - MX
     - ``u_stlb_data3``, ``u_stlb_data2``
   * - 7
     - R0
     - ``u_walk_cache_l2``
   * - 8
     - MX
     - ``u_walk_cache_l1``
   * - 9
     - R0
     - ``u_stream_cache``

Rows are mirrored in pairs (R0 above MX), so that the pin edges of a pair face
one shared logic band of 60 um. The bands are meant for the shared-TLB logic
and the read-data flops, which the placer draws there by their wires; they are
not fenced, because fencing the read-data flops at the pin edges cost 1.1 ns
of slack in the top's placement record (run 4). The other sides of each macro keep a halo of 10 um, and the
two data macros of a row stand 30 um apart. The stream-table cache is last, with
its band to the south. The macros stand against the east strip, so the corridor
west of the field takes whatever width the outline leaves, at least 80 um.
Vertical wires cross the macro stack only in the corridor, in the gap between
the data macros and in the east strip. The rest of the top's logic (walker,
fault-queue writer, register file and APB handshake) is not fenced, and is
placed in the corridor and south of the field.

Each unit's translated AXI bus runs east at the height of its partition. It
crosses the macros on Metal5, above their obstructions, which end at Metal4,
and the logic bands on Metal3. Repeaters stand in the bands, and the port
buffers at the east edge.

The first floorplan paired the tag macro and the data macro of one way in each
row, 1,201 um wide before halos. The partition then came out at 0.845 mm2 with
scan (1,960.32 x 430.92 um), against the 0.73 mm2 first estimated, and the
field set the die's width. The top placed at 3.39 x 1.99 mm, 1.70 times as wide
as tall, at 49.3% (top placement run 13, commit b7973b4). A taller partition
only traded the aspect for the utilization. With the data macros two to a row
the field is 0.88 mm wide, the cell area sets the die's width, and one die
meets both targets.

.. list-table:: Pins
   :header-rows: 1

   * - Level and edge
     - Signals
     - Pins
     - Mean pitch (um)
   * - partition, west
     - ``s_axi_``
     - 330
     - 1.4
   * - partition, east
     - ``m_axi_``
     - 314
     - 1.4
   * - partition, south
     - ``miss_`` and ``fill_`` (156) in the east 600 um of the edge, clock,
       reset, test and scan (12) in the 200 um west of them
     - 168
     - 3.8 for the link
   * - top, west
     - ``sK_axi_``, each within the height of its partition and channel
     - 4 x 330
     - 1.5
   * - top, east
     - ``mK_axi_``, at the height of each partition
     - 4 x 314
     - 1.6
   * - top, south
     - ``w_axi_`` (298), ``apb_`` (88), scan (44), clocks and resets (4),
       ``irq``
     - 435
     - 7

The link pins sit at the east end of the south edge, so that the top's link
wires leave each channel at its east end, beside the corridor.

Utilization is measured by a script of the project at each level as the area
of the level's standard cells (taps included, fill and decap excluded) and
macros, over its core area less the footprints of its partitions. Halos and
channels stay in the denominator. The outline is sized to reach 58% in the
partition and 52% at the top. The target is judged on the placed design,
before the clock tree, within 3 points either way. The tree, the repair after
it, hold cells and antenna diodes then add about 4 points in the partition and
2.5 at the top, and the final layout's figure is reported beside it.

Sizes
~~~~~

The outline scripts derive both outlines from the synthesized netlists when
the floorplan starts. The figures below are those of the frozen RTL (commit
5d2cc96), with 17 micro-TLB entries, as the floorplan of the sign-off build
printed them. They fix the outline from RTL freeze on: the top's floorplan
keeps the frozen core of 3,121.44 x 2,041.20 um (``SMMU_FROZEN_CORE``), the
partition's that of 1,856.64 um width (``TU_FROZEN_CORE_WIDTH``), and each
only reports the width that its derivation gives.

The partition's core holds its synthesized cells, each flop at the size of its
scan twin, grown by the factor 1.075 that placement showed, at 58%. Its height
is fixed at 116 rows, and its width follows.

.. list-table:: Partition outline
   :header-rows: 1

   * - Size
     - Formula
     - Value
   * - placed cell area A_cp
     - (synthesized cells + scan flops) x 1.075
     - (363,302.8 + 75,856.4) x 1.075 = 472,096.1 um2
   * - core area
     - A_cp / 0.58
     - 813,958.8 um2
   * - core height
     - 116 rows x 3.78
     - 438.48 um
   * - core width
     - core area / core height, rounded up to whole sites of 0.48 um
     - 3,868 sites, 1,856.64 um
   * - partition w_p x h_p
     - core with a margin of 16 sites and 2 rows on each side
     - 1,872.00 x 453.60 um (A_p = 0.849 mm2)

The top's own cells are grown by the factor 1.27 that placement showed from
the scan netlist to the placed one. The macros cover A_m. The core margin m is
17.5 um rounded to whole sites (m_x = 17.28 um) and rows (m_y = 18.90 um). The
strips are s = 30 um at the west and at the east, the corridor k = 80 um at
least, the logic band b = 60 um, the halo h = 10 um and the gap between the
data macros g = 30 um.

.. list-table:: Top outline
   :header-rows: 1

   * - Size
     - Formula
     - Value
   * - placed cell area A_ct
     - (synthesized cells + scan flops) x 1.27
     - (226,504 + 47,581) x 1.27 = 348,088 um2
   * - top area outside the partitions A_t
     - (A_ct + A_m) / 0.52
     - (348,088 + 1,198,831) / 0.52 = 2,974,844 um2
   * - channel c
     - whole rows of 3.78 um within 60 um
     - 15 rows, 56.70 um
   * - macro field width W_f
     - 2 x 416.64 + g + 2h
     - 883.28 um
   * - macro field height H_f
     - 6 x 191.34 + 3 x 118.78 + 5b + 9h
     - 1,894.38 um
   * - core height H_c
     - 4 (h_p + c)
     - 2,041.20 um (540 rows)
   * - core width W_c
     - the larger of (A_t + 4 A_p) / H_c and s + w_p + k + W_f + s, rounded
       up to whole sites
     - larger of 3,121.40 and 2,895.28, so 3,121.44 um
   * - die W x H
     - (W_c + 2 m_x) x (H_c + 2 m_y)
     - 3,156.00 x 2,079.00 um, aspect 1.518
   * - corridor
     - W_c - 2s - w_p - W_f
     - 306.16 um
   * - south of the field
     - H_c - H_f
     - 146.82 um
   * - utilization expected
     - (A_ct + A_m) / (W_c H_c - 4 A_p)
     - 52.0%

H_f counts one halo at the north edge, a band below each R0 row and two halos
below each MX row. The width by area exceeds the width by the field, so the
cell area sets the die. The placed design of the frozen RTL reaches 58.3% in
the partition and 51.7% at the top (target checks of commit f033ff6), at
3.16 x 2.08 mm, 1.52 times as wide as tall.

The partition's row count comes from the top. The script also solves for the
die that meets both targets at once, with an aspect a = 1.5, and prints the
partition height that this die wants:

.. list-table:: Partition height that both targets want
   :header-rows: 1

   * - Size
     - Formula
     - Value
   * - core height H_c'
     - the root of a H_c'^2 + (2a m_y - 2 m_x) H_c' = A_t + 4 A_p
     - 2,053.60 um, die 3,137.11 x 2,091.40 um
   * - partition height h_p'
     - H_c' / 4 - c
     - 456.70 um, 0.8 rows more than 116 rows

116 rows were chosen at commit 624e2d5, where the netlist with 16 micro-TLB
entries asked for 0.2 rows more, and gave a partition of 1,842.24 x 453.60 um
and a die of 3.13 x 2.08 mm at 51.8%. The 17 entries of commit f161cc5 ask for
0.8 rows more, and the die of 116 rows still meets the aspect and the
utilization, so the row count is kept.

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Core origin (um)
     - Utilization target
   * - ``smmu_tu``
     - 1,872.00 x 453.60
     - 1,856.64 x 438.48
     - (7.68, 7.56)
     - 58%
   * - ``smmu``
     - 3,156.00 x 2,079.00
     - 3,121.44 x 2,041.20
     - (17.28, 18.90)
     - 52%

From RTL freeze on, the outline, the pins and the macro placement stay fixed,
and an RTL change needs a reason from a report, a review finding or a failing
test.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

The partitions route signals on Metal1 to Metal4 and carry their grid on
Metal5, with their supply pins on Metal5. Metal1 rails and Metal5 straps both
run east-west, so narrow Metal4 straps (0.8 um every 50.4 um) join them. The top routes signals up to Metal5
and carries its grid on Metal5, TopMetal1 and TopMetal2. TopMetal1 straps join
each partition's Metal5 pins, and Metal5 straps, 1 um wide in pairs every
20 um, cross the macros' Metal4 supply pins. They are kept narrow because the
translated buses cross the macros on Metal5.

The static IR drop allowed is 3% on each rail. A partition's drop adds to the
top's, because its grid is fed from the top, so the budget is split into 1% in
the partition and 2% at the top.

Timing budgets
--------------

Setup is checked at the slow corner (1.08 V, 125 C) and hold at the slow and
fast corners, with 5% OCV at both. The setup uncertainty is 0.26 ns and the
hold uncertainty 50 ps in all modes.

Port budgets count from the mean clock arrival at the registers, with an
``sg13g2_buf_4`` driving each input and 15 fF on each output. At the top
they are the requirements' figures. The same value applies to inputs and
outputs, with a minimum delay of 0.

.. list-table:: Top-level budgets
   :header-rows: 1

   * - Interface
     - Clock
     - Delay outside (ns)
   * - ``sK_axi_``
     - ``clk``
     - 3.5
   * - ``mK_axi_``
     - ``clk``
     - 4.3
   * - ``w_axi_``
     - ``clk``
     - 3.9
   * - ``apb_``
     - ``pclk``
     - 8.0

The partition's budgets add the top's share of each path to the delay outside.
``s_axi_`` gains 0.5 ns for the strip, because the partition abuts the west
edge. ``m_axi_`` gains 1.7 ns for the crossing of the macro field with
repeaters. The miss and fill link is split at half the period. The partition
takes the top's driver and load. Its constraints keep this first split (4.0,
6.0 and 4.35 ns), and flat timing of both levels closes the boundary.

.. list-table:: Partition budgets (first split)
   :header-rows: 1

   * - Interface
     - Delay outside (ns)
     - Left inside (ns)
   * - ``s_axi_``
     - 3.5 + 0.5 = 4.0
     - 8.695 - 0.26 - 4.0 = 4.435
   * - ``m_axi_``
     - 4.3 + 1.7 = 6.0
     - 8.695 - 0.26 - 6.0 = 2.435
   * - ``miss_``, ``fill_``
     - 4.35
     - 8.695 - 0.26 - 4.35 = 4.085

The 2.435 ns inside on ``m_axi_`` hold only a flop and the path between it and
the pin, because outputs come from flops and inputs meet at most a load enable
before their flop.

Slew limits
-----------

The constraints of both levels and both modes limit the transition time to
1.0 ns on data paths and to 0.25 ns on clock paths. Sign-off holds the
layouts to the data limit, and a project check holds every pin of the clock
trees to the clock limit at each corner and mode.

The data limit comes from the library and the period. At the slow corner the
delay and transition tables of the cells are sampled at input transitions of
0.64, 1.26 and 2.51 ns, so that above 1.26 ns a delay rests on one wide
interpolation step, and 2.51 ns is 29% of the 8.695 ns period. A limit of
1.0 ns is 11.5% of the period and keeps 20% below the 1.26 ns sample, which
covers the kit update's 10% rise of wire capacitance on Metal2 to Metal5. A
slow edge on a long wire also stays longer in the window in which a switching
neighbour couples onto it, and no crosstalk analysis is run, so the
translated buses and the link, which run over 1 mm, are the nets that the
limit is set for.

The clock limit follows sign-off's bar of 150 ps on clock pins at the typical
corner. A buffer's output transition at the slow corner is about 1.55 times
its transition at the typical corner in the library's tables (0.419 against
0.272 ns for ``sg13g2_buf_8`` with a sharp input and 0.52 pF), so 150 ps at typical is
0.23 ns at slow, rounded to 0.25 ns. The limit binds the tree's buffers and
gates as well as the clock pins.

Clock tree
----------

One tree on ``clk`` feeds the top's flops, the macros and the four partitions'
``clk`` pins. It takes each partition's insertion delay from the partition's
timing view, so that the partitions' flops and the top's flops are clocked
together and flat timing across the hierarchy closes. The tree builder meets
that latency only to within about 0.25 ns, so the clock-tree script then puts
buffers ahead of each partition's clock pin, aiming to clock the partition's
registers 0.05 ns before the top's at the slow corner, and stops once they are
less than 0.115 ns early (0.05 ns plus half a 0.13 ns buffer). The view
step writes the partition's mean register latency for this. ``pclk`` drives only the
APB end of the handshake and its scan chain.

The macros are clocked at least 0.9 ns early at the slow corner, by a skew
target in the clock-tree script, and at most 1.2 ns early on the routed
layout. The script trims the advance in steps of one buffer (0.13 ns) on
placement estimates, and routing adds about 0.1 ns. The advance is sized on the data-input hold of
1.05 ns, the largest hold of the macros. It meets that hold by skew instead of
hold cells at both corners and gives the read path the same margin, while the
worst control-pin setup still leaves about 6.7 ns for the address path. Few
delay cells are then needed, which also keeps down the work of the kit update.

Each register bank is behind a clock gate with a test enable
(``sg13g2_slgcp_1``, instantiated in the ``clock_gate`` wrapper). The platform
lists this cell as dont-use, so the flow allows it by name for the wrapper's
instances.

Scan
----

All registers are scan flops, and ``scan_en`` opens the clock gates in shift
mode through their test enable. No chain mixes clocks, and no chain ends on a
synchronizer's first stage, because that stage would then also drive a port.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
   * - four in each partition
     - ``clk``
     - partition ``scan_in[3:0]``, ``scan_out[3:0]``, top bits 4K+3 to 4K for
       partition K
   * - four at the top
     - ``clk``
     - top ``scan_in[19:16]``, ``scan_out[19:16]``
   * - one at the top
     - ``pclk``
     - top ``scan_in[20]``, ``scan_out[20]``

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a logic fix found
after tape-out needs new metal and via masks only. The cells stand in clusters
of one fixed mix, which can build a control fix of a few gates and one
register.

.. list-table::
   :header-rows: 1

   * - Kind
     - Master
     - Use
   * - NAND2, NOR2
     - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - any gate, with the inverters
   * - XOR2
     - ``sg13g2_xor2_1``
     - compare and parity terms
   * - MUX2
     - ``sg13g2_mux2_2``
     - a select or a hold term in front of a register
   * - AOI21, OAI21
     - ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``
     - an enable or clear term in one cell
   * - two inverters, a buffer
     - ``sg13g2_inv_2``, ``sg13g2_buf_2``
     - polarity, and a drive for a longer net
   * - tie-high, tie-low
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - constants of the fix
   * - flip-flop
     - ``sg13g2_sdfrbpq_1``
     - one register, with the asynchronous reset of the design's registers

Every master is one that the kit update keeps, so that the update leaves every
spare in place. The AOI is the three-input one, because the four-input
``sg13g2_a22oi_1`` is banned, and the inverters and the buffer have drive 2,
because those of drive 1 are banned. A cluster takes about 210 um2 of row.

The clusters stand on a grid of 125 um over the core, where the centre of each
grid square lies 88 um from its corners. A grid point inside a partition or a
macro moves to the nearest row within half a pitch, unless a cluster already
stands there, so the top's channels and the rows between the memories get
clusters too. A row point that is then still farther than 90 um from every
cluster gets a cluster of its own. The target is that every point of every
row lies within 100 um of a cluster's centre, the mean position of its cells,
which leaves room for legalization and for a fix's wires. Two more clusters
stand by the centre of the partition's pending buffer and two by its link
port, and at the top two by the register file and two by the fault-queue
writer, where control fixes are most likely. The spares must make up at least
1% of each level's routed standard cells.

Every input of a cluster is tied low by the cluster's own tie cells, each
driving at most eight inputs, which is the kit's fanout limit. The flip-flop's
clock, reset, data and scan pins are tied too, so it is held in reset and
stands outside the scan chains and the clock trees. Outputs are left open.
The spares are created after global placement, fixed in place before
legalization, and marked so that timing, hold and antenna repair and the kit
update change neither them nor their tie nets. Their names begin with
``spare_``: a cluster's cells are ``spare_cNNN_KIND`` and its tie cells
``spare_cNNN_in_loK`` on the nets ``spare_cNNN_loK``. Using them is described
in the integration notes, section Spare cells.

Kit update
----------

After both levels sign off, the kit is updated. A script derives the update
from the installed kit at build time, as a list of banned cells and as
extraction and wire models in which the unit capacitance of Metal2 to Metal5 is
10% higher. The banned cells are the delay cells, the four-input AND-OR-invert
gates and the drive-1 buffers and inverters. In the installed library these are
``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``,
``sg13g2_a22oi_1``, ``sg13g2_buf_1`` and ``sg13g2_inv_1``. The clock gate
``sg13g2_slgcp_1`` has drive 1 but is not a buffer, and stays.

The update is applied as an ECO to each level's signed-off routed database. The
RTL and scripts of the signed-off design stay as they are, so that the build
still reproduces that database, and the ECO is a scripted stage on it. It
replaces the banned instances, repairs what the new capacitance breaks, and
signs off as a variant of each level's configuration that compares the result
with the signed-off layout.

.. list-table::
   :header-rows: 1

   * - Rule
     - Limit at each level
   * - banned instances left
     - none
   * - targets under the new capacitance
     - the targets of this specification hold
   * - outline, pins and macros
     - unchanged
   * - instances added, removed or resized beyond the replacements
     - at most 5%

An instance that stands in for a banned one at its place counts as its
replacement. That covers a chain of buffers for a delay cell, a two-cell or
tied form for a four-input AND-OR-invert gate, and a drive-2 cell for a drive-1
one. A stand-in is at its place when each of its cells lies within 20 um (x
and y distances added, about five rows) of the banned instance's origin after
legalization. Any other change counts toward the 5%, and so does a stand-in
that lies farther off or that repair resized afterwards.

The update's Liberty files are copies of the kit's without the banned cells,
so a banned instance that the ECO missed stops every timing step at the link.
The signed-off netlists hold banned cells, so the frozen RTL is synthesized
again on the derived library as the reference that sign-off compares the
ECO's layouts with. The ECO's sign-off configurations take the derived
libraries, technology LEF and extraction rules for every corner, and a
[frozen] table that holds ports, pins, their order and the outline to the
signed-off layout. A trial run of the ECO script on
the first routed database of each level reports both counts before closure.

Verification
------------

The top-level testbench prints the figures below, which the sign-off goals
read. The partition's testbench prints the first two for its one unit. A
testbench that cannot measure a figure prints no line for it, so the goal fails
instead of passing on a default.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
     - Bound
   * - ``FIGURE hit_translations_per_cycle X``
     - the lowest of the units' translations per cycle in the steady window
       of the sustained micro-TLB-hit workload
     - at least 1.0
   * - ``FIGURE utlb_hit_cycles N``
     - the longest uncontended micro-TLB hit, from the AR or AW handshake on
       ``sK_axi_`` to the request on ``mK_axi_``
     - at most 4
   * - ``FIGURE stlb_hit_cycles N``
     - the longest uncontended shared-TLB hit at the same ports, less the
       micro-TLB hit latency of the same run
     - at most 10

Model checks
~~~~~~~~~~~~

The miss, fill and invalidation protocol and the unit's pipeline are checked
by two Murphi models at the smallest sizes at which requests collide.
``make model`` runs both outside CI, on four threads, and fails a model on an
error, a deadlock or a run longer than 300 s.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time (s)
   * - ``link.m``
     - two units, two streams, two pages, two ASIDs, two AXI IDs, two walk
       slots, two shared-TLB entries, one micro-TLB entry, two pending
       entries and one downstream transaction for each unit, one mapping
       change
     - 4,717,480
     - 183
   * - ``pipeline.m``
     - one unit, two AXI IDs, two pages, reads and writes, three pending
       entries, two micro-TLB entries, one transaction outstanding in each
       direction, invalidations of one page
     - 6,398,336
     - 231

Both found no error in the run of commit ff61fa6.

The link model covers the messages between two units and the top. Each
message is atomic, the shared-TLB lookup included, so the forwarding in the
lookup pipeline is left to the pipeline model. The one mapping change either
clears a level-3 descriptor and invalidates by page, or moves stream 1 to
another ASID and invalidates by its old ASID, and it is followed at once by the
write to ``INV_CMD``. A message that the receiving state does not expect is an
error, such as a fill without an outstanding miss, a fill during an
invalidation or an acknowledge that the top does not wait for. The model
checks one shared-TLB entry and one walk for each ASID and page, and one miss
for each unit and page. Every fill and every issued request must carry a
translation that memory held since the last completed invalidation started,
and when an invalidation completes no older translation may remain pending,
outstanding downstream or in a micro-TLB. It also checks for deadlock and that
every request completes. It leaves out writes, permissions and fault reports,
the walk caches (the three levels are one read), the fault queue, the clear
after reset, and traffic between a mapping change and the write to
``INV_CMD``.

The pipeline model runs one unit cycle by cycle, with its key register,
micro-TLB, pending buffer, miss register, issue registers and outstanding
counts, and the fill forwarded into the lookup. In each cycle it picks the
ready and response inputs of ``m_axi_``, one message on ``fill_`` and one
request. The top holds the unit's misses, answers them with a translation or a
retry, and starts invalidations that each name one page. The model checks
per-ID order of reads and arrival order of writes at issue, that nothing is
issued with a translation read before the invalidation or while the unit
drains, micro-TLB hits one-hot or none, that every waiting page has its miss,
and one miss for each page. Instead of liveness it checks that a cycle in which
every handshake is granted moves the unit's work on. It leaves out bursts, W
beats, the skid registers, permissions, fault reports, stream IDs and ASIDs,
and a request reaches the key register in the cycle of its handshake.

The models forced these decisions, which the design and the interface
specification now state:

* A request in the lookup stage in the cycle when an invalidation is received
  counts as pending and untranslated, and is not issued, because its lookup
  read the micro-TLB before the clear.
* Misses are generated from the pending buffer, so that every waiting entry
  has its miss, also after an invalidation.
* A fault result of a walk is sent to the waiting units and is not stored in
  the shared TLB.
* Software changes no mapping while an invalidation is busy.
* A stream-table change needs an invalidation that covers the stream's old
  ASID, or an invalidate-all, because the stream's entries in the TLBs carry
  the old ASID.

Each case that the models found is listed in the design review with the
directed test that covers it, as are the cases found in review.
