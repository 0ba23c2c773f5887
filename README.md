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

## Release 1.0

Release 1.0 is commit 563542f: the design after the kit update, which chip
integration takes as the views of `make handoff-eco`, described in the
[integration notes](doc/integration.rst). `make signoff` from a clean
checkout of that commit, with an empty build folder, gave SIGNOFF PASS under
the release bars (`signoff run --release`) for `smmu_tu`, `smmu`,
`smmu_tu-eco` and `smmu-eco`, with nothing open, and every project check
passed; both hand-off sets then built with their manifests
([record](runs/make_signoff.rst), section Release 1.0). It stays buildable
from its commit; the commits after it work towards release 1.1, and the
targets table below still gives release 1.0's figures.

## Release 1.1, in progress

Release 1.1 recovers cells and power at release 1.0's outline, pins and
macros. It is not declared. The working build of commit 6d8ba6c on the
original kit gives these figures; slack, power, placement, routing and the
constraint checks of the sign-off command ran on both levels
(`signoff run --only`), and no whole sign-off run, ECO or release run of this
state has passed.

| Figure | Release 1.0 | Commit 6d8ba6c | Target of release 1.1 |
|---|---|---|---|
| routed cells, design | 120,418 | 113,805 | at most 114,397, met on this build |
| routed cells, partition | 22,843 (506,976 um2) | 22,385 (505,407 um2) | lower area, met |
| routed cells, top | 29,046 (433,228 um2) | 24,265 (394,666 um2) | lower area, met |
| setup, partition / top | +0.353 / +1.031 ns | +0.264 / +0.445 ns | 0 or better |
| hold, partition / top | +0.044 / +0.060 ns | +0.069 / +0.074 ns | not below release 1.0 |
| power on the workload run, partition | 11.678 mW | 11.786 mW | not above release 1.0, missed |
| power on the workload run, top | 69.079 mW | about 64.60 mW, estimated | below release 1.0 |

The top's power check counts the partitions only with the partition's whole
run, which had not been made, so the top's figure adds four times the
partition's 11.786 mW to the 17.456 mW that the check gave for the top's own
logic and SRAMs. The SRAMs take 11.454 mW against 16.237 mW. The changes,
their causes and the classes that moved are in the
[cells by class](runs/cells.rst) and the [power record](runs/power.rst).

Open for the release:

- The kit-update ECO does not route on the recovered tops. Its stand-ins
  reroute about 19,000 nets, and the router leaves 800 to 3,700 violations
  along the walk caches' edges, where the band between the two caches carries
  both caches' pins, the walker's logic and the translated bus of `u_tu0`.
  The runs and what is left to try are in the [ECO record](runs/eco.rst),
  section Recovered layouts of release 1.1.
- The top's own detailed route closes in that band only on some rebuilds.
  Later commits route the nets of a few leftover shorts again after the
  flow's antenna rounds, which closed the route of commit 79e6ff8; the builds
  and their outcomes are in the [route record](runs/smmu/route.rst).
- On commit 6d8ba6c's layout the macros took the clock 0.787 ns ahead of the
  top's registers against the plan's 0.9 ns, and one branch of the memory
  clock tree, which crosses two macros, reached 0.321 ns against the 0.25 ns
  limit. Commit 875a43a starts the register tree later when the memory tree
  cannot be early enough, and on the layout of commit 840cd0b the advance is
  0.944 ns. The slow branch is still open there (0.312 ns).
- The partition takes 0.108 mW more than at release 1.0, in its clock tree
  (1,056 buffers against 1,000).
- The sign-off record holds release 1.0's figures. It is renewed by whole
  runs with `--record`, the partition's first, once the layouts close.

## Targets and results

The design is signed off on the original kit and again after the kit update,
which was applied as an ECO on the signed-off layouts. Figures are from the release runs of the four
configurations and the project's own checks in the same build unless another
run is named; the working checkout's runs of the same sources, which renewed
the [sign-off record](runs/signoff.csv), gave the same figures. The second figure
of a pair is after the ECO, under the updated kit's capacitance and libraries.

