Interface specification
=======================

Pegomancy-SMMU translates the 39-bit virtual addresses of four AXI4 masters into
40-bit physical addresses. The top level ``smmu`` contains four copies of the
translation-unit partition ``smmu_tu``, one for each master, and the shared
TLB, table walker, fault queue and registers that serve them. Everything
specified here can be seen at the ports of one level or the other, so that a
testbench of either level can be checked against it. The structure behind it is
described in the design specification.

Ports
-----

AXI4 ports
~~~~~~~~~~

Every AXI4 port carries the whole AW, W, B, AR and R channels without AxREGION.
Data is 64 bits wide with eight strobes. Each channel follows the AXI4 valid and
ready rules, so a valid, once asserted, stays asserted with a stable payload
until its ready is sampled high.

.. list-table:: AXI4 ports of ``smmu``
   :header-rows: 1

   * - Prefix
     - Role
     - Address
     - ID
     - User
     - Edge
   * - ``sK_axi_`` (K = 0 to 3)
     - slave, from master cluster K
     - 39 bits, virtual
     - 8 bits
     - ``awuser``, ``aruser``: 9-bit stream ID
     - west
   * - ``mK_axi_``
     - master, to the interconnect
     - 40 bits, physical
     - 8 bits, copied from the request
     - none
     - east
   * - ``w_axi_``
     - master, table walks, stream-table fetches and fault records
     - 40 bits, physical
     - 4 bits
     - none
     - south

The partition has the same signals under ``s_axi_`` and ``m_axi_``. Unit K of
the top is partition ``u_tuK``, and its ports are wired straight through to
``sK_axi_`` and ``mK_axi_``.

Other ports of ``smmu``
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 115 MHz
   * - ``pclk``
     - in
     - 1
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asserted asynchronously
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB4 control, on ``pclk``
   * - ``apb_paddr``
     - in
     - 12
     - byte address, of which bits 1:0 are ignored
   * - ``apb_pwdata``, ``apb_pstrb``
     - in
     - 32, 4
     - write data and byte strobes
   * - ``apb_pprot``
     - in
     - 3
     - ignored
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - APB4 response
   * - ``irq``
     - out
     - 1
     - fault-queue interrupt, level, on ``clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, which opens every clock gate
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21
     - bits 4K+3 to 4K serve partition K, bits 19 to 16 the top's ``clk``
       chains, bit 20 its ``pclk`` chain

Ports of ``smmu_tu``
~~~~~~~~~~~~~~~~~~~~

Besides ``s_axi_`` and ``m_axi_``, the partition has ``clk``, ``rst_n``,
``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]`` and the miss and
fill link below. Its ``rst_n`` comes from the top's core reset synchronizer, so
it is released synchronously to ``clk``. Every output of the partition is driven
by a flop.

Miss and fill link
------------------

Each unit has a link to the top. The unit sends misses and fault reports on
``miss_``, and the top sends fills, faults, retries and invalidations on
``fill_``.
Both are valid and ready channels with the AXI4 rules above. The top keeps
``miss_ready`` low while it is in reset, while the clear sequencer runs and
while an invalidation is in progress. The unit keeps ``fill_ready`` low only
while it is in reset, so the top never waits on a fill. Both channels deliver
in order.

.. list-table:: ``miss_`` (unit to top)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``miss_valid``, ``miss_ready``
     - 1
     - handshake
   * - ``miss_fault``
     - 1
     - 0 for a translation miss, 1 for a permission fault report
   * - ``miss_stream``
     - 9
     - stream ID (AxUSER)
   * - ``miss_addr``
     - 39
     - virtual address of the request that raised the message (after a
       retry or an invalidation, of any waiting request of the page), whose
       bits 38:12 are the page
   * - ``miss_write``
     - 1
     - the request is a write
   * - ``miss_prot``
     - 3
     - AxPROT of the request
   * - ``miss_id``
     - 8
     - AXI ID of the request
   * - ``miss_idle``
     - 1
     - outside the handshake, high while the unit holds no request, W beat
       or message for ``miss_`` and has no transaction outstanding
       downstream. It is driven from a register, one ``clk`` cycle behind
       the unit.

