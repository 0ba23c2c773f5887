The kit's extra DRC rules
=========================

Sign-off runs the kit's main and extra rule decks on every run of a design,
but a release of over 10,000 cells leaves the extra rules out, and the top's
configurations leave them out too, because they take over an hour on its
6.6 mm2 die. They were run once on each level's final GDS, before and after
the kit update, ahead of hand-off.

The partition's configurations keep the extra rules, so every whole run of
``smmu_tu`` and ``smmu_tu-eco`` runs all 862 KLayout rules. At the top the
variant configurations ``smmu-drc`` and ``smmu-eco-drc`` read the same layout
files as ``smmu`` and ``smmu-eco`` with the extra rules in::

    signoff run -j 4 --only drc --out build/signoff/smmu-drc signoff/smmu-drc.toml
    signoff run -j 4 --only drc --out build/signoff/smmu-eco-drc signoff/smmu-eco-drc.toml

Both ran side by side on the layouts built from commit e4b8c32, which are
those that ``make signoff`` rebuilds from later commits.

.. list-table::
   :header-rows: 1

   * - Configuration
     - GDS
     - Rules
     - Markers
     - Run (s)
   * - ``smmu-drc``
     - top, original kit
     - 862
     - 0
     - 4,998
   * - ``smmu-eco-drc``
     - top, after the kit update
     - 862
     - 0
     - 5,187
   * - ``smmu_tu``, ``smmu_tu-eco``
     - partition, both kits
     - 862
     - 0
     - in each whole run (``runs/make_signoff.rst``)

::

    PASS  drc          3 of 3 items passed, 4998 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

No marker was found, so no rule needed a fix or a reason. The SRAMs are the
kit's black boxes and were not checked inside, and density was not checked,
since the design has no metal fill. A first run of ``smmu-drc`` on the layouts
before the slew limits was stopped after 70 minutes when those layouts were
replaced, and gave no result.

Layouts with the split memory tree
----------------------------------

The top's layouts changed with commit e00eb51 (the memory clock tree), so the
extra rules ran again on both tops, side by side and beside the whole
sign-off runs of the four configurations:

.. list-table::
   :header-rows: 1

   * - Configuration
     - GDS
     - Rules
     - Markers
     - Run (s)
   * - ``smmu-drc``
     - top, original kit
     - 862
     - 0
     - 5,368
   * - ``smmu-eco-drc``, first run
     - top, after the kit update
     - 862
     - none, the run failed
     - 5,510
   * - ``smmu-eco-drc``, second run
     - top, after the kit update
     - 862
     - 0
     - 1,363

The first run of ``smmu-eco-drc`` ended in an error, not a verdict, because
the kernel's out-of-memory killer stopped one of its KLayout jobs (6.1 GB)
while the rule decks of both tops and a whole sign-off run shared the
machine's 47 GB::

    ERROR drc          2 of 3 items passed, 5510 s
            error run: klayout exited with -9: no output; see .../drc/extra5.log

It was run again with the same four threads once the other runs had ended,
beside the clean-checkout build of the release. The second run found the
partition's whole run after the kit update passed and kept the partition as a
black box, so it checked the top's own shapes, which is why it took a quarter
of the time::

    PASS  drc          3 of 3 items passed, 1363 s
            note: black boxes, not checked inside: smmu_tu (passed in build/signoff/smmu_tu-eco/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, ... (the kit's)
            note: density was not checked

The partition's layout after the kit update is unchanged since the runs of
commit e4b8c32, and each whole run of ``smmu_tu-eco`` runs the 862 rules on
it. The run of ``smmu-drc`` read the partitions flat inside the top. No
marker was found on either top.

Release 1.1
-----------

The extra rules ran on the tops of commit 0f3da08, built with six threads in
the working checkout, whose layouts the release's clean-checkout build
reproduced with the same figures. Both runs used three threads beside the
release build, and both found the partition's whole run passed and kept the
partition as a black box, so they checked the top's own shapes::

    signoff run -j 3 --only drc --out build/signoff/smmu-drc signoff/smmu-drc.toml
    signoff run -j 3 --only drc --out build/signoff/smmu-eco-drc signoff/smmu-eco-drc.toml

.. list-table::
   :header-rows: 1

   * - Configuration
     - GDS
     - Rules
     - Markers
     - Run (s)
   * - ``smmu-drc``
     - top, original kit
     - 862
     - 0
     - 1,604
   * - ``smmu-eco-drc``
     - top, after the kit update
     - 862
     - 0
     - 1,660

Each whole run of ``smmu_tu`` and ``smmu_tu-eco`` in the release build ran
the 862 rules on the partition with no marker. The SRAMs stay the kit's black
boxes, and density was not checked.

Release 1.2
-----------

The top's variants ``smmu-drc`` and ``smmu-eco-drc`` were not run on release
1.2's layouts, so the kit's extra rules are unchecked at the top for this
release. Each whole run of ``smmu_tu`` and ``smmu_tu-eco`` in the release
build of commit 4f77425 ran them on the partition, spares included, with no
marker (sign-off ``drc``).


Release 1.3's fixed top
-----------------------

The configuration ``smmu-fix-drc`` reads the layout files of ``smmu-fix``
with the extra rules in. It ran once on the fixed top's merged GDS built by
the working checkout of commit 37950f7 (sha256 ``57cfc17e36621134``...), with
the partition black-boxed, since its own whole run after the kit update
passed with the extra rules::

    signoff run -j 4 --only drc --out build/signoff/smmu-fix-drc signoff/smmu-fix-drc.toml

    PASS  drc          3 of 3 items passed, 1032 s
            note: black boxes, not checked inside: smmu_tu (passed in build/signoff/smmu_tu-eco/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

It ran all 862 rules and found 0 markers. A first run on the fix's earlier
route, which changed Metal5 as well, also gave 0 markers in 1,093 s; that
layout was replaced. Release 1.2's top layouts were not run with the extra
rules.


The layout of the mended RTL
----------------------------

``smmu-drc`` and ``smmu-eco-drc`` ran once each on the working build of
commit 359e438, on the top's merged GDS before the kit update (sha256
``78c5ff41aec7de06``...) and after it (``0a0aeb12e6d5550f``...)::

    signoff run -j 4 --only drc --out build/signoff/smmu-drc signoff/smmu-drc.toml
    signoff run -j 4 --only drc --out build/signoff/smmu-eco-drc signoff/smmu-eco-drc.toml

    PASS  drc          3 of 3 items passed, 1136 s
    PASS  drc          3 of 3 items passed, 1123 s

Each ran all 862 rules and found 0 markers, with the partitions and the
kit's SRAMs black-boxed and density not checked, since the partition's own whole runs before and
after the update passed with the extra rules.