| Target | Limit | Measured, original kit / after the ECO | Run |
|---|---|---|---|
| micro-TLB hit latency | at most 4 cycles | 3 | top testbench `directed`, partition testbench `workload` |
| translations per cycle on hits | at least 1.0 per unit | 1.000, lowest of the four units | top testbench `workload` |
| shared-TLB hit latency | at most 10 cycles | 7 beyond the micro-TLB hit (10 port to port) | top testbench `directed` |
| setup, slow corner, 8.695 ns, 0.26 ns uncertainty | 0 or better | partition +0.353 / +0.364 ns, top +1.031 / +1.306 ns | sign-off `slack` |
| hold, every corner, 50 ps uncertainty | 0 or better | partition +0.044 / +0.060 ns, top +0.060 / +0.049 ns | sign-off `slack` |
| port budgets (AXI 3.5, 4.3 and 3.9 ns, APB 8 ns) | as specified | as specified, no easier | sign-off `sdc` |
| flat timing across the hierarchy | 0 or better | setup +0.548 / +0.248 ns, hold +0.064 / +0.033 ns | [flat timing](runs/checks.rst), own check `smmu-flat-timing` |
| data slew | at most 1.0 ns | worst 0.818 / 0.811 ns, slow corner | sign-off `electrical`, [slew record](runs/slew.rst) |
| clock-path slew | at most 0.25 ns at every pin of the trees | worst 0.217 / 0.230 ns, slow corner | own check `clock-pin slew`, [slew record](runs/slew.rst) |
| utilization, as placed | 58% partition, 52% top | 58.7%, 52.8% | own check `utilization` |
| outline | about 1.5 times as wide as tall, fixed after freeze | 3,156.00 x 2,079.00 um, 1.52, unchanged by the ECO | sign-off `goals` and `frozen` |
| channels between partitions | at most 60 um | 56.70 um | own check `channels` |
| static IR drop | 3% per rail, 1% partition and 2% top | partition 0.06% / 0.07%, top 0.17% / 0.18% | sign-off `ir` |
| hold buffers | under 8% of cell area at each level | partition 0.77% / 0.97%, top 3.59% / 4.80% | own check `hold buffers` |
| macro clock advance, slow corner | 0.9 to 1.2 ns | 0.987 / 1.017 ns | own check `macro clock advance` |
| partitions' registers against the top's | within 0.174 ns | +0.015 to +0.102 / +0.034 to +0.131 ns | own check `partition registers` |
| antennas across the partition edges | no marker of the stricter deck | 0 / 0 markers | own check `smmu-antenna-strict`, [antenna record](runs/antenna.rst) |
| the kit's extra DRC rules | no marker | 0 / 0 markers of 862 rules at the top; every whole run of the partition runs them | [extra rules](runs/drc_extra.rst) |
| scan shift through every chain | every bit out after the chain's length | 21 chains at the top, 4 per partition, pass / pass | [gate simulation](runs/gate_simulation.rst) |
| four-state reset check | no control output unknown after reset | pass / pass at both levels | [gate simulation](runs/gate_simulation.rst) |
| coverage | 90% of lines and branches | 99.7% / 99.4% partition, 99.5% / 99.1% top | sign-off `coverage` |
| cells | estimate corrected to 104,700 as placed | 15,949 and 10,153 synthesized, 104,701 placed, 120,418 routed | [cells by class](runs/cells.rst), design specification, section Sizes |
| banned instances after the kit update | none | 0 at both levels (6,998 and 10,317 before) | own check `eco-counts` |
| instances changed beyond the replacements | at most 5% at each level | 0.23% partition, 2.57% top | own check `eco-counts` |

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

The RTL is frozen as of commit 5d2cc96. The outline is fixed with it and
stated in the design specification: the partition's die is 1,872.00 x
453.60 um (core 1,856.64 x 438.48 um), and the top's die is 3,156.00 x
2,079.00 um (core 3,121.44 x 2,041.20 um). From here on, an RTL change needs a
reason from a report, a review finding or a failing test. The kit update
leaves the RTL and the frozen flow as they are: `make eco` applies it as a
scripted stage on the signed-off databases, and `make handoff-eco` collects
the post-ECO views for integration, described in the
[integration notes](doc/integration.rst).

The specification ([design specification](doc/plan.rst),
[interface](doc/interface.rst), [integration notes](doc/integration.rst),
[design review](doc/design_review.rst)) covers both levels. The model checks
run with `make model`. No item of either level is open in sign-off.

Make redoes a stage when the content of its inputs changes: each stage is
stamped with a digest of its sources, scripts, settings and the tools'
versions.

Known weaknesses, none of which fails a limit:

- The top's hold margin is thin: +0.060 ns at sign-off and +0.064 ns in
  flat timing on the original kit, +0.049 and +0.033 ns after the update,
  at the fast corner.
- The top ties each unused SRAM pin with a tie cell of its own (2,051 of
  its 2,632 tie cells, where about 260 would serve), and its timing-driven
  placement removes the scan-enable tree of the stitch, which repair then
  rebuilds with 836 cells ([cells by class](runs/cells.rst)).
- The 1.0 ns slew limit takes about 2,400 repeaters on the top's translated
  buses, about four to a bit.
- Four mutants survive sign-off's draw within its bars: top 10, 101 and 104,
  partition 15; the [record](runs/mutants.rst) gives the reason for each. The
  issue pick's bound is checked by an assertion on the testbenches' traffic
  and by one directed case only.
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