.. list-table:: ``fill_`` (top to unit)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``fill_valid``, ``fill_ready``
     - 1
     - handshake
   * - ``fill_kind``
     - 2
     - 0 translation, 1 fault, 2 invalidation, 3 retry
   * - ``fill_stream``
     - 9
     - stream ID of the miss that the message answers (kinds 0, 1 and 3)
   * - ``fill_asid``
     - 16
     - ASID of the page (kind 0), or of the invalidation (kind 2, types 1
       and 2)
   * - ``fill_vpn``
     - 27
     - virtual page number, address bits 38:12 (kinds 0, 1, 3, and kind 2
       type 2)
   * - ``fill_ppn``
     - 28
     - physical page number, address bits 39:12 (kind 0)
   * - ``fill_perm``
     - 4
     - page permissions, bit 0 read, 1 write, 2 execute, 3 unprivileged
       (kind 0)
   * - ``fill_inv_type``
     - 2
     - type of an invalidation (kind 2), 0 all, 1 by ASID, 2 by ASID and page
   * - ``fill_enable``
     - 1
     - outside the handshake, a copy of ``CTRL.ENABLE``. No AR or AW
       handshake takes place at or after the third ``clk`` edge, counting as
       the first the edge at which the unit samples ``fill_enable`` low.
       Transactions already accepted complete.
   * - ``fill_ack``
     - 1
     - unit to top, outside the handshake, a one-cycle pulse when the unit
       has finished an invalidation (see `Invalidation`_)

Link messages
~~~~~~~~~~~~~

A unit sends one translation miss for each page (stream ID and virtual page)
that has pending requests and no miss outstanding. A miss is outstanding from
its handshake until a translation, fault or retry for its page arrives, or an
invalidation arrives.

A translation (kind 0) writes the page into the micro-TLB, overwriting an entry
with the same stream ID and page if there is one, and marks every pending
request of the page translated, or faulted where the permissions deny it. A
fault (kind 1) marks every pending request of the page faulted. A retry (kind 3)
tells the unit that the top could not take the miss, and the unit sends the
miss again. A translation, fault or retry for a page with no pending request
still takes effect in the micro-TLB (kind 0) and is otherwise ignored.

A translation of a page that the micro-TLB does not hold replaces the entry
that took a new page longest ago. A lookup in the cycle in which that
translation is in the fill input register may still hit the replaced page;
later lookups miss it. The micro-TLB therefore holds the pages of
its last 17 such translations (``UTLB_ENTRIES``), less those that a reset or
an invalidation has removed since.

When several units wait on one walk, the fill to each unit carries the stream
ID of that unit's miss.

A fault report (``miss_fault`` = 1) is sent for each request that fails its
permission check, whether in the lookup or when the translation of its page
arrives. It waits for no further fill, and the top writes one fault record for
it. A request faulted by a fault fill (kind 1) sends no report, because the top
has already recorded the fault.

Translation
-----------

Each request is translated by its stream ID (AxUSER[8:0]) and its virtual page
(address bits 38:12). The physical address is the page's physical page number
followed by address bits 11:0. AXI4 bursts never cross a 4 KB boundary, so one
translation serves a whole burst. Every other AR and AW field is copied
unchanged, ID included.

A request is allowed when all of these hold:

* a read has the read permission, or the execute permission instead when
  ARPROT[2] (instruction) is set
* a write has the write permission
* an unprivileged request (AxPROT[0] = 0) has the unprivileged permission

A request that is not allowed, or whose page faults, gets SLVERR, and nothing
is issued downstream for it. A read gets ARLEN + 1 beats with RRESP = SLVERR,
zero data and RLAST on the last. A write has its W beats accepted and dropped,
and then gets one B with BRESP = SLVERR.

Stream table
~~~~~~~~~~~~

The stream table lies at ``STRTAB_BASE`` (4 KB aligned) and holds 512 entries
of 8 bytes, one for each stream ID, at ``STRTAB_BASE + 8 * stream``. Words are
little-endian.

.. list-table:: Stream-table entry
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - V: the stream is configured
   * - 15:1
     - reserved, ignored
   * - 31:16
     - ASID
   * - 59:32
     - physical page number of the level-1 table
   * - 63:60
     - reserved, ignored

