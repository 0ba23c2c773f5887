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

## Release 1.1

Release 1.1 is commit 87a5a75: the same block as release 1.0, with the
same outline, pins, macros, modes and targets, without the cells that no cause
needs, and with the kit update applied again by `make eco`. `make signoff`
from a clean checkout of that commit, with an empty build folder, gave
SIGNOFF PASS under the release bars for `smmu_tu`, `smmu`, `smmu_tu-eco` and
`smmu-eco`, with nothing open, and every project check passed; both hand-off
sets then built with their manifests ([record](runs/make_signoff.rst),
section Release 1.1). The figures below and in the targets table are those of
that run and of the project's checks in the same build.

| Figure, original kit / after the ECO | Release 1.0 | Release 1.1 | Run |
|---|---|---|---|
| routed cells, partition | 22,843 | 22,386 | [cells by class](runs/cells.rst) |
| routed cells, top | 29,046 | 24,000 | [cells by class](runs/cells.rst) |
| routed cells, four partitions and the top | 120,418 | 113,544 (target: at most 114,397) | [cells by class](runs/cells.rst) |
| cell area, partition | 506,976 / 530,868 um2 | 499,069 / 522,241 um2 | sign-off `size` |
| cell area, top | 433,228 / 466,288 um2 | 391,018 / 419,856 um2 | sign-off `size` |
| power on the workload run, partition | 11.678 / 12.234 mW | 11.356 / 11.945 mW | sign-off `power`, [power record](runs/power.rst) |
| power on the workload run, top | 69.079 / 71.678 mW | 62.783 / 65.461 mW | sign-off `power`, [power record](runs/power.rst) |
| hold at sign-off, partition | +0.044 / +0.060 ns | +0.058 / +0.063 ns | sign-off `slack` |
| hold at sign-off, top | +0.060 / +0.049 ns | +0.072 / +0.061 ns | sign-off `slack` |
| hold in flat timing, top | +0.064 / +0.033 ns | +0.063 / +0.062 ns | own check `smmu-flat-timing` |

The cells came off at their causes, each recorded with its counts in the
[cells by class](runs/cells.rst): SRAM pins share tie cells up to the kit's
fanout limit, the top's scan-enable tree is planned once and kept through
placement, the partition's lookup fanout is built as planned trees, the
translated buses take Metal4 and Metal5 and their repeaters stand at the
sides of the macro column, a partition input has one diode, inside the
partition, and a gate on a partition output gets one only where the
partition's wire climbs above Metal3 ([antenna record](runs/antenna.rst)).
The top's SRAMs take 4.8 mW less, since the clear no longer enables the
macros that nothing reads afterwards (commit f41fa01), and the partition's
gated clock subtrees are rooted on smaller buffers. The repeaters in the walk
caches' band had kept the top's route and the kit update's stand-ins from
closing there ([route record](runs/smmu/route.rst), section What filled the
band, and the fix).

One target of release 1.1 is missed. Flat timing reads hold +0.063 ns on the
original kit against release 1.0's +0.064 ns, on a scan path inside the top
whose capture register is clocked 0.25 ns after its launch register. Three
attempts missed it: the top's hold repair on extracted wires times the top by
the partitions' timing views and, as the flow stands, extracts with the
platform's via resistances, so it reads this path at +0.115 ns and leaves it;
with the kit's cut resistances in the repair, flat timing found another path
at +0.059 ns, whose port budget counts from a partition register that flat
timing sees through the partition's own tree. Sign-off reads +0.072 ns, and
after the kit update flat timing reads +0.062 ns against +0.033 ns
([flat timing](runs/checks.rst), section Release 1.1).

## Release 1.0

Release 1.0 is commit 563542f, and it stays buildable from its commit. `make
signoff` from a clean checkout of it passed under the release bars on all
four configurations, and both hand-off sets built
([record](runs/make_signoff.rst), section Release 1.0).

## Targets and results

The design is signed off on the original kit and again after the kit update,
which was applied as an ECO on the signed-off layouts. Figures are from the
release runs of release 1.1 and the project's own checks in the same build
unless another run is named; the working checkout's runs of the same sources,
which renewed the [sign-off record](runs/signoff.csv), gave the same figures.
The second figure of a pair is after the ECO, under the updated kit's
capacitance and libraries.

