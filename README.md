# Pegomancy-SMMU

Pegomancy-SMMU is the system MMU of an industrial application SoC. It
translates the 39-bit virtual addresses of four AXI4 master clusters (TSN
Ethernet DMA, display, GPU and PCIe) into 40-bit physical addresses through
three-level page tables with 4 KB pages. Each cluster has its own translation
unit with a micro-TLB and a 16-entry pending buffer; the units share a 2,048-entry
TLB, a table walker with four walks in flight, walk caches, a stream-table
cache and a fault queue, configured over APB. The block is built in IHP SG13G2
for 115 MHz as the top level `smmu` with four placed copies of the hardened
partition `smmu_tu` and eleven SRAM macros.

![Routed top level](runs/smmu/routed_small.png)

## Release 1.4

Release 1.4 mends four functional faults of release 1.3's RTL and lays out
both levels anew from the mended RTL, on the original kit and again after the
kit update. The outline, pins, macros, modes and spare clusters are those of
release 1.3.

| Fault in release 1.3 | Rule now | Test |
|---|---|---|
| a disabled unit took W beats of a write whose AW it refused, so `STATUS.IDLE` stayed 0 | W beats are taken only for writes whose AW has been accepted | top testbench `reset_core`, partition testbench `order` |
| after `FQ_SIZE` was made smaller, the next record could land outside the ring | a write of `FQ_SIZE` reduces `FQ_PROD` modulo the new ring size | top testbench `faults` |
| a sixteenth request that missed waited outside the pending buffer while one entry was free | a request takes the last free entry unless the lookup stage holds a new request | partition testbench `order` |
| a micro-TLB hit that met the fill of another page waited for the miss link | a hit keeps its translation whatever the fill register holds | partition testbench `fill_race`, `invalidate` |

The rules are stated in the [interface specification](doc/interface.rst)
(sections Ordering and Fault queue) and the [design
specification](doc/plan.rst), and the faults are rows I3 to I6 of the
[design review](doc/design_review.rst). A deliberate fault for each (and
for the write-error rule) sits in `tests/faults`, and sign-off's `faults`
check sees the testbench fail on it. The [run record](runs/mends.rst) gives
the causes, the failing lines and the three layout runs that failed on the
way: the partition keeps its frozen core width, the repair sessions route
again any net whose wires close a loop, and the top's memory clock tree
splits long trunks.

Release 1.3's metal-only fix of release 1.2's top is not part of the build
or of CI. Its files (`eco/fix.mk`, `eco/fix/`, `rtl/release-1.2/`,
`signoff/smmu-fix.toml`, `signoff/smmu-fix-drc.toml`,
`tests/faults/release_1_2_write_error.patch`, and the checks
`flow/check/base_digest.py` and `mask_diff.py` with their bad inputs) stay
in the tree and run at commit ccfeea1.

| Figure, original kit / after the kit update | Release 1.3 | Release 1.4 | Run |
|---|---|---|---|
| synthesized cells, partition / top | 15,949 / 10,196 | 17,162 / 10,178 | sign-off `size` |
| routed cells, partition / top | 23,449 / 26,968 | 24,998 / 26,477 | sign-off `placement` |
| setup at sign-off, partition | +0.291 / +0.397 ns | +0.155 / +0.303 ns | sign-off `slack` |
| setup at sign-off, top | +0.634 / +0.588 ns | +0.519 / +0.573 ns | sign-off `slack` |
| hold at sign-off, partition | +0.044 / +0.047 ns | +0.081 / +0.076 ns | sign-off `slack` |
| hold at sign-off, top | +0.092 / +0.084 ns | +0.103 / +0.100 ns | sign-off `slack` |
| flat timing, setup | +0.621 / +0.300 ns | +0.379 / +0.225 ns | own check `smmu-flat-timing` |
| flat timing, hold | +0.097 / +0.074 ns | +0.053 / +0.040 ns | own check `smmu-flat-timing` |
| cell area, partition | 514,417 / 537,369 um2 | 526,758 / 553,572 um2 | sign-off `size` |
| cell area, top | 434,986 / 474,881 um2 | 434,200 / 468,571 um2 | sign-off `size` |
| power on the workload run, partition | 11.643 / 12.197 mW | 12.110 / 12.761 mW | sign-off `power` |
| power on the workload run, top | 64.239 / 66.897 mW | 66.098 / 69.093 mW | sign-off `power` |
| utilization as placed, partition / top | 59.8% / 53.5% | 61.0% / 53.5% | own check `utilization` |
| changed beyond the replacements, partition / top | 0.46% / 4.29% | 0.75% / 3.48% | own check `eco-counts` |

