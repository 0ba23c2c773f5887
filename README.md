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

## Release 1.3

Release 1.3 fixes the fault queue's write-error rule after tape-out, in metal
alone. Up to release 1.2, a fault record whose write memory refused still
advanced FQ_PROD, so software read a stale slot as a new record, and `irq`
did not follow FQ_STATUS.WRITE_ERROR. Release 1.3 drops such a record:
FQ_PROD stays, WRITE_ERROR is set, the next record goes to the same slot, and
`irq` is also high while WRITE_ERROR is set ([interface
specification](doc/interface.rst), section Fault queue; [design
specification](doc/plan.rst), section Release 1.3). The RTL of the
fault-queue writer has the fixed rule, and release 1.2's module stays byte for
byte in `rtl/release-1.2`, from which `make` rebuilds release 1.2's layouts.

The fix is made on release 1.2's top after the kit update, with four spare
cells of cluster `spare_c017` beside the writer (a NOR2, a MUX2, an inverter
and an AOI21), as `eco/fix/write_error.patch` says. Before the metal-only
stage starts, the rebuilt top's cells, places, fill and rows are checked
against a digest of release 1.2's release build. The partition and every base
layer of the top are release 1.2's, and so are Metal5 and the supply layers:
the masks that change are Metal1 to Metal4 and Via1 to Via3 ([fix
record](runs/fix.rst), [integration notes](doc/integration.rst), section
Release 1.3 fix). `smmu` and `smmu-eco` are release 1.2's sign-off of the
top; the fixed RTL no longer describes those layouts, so they are not signed
off again. Release 1.3 signs off `smmu_tu`, `smmu_tu-eco` and the fixed top,
`smmu-fix`.

Release 1.3 is commit ccfeea1. `make signoff` from a clean checkout of that
commit, with an empty build folder, gave SIGNOFF PASS under the release bars
for `smmu_tu`, `smmu_tu-eco` and `smmu-fix`, with nothing open, and every
project check passed, the base digest, the changed registers, paths and
masks, the spare checks and their bad inputs among them, in 65 minutes;
`make handoff-fix` then built the release 1.3 set ([record](runs/make_signoff.rst),
section Release 1.3). Its fixed GDS is the one on which the kit's extra DRC
rules found 0 markers. The release 1.3 column below comes from that run and
its checks; later commits change the documents only.

| Figure | Release 1.2 | Release 1.3 | Run |
|---|---|---|---|
| write-error rule | FQ_PROD advances, `irq` without WRITE_ERROR | record dropped, FQ_PROD stays, `irq` with WRITE_ERROR | top testbench `faults` |
| spares at the top, used / left | 0 / 2,292 members in 191 clusters | 4 / 2,288 members; 190 clusters whole, `spare_c017` with 8 free | own check `fix-spares` |
| routed cells, top / all levels | 26,968 / 120,764 | the same cells, places and fill | own check `fix-base`, sign-off `frozen` |
| setup at sign-off, top after the update | +0.588 ns | +0.588 ns, the same worst path | sign-off `slack` |
| hold at sign-off, top after the update | +0.084 ns | +0.084 ns, the same worst path | sign-off `slack` |
| flat timing after the update, setup / hold | +0.300 / +0.074 ns | +0.300 / +0.074 ns | own check `smmu-flat-timing` on the fixed top |
| changed paths, worst setup (slow) / hold (fast) | +2.492 / +0.245 ns | +2.179 / +0.132 ns, both into `fq_prod[7]` | own check `fix-paths` |
| power on the workload run, top after the update | 66.897 mW | 66.897 mW | sign-off `power` |
| masks that change | all (first tape-out) | Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4 | own check `fix-masks` |
| the kit's extra DRC rules, top after the update | not run | 0 markers of 862 rules | [extra rules](runs/drc_extra.rst) |

## Release 1.2