| Target | Limit | Measured, original kit / after the ECO | Run |
|---|---|---|---|
| micro-TLB hit latency | at most 4 cycles | 3 | top testbench `directed`, partition testbench `workload` |
| translations per cycle on hits | at least 1.0 per unit | 1.000, lowest of the four units | top testbench `workload` |
| shared-TLB hit latency | at most 10 cycles | 7 beyond the micro-TLB hit (10 port to port) | top testbench `directed` |
| setup, slow corner, 8.695 ns, 0.26 ns uncertainty | 0 or better | partition +0.100 / +0.380 ns, top +0.468 / +0.604 ns | sign-off `slack` |
| hold, every corner, 50 ps uncertainty | 0 or better | partition +0.058 / +0.063 ns, top +0.072 / +0.061 ns | sign-off `slack` |
| port budgets (AXI 3.5, 4.3 and 3.9 ns, APB 8 ns) | as specified | as specified, no easier | sign-off `sdc` |
| flat timing across the hierarchy | 0 or better | setup +0.715 / +0.341 ns, hold +0.063 / +0.062 ns | [flat timing](runs/checks.rst), own check `smmu-flat-timing` |
| data slew | at most 1.0 ns | worst 0.881 / 0.989 ns at sign-off (the slew record reads 0.836 / 1.016 ns on the project's own extraction, see the weaknesses), slow corner | sign-off `electrical`, [slew record](runs/slew.rst) |
| clock-path slew | at most 0.25 ns at every pin of the trees | worst 0.189 / 0.201 ns, slow corner | own check `clock-pin slew`, [slew record](runs/slew.rst) |
| utilization, as placed | 58% partition, 52% top | 58.2%, 52.2% | own check `utilization` |
| outline | about 1.5 times as wide as tall, fixed after freeze | 3,156.00 x 2,079.00 um, 1.52, unchanged by the ECO and from release 1.0 | sign-off `goals` and `frozen` |
| channels between partitions | at most 60 um | 56.70 um | own check `channels` |
| static IR drop | 3% per rail, 1% partition and 2% top | partition 0.06% / 0.08%, top 0.17% / 0.17% | sign-off `ir` |
| hold buffers | under 8% of cell area at each level | partition 0.68% / 0.81%, top 2.67% / 3.18% | own check `hold buffers` |
| macro clock advance, slow corner | 0.9 to 1.2 ns | 0.997 / 1.021 ns | own check `macro clock advance` |
| partitions' registers against the top's | within 0.174 ns | -0.095 to +0.043 / -0.088 to +0.056 ns | own check `partition registers` |
| antennas across the partition edges | no marker of the stricter deck | 0 / 0 markers | own check `smmu-antenna-strict`, [antenna record](runs/antenna.rst) |
| the kit's extra DRC rules | no marker | 0 / 0 markers of 862 rules at the top, partition as a black box; every whole run of the partition runs them | [extra rules](runs/drc_extra.rst) |
| scan shift through every chain | every bit out after the chain's length | 21 chains at the top, 4 per partition, pass / pass | [gate simulation](runs/gate_simulation.rst) |
| four-state reset check | no control output unknown after reset | pass / pass at both levels | [gate simulation](runs/gate_simulation.rst) |
| coverage | 90% of lines and branches | 99.7% / 99.4% partition, 99.5% / 99.1% top (lines / branches) | sign-off `coverage` |
| cells | release 1.1: at most 114,397 routed, 5% below release 1.0 | 15,949 and 10,196 synthesized, 99,718 placed, 113,544 routed | [cells by class](runs/cells.rst), design specification, section Sizes |
| standard-cell area | below release 1.0 at each level | partition 499,069 / 522,241 um2, top 391,018 / 419,856 um2 | sign-off `size` |
| power on the workload run | below release 1.0 at the top, not above it in the partition | partition 11.356 / 11.945 mW, top 62.783 / 65.461 mW | sign-off `power`, [power record](runs/power.rst) |
| hold against release 1.0 | not below +0.044 / +0.060 ns partition, +0.060 / +0.049 ns top at sign-off, +0.064 / +0.033 ns flat | met, but for flat hold on the original kit, +0.063 ns (open, section Release 1.1) | sign-off `slack`, own check `smmu-flat-timing` |
| banned instances after the kit update | none | 0 at both levels (6,704 and 9,807 before) | own check `eco-counts` |
| instances changed beyond the replacements | at most 5% at each level | 0.52% partition, 0.76% top | own check `eco-counts` |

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
- Banned and changed instances of the kit-update ECO (`eco-counts`).

Each check is seen to fail on a bad input (`checks-bad-inputs`,
`gate-sim-faults`), and all of them run in `make signoff`.

## Status

The RTL was frozen at commit 5d2cc96, and release 1.1 changes it once:
commit f41fa01 leaves the shared TLB's data macros out of the clear and clears
the three 256-word macros in its first 256 cycles only, because the enable
count on the workload run showed that nothing read what those enables wrote
([power record](runs/power.rst)). The outline is fixed with the freeze and
stated in the design specification: the partition's die is 1,872.00 x
453.60 um (core 1,856.64 x 438.48 um), and the top's die is 3,156.00 x
2,079.00 um (core 3,121.44 x 2,041.20 um), which the floorplan keeps even
where the outline's derivation from a later netlist would give more. The kit
update leaves the RTL and the frozen flow as they are: `make eco` applies it
as a scripted stage on the signed-off databases, and `make handoff-eco`
collects the post-ECO views for integration, described in the
[integration notes](doc/integration.rst).

The specification ([design specification](doc/plan.rst),
[interface](doc/interface.rst), [integration notes](doc/integration.rst),
[design review](doc/design_review.rst)) covers both levels. The model checks
run with `make model`. No item of either level is open in sign-off.

Make redoes a stage when the content of its inputs changes: each stage is
stamped with a digest of its sources, scripts, settings and the tools'
versions. The layouts are built with six threads (`THREADS=6`), which the
release run used too.

Known weaknesses, none of which fails a limit:

- The top's hold margin stays thin: +0.072 ns at sign-off and
  +0.063 ns in flat timing on the original kit, +0.061 and
  +0.062 ns after the update, at the fast corner.
- The partition's setup slack fell from +0.353 to +0.100 ns with its smaller
  clock-tree roots, whose skew is 168 ps against 128 ps.
- Each rebuild of the top aligns the partitions' registers anew within about
  0.1 ns, and the side of the master-side ports that the alignment leaves
  short takes the hold padding: on the release's layout 545 hold cells pad
  partition inputs and 126 output ports ([cells by class](runs/cells.rst)).
- Several moves of cell classes between the releases were not traced to a
  cause; the [cells by class](runs/cells.rst) lists them.
- After the kit update one top net, between two repair inverters south of
  and inside the walk caches' band (``rebuffer16197`` to ``rebuffer16198``),
  reads 1.016 ns on the project's own extraction, above the 1.0 ns limit, and
  0.989 ns at sign-off, which judges it. The ECO's repair saw it with the
  via resistances below ([slew record](runs/slew.rst)).
- The repair sessions on extracted wires, the top's last repair and both
  levels' kit-update ECO, read the platform's RC script after the kit's cut
  resistances, so they extract with 2-ohm vias, while sign-off and the
  project's checks use the kit's values. Their own slack figures are
  optimistic on via-heavy nets, by 0.05 ns of hold on the path above; sign-off
  judges the layouts with the kit's values.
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
| `make signoff` | rebuilds both levels and their ECO, runs the sign-off command on each before and after the ECO, then the project's own checks |
| `make handoff-eco` | the release set: GDS, LEF, Liberty at three corners, both netlists, SPEF and SDC of both levels after the ECO, with manifests, in `build/handoff/eco/` |
| `make handoff` | the same views from the layouts on the original kit, in `build/handoff/` |
| `make smmu_tu-slews smmu-slews eco-slews` | slew distributions of the final layouts |
| `make smmu-cells` | cell counts of both levels by class |
| `make model` | runs the model checks of the link protocol and the unit's pipeline |
| `bash .ci/run` | the landing checks |
| `signoff run signoff/smmu_tu.toml` | sign-off of the partition, then `signoff/smmu.toml` for the top, and `-eco` for the ECO's layouts; `smmu-drc` and `smmu-eco-drc` add the kit's extra rules at the top |

`build/` may be a link to a cache folder; it is never committed.