A stream whose entry has V = 0 faults (code 1) on every request. An entry with
V = 0 is not cached, so each miss of such a stream fetches it again and writes
a record.

The stream-table cache, the walk caches and both TLBs keep what they have read
until an invalidation. After it changes a stream-table entry, a descriptor or
``STRTAB_BASE``, software must run an invalidation before it relies on the
change. For a changed stream-table entry the invalidation must be of type 1
with the stream's old ASID, or of type 0, because the stream's entries in the
TLBs carry the old ASID. Software must not change a stream-table entry, a
descriptor or ``STRTAB_BASE`` while ``INV_STATUS.BUSY`` is set. A change made
then needs an invalidation of its own after ``INV_STATUS.DONE``.

Page tables
~~~~~~~~~~~

Translation uses three levels of 512 descriptors of 8 bytes. Level 1 is indexed
by address bits 38:30, level 2 by bits 29:21 and level 3 by bits 20:12. A
descriptor's address is its table's physical page number, then the index, then
three zero bits.

.. list-table:: Descriptor
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - V: valid
   * - 1
     - R: read (level 3 only)
   * - 2
     - W: write (level 3 only)
   * - 3
     - X: execute (level 3 only)
   * - 4
     - U: unprivileged access allowed (level 3 only)
   * - 9:5
     - reserved, ignored
   * - 37:10
     - physical page number: of the next table at levels 1 and 2, of the page
       at level 3
   * - 63:38
     - reserved, ignored

A descriptor with V = 0 at level L gives a translation fault with code L + 1.
A walk or stream-table read that returns RRESP other than OKAY gives a bus
fault (code 6). Pages are 4 KB only, and R, W, X and U are ignored at levels 1
and 2.

Two streams may share an ASID only when their entries give the same level-1
table. The shared TLB and the walk caches are tagged by ASID, so a page walked
for one stream serves every stream of its ASID.

Walk master
~~~~~~~~~~~

``w_axi_`` issues single-beat 64-bit reads (ARLEN 0, ARSIZE 3, ARBURST INCR)
for descriptors and stream-table entries, one at a time for each of the four
walk slots, with ARID equal to the slot number (0 to 3). It writes each fault
record as one burst of two beats (AWLEN 1, AWSIZE 3, AWBURST INCR, AWID 0,
WSTRB all ones), one record at a time. AxCACHE is 0011, AxPROT is 001, AxLOCK
and AxQOS are 0. Read responses may return in any order between slots.

Fault queue
-----------

Faults are posted as 16-byte records to a ring in memory at ``FQ_BASE``, which
holds 2\ :sup:`N` records for ``FQ_SIZE`` = N. The writer puts record ``FQ_PROD`` at
``FQ_BASE + 16 * FQ_PROD``, and advances ``FQ_PROD`` (modulo the ring size) when
the write's B response arrives with OKAY. Software reads records from
``FQ_CONS`` and advances ``FQ_CONS``. The ring is full when ``FQ_PROD`` + 1
equals ``FQ_CONS`` modulo the ring size. A write of ``FQ_SIZE`` reduces
``FQ_PROD`` modulo the new ring size, so ``FQ_PROD`` always reads below the
ring size and every record lands inside the ring, while ``FQ_CONS`` reads back
as written and is taken modulo the ring size in every compare.

A record is dropped in two cases. A record that finds the ring full is not
written and sets ``FQ_STATUS.OVERFLOW``. A record whose write gets a B response
other than OKAY sets ``FQ_STATUS.WRITE_ERROR`` and leaves ``FQ_PROD`` where it
was, so the next record is written to the same slot. In both cases translation
goes on and the request still gets its SLVERR. Software is told of a dropped
record only by these bits and ``irq``, never by an entry in the ring.