Release 1.2 is the block of release 1.1 with spare cells in the base layers of
both levels, so that a functional fix after tape-out can be made in metal
alone. The function, outline, pins, macros and modes are those of release 1.1.
Each level holds clusters of twelve spare cells (two-input gates, a MUX2, an
AOI21 and an OAI21, inverters and a buffer of drive 2, tie cells and a scan
flop with asynchronous reset) on a 125 um grid, so that every point of every
row lies within 100 um of a cluster ([design specification](doc/plan.rst),
section Spare cells; [integration notes](doc/integration.rst), section Spare
cells, with the table of clusters). A scripted metal-only ECO on the layouts
after the kit update connects spares as a patch says and routes only the
touched nets, and a trial patch per level, a spare inverter pair put into a
net with setup slack to spare, passes sign-off with the base layers, pins and
outline frozen ([trial record](runs/metal_trial.rst)). The trial is not part
of the release.

Release 1.2 is commit 4f77425. `make signoff` from a clean checkout of that
commit, with an empty build folder, gave SIGNOFF PASS under the release bars
for `smmu_tu`, `smmu`, `smmu_tu-eco` and `smmu-eco`, with nothing open, and
every project check passed, the spare checks among them, in 86 minutes. Both
hand-off sets then built, with the spares in their netlists
([record](runs/make_signoff.rst), section Release 1.2). The figures below and
in the targets table are those of that run and of the project's checks in the
same build. Later commits change the documents and the landing check of the
placed partition (commit 9981a32), which no step of `make signoff` runs.

| Figure, original kit / after the kit update | Release 1.1 | Release 1.2 | Run |
|---|---|---|---|
| routed cells, partition | 22,386 | 23,449, of which 960 spares and their tie cells | [cells by class](runs/cells.rst) |
| routed cells, top | 24,000 | 26,968, of which 2,865 spares and their tie cells | [cells by class](runs/cells.rst) |
| routed cells, four partitions and the top | 113,544 | 120,764: 6,705 spares and their tie cells, 114,059 others | [cells by class](runs/cells.rst) |
| spare clusters, farthest row point | none | partition 64, 82.0 um; top 191, 89.5 um | own check `smmu_tu-spares`, `smmu-spares`, [spare record](runs/spares.rst) |
| cell area, partition | 499,069 / 522,241 um2 | 514,417 / 537,369 um2 | sign-off `size` |
| cell area, top | 391,018 / 419,856 um2 | 434,986 / 474,881 um2 | sign-off `size` |
| power on the workload run, partition | 11.356 / 11.945 mW | 11.643 / 12.197 mW | sign-off `power` |
| power on the workload run, top | 62.783 / 65.461 mW | 64.239 / 66.897 mW | sign-off `power` |
| setup at sign-off, partition | +0.100 / +0.380 ns | +0.291 / +0.397 ns | sign-off `slack` |
| setup at sign-off, top | +0.468 / +0.604 ns | +0.634 / +0.588 ns | sign-off `slack` |
| hold at sign-off, partition | +0.058 / +0.063 ns | +0.044 / +0.047 ns | sign-off `slack` |
| hold at sign-off, top | +0.072 / +0.061 ns | +0.092 / +0.084 ns | sign-off `slack` |
| flat timing, setup | +0.715 / +0.341 ns | +0.621 / +0.300 ns | own check `smmu-flat-timing` |
| flat timing, hold | +0.063 / +0.062 ns | +0.097 / +0.074 ns | own check `smmu-flat-timing` |
| utilization as placed, partition / top | 58.2% / 52.2% | 59.8% / 53.5% | own check `utilization` |
| changed beyond the replacements, partition / top | 0.52% / 0.76% | 0.46% / 4.29% | own check `eco-counts` |

Besides the spares, these changes of the flow bear on the figures. The
repair sessions on routed wires, the top's last hold repair and both levels'
kit-update ECO, now extract with the kit's cut resistances, as sign-off does,
where they had used the platform's 2-ohm vias, and the kit-update ECO repairs
slew 10% inside the 1.0 ns limit: the worst data net reads 0.887 ns before
and 0.890 ns after the update on the project's extraction, against 1.016 ns
after release 1.1's update. The partition gets a setup and
hold repair on its routed, extracted wires, which lifted its setup slack from
+0.100 to +0.291 ns. The top's last hold repair keeps 0.12 ns, since flat
timing places the port budgets at the mean clock arrival of all levels'
registers, 0.045 ns before the top's own at the fast corner. Release 1.1's
missed target, flat hold on the original kit at or above release 1.0's
+0.064 ns, is met at +0.097 ns. With spares in the rows the top's clock tree
needed three repairs of its own, each recorded with its failing pins in the
[slew record](runs/slew.rst), section Top clock tree with spare cells.

