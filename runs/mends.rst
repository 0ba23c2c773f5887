Four functional faults mended in one new layout
===============================================

Simulation at the ports of ``smmu_tu`` and ``smmu`` showed four faults of
release 1.3's RTL with legal input. Each is mended at its cause, each has a
directed case that fails on release 1.3's RTL and passes on the mended RTL,
and each has a deliberate fault that puts it back and that sign-off's
``faults`` check runs on the bench. Both levels were then laid out anew and
signed off on the original kit and after the kit update. The figures below
come from the working build of commit 359e438 with six threads, unless
another run is named. The clean-checkout build of release 1.4 (commit
d81ac3f) gave the same figures and the same merged GDS files.

The faults
----------

W beats ahead of their AW. A unit with ``CTRL.ENABLE`` cleared took two W
beats of a write whose AW it then refused, because its W input register was
always enabled. The unit's idle term needs that register empty, so
``STATUS.IDLE`` stayed 0 and the reset sequence of the integration notes
never ended. The new case of the top's ``test=reset_core`` on release 1.3's
RTL::

    BENCH FAIL cycle 12984: with CTRL.ENABLE 0, s0_axi_ took 2 W beats of unit 0 write #577 id 53 stream 010 addr 1480000080 len 3 prot 1, whose AW it refuses
    BENCH FAIL cycle 15992: STATUS.IDLE still 0 3000 cycles after a write's W beats, then its AW, were offered with CTRL.ENABLE 0 (STATUS 00000000)

A count of writes whose AW has been accepted and whose last beat has not now
enables the W input register, one cycle ahead because its ready is
registered.

FQ_PROD after a smaller FQ_SIZE. The record address took the whole
eight-bit producer index, while the full compare and ``irq`` masked it with
the ring size. After nine records in a ring of 256 and ``FQ_SIZE`` set to 2,
the new case of ``test=faults`` read::

    BENCH FAIL cycle 5784: FQ_PROD reads 9 after FQ_SIZE went from 8 to 2 at producer index 9, expected 1
    BENCH FAIL cycle 5822: fault record written to 1235000090, outside the ring of 4 records at 1235000000

The index is now masked wherever it is used, and the register takes the
masked value in every cycle, so a write of ``FQ_SIZE`` reduces ``FQ_PROD``
modulo the new size. A first form of the mend only masked the index. The
top testbench's model, which reduces the index at each write of
``FQ_SIZE``, showed that a ring made smaller and then larger again with no
record between would read the old index of 9 once more, so the register now
takes the reduced value.

The sixteenth miss. Request select took a new AR or AW only while two
pending entries were free, to keep one for the lookup stage, even when that
stage held no new request. The new case of the partition's ``test=order``::

    BENCH ERROR test: full buffer of misses: 16 of 16 reads accepted and 15 of 16 misses sent in 150 cycles

The lookup stage now counts against the free entries only while it holds a
new request.

A hit meeting another page's fill. Each pending entry had one translation
input, shared by the fill being marked and the lookup stage, so in a cycle
with a translation in the fill register a hit was stored untranslated and
became translated only by a replay, which needs the miss link. The new case
of the partition's ``test=fill_race``, with ``miss_ready`` held low::

    BENCH ERROR test: hit meeting another page's fill: 0 issued in 150 cycles with miss_ready low, longest 0 cycles

Each entry's translation register now takes the fill's page only when the
fill marks that entry, and the lookup's otherwise. The mended partition
synthesizes to 17,162 cells, 1,213 more than release 1.3's (952 more
without buffers). The 448 bits of the selects of this mend are the largest
addition; the rest was not traced cell by cell.

.. list-table:: Deliberate faults in sign-off's ``faults`` check (working build)
   :header-rows: 1

   * - Patch
     - Caught by
   * - ``unit_w_before_aw``
     - top ``test=reset_core``
   * - ``fq_prod_unmasked``
     - top ``test=faults``
   * - ``write_error_advances``
     - top ``test=faults``
   * - ``pending_room_two_free``
     - partition ``test=order``
   * - ``hit_in_fill_cycle``
     - partition ``test=fill_race``

Layout
------

The new RTL went through the frozen flow at both levels. Three runs failed
on the way, and each fix went into the next.