.. list-table:: Fault record
   :header-rows: 1

   * - Bytes
     - Bits
     - Field
   * - 0 to 7
     - 38:0
     - virtual address of the request
   * - 0 to 7
     - 63:39
     - zero
   * - 8 to 15
     - 8:0
     - stream ID
   * - 8 to 15
     - 11:9
     - zero
   * - 8 to 15
     - 13:12
     - unit number
   * - 8 to 15
     - 14
     - 1 for a write
   * - 8 to 15
     - 15
     - zero
   * - 8 to 15
     - 23:16
     - AXI ID
   * - 8 to 15
     - 26:24
     - AxPROT
   * - 8 to 15
     - 27
     - zero
   * - 8 to 15
     - 31:28
     - fault code
   * - 8 to 15
     - 63:32
     - zero

.. list-table:: Fault codes
   :header-rows: 1

   * - Code
     - Fault
   * - 1
     - stream not configured (stream-table entry V = 0)
   * - 2, 3, 4
     - translation fault at level 1, 2, 3
   * - 5
     - permission fault, reported by the unit
   * - 6
     - bus error on a walk or stream-table read

One record is written for each permission fault report and for each walk or
stream-table fetch that faults. A fault of a walk that several units joined is
recorded once, with the details of the miss that started the walk, and every
joined unit gets the fault. A fault is not kept in the shared TLB, so a later
miss to the same page walks again and, if it faults again, writes another
record.

``irq`` is high while ``CTRL.IRQ_EN`` is set and ``FQ_PROD`` differs from
``FQ_CONS``, ``FQ_STATUS.OVERFLOW`` is set or ``FQ_STATUS.WRITE_ERROR`` is set.
It is driven from a register on ``clk``, so it follows a change of these one
cycle later.

Registers
---------

The registers are in the ``clk`` domain and are reached from APB through a
handshake between the clocks. Accesses are 32 bits wide, and a write changes
only the bytes whose ``apb_pstrb`` bit is set. An access to an address not
listed reads zero, has no effect and completes with ``apb_pslverr`` set.
Reserved bits read zero and ignore writes. All registers are reset by the core
reset.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
   * - 0x000
     - ``CTRL``
     - RW
     - 0
   * - 0x004
     - ``STATUS``
     - RO
     - 0
   * - 0x010
     - ``STRTAB_BASE_LO``
     - RW
     - 0
   * - 0x014
     - ``STRTAB_BASE_HI``
     - RW
     - 0
   * - 0x020
     - ``FQ_BASE_LO``
     - RW
     - 0
   * - 0x024
     - ``FQ_BASE_HI``
     - RW
     - 0
   * - 0x028
     - ``FQ_SIZE``
     - RW
     - 0
   * - 0x02C
     - ``FQ_PROD``
     - RO
     - 0
   * - 0x030
     - ``FQ_CONS``
     - RW
     - 0
   * - 0x034
     - ``FQ_STATUS``
     - RW1C
     - 0
   * - 0x040
     - ``INV_CMD``
     - WO, reads 0
     - none
   * - 0x044
     - ``INV_ASID``
     - RW
     - 0
   * - 0x048
     - ``INV_VPN``
     - RW
     - 0
   * - 0x04C
     - ``INV_STATUS``
     - RO
     - 0

.. list-table:: Register fields
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Meaning
   * - ``CTRL``
     - 0
     - ENABLE
     - units accept new transactions. No ``sK_axi_`` port accepts an AR or
       AW after the APB write that clears ENABLE has completed.
   * - ``CTRL``
     - 1
     - IRQ_EN
     - enables ``irq``
   * - ``STATUS``
     - 0
     - IDLE
     - all units are idle, and no walk, fetch, record write, clear or
       invalidation is in progress. It is registered, so it shows the
       units' state of two ``clk`` cycles earlier and the top's of one.
   * - ``STATUS``
     - 1
     - CLEAR_BUSY
     - the clear sequencer runs
   * - ``STRTAB_BASE_LO``
     - 31:12
     -
     - stream-table address bits 31:12
   * - ``STRTAB_BASE_HI``
     - 7:0
     -
     - stream-table address bits 39:32
   * - ``FQ_BASE_LO``
     - 31:12
     -
     - ring address bits 31:12
   * - ``FQ_BASE_HI``
     - 7:0
     -
     - ring address bits 39:32
   * - ``FQ_SIZE``
     - 3:0
     -
     - log2 of the number of records in the ring, where 0 acts as 1 and
       values above 8 act as 8
   * - ``FQ_PROD``
     - 7:0
     -
     - producer index
   * - ``FQ_CONS``
     - 7:0
     -
     - consumer index
   * - ``FQ_STATUS``
     - 0
     - OVERFLOW
     - a record was dropped because the ring was full
   * - ``FQ_STATUS``
     - 1
     - WRITE_ERROR
     - a record was dropped because its write got a B response other than
       OKAY
   * - ``INV_CMD``
     - 1:0
     - TYPE
     - 0 all, 1 by ASID, 2 by ASID and page, and 3 acts as 0. A write
       starts an invalidation. A write with ``apb_pstrb[0]`` at 0 has no
       effect.
   * - ``INV_ASID``
     - 15:0
     -
     - ASID for types 1 and 2
   * - ``INV_VPN``
     - 26:0
     -
     - virtual page (address bits 38:12) for type 2
   * - ``INV_STATUS``
     - 0
     - DONE
     - set when an invalidation completes, cleared when the next one starts
   * - ``INV_STATUS``
     - 1
     - BUSY
     - an invalidation is in progress

