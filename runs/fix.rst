Release 1.3 metal-only fix
==========================

Release 1.3 changes the fault queue's write-error rule in metal alone, on
release 1.2's top after the kit update. A record whose write gets a B
response other than OKAY no longer advances FQ_PROD, and ``irq`` also
follows FQ_STATUS.WRITE_ERROR (interface specification, section Fault
queue). The figures below come from the working build of commit 37950f7,
whose base layers ``make`` rebuilt from release 1.2's sources with six
threads, unless another run is named. The release run of commit ccfeea1
built the same fixed GDS from a clean checkout (record of make signoff,
section Release 1.3).

Base layers
-----------

The top was rebuilt from the sources of release 1.2, with release 1.2's
fault-queue writer read from ``rtl/release-1.2``. Its synthesized netlist,
its DEF and netlist before the kit update, and its DEF, netlist and merged
GDS after the update are byte for byte those of release 1.2's clean build.
``eco/fix/release-1.2-base.txt`` holds the digest of the base layers of
that build (125,136 components, 94,852 of them fill cells, 2,865 spares, 15
macros and partitions, and 1,460 rows), written by ``make fix-base-digest``
(``flow/check/base_digest.py``). The metal stage starts from a copy of the
rebuilt top that only the passing check writes::

    PASS  base layers against release-1.2-base.txt     125136 components (fill 94852, spare 2865, macro 15, other 27404), 1460 rows

``make fix-bad-inputs`` stops the check on a cell moved by one site, a fill
cell taken out, a master swapped for one of the same size, a cell added and
a placement that it cannot read.

The patch
---------

The fixed RTL was synthesized on the updated kit (``make fix-synth``) and
compared with release 1.2's netlist after the update by sign-off's
equivalence check, run on the kit update's own configuration with the new
reference (``make fix-compare``). Nine of 3,278 registers differ,
``u_fault_writer.fq_prod[0]`` to ``[7]`` and ``u_fault_writer.irq``, and no
other point is left. In the post-update netlist:

- ``_05674_`` is the inverted B handshake (a NAND of the buffered
  ``w_axi_bvalid`` and ``phase[1]``), and its inverse ``_06595_`` enables
  the eight ``fq_prod`` registers through the inverter chain
  ``rebuffer10986``, ``rebuffer15609`` (bits 0 to 6) and through ``_13402_``
  (bit 7). ``_06595_`` also steers ``phase[0]`` through ``_14190_``, which
  stays.
- The irq register's next state is ``_14465_``, IRQ_EN and not ``_07682_``,
  which is low while the ring holds a record or OVERFLOW is set.

The patch ``eco/fix/write_error.patch`` takes four members of cluster
``spare_c017``, which stands 27 um from the writer's enable gates:

.. list-table:: Spares taken
   :header-rows: 1

   * - Member
     - Function
     - Cone
   * - ``spare_c017_nor2``
     - bresp_okay, the NOR of the buffered ``w_axi_bresp`` inputs
     - ``fq_prod``
   * - ``spare_c017_mux2``
     - prod_advance, bresp_okay while ``_05674_`` is low, else its A1 tie
     - ``fq_prod``, in place of ``_06595_`` at ``rebuffer10986/A`` and ``_13402_/A2``
   * - ``spare_c017_inv0``
     - the inverse of ``_07682_``
     - ``irq``
   * - ``spare_c017_a21oi``
     - low once WRITE_ERROR is set, A1 and A2 both on ``u_fault_writer.write_error``
     - ``irq``, in place of ``_07682_`` at ``_14465_/A``

The cluster keeps its NAND2, XOR2, OAI21, second inverter, buffer, flop and
tie cells. Every other cluster of the top is whole (190 of 191).

The stage
---------

``make smmu-fix`` runs the metal-only stage on the checked start. The first
version of the stage routed again every touched net and 19 other nets, the
same 19 as in release 1.2's top trial, and changed Metal5 and Via4 (46 and
49 shapes on 13 nets). Eleven of those 19 nets miss the layers that the
flow's bus script asked of them, and the router routes such nets again on
every detailed route. Neither a dont_touch mark on every other net nor a
layer range for the touched nets held Metal5. The stage now drops the flow's
layer requests before it routes, keeps the wires of the nets that only gain
pins (the two buffered ``w_axi_bresp`` nets, ``_05674_`` and
``u_fault_writer.write_error``) and lets the router add their branches, and
routes the other touched nets anew on Metal2 to Metal4::

    spares_taken 4
    nets_touched 13
    nets_keeping_wires 4
    nets_rerouted 13
    neighbours_rerouted 0
    router_violations 0
    antenna_violations 0
    base_layer_changes 0

The worst slack of every scene in the stage's own sessions is unchanged,
setup +0.590 ns and hold +0.085 ns before and after.

Changed paths
-------------

``make fix-paths`` times the worst setup and hold path into each changed
register in both modes at the slow and fast corners, on the start and on the
fixed top (``build/fix/smmu/paths/paths.txt``). The functional scenes, in ns:

.. list-table::
   :header-rows: 1

   * - Register
     - Setup, slow, before / after
     - Hold, fast, before / after
   * - ``fq_prod[0]``
     - +2.672 / +2.350
     - +0.309 / +0.228
   * - ``fq_prod[1]``
     - +2.735 / +2.413
     - +0.297 / +0.202
   * - ``fq_prod[2]``
     - +2.585 / +2.263
     - +0.305 / +0.238
   * - ``fq_prod[3]``
     - +2.671 / +2.342
     - +0.331 / +0.239
   * - ``fq_prod[4]``
     - +2.545 / +2.223
     - +0.322 / +0.243
   * - ``fq_prod[5]``
     - +2.865 / +2.544
     - +0.257 / +0.183
   * - ``fq_prod[6]``
     - +2.681 / +2.354
     - +0.325 / +0.233
   * - ``fq_prod[7]``
     - +2.492 / +2.179
     - +0.245 / +0.132
   * - ``irq``
     - +6.231 / +6.030
     - +0.323 / +0.277

The ``fq_prod`` paths start at ``w_axi_bvalid`` for setup and at
``w_axi_bresp[1]`` for hold after the fix, and the shortest of them, into
``fq_prod[7]``, keeps +0.132 ns of hold. The shift mode gives the same hold
figures.

Masks
-----

``make fix-masks`` (``flow/check/mask_diff.py``) compares the fixed top's
merged GDS with release 1.2's after the update, layer by layer over the whole
hierarchy. Only the top cell differs::

    Metal1.drawing       8/0      Metal1          34656      34656       0       0       +7 -3  smmu
    Metal2.drawing       10/0     Metal2         277900     277906      36      30     +32 -18  smmu
    Via1.drawing         19/0     Via1              235        235       0       0       +7 -3  smmu
    Via2.drawing         29/0     Via2              228        228       0       0     +25 -15  smmu
    Metal3.drawing       30/0     Metal3         232224     232228      19      15     +28 -15  smmu
    Via3.drawing         49/0     Via3              106        106       0       0       +3 -0  smmu
    Metal4.drawing       50/0     Metal4          95196      95198       3       1       +3 -0  smmu
    PASS  changed masks, smmu                          masks Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3 changed, on 7 layer/datatype pairs, all allowed

Metal1 changes through the via cells that land on the spares' pins, and no
Metal1 shape of its own. The check fails on any layer outside those seven,
on a cell in one file only and on a GDS that equals the reference, as
``make fix-bad-inputs`` shows on an Activ rectangle, a moved inverter, an
added cell and release 1.2's own GDS.

Checks on the fixed top
-----------------------

``make fix-checks`` runs the project's checks of ``make signoff`` on the
fixed top with the partition after the kit update, and all passed: scan
shift through the 21 chains and the four-state reset check on the fixed
netlist, flat timing (setup +0.300 ns, hold +0.074 ns, both as release 1.2
after the update), utilization, channels, hold buffers (5.44%), macro clock
advance (1.004 ns), the partitions' registers against the top's (-0.049 to
+0.049 ns), clock-pin slew (0.214 ns), macro input hold, the strict antenna
deck on the merged GDS (0 markers, 14.3 min), the base layers, the changed
registers, the changed paths, the changed masks and the spares. The spare
check names the four members in use and still finds a cluster within
89.5 um of every row point, as before the fix. On the project's extraction
the worst data slew is 0.890 ns and the worst clock slew 0.214 ns at the
slow corner (``make fix-slews``), as before the fix.

``signoff run --record signoff/smmu-fix.toml`` on the working build gave
SIGNOFF PASS with 32 checks passed, ``frozen``, ``equiv`` against the
resynthesized fix, ``rtl`` and ``faults`` among them, and wrote the
configuration's rows of the sign-off record::

    PASS  frozen       9 of 9 items passed, 145 s
    PASS  equiv        6 of 6 items passed, 132 s
    PASS  rtl          6 of 6 items passed, 146 s
    PASS  slack        45 of 45 items passed, 402 s
    PASS  faults       1 of 1 items passed, 198 s
    SIGNOFF PASS smmu-fix: 32 passed; not applicable: rebuilt, record

Setup (+0.588 ns), hold (+0.084 ns) and power on the workload run
(66.897 mW) equal release 1.2's after the update, whose worst paths the fix
does not touch. The ``--record`` runs of ``smmu_tu`` and ``smmu_tu-eco`` on
the same build wrote the same figures that their rows held.

Not run or not traced
---------------------

- A route that holds Metal4 as well was not tried.
- The partition's and the top's metal trials of release 1.2 ran again
  through the changed stage on the same build (``make smmu_tu-metal
  smmu-metal``): each routed its 4 touched nets and no neighbour, where the
  top's had routed 19 neighbours before, and the worst slack of every scene
  stayed as it was. The sign-off command was not run on them again.