- The partition's outline script sized the core from the larger netlist,
  1,900.80 um wide in place of 1,856.64 um, against the locked die area
  (1,872.00 x 453.60 um). The top then placed at 55.2% against its target
  of 52 +- 3. The partition now keeps the frozen core width
  (``TU_FROZEN_CORE_WIDTH``) and reports the derived one. It places at
  61.0% (496,284 um2 of cells in 814,100 um2), 0.04 points inside its
  target of 58 +- 3, and the top at 53.5%.
- In the denser partition the detailed route left 12 nets whose wires close
  a loop, 9 of them tie nets of spare clusters, and the routed repair's
  wiring check stopped (``Loop spare_c004_lo1 Metal1 (566.88, 66.36)``).
  The kit-update ECO's incremental route then closed one more loop
  (``_04264_``). The repair sessions now clear the wires of such nets and
  route them again, the partition's routed repair before its edits and
  every session after each route. Both sessions then ended with 0 wiring
  faults.
- The first complete top failed the clock-pin slew check::

      FAIL  clock-pin slew, func slow    worst 0.255 ns at clkbuf_3_5__f_memory_clock/A (limit 0.250 ns, constraints 0.25 ns and Liberty)

  The pin ends a 990 um trunk of the memory tree, routed on Metal5 from
  ``clkbuf_2_4_0_memory_clock``. Its slew had been estimated under the
  0.12 ns at which the tree script splits a branch. A buffer of the memory
  tree whose way round the macros is longer than 550 um
  (``SMMU_BRANCH_REACH``) is now split as well. Three more trunks were
  split, and the worst clock pin reads 0.209 ns.

.. list-table:: Release 1.3 against the new layout, original kit / after the kit update
   :header-rows: 1

   * - Figure
     - Release 1.3
     - New layout
   * - synthesized cells, partition / top
     - 15,949 / 10,196
     - 17,162 / 10,178
   * - setup at sign-off, partition
     - +0.291 / +0.397 ns
     - +0.155 / +0.303 ns
   * - setup at sign-off, top
     - +0.634 / +0.588 ns
     - +0.519 / +0.573 ns
   * - hold at sign-off, partition
     - +0.044 / +0.047 ns
     - +0.081 / +0.076 ns
   * - hold at sign-off, top
     - +0.092 / +0.084 ns
     - +0.103 / +0.100 ns
   * - flat timing, setup
     - +0.621 / +0.300 ns
     - +0.379 / +0.225 ns
   * - flat timing, hold
     - +0.097 / +0.074 ns
     - +0.053 / +0.040 ns
   * - cell area, partition
     - 514,417 / 537,369 um2
     - 526,758 / 553,572 um2
   * - cell area, top
     - 434,986 / 474,881 um2
     - 434,200 / 468,571 um2
   * - power on the workload run, partition
     - 11.643 / 12.197 mW
     - 12.110 / 12.761 mW
   * - power on the workload run, top
     - 64.239 / 66.897 mW
     - 66.098 / 69.093 mW
   * - utilization as placed, partition / top
     - 59.8% / 53.5%
     - 61.0% / 53.5%
   * - worst clock pin, slow corner
     - 0.188 / 0.214 ns
     - 0.209 / 0.226 ns
   * - macro clock advance, slow corner
     - 0.974 / 1.004 ns
     - 0.962 / 0.989 ns
   * - instances changed beyond the replacements, partition / top
     - 0.46% / 4.29%
     - 0.75% / 3.48%

Release 1.3's columns are those of release 1.2's layouts, which release 1.3
kept. The partition's worst setup path runs from the fill register's valid
flop through the forwarded issue into ``u_m_ar.out_data[50]``; it was the
worst before the mends as well, and the partition's own routed repair reads
it at +0.332 ns against sign-off's +0.155 ns.

Unchecked and open
------------------

- The partition's placed utilization, 61.0%, leaves 318 um2 of cells to
  its target's edge. CI places it with eight threads and got the same
  figure.
- Flat hold after the kit update fell to +0.040 ns (+0.074 ns in release
  1.3), and the partition's setup at sign-off to +0.155 ns. Both pass.
- The replayed-lookup case of ``test=invalidate`` passes on release 1.3's
  RTL too, because there the replay is only redone two cycles later. It
  guards the mend but did not show the fault.
- Only the directed cases offer W beats ahead of their AW; the random runs
  never do.