A write to a read-only register has no effect and completes without
``apb_pslverr``. A write to ``INV_CMD`` while ``INV_STATUS.BUSY`` is set is
ignored and completes with ``apb_pslverr``. ``FQ_SIZE``, ``FQ_BASE`` and ``STRTAB_BASE``
must be written while ``CTRL.ENABLE`` is 0 and the block is idle.

APB transfers
~~~~~~~~~~~~~

A transfer is carried into the ``clk`` domain and answered from there. In
functional mode ``apb_pready`` rises within 8 ``pclk`` cycles of the access
phase's first cycle. While the core is in reset, a transfer completes in its
first access cycle with ``apb_pslverr`` set, reads zero and has no effect.
In the first four ``pclk`` cycles after ``presetn`` rises, a transfer made
while the core is in reset completes within the bound of 8 cycles, not in its
first access cycle. While ``presetn`` is low, ``apb_pready`` is low. A
transfer that ``presetn`` cuts takes effect wholly or not at all.

The ``pclk`` end learns of the core reset through synchronizers, up to three
``pclk`` cycles after ``rst_n`` falls and up to three ``clk`` cycles and three
``pclk`` cycles after it rises. A transfer whose access phase overlaps that
delay can complete either way, normally or with ``apb_pslverr`` and no
effect. A transfer whose access phase begins before the
``pclk`` end has left reset after ``presetn`` rises is answered once it has,
and its bound of 8 cycles counts from then.

Invalidation
------------

A write to ``INV_CMD`` sets ``INV_STATUS.BUSY`` and clears ``INV_STATUS.DONE``.
The top then takes these steps.

#. It stops accepting misses, drops every miss that it holds and every lookup
   in its pipeline without a fill, and marks every walk and stream-table fetch
   in flight stale.
#. It runs the clear sequencer (below), which clears the shared TLB, both walk
   caches and the stream-table cache whole, whatever the type, in 512 cycles.
#. It sends the invalidation on ``fill_`` to all four units in one cycle.
#. It waits for ``fill_ack`` from each unit.
#. It sets ``INV_STATUS.DONE``, clears ``INV_STATUS.BUSY`` and accepts misses
   again.

A stale walk or fetch completes its reads on ``w_axi_``, and its data is written
to no cache and sent to no unit, and a fault that it finds is not recorded.

A unit that receives an invalidation takes these steps.

#. It clears the micro-TLB entries that match the type (all entries, those of
   the ASID, or those of the ASID and page).
#. It returns every pending request that has not been issued downstream,
   whether translated or waiting, to the untranslated state, and forgets its
   outstanding misses. Each such request is then looked up again in the
   micro-TLB, and each page that the micro-TLB no longer holds gets one new
   miss. A miss
   already presented on ``miss_`` and not yet accepted counts as that new miss.
   A request that has already been given its fault keeps it and sends no second
   report. A request in the lookup stage in the cycle after the handshake counts
   as such a pending request, untranslated, even when its page is not covered
   by the invalidation.
#. From the cycle after the invalidation's handshake it issues nothing more
   downstream until every transaction that it had issued has been answered
   (see `Ordering`_). A request loaded into an ``m_axi_`` output register at the
   clock edge of the handshake counts as issued.