Release 1.4 is commit d81ac3f. `make signoff` from a clean checkout of that
commit, with an empty build folder, gave SIGNOFF PASS under the release bars
for `smmu_tu`, `smmu`, `smmu_tu-eco` and `smmu-eco`, with nothing open, and
every project check passed, in 114 minutes; `make handoff-eco` and `make
handoff` then built both sets ([record](runs/make_signoff.rst), section
Release 1.4). Its figures equal those of the working build of commit
359e438, whose sign-off runs renewed the [sign-off record](runs/signoff.csv),
and its merged GDS files are byte for byte the ones on which the kit's extra
DRC rules found no marker. The release 1.4 column comes from that working
build and the project's checks in it. Release 1.3's column is that of
release 1.2's layouts, which release 1.3 kept, with its top's fix. Commit
f2af052 adds two test cases after the release commit and changes no layout;
later commits change documents only.

## Earlier releases

Each release stays buildable from its commit, and `make signoff` from a
clean checkout of it passed under the release bars
([record](runs/make_signoff.rst)).

| Release | Commit | Content |
|---|---|---|
| 1.0 | 563542f | the first signed-off block and its kit update |
| 1.1 | 87a5a75 | release 1.0 without the cells that no cause needed |
| 1.2 | 4f77425 | spare cells in the base layers of both levels, and the metal-only ECO stage |
| 1.3 | ccfeea1 | the fault queue's write-error rule, fixed in metal on release 1.2's top |

## Targets and results

The design is signed off on the original kit and again after the kit update,
which was applied as an ECO on the signed-off layouts. Figures are from the
working build of commit 359e438, whose sign-off runs renewed the [sign-off
record](runs/signoff.csv), and from the project's own checks in the same
build, unless another run is named. The second figure of a pair is after the
ECO, under the updated kit's capacitance and libraries.

| Target | Limit | Measured, original kit / after the ECO | Run |
|---|---|---|---|
| micro-TLB hit latency | at most 4 cycles | 3 | top testbench `directed`, partition testbench `workload` |
| translations per cycle on hits | at least 1.0 per unit | 1.000, lowest of the four units | top testbench `workload` |
| shared-TLB hit latency | at most 10 cycles | 7 beyond the micro-TLB hit (10 port to port) | top testbench `directed` |
| setup, slow corner, 8.695 ns, 0.26 ns uncertainty | +0.10 ns or better at sign-off, for metal-only changes | partition +0.155 / +0.303 ns, top +0.519 / +0.573 ns | sign-off `slack` |
| hold, every corner, 50 ps uncertainty | 0 or better, reported against release 1.1 | partition +0.081 / +0.076 ns, top +0.103 / +0.100 ns (release 1.1: +0.058 / +0.063 and +0.072 / +0.061 ns) | sign-off `slack` |
| port budgets (AXI 3.5, 4.3 and 3.9 ns, APB 8 ns) | as specified | as specified, no easier | sign-off `sdc` |
| flat timing across the hierarchy | 0 or better | setup +0.379 / +0.225 ns, hold +0.053 / +0.040 ns | [flat timing](runs/checks.rst), own check `smmu-flat-timing` |
| data slew | at most 1.0 ns | worst on the project's own extraction 0.795 / 0.886 ns, slow corner | sign-off `electrical`, [slew record](runs/slew.rst) |
| clock-path slew | at most 0.25 ns at every pin of the trees | worst 0.209 / 0.226 ns, slow corner, at a partition's register | own check `clock-pin slew`, [slew record](runs/slew.rst) |
| utilization, as placed | 58% partition, 52% top, within 3 points | 61.0%, 53.5% | own check `utilization` |
| outline | about 1.5 times as wide as tall, fixed after freeze | 3,156.00 x 2,079.00 um, 1.52, unchanged by the ECO and from release 1.0 | sign-off `goals` and `frozen` |
| channels between partitions | at most 60 um | 56.70 um | own check `channels` |
| static IR drop | 3% per rail, 1% partition and 2% top | partition 0.06% / 0.07%, top 0.18% / 0.19% | sign-off `ir` |
| hold buffers | under 8% of cell area at each level | partition 0.69% / 0.80%, top 2.45% / 3.71% | own check `hold buffers` |
| macro clock advance, slow corner | 0.9 to 1.2 ns | 0.962 / 0.989 ns | own check `macro clock advance` |
| partitions' registers against the top's | within 0.174 ns | -0.096 to -0.014 / -0.105 to -0.031 ns | own check `partition registers` |
| spare cells | a cluster within 100 um of every row point, at least 1% of the routed cells, the fixed mix, no banned master, kept by the kit update | partition 64 clusters, 82.0 um, 3.84% / 3.51%; top 191 clusters, 89.5 um, 10.82% / 9.74%; every spare kept | own checks `smmu_tu-spares`, `smmu-spares`, `smmu_tu-eco-spares`, `smmu-eco-spares` |
| the kit's extra DRC rules | no marker | partition 0 markers of 862 rules in every whole run; top 0 / 0 markers of 862 rules (`smmu-drc`, `smmu-eco-drc`) | sign-off `drc`, [extra rules](runs/drc_extra.rst) |
| antennas across the partition edges | no marker of the stricter deck | 0 / 0 markers | own check `smmu-antenna-strict`, [antenna record](runs/antenna.rst) |
| scan shift through every chain | every bit out after the chain's length | 21 chains at the top, 4 per partition, pass / pass | [gate simulation](runs/gate_simulation.rst) |
| four-state reset check | no control output unknown after reset | pass / pass at both levels | [gate simulation](runs/gate_simulation.rst) |
| coverage | 90% of lines and branches | 99.7% / 98.8% partition, 99.5% / 99.1% top (lines / branches) | sign-off `coverage` |
| cells | release 1.1's counts plus the spares and their ties (release 1.2's goal) | missed: 6,705 spares and ties and 119,764 others routed, 6,220 more than release 1.1's 113,544, because the mended partition synthesizes to 1,213 cells more and routes 1,549 more in each of its four copies; the top routes 491 fewer | `make smmu-cells`, [run record](runs/mends.rst) |
| banned instances after the kit update | none | 0 at both levels (7,792 and 9,253 before) | own check `eco-counts` |
| instances changed beyond the replacements | at most 5% at each level | 0.75% partition, 3.48% top | own check `eco-counts` |