## Release 1.1

Release 1.1 is commit 87a5a75 and stays buildable from its commit. It is
release 1.0's block without the cells that no cause needed, and `make
signoff` from a clean checkout of it passed under the release bars on all
four configurations with every own check ([record](runs/make_signoff.rst),
section Release 1.1). It missed one target, flat hold on the original kit
(+0.063 ns against release 1.0's +0.064 ns), which release 1.2 meets.

## Release 1.0

Release 1.0 is commit 563542f, and it stays buildable from its commit. `make
signoff` from a clean checkout of it passed under the release bars on all
four configurations, and both hand-off sets built
([record](runs/make_signoff.rst), section Release 1.0).

## Targets and results

The design is signed off on the original kit and again after the kit update,
which was applied as an ECO on the signed-off layouts. Figures are from the
release run of release 1.2 and the project's own checks in the same build
unless another run is named; release 1.3 leaves every figure of the table
unchanged but those given in its own table above; the working checkout's runs of the same sources,
which renewed the [sign-off record](runs/signoff.csv), gave the same figures.
The second figure of a pair is after the ECO, under the updated kit's
capacitance and libraries.

| Target | Limit | Measured, original kit / after the ECO | Run |
|---|---|---|---|
| micro-TLB hit latency | at most 4 cycles | 3 | top testbench `directed`, partition testbench `workload` |
| translations per cycle on hits | at least 1.0 per unit | 1.000, lowest of the four units | top testbench `workload` |
| shared-TLB hit latency | at most 10 cycles | 7 beyond the micro-TLB hit (10 port to port) | top testbench `directed` |
| setup, slow corner, 8.695 ns, 0.26 ns uncertainty | +0.10 ns or better at sign-off, for metal-only changes | partition +0.291 / +0.397 ns, top +0.634 / +0.588 ns | sign-off `slack` |
| hold, every corner, 50 ps uncertainty | 0 or better, reported against release 1.1 | partition +0.044 / +0.047 ns, top +0.092 / +0.084 ns (release 1.1: +0.058 / +0.063 and +0.072 / +0.061 ns) | sign-off `slack` |
| port budgets (AXI 3.5, 4.3 and 3.9 ns, APB 8 ns) | as specified | as specified, no easier | sign-off `sdc` |
| flat timing across the hierarchy | 0 or better | setup +0.621 / +0.300 ns, hold +0.097 / +0.074 ns | [flat timing](runs/checks.rst), own check `smmu-flat-timing` |
| data slew | at most 1.0 ns | worst on the project's own extraction 0.887 / 0.890 ns, slow corner | sign-off `electrical`, [slew record](runs/slew.rst) |
| clock-path slew | at most 0.25 ns at every pin of the trees | worst 0.188 / 0.214 ns, slow corner | own check `clock-pin slew`, [slew record](runs/slew.rst) |
| utilization, as placed | 58% partition, 52% top, within 3 points | 59.8%, 53.5% | own check `utilization` |
| outline | about 1.5 times as wide as tall, fixed after freeze | 3,156.00 x 2,079.00 um, 1.52, unchanged by the ECO and from release 1.0 | sign-off `goals` and `frozen` |
| channels between partitions | at most 60 um | 56.70 um | own check `channels` |
| static IR drop | 3% per rail, 1% partition and 2% top | partition 0.07% / 0.07%, top 0.17% / 0.18% | sign-off `ir` |
| hold buffers | under 8% of cell area at each level | partition 0.44% / 0.52%, top 2.95% / 5.44% | own check `hold buffers` |
| macro clock advance, slow corner | 0.9 to 1.2 ns | 0.974 / 1.004 ns | own check `macro clock advance` |
| partitions' registers against the top's | within 0.174 ns | -0.038 to +0.040 / -0.024 to +0.049 ns | own check `partition registers` |
| spare cells | a cluster within 100 um of every row point, at least 1% of the routed cells, the fixed mix, no banned master, kept by the kit update | partition 64 clusters, 82.0 um, 4.09% / 3.77%; top 191 clusters, 89.5 um, 10.62% / 9.47%; every spare kept | own checks `smmu_tu-spares`, `smmu-spares`, `smmu_tu-eco-spares`, `smmu-eco-spares` |
| the kit's extra DRC rules | no marker | partition 0 markers of 862 rules in every whole run; fixed top of release 1.3 0 markers; release 1.2's tops not run (release 1.1: 0 / 0) | sign-off `drc`, [extra rules](runs/drc_extra.rst) |
| antennas across the partition edges | no marker of the stricter deck | 0 / 0 markers | own check `smmu-antenna-strict`, [antenna record](runs/antenna.rst) |
| scan shift through every chain | every bit out after the chain's length | 21 chains at the top, 4 per partition, pass / pass | [gate simulation](runs/gate_simulation.rst) |
| four-state reset check | no control output unknown after reset | pass / pass at both levels | [gate simulation](runs/gate_simulation.rst) |
| coverage | 90% of lines and branches | 99.7% / 99.4% partition, 99.5% / 99.1% top (lines / branches) | sign-off `coverage` |
| cells | release 1.1's counts plus the spares and their ties | 6,705 spares and ties and 114,059 others routed, 515 more than release 1.1's 113,544; the classes that moved by more than 1% are listed with the step of the flow at which they part, some not traced further | [cells by class](runs/cells.rst), design specification, section Sizes |
| banned instances after the kit update | none | 0 at both levels (6,638 and 9,839 before) | own check `eco-counts` |
| instances changed beyond the replacements | at most 5% at each level | 0.46% partition, 4.29% top | own check `eco-counts` |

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

The RTL was frozen at commit 5d2cc96, and release 1.1 changed it once:
commit f41fa01 leaves the shared TLB's data macros out of the clear and clears
the three 256-word macros in its first 256 cycles only, because the enable
count on the workload run showed that nothing read what those enables wrote
([power record](runs/power.rst)). Release 1.2 does not change it. Release 1.3
changes the fault-queue writer's rule (commit de78b5c) and makes the change
in metal on release 1.2's layouts. The outline
is fixed with the freeze and stated in the design specification: the
partition's die is 1,872.00 x 453.60 um (core 1,856.64 x 438.48 um), and the
top's die is 3,156.00 x 2,079.00 um (core 3,121.44 x 2,041.20 um), which the
floorplan keeps even where the outline's derivation from a later netlist would
give more. The kit update leaves the RTL and the frozen flow as they are:
`make eco` applies it as a scripted stage on the signed-off databases, and
`make handoff-eco` collects the post-ECO views for integration, described in
the [integration notes](doc/integration.rst). `make smmu_tu-metal smmu-metal`
is the metal-only ECO stage on those post-update layouts.

The specification ([design specification](doc/plan.rst),
[interface](doc/interface.rst), [integration notes](doc/integration.rst),
[design review](doc/design_review.rst)) covers both levels. The model checks
run with `make model`. No item of either level is open in sign-off.

Make redoes a stage when the content of its inputs changes: each stage is
stamped with a digest of its sources, scripts, settings and the tools'
versions. The layouts are built with six threads (`THREADS=6`), which the
release run used too.

Known weaknesses, none of which fails a limit:

- The top's kit-update ECO changes 4.29% of its instances beyond the
  replacements, against the 5% limit (0.76% in release 1.1). Its hold repair
  inserted 1,049 buffers on ends that all met hold when it began, because it
  leaves out the hold setting that the frozen flow's repairs pass; hold
  buffers take 5.44% of the top's cell area after the update (3.18% in
  release 1.1, limit 8%). The cause and the fix for the next base-layer
  release are in the [kit-update record](runs/eco.rst), section Hold buffers
  of the top in release 1.2. Release 1.3 keeps release 1.2's base layers, so
  the buffers stay.
- In the phase register's unused fourth state, which no reset reaches, the
  fixed writer keeps FQ_PROD on a refused write but, as in release 1.2,
  sets no WRITE_ERROR; the patch follows the RTL there too. A
  same-cycle OVERFLOW clear and drop is not tested, because a full ring holds
  `irq` high and hides it at the ports.
- `signoff/smmu.toml` and `smmu-eco.toml` read release 1.2's layouts against
  the fixed RTL and testbench and would fail now; they are not run at
  release 1.3. The metal trials of release 1.2 (`smmu_tu-metal`,
  `smmu-metal`) ran again through the changed metal-only stage (4 nets
  routed at each level, no neighbour, slack unchanged), but not through
  sign-off.
- The partition's hold slack at sign-off fell from +0.058 to +0.044 ns, the
  figure of release 1.0. Its repair on routed wires keeps only the flow's
  0.03 ns hold margin.
- The spares take 4.1% of the partition's standard cells and 10.6% of the
  top's, because the reach, not the share, sets their number, and they raise
  the placed utilization by 1.6 and 1.3 points.
- A spare flop takes its clock from a leaf of the tree and is not on a scan
  chain, so a fix that uses it is not covered by scan test.
- Besides the spares, the design routes 515 cells more than release 1.1
  (103 in the partition and 103 at the top). Several moves of cell classes
  were traced to the step of the flow at which they arise but not further;
  the [cells by class](runs/cells.rst) lists them.
- The kit's extra DRC rules were not run on release 1.2's top layouts
  (`smmu-drc`, `smmu-eco-drc`); they passed on release 1.3's fixed top, and
  the partition passes them in every whole run.
- No metal-only patch that needs a spare flop has been tried.
- Four mutants survive sign-off's draw within its bars: top 11, 101 and 104,
  partition 15; the [record](runs/mutants.rst) gives the reason for each. The
  issue pick's bound is checked by an assertion on the testbenches' traffic
  and by two directed cases.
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
| `make signoff` | rebuilds both levels and their ECO as release 1.2 built them, then the fixed top, runs the sign-off command on the partition before and after the ECO and on the fixed top, then the project's own checks |
| `make handoff-eco` | the release set: GDS, LEF, Liberty at three corners, both netlists, SPEF and SDC of both levels after the ECO, with manifests, in `build/handoff/eco/` |
| `make handoff` | the same views from the layouts on the original kit, in `build/handoff/` |
| `make smmu_tu-slews smmu-slews eco-slews` | slew distributions of the final layouts |
| `make smmu-cells` | cell counts of both levels by class |
| `make smmu_tu-spares smmu-spares` | the spare-cell check on both levels' final layouts; `spare-table` writes the integration notes' table of clusters |
| `make smmu_tu-metal smmu-metal` | the metal-only ECO stage on the layouts after the kit update, with a patch (`METAL_TU_PATCH`, `METAL_TOP_PATCH`) or the trial |
| `make fix fix-checks fix-bad-inputs` | release 1.3: the base-layer check and the metal-only fix of the top, the resynthesized reference, the own checks on the fixed top (with the changed registers, paths, masks and spares), and the bad inputs of the new checks |
| `make handoff-fix` | the release 1.3 set in `build/handoff/fix/`: the partition's set after the kit update and the fixed top's, with the patch and the mask list |
| `make model` | runs the model checks of the link protocol and the unit's pipeline |
| `bash .ci/run` | the landing checks |
| `signoff run signoff/smmu_tu.toml` | sign-off of the partition, then `signoff/smmu.toml` for the top, and `-eco` for the ECO's layouts, `-metal` for the metal-only trial, `smmu-fix` for release 1.3's fixed top; `smmu-drc`, `smmu-eco-drc` and `smmu-fix-drc` add the kit's extra rules at the top |

`build/` may be a link to a cache folder; it is never committed.