#. It then pulses ``fill_ack`` and resumes.

After ``INV_STATUS.DONE`` is set, no request is issued with a translation that
was read before the invalidation started, and none is outstanding downstream.

Clear sequencer
~~~~~~~~~~~~~~~

After each release of the core reset, and in every invalidation, the clear
sequencer writes every word of the four tag macros, the stream-table cache and
the two walk caches invalid. It writes one set of the tag macros in each cycle,
in 512 cycles, and the 256 words of the other three macros in the first 256 of
those cycles. ``STATUS.CLEAR_BUSY`` is set for all 512 cycles, and no miss is
accepted. The four data macros of the shared TLB are not cleared, because a
data word is used only under a valid tag, and a fill writes the tag word and
the data word of its way together. The macros' contents are undefined at
power-up and survive a reset.

Each macro is enabled only in the cycles below.

.. list-table:: Macro accesses
   :header-rows: 1

   * - Macros
     - Read
     - Written
   * - ``u_stlb_tag0`` to ``u_stlb_tag3``
     - all four, in each lookup of a miss and in each lookup that runs again
       after a stream-table fetch
     - all four by the clear sequencer, and the chosen way by each walk's fill
   * - ``u_stlb_data0`` to ``u_stlb_data3``
     - all four, in the same lookups as the tags
     - the chosen way by each walk's fill, with its tag
   * - ``u_stream_cache``
     - in each lookup of a miss
     - by the clear sequencer, and by each stream-table fetch when its lookup
       runs again
   * - ``u_walk_cache_l1``, ``u_walk_cache_l2``
     - both, once at the start of each walk
     - by the clear sequencer, and each by every level-1 or level-2 descriptor
       with V = 1 that a walk reads from memory

Ordering
--------

AXI4 orders transactions of one ID in one direction. The unit keeps that order
and adds none between IDs, except that writes reach ``m_axi_`` in the order of
their AW handshakes, because W beats carry no ID.

Every accepted request either issues downstream at once (it hits, is allowed,
and no older request of its ID and direction waits, nor for a write any older
write) or enters the pending buffer. A pending request of the same direction
that is ready to issue in that cycle takes the slot first, which delays the new
request. A pending request issues only when it is
the oldest unissued request of its ID and direction, and a write only when it
is the oldest unissued write. W beats pass to ``m_axi_`` only for writes that
have been issued, in their order. The unit takes W beats only for writes whose
AW it has accepted, so a beat offered ahead of its AW waits with
``s_axi_wready`` low. Its W input register takes at most two beats ahead of
their write's issue and holds the rest by backpressure. On ``m_axi_`` the beats of an issued write may appear
before its AW handshake, as AXI4 allows. The pending buffer has 16
entries. While all of them are in use, a request that needs one waits, and the
unit accepts no further AR or AW. A unit has at most 31 reads and 31 writes
issued on ``m_axi_`` and not yet answered, and a further request of that
direction waits.

A pending request is ready in a cycle when the rules above let it issue and its
direction can take a request in that cycle. When several are ready, one of them
issues, chosen by a single round-robin over the 16 entries that serves reads,
writes and error responses alike. A new request takes the lowest free entry.
The entry that issues is the lowest ready one at or above a pointer, or the
lowest ready one if there is none at or above it. The pointer starts at entry 0
after reset and moves to the entry after the one that issued. It holds in a
cycle in which no entry is ready, and in every other cycle an entry issues. Each
issue of another entry moves the pointer past that entry and closer to a
request that stays ready, so such a request issues before more than 15 other
pending requests have issued, and at the latest in its 16th cycle of being
ready. A request that issues at once takes no part in this choice.

A faulted or refused request takes its turn like any other. When its turn comes,
its error response is produced only after every transaction already issued in
its direction has been answered on ``m_axi_`` (its last R beat or its B), and no
later transaction of that direction, of any ID, issues until the master has
accepted the error response's last R beat or its B. So a local SLVERR never
overtakes an earlier response of its ID. A transaction counts as answered once
its last R beat or its B has entered the two-entry skid register of its
``s_axi_`` channel, where it may still wait behind a response that the master
has not taken, so a master that stalls R or B delays ``fill_ack`` and a local
error's turn.