The sign-off command does not see everything that integration will check.
These project checks stand in for it:

- Antennas on nets that cross a partition edge: the partition's abstract has
  no antenna data, and the kit's deck counts a driver that only a higher metal
  joins. `make smmu-antenna-strict` derives the stricter form of the kit's
  deck from the installed kit and runs it on the top's merged GDS, before and
  after the kit update.
- Slew at every pin of the clock trees against the 0.25 ns clock-path limit,
  at each corner and mode (`smmu_tu-targets`, `smmu-targets`).
- Flat timing of both levels' netlists and parasitics across the partition
  edges (`smmu-flat-timing`), since sign-off times the top by the partition's
  timing views.
- Scan shift through every chain and a four-state reset check in gate-level
  simulation (`smmu_tu-scan-shift`, `smmu-scan-shift`, `smmu_tu-xcheck`,
  `smmu-xcheck`), since sign-off traces no chain.
- Utilization, channels, hold-buffer area, macro clock advance and the
  partitions' clock alignment against the design specification
  (`smmu_tu-targets`, `smmu-targets`).
- The spare cells' reach, share, mix, ties and places, before and after the
  kit update (`smmu_tu-spares`, `smmu-spares`, `smmu_tu-eco-spares`,
  `smmu-eco-spares`).
- Banned and changed instances of the kit-update ECO (`eco-counts`).

Each check is seen to fail on a bad input (`checks-bad-inputs`,
`gate-sim-faults`), and all of them run in `make signoff`.

## Status

The RTL was frozen at commit 5d2cc96. Release 1.1 changed it once (commit
f41fa01 leaves the shared TLB's data macros out of the clear, [power
record](runs/power.rst)), release 1.3 changed the fault-queue writer's
write-error rule, and release 1.4 mends four faults (commit d47918a). The
outline is fixed with the freeze and stated in the design specification: the
partition's die is 1,872.00 x 453.60 um (core 1,856.64 x 438.48 um), and the
top's die is 3,156.00 x 2,079.00 um (core 3,121.44 x 2,041.20 um), which the
floorplans keep even where the outline's derivation from a later netlist
would give more. The kit update leaves the RTL and the frozen flow as they
are: `make eco` applies it as a scripted stage on the signed-off databases,
and `make handoff-eco` collects the post-ECO views for integration,
described in the [integration notes](doc/integration.rst). `make
smmu_tu-metal smmu-metal` is the metal-only ECO stage on those post-update
layouts.

The specification ([design specification](doc/plan.rst),
[interface](doc/interface.rst), [integration notes](doc/integration.rst),
[design review](doc/design_review.rst)) covers both levels. The model checks
run with `make model`. No item of either level is open in sign-off.

Make redoes a stage when the content of its inputs changes: each stage is
stamped with a digest of its sources, scripts, settings and the tools'
versions. The layouts are built with six threads (`THREADS=6`), which the
release run used too.

Known weaknesses. Only the first fails a goal, and none fails a limit of
sign-off:

- Release 1.2's goal for the routed cells, release 1.1's counts plus the
  spares, is missed by 6,220 cells, because the mends add logic to every
  partition (1,213 cells at synthesis, 1,549 routed).
- The partition places at 61.0% against its target of 58% +- 3 points, 318
  um2 of cells inside the edge.
- The partition's setup slack at sign-off is +0.155 ns (release 1.3:
  +0.291), on the forwarded issue from the fill register, and flat hold after
  the kit update is +0.040 ns (release 1.3: +0.074).
- The kit-update ECO's hold repair still leaves out the frozen flow's hold
  setting, as traced in the [kit-update record](runs/eco.rst), section Hold
  buffers of the top in release 1.2. The fix recorded there was not applied
  in this layout, whose own faults were the only work. The top's ECO
  changes 3.48% of its instances beyond the replacements (limit 5%) and
  leaves hold buffers at 3.71% of its cell area (limit 8%).
- In the phase register's unused fourth state, which no reset reaches, the
  writer keeps FQ_PROD on a refused write and sets no WRITE_ERROR. A
  same-cycle OVERFLOW clear and drop is not tested, because a full ring
  holds `irq` high and hides it at the ports.
- Only the directed cases offer W beats ahead of their AW; the random runs
  never do. The case of a replayed lookup meeting another page's fill
  passes on release 1.3's RTL as well, so it guards the mend without having
  shown the fault.
- The metal trials (`smmu_tu-metal`, `smmu-metal`) were not run on the new
  layout, and their rows in the sign-off record are those of release 1.2.
- The spares take 3.8% of the partition's standard cells and 10.8% of the
  top's, because the reach, not the share, sets their number.
- A spare flop takes its clock from a leaf of the tree and is not on a scan
  chain, so a fix that uses it is not covered by scan test. No metal-only
  patch that needs a spare flop has been tried.
- Several moves of cell classes between releases were traced to the step of
  the flow at which they arise but not further; the [cells by
  class](runs/cells.rst) lists them for releases 1.0 to 1.2.
- Four mutants survive sign-off's draw within its bars: top 11, 101 and
  104, partition 15; the [record](runs/mutants.rst) gives the reason for
  each. The draw of the mended RTL had three more (partition 1, top 13 and
  25), each caught by a case added for it. The issue pick's bound is checked
  by an assertion on the testbenches' traffic and by two directed cases.
- Under the miss-arbiter case's load of shared-TLB hits in all four units,
  each unit held only 6 to 10 accepted, unissued reads, not the 16 that the
  pending buffer takes; the cause was not traced.
- No crosstalk analysis was run, and the three corners' parasitics come from
  the kit's one set of extraction rules.

## Building

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/](tools/README.rst), which also says which tool runs each
step. OpenROAD-flow-scripts is taken from `$FLOW_HOME` and the IHP SG13G2 kit
from `$PDK_ROOT`.

| Command | Does |
|---|---|
| `make synth` | synthesizes both levels into `build/synth/` |
| `make smmu_tu-place smmu_tu-views` | places the partition and writes its abstract and timing views |
| `make smmu-place smmu-check` | places the top and holds it to the floorplan targets |
| `make layouts` | both levels to GDS, with the floorplan checks and the partition's views |
| `make eco eco-counts eco-checks` | the kit-update ECO on the signed-off levels, its banned and changed counts, and the own checks on its result |
| `make signoff` | builds both levels and their kit-update ECO, runs the sign-off command on each level before and after the ECO, then the project's own checks |
| `make handoff-eco` | the release set: GDS, LEF, Liberty at three corners, both netlists, SPEF and SDC of both levels after the ECO, with manifests, in `build/handoff/eco/` |
| `make handoff` | the same views from the layouts on the original kit, in `build/handoff/` |
| `make smmu_tu-slews smmu-slews eco-slews` | slew distributions of the final layouts |
| `make smmu-cells` | cell counts of both levels by class |
| `make smmu_tu-spares smmu-spares` | the spare-cell check on both levels' final layouts; `spare-table` writes the integration notes' table of clusters |
| `make smmu_tu-metal smmu-metal` | the metal-only ECO stage on the layouts after the kit update, with a patch (`METAL_TU_PATCH`, `METAL_TOP_PATCH`) or the trial |
| `make model` | runs the model checks of the link protocol and the unit's pipeline |
| `bash .ci/run` | the landing checks |
| `signoff run signoff/smmu_tu.toml` | sign-off of the partition, then `signoff/smmu.toml` for the top, and `-eco` for the ECO's layouts, `-metal` for the metal-only trial; `smmu-drc` and `smmu-eco-drc` add the kit's extra rules at the top |

`build/` may be a link to a cache folder; it is never committed.