The cases where requests meet on one address or resource:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two hits of one ID and direction
     - issue and respond in order
   * - hits and misses of one ID and direction
     - the hit waits behind the miss, and the order is kept
   * - hits and misses of different IDs
     - a hit passes a miss, and the order between IDs is free
   * - a read and a write to one page or address
     - no order between them (AXI4 gives none), and each keeps its own
       direction's order
   * - two writes of any IDs
     - issue in AW order
   * - several pending requests ready in one cycle
     - one issues per cycle, in round-robin order of their entries, and a
       request that stays ready waits for at most 15 others
   * - a fill meeting a lookup of its page in the same cycle
     - the lookup counts the fill as a hit and sends no miss
   * - two requests of one page that miss
     - one miss for the page, and both wait for its fill
   * - two units missing on one page of one ASID
     - one walk, which the second miss joins, and both units get the fill
   * - one unit missing on a page with two stream IDs of one ASID
     - one walk, and the second miss gets a retry until the walk ends and
       then hits in the shared TLB
   * - a walk's fill meeting lookups in flight
     - lookups that read the set before the write see the fill by
       forwarding, and no page gets two entries
   * - all four walk slots busy
     - a miss that needs a new walk gets a retry
   * - an invalidation meeting walks, fetches and fills
     - stale data reaches no cache and no unit (see `Invalidation`_)
   * - a lookup in the unit in the cycle after an invalidation's handshake
     - the request is not issued before the invalidation has passed, and is
       then looked up again (see `Invalidation`_)
   * - a miss to a page whose walk faulted earlier
     - a new walk, and a new record if it faults again
   * - streams whose IDs share bits 7:0
     - they share a stream-table cache word, so each miss of the other
       stream refetches the entry, and the fetched entry completes its own
       lookup
   * - a fault record while the ring is full
     - dropped, ``OVERFLOW`` set, the request still gets SLVERR
   * - a record write that gets a B response other than OKAY
     - dropped, ``WRITE_ERROR`` set, ``FQ_PROD`` unchanged, the next record
       written to the same slot, the request still gets SLVERR
   * - a write of 1 to a bit of ``FQ_STATUS`` in the ``clk`` cycle when a
       dropped record sets that bit
     - the bit stays set
   * - an APB access while the core is in reset
     - ``apb_pslverr``, no effect
   * - ``CTRL.ENABLE`` cleared with transactions in flight
     - they complete, and no new AR or AW is accepted

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Leaves running
     - Minimum length
   * - ``rst_n`` alone
     - registers, units, walker, fault writer and the core end of the APB
       handshake, after which the clear sequencer runs
     - the APB end, whose transfers complete with ``apb_pslverr``
     - 5 ``pclk`` periods (100 ns) in functional mode
   * - ``presetn`` alone
     - the APB end of the handshake at once, and the core end of it
       synchronously
     - translation, registers, walks
     - 5 ``pclk`` periods (100 ns)

Both resets are asserted asynchronously and released through two-stage
synchronizers on their own clocks. While a domain is in reset none of its ports
accepts a transfer or offers one. The AXI slave ports hold ``awready``,
``wready`` and ``arready`` low and their ``bvalid`` and ``rvalid`` low, the AXI
masters hold their valids and their ``bready`` and ``rready`` low, and APB
holds ``apb_pready`` low. After ``rst_n`` rises the AXI ports stay closed until
the core reset synchronizer has released, and the slave ports then accept no AR
or AW until ``CTRL.ENABLE`` is set.

``rst_n`` must be asserted together with the resets of the AXI neighbours, or
after ``CTRL.ENABLE`` has been cleared and ``STATUS.IDLE`` read as 1, because
responses still outstanding downstream would otherwise be matched to new
requests.

Latency
-------

Without contention a micro-TLB hit reaches ``m_axi_`` three cycles after its AR
or AW handshake on ``s_axi_`` (the limit is four), and a request that hits in
the shared TLB reaches it ten cycles after its handshake, seven more than a
micro-TLB hit (the limit is ten more). A unit sustains one translation per cycle on
micro-TLB hits.
